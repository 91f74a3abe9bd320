# Eigg-AISRX

Eigg-AISRX is the AIS burst receiver block of a LEO maritime-surveillance payload ASIC. It takes 200 ksps complex
baseband from the payload DDC, splits it into both AIS channels with a polyphase channelizer, keeps a 2,048-sample
snapshot ring per channel, and searches each slot's window with four Viterbi hypothesis lanes over a grid of Doppler
offsets and timing phases. Every burst that passes its CRC is reported through a message FIFO and subtracted from the
snapshot by a canceller, and the search repeats for up to eight rounds per channel. Software reads the messages and
the registers over AXI4-Lite. The block is flat, in IHP SG13G2 at 115 MHz, with twelve SRAM macros, full scan, memory
BIST behind an IEEE 1149.1 TAP, and five timing modes (`func`, `shift`, `capture`, `mbist`, `tap`).

![routed layout](runs/routed.png)

The specification is in `doc/` (interface, specification, integration, production test, design review). The
layout figures below come from `make signoff` run in a clone beside the locked limits (run signoff-3, flow stages
built from commit `5c7c405`, sign-off at commit `ee1a68b`), and each row names the run that `runs/` records.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns), slow corner with OCV | setup -1.514 ns (96 endpoints, TNS -16.55 ns: the shared MBIST comparison and the snapshot's write-back subtraction); hold -0.104 ns at fast on the message FIFO's data inputs; extracted, without the ECO stage | run signoff-3, open |
| cells | about 31,000 | 54,562 logic cells from flat synthesis without its buffers (6,790 registers), 66,020 placed; 1,009,700 um2 of standard cells at the end | run signoff-3 |
| full-load slot | at most 2,100,000 cycles | 1,546,650 cycles; 3,026,382 cycles with eight of the largest records in every round (model, within the slot of 3,066,667) | bench `+test=workload`, specification |
| MBIST | under 20,000 cycles, all twelve macros | 10,264 cycles (bench; 10,260 after the R15 change); on the final netlist every macro passes, and a stuck bit in snapshot B2 raises exactly its fail bit; MBIST power 50.3 mW within the 63.0 mW full load | bench `+test=mbist`, `make check-mbist`, `make check-mbist-power` in run signoff-3 |
| outline | about 1.3:1 at 52% utilisation, die at most 3,450,000 um2 | die 2,132 x 1,656 um, 3.530 mm2 (fails): the outline was derived again from the pipelined netlist; 52% at the floorplan, 56.5% at the end. The frozen outline (die 2,108 x 1,637 um, 3.450 mm2, about 53.2%) is kept from the next pass on | run signoff-3, open |
| clock insertion | at most 3.0 ns per domain with the 5% late derate | clk 2.818 ns at slow and 1.232 ns at fast, extracted | `make check-clock`, run signoff-3 |
| clock skew | at most 0.6 ns per domain | clk 0.735 ns at slow (fails), 0.321 ns at fast; AXI 0.012 ns; TCK 0.058 ns | `make check-clock`, run signoff-3, open |
| AXI tree against core | within 0.15 ns at the crossing registers | 0.007 ns early at slow, 0.014 ns early at fast, extracted | `make check-clock`, run signoff-3 |
| hold buffers | under 8% of cell area | 1.58% | `make check-hold`, run signoff-3 |
| scan | eight chains within 2% | 8 chains of 849 and 848 registers, 6,792 cells shifted through as the tester description lists them | `make check-scan`, run signoff-3 |
| routing | no overflow, no violation | 0 overflow, 0 router violations | run signoff-3 |
| wire estimate | median within about 10% of extraction | 0.992 on signal nets, 0.966 on clock nets | `make check-rc`, run signoff-3 |
| coverage | 90% of lines and branches | 97.0% lines, 94.9% branches | run signoff-3 |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30 (fails), 18 of 20 | run signoff-3, open |
| DRC and LVS | no marker, every pin matched | DRC passes (the kit's main rules; its extra rules left out, as at a release), LVS 12 of 12, antenna passes | run signoff-3 |
| equivalence, gate simulation | final netlist equal to the RTL, every run on both netlists | pass | run signoff-3 |
| electrical | Liberty's slew, capacitance, fanout | 3 slew misses on one net at slow; 15 scan inputs without a port buffer | run signoff-3, open |
| power and IR | 24 mV (2%) at 1.25 x full load | 63.0 mW and 15.1 mV (1.26%) at full load with the six TopMetal1 taps per rail; 18.9 mV (1.58%) at 1.25 times, scaled from the static drop, which is linear in the current; the power window is held inside the workload's full-load interval by goals | run signoff-3 |
| abstracts | each mode's view within 20 ps of the block | func, mbist, tap pass; shift and capture differ by 37.8 ps (slow) and 74.1 ps (fast) on rst_n | `make check-abstracts`, run signoff-3, open |
| sign-off | SIGNOFF PASS in all five modes | SIGNOFF FAIL, 20 passed: mutants and the die-area goal miss, slack and electrical open; equiv, rtl, gatesim, power, ir, clocks and record passed their checks but failed on pending rows that they no longer needed, which are now taken out | run signoff-3 |

## RTL freeze

The RTL was frozen at commit `8c8ec75`, which put the clock gates in. Its synthesized netlist gives the outline, at
52% utilisation and 1.3:1: core 2,047.20 x 1,576.26 um and die 2,107.68 x 1,636.74 um, 3.450 mm2 (specification,
Floorplan). Since then each change of the RTL has named its reason in its commit:

| commit | change | reason |
|---|---|---|
| `d7939e5` | scheduler: sample count registered beside the scheduler, slot counter in two halves | routed timing of run signoff-2 (-1.28 ns, -0.66 ns) |
| `a21c0bf` | canceller and snapshot: pipelined read issue, registered arbitration and macro pins, write-back subtraction beside the banks | routed timing of run signoff-2 (-3.65 ns) |
| `caee70d` | AXI and core crossing: timed reset of the crossing registers | review R15 (second plan review, case 6) |
| `fc2181f` | snapshot: simulation-only check rewritten for Icarus | own reset check of run signoff-3 |

The outline is unchanged. The change of `caee70d` came after run signoff-3 and has not been through layout.

## Status

Closed: RTL of every unit at full size with the pipelined canceller read issue; the bit-exact Python model and its
generated cases; the self-checking testbench (twelve runs, all passing, coverage met); constraints for the five
modes; the flow from synthesis to a routed GDS with the project's floorplan, macro, pin, grid, scan, capture
register, reset-tree, clock-trunk, clock-gate, global-route repair, routing and ECO scripts; the hand-off views with
a tester description generated from the final database; the integration and production test chapters. Run
signoff-3 passed lock, design, size, structure, antenna, crossings, placement, grid, parasitics, corners, bench,
routing, exceptions, constrained, sdc, coverage, lvs, drc, macros and faults, and equiv, rtl, gatesim, power, ir,
clocks and record met their bars (each failed only on a pending row it no longer needed).

Open, and listed in `signoff/pending` where sign-off sees them:

- Setup misses by 1.514 ns at slow on the MBIST comparison that synthesis shares between the twelve collars, whose
  net the incremental global route lengthened after the repair, and by 0.57 ns on the snapshot's write-back
  subtraction (about 38 gate levels in one cycle). Hold misses by 0.104 ns at fast on the message FIFO's data
  inputs. The ECO stage repairs these on extracted parasitics; on this run's database its change of 451 nets routed
  with 0 violations in one router call and closed hold, but left setup at -1.671 ns, so the pass stands without it
  (`make ECO=0`, runs/eco-3.rst).
- Clock skew of clk is 0.735 ns at slow with extracted parasitics: tree nets that cross a macro row detour through
  the channels between the macros, which the estimate does not see.
- Mutants: 25 of 30 caught against 26. The new survivor inverts one sample bit of the write-back subtraction, an
  error of 2 LSB that no decoded message shows.
- The die grew to 3,530,100 um2 against the goal of 3,450,000, because the outline was derived again from the
  pipelined netlist; the flow now keeps the outline frozen at RTL freeze, not yet through a pass.
- Electrical: the three slew misses of the MBIST comparison, and 15 scan inputs reach their first chain register
  without a port buffer.
- The abstracts of shift and capture differ from the block on rst_n.
- The design review of the changes since the plan (C1 to C19 in the design review) has two major findings that are
  not yet answered: the canceller's timing estimate is not in the specification, and the residual Doppler range is
  not specified; most of its minor findings are open in the text.
- Review R15 is fixed in the RTL and the bench (`+test=reset_offsets`) after this pass, not yet through layout.

Weaknesses found and left: the bench's check of a FIFO clear on a message's last word is tuned to the present timing
from decode to FIFO push; the power window's goals rest on the model's schedule of the first cancellation, since the
bench cannot see the canceller's writes; the bench takes about 60 s against the 40 s aim; the ECO stage has not
yet run inside a pass; the safe index is checked one to two cycles before the macro read, so a write-back can land
six cycles after its check, covered by the RTL assertion but by no directed run at the boundary.

The design is not signed off.

## Building

The project needs the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2
kit installed at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement, then the flow's constraint checks, `signoff run --early` on the placed database and the floorplan check |
| `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make final` | the flow by stage; a stage reruns only when the content of its inputs changes; `eco` repairs the routed database on extracted parasitics |
| `make handoff` | GDS, LEF, Liberty timing views for every mode and corner, the scan-inserted netlist, SPEF, SDC and the tester description of the chains and the TAP |
| `make signoff` | builds every stage whose inputs changed (from a clean checkout, all of them) to GDS and the hand-off views, then runs the whole sign-off and the project's own checks |
| `make check-own` | the project's own checks: scan shift, four-state reset, MBIST through the TAP, chains, clock, hold, utilisation, MBIST power, the wire estimate against the extraction, and the abstracts against the block |
| `make unit-map-placed` | a placement picture with each unit's registers in a colour of its own |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/receiver.py tests/cases/*` | runs the model on every case |

`build/` holds every result and is not committed.
