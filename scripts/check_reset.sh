#!/usr/bin/env bash
# usage: check_reset.sh NETLIST|rtl WORK_FOLDER CELL_MODELS
set -euo pipefail
source=$1
work=$2
cells=$3
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# design files and the path of each memory macro
if [ "$source" = "rtl" ]; then
    design=(rtl/*.sv)
    names=$(grep -oP '^\s*\) \Ku_\w+(?= \()' rtl/aisrx.sv | while read -r name; do
        sed -n "/) $name (/,/);/p" rtl/aisrx.sv | grep -q bist_fail && echo "$name.g_macro.u_macro"
    done)
    prefix="dut."
    suffix=""
elif [ -f "$source" ]; then
    design=("$source")
    names=$(grep -oP '^\s*RM_IHPSG13_\w+ \\\K\S+' "$source")
    prefix="dut.\\"
    suffix=" "
else
    echo "FAIL no netlist $source"
    exit 1
fi
count=$(echo "$names" | grep -c . || true)
if [ "$count" -ne 12 ]; then
    echo "FAIL $count memory macros found, 12 expected"
    exit 1
fi
index=11
for name in $names; do
    path="$prefix$name$suffix"
    pins=""
    for pin in A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN; do
        pins="$pins${pins:+, }$path.$pin"
    done
    echo "report_unknown($index, \"$name enables\", {$pins});"
    index=$((index + 1))
done > "$work/memory_enables.svh"

iverilog -g2012 -DFUNCTIONAL -I "$work" -o "$work/reset.vvp" -s reset_tb \
    tests/reset_tb.sv "${design[@]}" "$cells" \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    > "$work/compile.log" 2>&1 || {
    grep -v 'sorry: ifnone' "$work/compile.log" | tail -20
    echo "FAIL the reset simulation does not compile"
    exit 1
}
vvp -n "$work/reset.vvp" > "$work/reset.log" 2>&1 || true
grep -E '^(FIGURE|FAIL|PASS)' "$work/reset.log" || tail -5 "$work/reset.log"
grep -q '^PASS' "$work/reset.log" && ! grep -q '^FAIL' "$work/reset.log"
