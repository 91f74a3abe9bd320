#!/usr/bin/env bash
# usage: check_mbist.sh NETLIST|DATABASE|rtl WORK_FOLDER CELL_MODELS STUCK_MACRO
set -euo pipefail
source=$1
work=$2
cells=$3
stuck=$4
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# memories in the order of the fail bits in MBIST_STATUS
order=(u_snap_a0 u_snap_a1 u_snap_a2 u_snap_a3 u_snap_b0 u_snap_b1 u_snap_b2 u_snap_b3 u_fifo_mem u_surv0 u_surv1 u_dline)
index=-1
for m in "${!order[@]}"; do
    if [ "${order[$m]}" = "$stuck" ]; then
        index=$m
    fi
done
if [ "$index" -lt 0 ]; then
    echo "FAIL $stuck is not one of the twelve memories"
    exit 1
fi

# a database gives its netlist; a fault in it is reported and the runs go on with the corrected copy
status=0
if [[ "$source" == *.odb ]]; then
    if [ ! -f "$source" ]; then
        echo "FAIL no database $source"
        exit 1
    fi
    ODB=$source NETLIST=$work/netlist.v openroad -no_splash -threads 4 -exit scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 || status=1
    grep -E '^(FAIL|\[ERROR)' "$work/netlist.log" || true
    source=$work/netlist.v
fi

if [ "$source" = "rtl" ]; then
    design=(rtl/*.sv)
    path="dut.$stuck.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist"
elif [ -f "$source" ]; then
    design=("$source")
    path="dut.\\$stuck.g_macro.u_macro .i_SRAM_1P_behavioral_bm_bist"
else
    echo "FAIL no netlist $source"
    exit 1
fi

# the stuck bit: bit 5 of word 37 reads 1, in a copy of the kit's model
model=$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
line='assign A_DOUT=  dr_r;'
if ! grep -qF "$line" "$model"; then
    echo "FAIL the kit's memory model has changed, the stuck bit cannot be made"
    exit 1
fi
cat > "$work/stuck_patch.v" <<'PATCH'
reg stuck_bit = 1'b0;
reg [P_ADDR_WIDTH-1:0] read_address;
always @(posedge CLK_MUX) if (MEN_MUX == 1'b1 && REN_MUX == 1'b1) read_address <= ADDR_MUX;
assign A_DOUT = (stuck_bit && read_address == 37) ? dr_r | (1 << 5) : dr_r;
PATCH
sed -e "/$line/{r $work/stuck_patch.v" -e 'd}' "$model" > "$work/memory_stuck.v"

run() {
    local name=$1
    local memory=$2
    local expect=$3
    iverilog -g2012 -DFUNCTIONAL -I "$work/$name" -o "$work/$name/mbist.vvp" -s mbist_tb \
        tests/mbist_tb.sv "${design[@]}" "$cells" \
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v" \
        "$memory" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
        > "$work/$name/compile.log" 2>&1 || {
        grep -v 'sorry: ifnone' "$work/$name/compile.log" | tail -20
        echo "FAIL the $name simulation does not compile"
        return 1
    }
    vvp -n "$work/$name/mbist.vvp" "+expect_fail=$expect" > "$work/$name/mbist.log" 2>&1 || true
    grep -E '^(FIGURE|FAIL|PASS)' "$work/$name/mbist.log" | sed "s/^FIGURE mbist_/FIGURE mbist_${name}_/" || tail -5 "$work/$name/mbist.log"
    grep -q '^PASS' "$work/$name/mbist.log" && ! grep -q '^FAIL' "$work/$name/mbist.log"
}

mkdir -p "$work/clean" "$work/stuck"
: > "$work/clean/stuck.svh"
echo "initial $path.stuck_bit = 1'b1;" > "$work/stuck/stuck.svh"
run clean "$model" 000 || status=1
run stuck "$work/memory_stuck.v" "$(printf %03x $((1 << index)))" || status=1
exit $status
