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

**The block is signed off, as release 1.1.** Run signoff-7, `make signoff` in a clean clone beside the locked limits
with its sign-off at commit `f9419cc`, ends SIGNOFF PASS with 30 checks passed, in all five modes at the slow,
typical and fast corners. Two of the project's own checks still fail, the clock check (clk insertion and skew at
slow) and the utilisation check, so `make signoff` exits with an error. Both are listed below and in
`signoff/pending` with their best figure and cause.

## Release 1.1

Release 1.1 (tag `v1.1`, commit `f9419cc`) is the database of run signoff-7. After its `make signoff`,
`signoff run signoff/aisrx.toml --release` on the same build folder ended SIGNOFF PASS with 31 checks passed,
the record check among them holding the run's figures to `runs/signoff.csv` (`runs/release-1.1.log`). The
integration chapter's figures are those of this release. Release 1.0 (tag `v1.0`, run signoff-5) ended SIGNOFF
FAIL and is replaced.

What the chip team receives (`make handoff`): the GDS, the LEF, the scan-inserted netlist, SPEF at slow, typical
and fast, the SDC and a Liberty timing abstract of each of the five modes at each corner, and the tester
description of the chains and the TAP. The integration chapter describes how to use them.

What the chip team must still check at its level: flat timing across the block's boundary with propagated
clocks, its registers that talk to the block balanced against the block's insertion (clk reaches 3.084 ns at
slow, above the 3.0 ns that the block aims for), its reset drivers on the block's netlist and SPEF (the
abstracts' reset arcs are optimistic, see the integration chapter), the drop of its own TopMetal2 grid up to the
block's taps, and the rules of its own deck at the block's edge. The kit's extra DRC rules were left out, as the
sign-off does at a release of a design of over 10,000 cells.

## Run signoff-7

