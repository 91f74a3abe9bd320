# Eigg-AISRX

Eigg-AISRX is the AIS burst receiver block of a LEO maritime-surveillance payload ASIC. It takes 200 ksps complex
baseband from the payload DDC, splits it into both AIS channels with a polyphase channelizer, keeps a 2,048-sample
snapshot ring per channel, and searches each slot's window with four Viterbi hypothesis lanes over a grid of Doppler
offsets and timing phases. Every burst that passes its CRC is reported through a message FIFO and subtracted from the
snapshot by a canceller, and the search repeats for up to eight rounds per channel. Software reads the messages and
the registers over AXI4-Lite. The block is flat, in IHP SG13G2 at 115 MHz, with twelve SRAM macros, full scan, memory
BIST behind an IEEE 1149.1 TAP, and five timing modes (`func`, `shift`, `capture`, `mbist`, `tap`).

![routed layout](runs/routed.png)

The specification is in `doc/` (interface, specification, design review). The layout figures below come from the
routes of commit `882def7`, and each row names the run that `runs/` records.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns), slow corner with OCV | setup WNS -2.74 ns (186 endpoints), recovery -1.28 ns, hold -0.17 ns with extracted parasitics; +0.048 ns setup and +0.050 ns hold on the flow's own estimate | runs signoff-1, groute-1 |
| cells | about 31,000 | about 45,000 before scan, 52,000 with scan and buffering; cell area about 725,000 um2 (plan 712,000) | synthesis, run place-1 |
| full-load slot | at most 2,100,000 cycles | 1,546,650 cycles | bench `+test=workload` |
| MBIST | under 20,000 cycles, all twelve macros | 10,264 cycles (bench), 10,299 on the synthesized netlist through the TAP | bench `+test=mbist`, `make check-mbist` |
| outline | about 1.3:1 at 52% utilisation | core 2046 x 1576 um (1.30:1), die 2107 x 1637 um (3.45 mm2), 51.9% at the outline, 53.8% placed | run place-1 |
| clock insertion | at most 3.0 ns per domain | clk 1.76 ns | run signoff-1, extracted |
| clock skew | at most 0.6 ns per domain | clk 0.14 ns | run signoff-1, extracted |
| AXI tree against core | within 0.15 ns of the core mean | about 0.5 ns late | run signoff-1, open |
| hold buffers | under 8% of cell area | 0.48% | run signoff-1 |
| scan | eight chains within 2% | 8 chains, 792 x 7 and 791 flops, 2 lockup latches | `make check-chains` on the placed database |
| routing | no overflow, no violation | 0 overflow, 0 router violations, antenna and LVS pass | runs route-1, signoff-1 |
| power | | 61.0 mW in the workload's cancellation window | run signoff-1 |
| static IR | 24 mV at 1.25 x full load (1.6% at full load) | 15.2 mV (1.27%) at full load | run signoff-1 |
| coverage | 90% of lines and branches | 96.6% lines, 94.6% branches | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | 25 of 30, 16 of 20 | `signoff run --only mutants`, open |
| sign-off | SIGNOFF PASS in all five modes | not passed: slack and electrical fail, DRC and gate simulation have no verdict yet | run signoff-1 |

## Status

Closed: RTL of every unit at full size, the bit-exact Python model and its generated cases, the self-checking
testbench (ten runs, all passing), constraints for the five modes, and the flow from synthesis to a routed GDS with
the project's own floorplan, macro, pin, grid, scan, clock-trunk and routing scripts.

Open, and listed in `signoff/pending` where sign-off sees them:

- Five mutants of the full draw survive, one more than the bar allows. Each changes no output that a test reaches,
  by reasoning and model runs, but the prover leaves them undecided.
- No clock gate is instantiated yet. The `clock_gate` wrapper exists, but no unit uses it and the flow's platform
  lists the gate cell as one not to use, so the requirement of scan with clock gating is not met.
- The first sign-off of the routed database (run signoff-1) fails slack and electrical: the flow repairs on an
  estimate of about half the wire capacitance that sign-off extracts, so long reset and snapshot nets miss slew,
  setup and recovery. Repair on extracted parasitics after routing is the next step. The AXI tree arrives about
  0.5 ns after the core tree's mean. The gate-level simulation has not been judged, and `make signoff` from a
  clean checkout has not been run. A DRC run on the GDS had not finished at this commit. Its front-end, back-end
  and well parts and three of its six extra-rule parts had ended with no marker, which is no verdict.
- The RTL is not frozen.

The design is not signed off.

## Building

The project needs the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2
kit installed at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement, then the flow's constraint checks, `signoff run --early` on the placed database and the floorplan check |
| `make place`, `make cts`, `make route`, `make final` | the flow by stage; a stage reruns only when the content of its inputs changes |
| `make handoff` | GDS, LEF, Liberty timing views for every mode and corner, the scan-inserted netlist, SPEF and SDC |
| `make signoff` | rebuilds from a clean flow to GDS and runs the whole sign-off and the project's own checks |
| `make check-own` | the project's own checks: scan shift, four-state reset, MBIST through the TAP, chains, clock, hold, utilisation, MBIST power |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/receiver.py tests/cases/*` | runs the model on every case |

`build/` holds every result and is not committed.
