# Eigg-AISRX

Eigg-AISRX is the AIS burst receiver block of a LEO maritime-surveillance payload ASIC. It takes 200 ksps complex
baseband from the payload DDC, splits it into both AIS channels with a polyphase channelizer, keeps a 2,048-sample
snapshot ring per channel, and searches each slot's window with four Viterbi hypothesis lanes over a grid of Doppler
offsets and timing phases. Every burst that passes its CRC is reported through a message FIFO and subtracted from the
snapshot by a canceller, and the search repeats for up to eight rounds per channel. Software reads the messages and
the registers over AXI4-Lite. The block is flat, in IHP SG13G2 at 115 MHz, with twelve SRAM macros, full scan, memory
BIST behind an IEEE 1149.1 TAP, and five timing modes (`func`, `shift`, `capture`, `mbist`, `tap`).

![placed layout](runs/placed.png)

The specification is in `doc/` (interface, specification, design review). The figures below come from commit
`9ba177f` unless a row names another run.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at the slow corner | placed WNS -0.07 ns, TNS -0.21 ns | placement run, `runs/` |
| cells | about 31,000 | about 52,000 logic cells after scan insertion; cell area about 725,000 um2 (the plan's 712,000) | synthesis in the flow |
| full-load slot | at most 2,100,000 cycles | 1,546,650 cycles | bench `+test=workload` |
| MBIST | under 20,000 cycles | 10,266 cycles | bench `+test=mbist` |
| outline | about 1.3:1 at 52% utilisation | 2046 x 1576 um core, 1.30:1, 51.9% at the outline, 53.8% placed | floorplan |
| scan | eight chains within 2% | 8 chains of equal length, 2 lockup latches | placement |
| insertion, skew | 3.0 ns, 0.6 ns per domain | not yet measured | |
| hold buffers | under 8% of cell area | not yet measured | |
| static IR | 24 mV at 1.25 x full load (1.6% at full load) | not yet measured | |
| sign-off | SIGNOFF PASS in all five modes | not yet run on a routed design | |

## Status

Closed: RTL of every unit at full size, the bit-exact Python model and its generated cases, the self-checking
testbench, constraints for the five modes, and the flow through placement on the designed floorplan. Open: clock
trees, routing, GDS and the full sign-off run, and the items in `signoff/pending`. The design is not signed off.

## Building

The project needs the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with the IHP SG13G2
kit installed at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench`, the flow through placement with its constraint and floorplan checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan and placement; each stage reruns only when the content of its inputs changes |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/receiver.py tests/cases/*` | runs the model on every case |

`build/` holds every result and is not committed.
