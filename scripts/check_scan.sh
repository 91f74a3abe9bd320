#!/usr/bin/env bash
# usage: check_scan.sh DATABASE WORK_FOLDER CELL_MODELS TESTER_DESCRIPTION
set -euo pipefail
odb=$1
work=$2
cells=$3
description=$4
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

if [ ! -f "$odb" ]; then
    echo "FAIL no database $odb"
    exit 1
fi

# chain order, lengths and domains from the tester description
if [ ! -f "$description" ]; then
    echo "FAIL no tester description $description"
    exit 1
fi
python3 - "$description" "$work/scan_cells.svh" <<'CONVERT' || exit 1
import json
import sys

try:
    with open(sys.argv[1]) as handle:
        description = json.load(handle)
except ValueError as error:
    sys.exit(f"FAIL the tester description is not JSON: {error}")
if next(iter(description), None) != "generated_by" or description["generated_by"] != "scripts/tester_description.tcl":
    sys.exit("FAIL the tester description does not come from scripts/tester_description.tcl")
chains = description["chains"]
if len(chains) != 8:
    sys.exit(f"FAIL the tester description has {len(chains)} chains, 8 expected")

lengths = []
inverted = []
cells = []
for index, chain in enumerate(chains):
    if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
        sys.exit(f"FAIL chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
    position = 0
    feeder = -1
    for cell in chain["cells"]:
        if cell["domain"] not in ("clk", "s_axi_aclk"):
            sys.exit(f"FAIL {cell['instance']} is in the unknown domain {cell['domain']}")
        if cell["lockup"]:
            cells.append((cell, index, position - 1, feeder))
        else:
            cells.append((cell, index, position, feeder))
            feeder = len(cells) - 1
            position += 1
    if position != chain["length"]:
        sys.exit(f"FAIL chain {index} lists {position} registers and gives its length as {chain['length']}")
    lengths.append(position)
    inverted.append(int(chain["scan_out_inverted"]))

with open(sys.argv[2], "w") as out:
    out.write(f"localparam int CELLS = {len(cells)};\n")
    out.write("logic [CELLS-1:0] cell_state;\n")
    for array in ("chain_length", "chain_inverted"):
        out.write(f"int {array} [CHAINS];\n")
    for array in ("cell_chain", "cell_position", "cell_feeder", "cell_domain", "cell_lockup", "cell_inverted"):
        out.write(f"int {array} [CELLS];\n")
    out.write("string cell_name [CELLS];\n")
    out.write("task automatic sample_cells;\n")
    for number, (cell, chain, position, feeder) in enumerate(cells):
        out.write(f"cell_state[{number}] = dut.\\{cell['instance']} .Q;\n")
    out.write("endtask\n")
    out.write("task automatic load_description;\n")
    for index in range(len(chains)):
        out.write(f"chain_length[{index}] = {lengths[index]}; chain_inverted[{index}] = {inverted[index]};\n")
    for number, (cell, chain, position, feeder) in enumerate(cells):
        out.write(f"cell_chain[{number}] = {chain}; cell_position[{number}] = {position}; cell_feeder[{number}] = {feeder}; "
                  f"cell_domain[{number}] = {int(cell['domain'] == 's_axi_aclk')}; cell_lockup[{number}] = {int(cell['lockup'])}; "
                  f"cell_inverted[{number}] = {int(cell['inverted'])}; cell_name[{number}] = \"{cell['instance']}\";\n")
    out.write("endtask\n")
CONVERT

# netlist; a fault in it is reported and the shift still runs on the corrected copy
rm -f "$work/scan.v"
ODB=$odb NETLIST=$work/scan.v openroad -no_splash -threads 2 -exit scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 || true
grep -E '^(FAIL|\[ERROR)' "$work/netlist.log" || true
if [ ! -s "$work/scan.v" ]; then
    echo "FAIL no netlist written"
    exit 1
fi

iverilog -g2012 -DFUNCTIONAL -I "$work" -o "$work/scan.vvp" -s scan_shift_tb \
    tests/scan_shift_tb.sv "$work/scan.v" "$cells" \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    > "$work/compile.log" 2>&1 || {
    tail -20 "$work/compile.log"
    echo "FAIL the shift simulation does not compile"
    exit 1
}
vvp -n "$work/scan.vvp" | tee "$work/scan.log" | grep -E '^(FIGURE|FAIL|PASS)'
grep -q '^PASS' "$work/scan.log" && ! grep -q '^FAIL' "$work/scan.log" "$work/netlist.log"
