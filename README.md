# Eigg-AISRX

Eigg-AISRX is the AIS burst receiver block of a LEO maritime-surveillance payload ASIC. It takes 200 ksps complex
baseband from the payload DDC, splits it into both AIS channels with a polyphase channelizer, keeps a 2,048-sample
snapshot ring per channel, and searches each slot's window with four Viterbi hypothesis lanes over a grid of Doppler
offsets and timing phases. Every burst that passes its CRC is reported through a message FIFO and subtracted from the
snapshot by a canceller, and the search repeats for up to eight rounds per channel. Software reads the messages and
the registers over AXI4-Lite. The block is flat, in IHP SG13G2 at 115 MHz, with twelve SRAM macros, full scan, memory
BIST behind an IEEE 1149.1 TAP, and five timing modes (`func`, `shift`, `capture`, `mbist`, `tap`).

![routed layout](runs/routed.png)

The specification is in `doc/` (interface, specification, integration, production test, design review).

**The block is not signed off.** The latest pass, run signoff-6 at commit `8a4990f`, ends SIGNOFF FAIL with 27
checks passed: setup and hold are met in all five modes at all three corners, and the misses are one pin 0.2 fF
over its capacitance limit, a pending row left from the run before, and the mutant bar. Release 1.0 (commit
`10aa83a`, tag `v1.0`, run signoff-5) is still the last release. Every miss is listed below and in
`signoff/pending` with its best figure and cause.

## Release 1.0

Release 1.0 is the database of run signoff-5, made by `make signoff` in a clean clone of commit `10aa83a` beside the
locked limits. The clone started from the stage results of run signoff-4, whose inputs through detailed routing
are those of `10aa83a`, and built the ECO, the final database, the hand-off views, the sign-off and the project's
own checks at `10aa83a`. `signoff run --release` was not run, since the verdict is FAIL. The integration chapter's
figures are those of this release.

What the chip team receives (`make handoff`): the GDS, the LEF, the scan-inserted netlist, SPEF at slow, typical
and fast, the SDC and a Liberty timing abstract of each of the five modes at each corner, and the tester
description of the chains and the TAP. The integration chapter describes how to use them.

What the chip team must still check at its level: flat timing across the block's boundary with propagated
clocks, its registers that talk to the block balanced against the block's insertion, its reset drivers on the
block's netlist and SPEF (the abstracts' reset arcs are optimistic, see the integration chapter), the drop of its
own TopMetal2 grid up to the block's taps, and the rules of its own deck at the block's edge.

## Run signoff-6

Run signoff-6 is the sixth full pass, made by `make signoff` in a clean clone beside the locked limits with an
empty build folder. Its flow through detailed routing ran at `18a5df3`, its ECO at `c9b4510` and its sign-off
and own checks at `8a4990f`. The commits in between change the ECO, the bench and its cases, the documents
and run records, and no input of a stage before the ECO (run record of signoff-6).
Against release 1.0 it closes setup (+0.053 ns, was -0.204 ns), the open trunk net (routing, LVS and
parasitics pass), the scan-out port buffers and the renamed crossing. It is not a release: its clock tree is
worse than release 1.0's (clk insertion 3.084 ns and skew 1.047 ns at slow, against 2.804 ns and 0.705 ns),
since one lane's registers were placed across a macro row.

Commits after run signoff-6: the pending row of slack taken out, and the run records.

## Targets and results