Run signoff-7 is the seventh full pass, made in a clean clone beside the locked limits with an empty build
folder. Synthesis through the final database ran at `d2656dc` (`make final NUM_CORES=10`), and `make signoff
NUM_CORES=14 SIGNOFF_ARGS=--record` at `f9419cc` made the hand-off views, the sign-off and the own checks. The
commits in between change the pending rows, the collision case and its generator, and no input of a flow stage
(run record of signoff-7). Through the ECO's first extraction the pass repeats run signoff-6 exactly. Against
run signoff-6 it closes electrical (the ECO now also sizes up a driver within 3% of its capacitance limit) and
the mutant bar (the collision case now catches the canceller's spread-sum mutant), and the slack check passes
without a pending row. Its clock tree is the same as run signoff-6's, so the clock check still fails.

Commits after run signoff-7: the run records, the README, the integration chapter's figures and the pending rows,
and the spare cells for metal-only changes (specification, Spare cells), which change the placement stage and which
no full pass has built yet (run record of the spare cells).

## Targets and results

Every figure comes from run signoff-7 (sign-off at commit `f9419cc`) unless its row names another run.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns), slow corner with OCV | setup met in every mode, +0.054 ns at slow; hold met, +0.025 ns at fast; extracted | run signoff-7 |
| cells | about 31,000 | 54,562 logic cells from flat synthesis without its buffers at run signoff-3; 1,031,573 um2 of standard cells at the end | runs signoff-3 and signoff-7 |
| full-load slot | at most 2,100,000 cycles | 1,546,650 cycles; at most 3,029,317 cycles with eight of the largest records in every round (model), which fits the closest window spacing of 3,065,900 cycles because the last rounds' passes skip the samples that the ring has overwritten, and 3,084,088 cycles with no sample skipped (specification, Canceller) | bench `+test=workload`, specification |
| MBIST | under 20,000 cycles, all twelve macros | 10,260 cycles (bench); on the final netlist 10,299 cycles through the TAP, every macro passes, and a stuck bit in snapshot B2 raises exactly its fail bit; MBIST power 51.04 mW within the 64.03 mW full load | bench `+test=mbist`, `make check-mbist` and `make check-mbist-power`, run signoff-7 |
| outline | about 1.3:1, die at most 3,450,000 um2 | die 2,107.68 x 1,636.74 um, 3,449,724 um2 (goal met), the outline of RTL freeze; 53.82% at the floorplan against the 52% it was sized for | run signoff-7; utilisation check open |
| clock insertion | at most 3.0 ns per domain with the 5% late derate | clk 3.084 ns at slow (fails) and 1.365 ns at fast, extracted; 2.804 ns at slow in run signoff-5 | `make check-clock`, run signoff-7, open |
| clock skew | at most 0.6 ns per domain | clk 1.047 ns at slow (fails), 0.497 ns at fast; AXI 0.016 ns; TCK 0.057 ns | `make check-clock`, run signoff-7, open |
| AXI tree against core | within 0.15 ns at the crossing registers | 0.030 ns early at slow, extracted | `make check-clock`, run signoff-7 |
| hold buffers | under 8% of cell area | 1.76% | `make check-hold`, run signoff-7 |
| scan | eight chains within 2% | 8 chains of 850 and 849 registers, spread 0.12%; 6,801 cells shifted through as the tester description lists them | `make check-chains`, `make check-scan`, run signoff-7 |
| routing | no overflow, no violation | 0 overflow, 0 router violations, routing and LVS pass | run signoff-7 |
| wire estimate | median within about 10% of extraction | 1.00 on signal nets, 0.98 on clock nets at placement | `make check-rc`, run signoff-7 |
| coverage | 90% of lines and branches | 97.07% lines, 94.99% branches | run signoff-7 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20; the collision case catches the canceller's spread-sum mutant since run signoff-6 (25 of 30) | run signoff-7, record of the surviving mutants |
| DRC and LVS | no marker, every pin matched | DRC passes (the kit's main rules; its extra rules left out, as at a release); LVS 12 of 12; antenna passes | run signoff-7 |
| equivalence, gate simulation | final netlist equal to the RTL, every run on both netlists | pass | run signoff-7 |
| electrical | Liberty's slew, capacitance, fanout; a buffer at each port | slew, capacitance and fanout pass at every corner (`_209756_/Y`, 300.2 fF against 300 fF in run signoff-6, is sized up by the ECO); every port has its buffer | run signoff-7 |
| crossings | every crossing listed and of its scheme | pass | run signoff-7 |
| power and IR | 24 mV (2%) at 1.25 x full load | 64.03 mW and 15.9 mV (1.33%) at full load with the six TopMetal1 taps per rail; 19.9 mV (1.66%) at 1.25 times, scaled from the static drop, which is linear in the current; the power window is held inside the workload's full-load interval by goals | run signoff-7 |
| abstracts | each mode's view within 20 ps of the block | all ten modes and corners pass, largest difference 10.1 ps (`scan_out[3]` in shift at slow) | `make check-abstracts`, run signoff-7 |
| bench | all runs under 40 s together | 12 runs pass in 81 s (fails the aim) | run signoff-7 |
| sign-off | SIGNOFF PASS in all five modes | SIGNOFF PASS, 30 passed | run signoff-7 |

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
text for the review findings C1 to C19, with bench steps for C1, C2, C4, C5 and C9 to C16, and the worst-case slot (C8)
and the message error rate against Eb/N0 (C14) from model scripts. Run signoff-7 passed every
check of the sign-off (lock, design, size, structure, equiv, grid, crossings, antenna, placement, parasitics,
electrical, slack, corners, bench, macros, exceptions, clocks, constrained, sdc, coverage, routing, lvs, power, drc,
rtl, ir, gatesim, mutants, goals and faults), with setup and hold met in every mode at every corner.

Open, and listed in `signoff/pending`, each after the attempts that `runs/` records:

- Clock (own check): clk insertion 3.084 ns and skew 1.047 ns at slow with extracted parasitics, against 3.0 ns
  and 0.6 ns; fast passes. Lane 3's registers lie on both sides of a macro row and its tree crosses the row.
  Three attempts missed on the global route: the balance step of run signoff-5 (0.705 ns, from the channelizer's
  and canceller's gated trees), a feed of its own for each clock gate (0.83 ns left, and the AXI alignment moved
  out of its limit), and a placement region for lane 3 (0.946 ns, with lane 1 and bank B0's subtraction then
  crossing a row and setup at -1.22 ns on the global route). None is in the flow (records of the clock skew and of
  lane 3 held below the macro row).
- Utilisation (own check): the floorplan is filled to 53.82% against the 52% that the frozen outline was sized
  for, by the pipelining after freeze and the per-bank write-back subtraction.
- The reset value of WINDOW_PHASE, 165, is 4 samples below the range in which messages at the window's edges
  decode (169 to 267, design review C12); the RTL is frozen and software writes the register.
- Design review: no run covers a record over zero energy (C15), a residual Doppler of 430 to 690 Hz (C2) or the
  worst-case slot on the RTL (C8).

Weaknesses found and left: the bench took 81 s in run signoff-7 against the 40 s aim, and the review cases added since
(C1, C2, C14 and C15, about 3 s each) bring it to 88 s, which slows the gate simulation and the
mutants; the bench's check of a FIFO clear on a message's last word is tuned to the present timing from decode to
FIFO push; the power window's goals rest on the model's schedule of the first cancellation, since the bench cannot
see the canceller's writes; the safe index is checked one to two cycles before the macro read; full-scale bursts
leave edge overshoot of 0.9 to 1.5 times their amplitude at the ends of the cancelled span; the abstracts' reset
arcs are optimistic by up to 2.1 ns under their own constraints (integration chapter); the extraction reads signal
capacitance at 0.81 of the global-route estimate (median); the ECO's second repair round is shown on its
estimate only and the pass uses one round; the router takes up trunk nets in every ECO and the flow routes them
again on their own; C9's check of a reference 2^31 samples back only shows that nothing closes; six of the
review's cases do not hold SLOT_CYCLES to the model within 1% (up to 2.4%); the collision case catches mutant 0 only because its
stronger burst's timing quotient lies 4e-8 above a rounding edge, so a change of the canceller's estimation or of
that case can lose it (the generator then stops); mutants 3, 4, 15 and 21 survive and are argued unobservable at
the ports (record of the surviving mutants); the ECO's capacitance margin of 3% rests on one net, which the ECO's
extraction read 0.2 fF lighter than the sign-off's.

The design is signed off by run signoff-7 (SIGNOFF PASS), with the own checks of clock and utilisation open.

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
| `python3 model/worst_slot.py` | the worst-case slot in the model, with and without the samples that the ring loses |
| `python3 model/error_rate.py` | the message error rate against Eb/N0 in the model (four processes) |

`build/` holds every result and is not committed.
