#!/usr/bin/env bash
# usage: check_scan.sh DATABASE WORK_FOLDER CELL_MODELS
set -euo pipefail
odb=$1
work=$2
cells=$3
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

if [ ! -f "$odb" ]; then
    echo "FAIL no database $odb"
    exit 1
fi

# chains from the database
ODB=$odb CHAINS=$work/chains.txt openroad -no_splash -threads 4 -exit scripts/scan_chains.tcl > "$work/chains.log" 2>&1 || {
    grep -E '^(FAIL|\[ERROR)' "$work/chains.log"
    echo "FAIL chains could not be traced"
    exit 1
}

# netlist; a fault in it is reported and the shift still runs on the corrected copy
rm -f "$work/scan.v"
ODB=$odb NETLIST=$work/scan.v openroad -no_splash -threads 4 -exit scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 || true
grep -E '^(FAIL|\[ERROR)' "$work/netlist.log" || true
if [ ! -s "$work/scan.v" ]; then
    echo "FAIL no netlist written"
    exit 1
fi

# expected length and inversion of each chain, from the line of its scan-out gate
plusargs=()
while read -r chain flops inversions domain master name; do
    if [ "$domain" = "-" ]; then
        plusargs+=("+length$chain=$flops" "+inverted$chain=$((inversions % 2))")
    fi
done < "$work/chains.txt"

iverilog -g2012 -DFUNCTIONAL -o "$work/scan.vvp" -s scan_shift_tb \
    tests/scan_shift_tb.sv "$work/scan.v" "$cells" \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    > "$work/compile.log" 2>&1 || {
    tail -20 "$work/compile.log"
    echo "FAIL the shift simulation does not compile"
    exit 1
}
vvp -n "$work/scan.vvp" "${plusargs[@]}" | tee "$work/scan.log" | grep -E '^(FIGURE|FAIL|PASS)'
grep -q '^PASS' "$work/scan.log" && ! grep -q '^FAIL' "$work/scan.log" "$work/netlist.log"