Every figure comes from run signoff-6 (sign-off at commit `8a4990f`) unless its row names another run.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns), slow corner with OCV | setup met in every mode, +0.053 ns at slow; hold met, +0.025 ns at fast; extracted | run signoff-6 (the slack check failed only on its stale pending row) |
| cells | about 31,000 | 54,562 logic cells from flat synthesis without its buffers at run signoff-3; 1,031,600 um2 of standard cells at the end | runs signoff-3 and signoff-6 |
| full-load slot | at most 2,100,000 cycles | 1,546,650 cycles; 3,026,382 cycles with eight of the largest records in every round (model), which fits the slot of 3,066,667 cycles only because late records skip samples below the safe index (specification, Canceller) | bench `+test=workload`, specification |
| MBIST | under 20,000 cycles, all twelve macros | 10,260 cycles (bench); on the final netlist 10,299 cycles through the TAP, every macro passes, and a stuck bit in snapshot B2 raises exactly its fail bit; MBIST power 51.04 mW within the 64.03 mW full load | bench `+test=mbist`, `make check-mbist` and `make check-mbist-power`, run signoff-6 |
| outline | about 1.3:1, die at most 3,450,000 um2 | die 2,107.68 x 1,636.74 um, 3,449,700 um2 (goal met), the outline of RTL freeze; 53.82% at the floorplan against the 52% it was sized for | run signoff-6; utilisation check open |
| clock insertion | at most 3.0 ns per domain with the 5% late derate | clk 3.084 ns at slow (fails) and 1.365 ns at fast, extracted; 2.804 ns at slow in run signoff-5 | `make check-clock`, run signoff-6, open |
| clock skew | at most 0.6 ns per domain | clk 1.047 ns at slow (fails), 0.497 ns at fast; AXI 0.016 ns; TCK 0.057 ns | `make check-clock`, run signoff-6, open |
| AXI tree against core | within 0.15 ns at the crossing registers | 0.030 ns early at slow, extracted | `make check-clock`, run signoff-6 |
| hold buffers | under 8% of cell area | 1.76% | `make check-hold`, run signoff-6 |
| scan | eight chains within 2% | 8 chains of 850 and 849 registers, spread 0.12%; 6,801 cells shifted through as the tester description lists them | `make check-chains`, `make check-scan`, run signoff-6 |
| routing | no overflow, no violation | 0 overflow, 0 router violations, routing and LVS pass | run signoff-6 |
| wire estimate | median within about 10% of extraction | 1.00 on signal nets, 0.98 on clock nets | `make check-rc`, run signoff-6 |
| coverage | 90% of lines and branches | 97.07% lines, 94.99% branches | run signoff-6 |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30 (fails), 18 of 20; 26 of 30 with the collision case changed since | run signoff-6, record of the surviving mutants |
| DRC and LVS | no marker, every pin matched | DRC passes (the kit's main rules; its extra rules left out, as at a release); LVS 12 of 12; antenna passes | run signoff-6 |
| equivalence, gate simulation | final netlist equal to the RTL, every run on both netlists | pass | run signoff-6 |
| electrical | Liberty's slew, capacitance, fanout; a buffer at each port | `_209756_/Y` drives 300.2 fF against 300 fF at slow (fails); slew and fanout pass; every port has its buffer | run signoff-6, open |
| crossings | every crossing listed and of its scheme | pass | run signoff-6 |
| power and IR | 24 mV (2%) at 1.25 x full load | 64.03 mW and 15.9 mV (1.33%) at full load with the six TopMetal1 taps per rail; 19.9 mV (1.66%) at 1.25 times, scaled from the static drop, which is linear in the current; the power window is held inside the workload's full-load interval by goals | run signoff-6 |
| abstracts | each mode's view within 20 ps of the block | all ten modes and corners pass, largest difference 10.1 ps (`scan_out[3]` in shift at slow) | `make check-abstracts`, run signoff-6 |
| bench | all runs under 40 s together | 12 runs pass in 78 s (fails the aim) | run signoff-6 |
| sign-off | SIGNOFF PASS in all five modes | SIGNOFF FAIL, 27 passed; slack and electrical fail, mutants open | run signoff-6 |

## RTL freeze

The RTL was frozen at commit `8c8ec75`, which put the clock gates in. Its synthesized netlist gives the outline, at
52% utilisation and 1.3:1: core 2,047.20 x 1,576.26 um and die 2,107.68 x 1,636.74 um, 3.450 mm2 (specification,
Floorplan). The outline has been kept since. Each later change of the RTL names its reason in its commit:

| commit | change | reason |
|---|---|---|
| `d7939e5` | scheduler: sample count registered beside the scheduler, slot counter in two halves | routed timing of run signoff-2 (-1.28 ns, -0.66 ns) |
| `a21c0bf` | canceller and snapshot: pipelined read issue, registered arbitration and macro pins, write-back subtraction beside the banks | routed timing of run signoff-2 (-3.65 ns) |
| `caee70d` | AXI and core crossing: timed reset of the crossing registers | review R15 (second plan review, case 6) |
| `fc2181f` | snapshot: simulation-only check rewritten for Icarus | own reset check of run signoff-3 |
| `dfc2f40` | snapshot: subtraction beside each bank from its own capture register | routed timing of run signoff-3 (-0.57 ns, about 38 levels) |
| `48fdf83` | snapshot: the per-bank subtraction written as a generate loop, its statements unchanged, proven equal | own reset check of run signoff-5: Icarus did not compile the loop's variable array index |

## Status

Closed: RTL of every unit at full size; the bit-exact Python model and its generated cases; the self-checking
testbench (twelve runs, all passing, coverage met); constraints for the five modes; the flow from synthesis to a
routed GDS with the project's floorplan, macro, pin, grid, scan, capture register, reset-tree, clock-trunk,
clock-gate, global-route repair, routing and ECO scripts, the ECO inside the pass; the hand-off views with a tester
description generated from the final database; the integration and production test chapters; the specification
text for the review findings C1 to C19, with bench steps for C4, C5, C9 to C13 and C16. Run signoff-6 passed lock,
design, size, structure, placement, antenna, equiv, crossings, parasitics, grid, corners, bench, exceptions,
constrained, clocks, sdc, macros, coverage, routing, lvs, power, drc, rtl, gatesim, ir, goals and faults, and met
setup and hold in every mode at every corner.

Open, and listed in `signoff/pending`, each after attempts that `runs/` records (runs signoff-2 to signoff-6):

- Electrical: one inverter output drives 300.2 fF against 300 fF at slow. The ECO's own extraction read the net
  at 0.30 pF, just under the limit, before and after its repair. A repair with a 2% margin on slew and
  capacitance, tried on the same routed database after the run, made the same first repair (the same 2
  capacitance and 5 slew violations found, the same 312 cells), so it was not kept; the net stays to be sized
  by hand or by a margin in the ECO's own check.
- The slack check failed on its pending row alone, which was kept from run signoff-5 because the run's figure was
  not known before it; the row is taken out.
- Mutants: 25 of 30 caught against 26 in run signoff-6. The collision case has since been changed so that it
  also catches mutant 0, and the mutant check then catches 26 of 30. Survivors 3, 4, 15 and 21 are argued
  unobservable at the ports in the run record of the surviving mutants.
- Clock: clk insertion 3.084 ns and skew 1.047 ns at slow. Lane 3's registers lie on both sides of a macro row in
  this placement and its tree crosses the row. In run signoff-5 the skew was 0.705 ns, from the channelizer's and
  canceller's gated trees. A feed of its own for each clock gate balanced the gates to 0.04 ns on the clock
  stage's estimate but left 0.83 ns on its global route and moved the AXI alignment out of its limit, so it stayed
  out of the flow (record of the clock skew). A region that keeps each lane on one side of the macro row was not
  tried.
- The floorplan is filled to 53.82% against the 52% that the frozen outline was sized for.
- The reset value of WINDOW_PHASE, 165, is 4 samples below the range in which messages at the window's edges
  decode (169 to 267, design review C12); the RTL is frozen and software writes the register.
- Design review: C1, C2, C8, C14 and C15 still lack their runs.

Weaknesses found and left: the bench takes 78 s against the 40 s aim, which slows the gate simulation and the
mutants; the bench's check of a FIFO clear on a message's last word is tuned to the present timing from decode to
FIFO push; the power window's goals rest on the model's schedule of the first cancellation, since the bench cannot
see the canceller's writes; the safe index is checked one to two cycles before the macro read; full-scale bursts
leave edge overshoot of 0.9 to 1.5 times their amplitude at the ends of the cancelled span; the abstracts' reset
arcs are optimistic by up to 2.1 ns under their own constraints (integration chapter); the extraction reads signal
capacitance at 0.81 of the global-route estimate (median); the ECO's second repair round is shown on its
estimate only and the pass uses one round; the router takes up trunk nets in every ECO and the flow routes them
again on their own; C9's check of a reference 2^31 samples back only shows that nothing closes; three of the
review's cases do not hold SLOT_CYCLES to the model within 1%.

The design is not signed off.

## Building

The project needs the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2
kit installed at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement, then the flow's constraint checks, `signoff run --early` on the placed database and the floorplan check |
| `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make final` | the flow by stage; a stage reruns only when the content of its inputs changes; `eco` repairs the routed database on extracted parasitics in rounds, each extracted in a session of its own (`ECO_ROUNDS`, one by default) |
| `make handoff` | GDS, LEF, Liberty timing views for every mode and corner, the scan-inserted netlist, SPEF, SDC and the tester description of the chains and the TAP |
| `make signoff` | builds every stage whose inputs changed (from a clean checkout, all of them) to GDS and the hand-off views, then runs the whole sign-off and the project's own checks |
| `make check-own` | the project's own checks: scan shift, four-state reset, MBIST through the TAP, chains, clock, hold, utilisation, MBIST power, the wire estimate against the extraction, and the abstracts against the block |
| `make unit-map-placed` | a placement picture with each unit's registers in a colour of its own |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/receiver.py tests/cases/*` | runs the model on every case |

`build/` holds every result and is not committed.
