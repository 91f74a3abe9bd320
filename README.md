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

**The signed-off hand-off is release 1.4** (tag `v1.4`, commit `37a4f9c`), the database of run signoff-14 at
eight threads, the Makefile's default. Two clean clones of that commit, built beside the locked limits at eight
and at six threads, both ended SIGNOFF PASS with every own check passing. Their setup at slow is +0.256 and
+0.229 ns, over the project's aim of +0.20 ns, and clk met its 0.6 ns skew limit before any trim in both (0.571
and 0.556 ns). The release run on the eight-thread build, `signoff run signoff/aisrx.toml --release`, ended
SIGNOFF PASS with 31 passed, its record check holding the figures to `runs/signoff.csv`
(`runs/release-1.4.log`). The layout above is that routed block.

Release 1.3 (tag `v1.3`, commit `e585e52`) is the database of run signoff-12 and was signed off on the machine
that built it. A clean build of release 1.3 on another machine of the same kind missed setup by 37 ps at
`u_snapshot.g_bank[3].u_arbiter.din[1]`, so no committed file rebuilds release 1.3 elsewhere (Release 1.3 below).

## Release 1.4

Release 1.4 is a re-spin of every layer with release 1.3's change in the RTL. Against release 1.3, `main`
brings:

- WINDOW_PHASE resets to 218 in `rtl/regs.sv`, the model and the bench: release 1.3's patch applied to the
  sources (design review C12). The bench's delays run reads the value after a core reset and decodes the
  window-edge case with no WINDOW_PHASE write. The window ECO's stage, patch and configuration have left the
  flow, and `make signoff` builds and signs off one database.
- The snapshot keeps a copy of the canceller's model sample for each bank, loaded only for a write-back to that
  bank, so the model sample no longer fans out across a channel's four banks (the worst setup class of runs
  signoff-11 and signoff-12). No register stage fits the write-back, whose four cycles are all used (run record
  of the setup margin of the write-back).
- Setup repair aims at 0.3 ns at placement, after the tree and at global route, and global route repair goes on
  until 0.25 ns. The ECO stage's setup repair sizes cells up to 0.25 ns, its hold repair keeps that margin, and
  it repairs on while setup is under 0.20 ns: in the candidate, the stage's own hold cells had put the traceback's
  address into survivor memory 1 at +0.098 ns (run record of the hold repair that keeps the setup margin).
- The clock stage gives each clock gate or channel feed far from its tree buffer a buffer of its own and trims
  the tree on the stage's route before the repairs, so that clk meets its skew before the ECO stage's trim
  (run record of the clock tree balanced at its source).
- Each bank's arbiter, its enables included, sits in its channel, and the floorplan check in CI fails on any
  arbiter cell outside it (run record of the arbiters in their channels). The spare groups stand fixed with a
  free site beside every cell, and the detailed router keeps other nets off each spare output's Metal2 track and
  off Metal3 over each group. With the other nets held, `make check-spare-access` reaches all 1,960 spare pins
  of the release with two spacing violations left, against 179 on release 1.3's layout (run records of the
  spare pins kept free of other nets and of signoff-14).
- The ECO stage fails when its last round is not clean and names the misses (run record of the ECO stage's
  exit).
- The model's canceller checks the safe index at each sample's read, as the specification's Snapshot and
  Canceller sections define it and the RTL does, so the review case safe_index_edge passes in `make review-c15`
  and design review C15 is closed. No committed bench case changed (run record of the review cases).
- An independent review of the plan before the layout runs (design review, Review of release 1.4).

The first candidate, run signoff-13 at commit `914d2c4` (tag `v1.4-rc1`), ended SIGNOFF PASS at both thread
counts but at +0.098 ns of setup at eight threads, through two hold cells that the ECO stage's own repair had put
on the traceback's address into survivor memory 1 (run records of signoff-13 and of the hold repair that keeps
the setup margin). Release 1.4 is built again from a clean clone with `make signoff` at its commit.

## Release 1.3

Release 1.3 changed only the reset value of WINDOW_PHASE, from 165 to 218, the middle of the range in which
messages at the window's edges decode (design review C12). The change was made in metal alone on the base layers
of release 1.2, with 13 spare cells in four of the 56 spare groups (run record of signoff-12). At its commit
`e585e52`, the RTL of release 1.3 is the patch `eco/window_phase.patch` on release 1.2's sources, and
`make final FLOW_VARIANT=window-eco` is the ECO stage that makes the changed database from the base's final
database, checked against `eco/base.sha256`. `signoff/aisrx_window_eco.toml` judges it with a `[frozen]` table
against the base.

To rebuild release 1.3 at `e585e52` on a machine whose base differs from `eco/base.sha256`:

    git checkout v1.3                              # commit e585e52
    make final FLOW_VARIANT=base
    make signoff-one FLOW_VARIANT=base             # the base's own sign-off report
    make final FLOW_VARIANT=window-eco             # goes on only if that report says SIGNOFF PASS
    make signoff-one FLOW_VARIANT=window-eco

`make signoff` at that commit runs the ECO stage before the base's own sign-off report exists, so on such a
machine it stops at the ECO stage. Where the rebuilt base misses its own sign-off, as the clean build on another
machine did, release 1.3 cannot be rebuilt there.

Software tells the releases apart by reading WINDOW_PHASE after a core reset before it writes it: 165 on release
1.2 and 218 on release 1.3 and later. Writing WINDOW_PHASE before SLOT_REF works on all of them (integration,
Release 1.3).

Release 1.2 stays buildable from its tag `v1.2` (commit `1664a8d`): `make final` and `make signoff` there rebuild
its base, which is what run rebuild-1.2 did.

## Release 1.2

Release 1.2 (tag `v1.2`) is the database of run signoff-11 (run record of signoff-11). After its `make signoff`,
`signoff run signoff/aisrx.toml --release` on the same build folder ended SIGNOFF PASS with 31 checks passed,
the record check among them holding the run's figures to `runs/signoff.csv` (`runs/release-1.2.log`). Against
release 1.1 it brings:

- the floorplan with one logic region: the macros stand against the north, east and south edges with their pins
  facing the logic, soft blockages keep each snapshot channel for its banks' own cells, which a script moves
  there after global placement, and no unit reaches across a macro row except the eight bank arbiters' enables
  (specification, Floorplan; record of the floorplan with one logic region; design review F1 to F9);
- the clock root at the centroid of the clk registers, a balance step on the global route after the tree (record
  of the clock tree balanced on the global route), a feed of its own for each snapshot channel (record of the
  channel feeds), and a trim of the skew on the routed and extracted clock in the ECO stage (record of the clock
  skew trim);
- 56 spare-cell groups for metal-only changes (specification, Spare cells; record of the spare cells);
- reset arcs in the abstracts that carry the block's own bound, compared by `make check-abstracts` (record of the
  reset arcs of the timing abstracts);
- the utilisation check as the requirements state it (record of the utilisation against the netlist of RTL
  freeze);
- runs of the review cases C1, C2, C8, C14 and C15 on the bench or in the model.

The clock now meets the specification: clk reaches its registers and macro clock pins within 2.305 to 2.808 ns at
slow (0.503 ns of skew) and 0.972 to 1.171 ns at fast, extracted with the late derate, against 3.084 ns and
1.047 ns at slow in release 1.1. Setup is met by +0.050 ns at slow and hold by +0.098 ns at fast.

What the chip team receives (`make handoff`): the GDS, the LEF, the scan-inserted netlist, SPEF at slow, typical
and fast, the SDC and a Liberty timing abstract of each of the five modes at each corner, and the tester
description of the chains, the TAP and the spare cells. The integration chapter describes how to use them.

What the chip team must still check at its level: flat timing across the block's boundary with propagated clocks,
its registers that talk to the block balanced against the block's insertion, its reset drivers on the block's
netlist and SPEF, the drop of its own TopMetal2 grid up to the block's taps, and the rules of its own deck at the
block's edge. The kit's extra DRC rules were left out, as the sign-off does at a release of a design of over
10,000 cells.

Release 1.1 (tag `v1.1`, commit `f9419cc`, run signoff-7) stays buildable from its tag. Its views have no spare
cells, their reset arcs are optimistic by up to 2.1 ns under their own constraints, and its clk misses the skew
limit (1.047 ns). Release 1.0 (tag `v1.0`, run signoff-5) ended SIGNOFF FAIL and is replaced.

## Runs signoff-8 to signoff-11

Run signoff-8, the first pass of this floorplan, ended SIGNOFF FAIL with 25 checks passed (run record of
signoff-8). Its placement stage made two faults: the reset tree left six collar registers without a reset net
(structure, equiv, gatesim and rtl failed, and the own scan and MBIST checks), and the scan stitch put a lockup
latch behind the core reset's first synchronizer stage (crossings). The flow now joins every reset pin that the tree
builder leaves open to the nearest leaf net of the reset tree and stops if any stays open, and keeps lockup latches
off a synchronizer's first stage (commits `55f45a0` and `34cdae9`). Its clock missed the skew limit by 0.203 ns.
The sinks behind it were traced afterwards: the channelizer accumulators' gated tree arrived 0.25 ns early and lane
2's 0.15 ns late (record of the clock skew trim).

Run signoff-9 is the same flow with these fixes and with the clock skew trim in the ECO stage, which delays the
early branches on the stage's own extraction before the repairs (commit `913ee91`). It ended SIGNOFF PASS with
30 checks passed and every own check passing, setup +0.006 ns (run record of signoff-9), but its build folder
was lost with its machine before its release run had ended, so it was never released.

Run signoff-10 made the same pass again in one go on a replacement machine, from a clean clone at `fc7c9ff`. Its
figures differ from run signoff-9's from placement on, so runs repeat at a fixed thread count only on the same
machine. It ended SIGNOFF FAIL with 29 checks passed: electrical failed on one net, a sg13g2_o21ai_1 (the
library's only size) driving 0.17 pF of wire to bank 1's arbiter in its channel at 2.573 ns of slew against
2.507 ns at slow. The ECO stage read the miss in every round but could only size up drivers, and it ended
without an error since the loop keeps its best round (run record of signoff-10). The ECO stage now puts a buffer
beside such a driver (commit `1fd78cc`).

Run signoff-11 is run signoff-10's routed database with that ECO stage. The buffer removed both slew misses in
the first round, and the second round mended the last hold endpoints. It is release 1.2.

## Targets and results

Every figure comes from run signoff-14 at eight threads (commit `37a4f9c`), release 1.4, unless its row names
another run. Release 1.3's figures are those of run signoff-12 (run record of signoff-12).

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns), slow corner with OCV | setup met in every mode, +0.256 ns at slow (+0.229 ns at six threads, +0.084 ns in release 1.3); hold met, +0.082 ns at fast; extracted | run signoff-14 |
| cells | about 31,000 | 54,562 logic cells from flat synthesis without its buffers at run signoff-3; 1,068,451 um2 of standard cells at the end | runs signoff-3 and signoff-14 |
| full-load slot | at most 2,100,000 cycles | 1,546,650 cycles; at most 2,898,998 cycles with eight full-length messages in every round (model), which fits the closest window spacing of 3,065,900 cycles, and up to 3,116,199 cycles with eight of the largest records in every round (model), which misses it, so every second window goes unsearched in that case (specification, Canceller) | bench `+test=workload`, specification |
| MBIST | under 20,000 cycles, all twelve macros | 10,260 cycles (bench); through the TAP on the final netlist every macro passes, and a stuck bit in snapshot B2 raises exactly its fail bit; MBIST power 50.13 mW within the 63.85 mW full load | bench `+test=mbist`, `make check-mbist` and `make check-mbist-power` |
| outline | about 1.3:1, sized for 52% at RTL freeze, die at most 3,450,000 um2 | core 2,047.20 x 1,576.26 um, 1.2988:1, filled to 51.94% by the frozen netlist (commit `8c8ec75`); die 3,449,724 um2 (goal met); present fill 54.31% at the floorplan and 59.69% at the end | `make check-utilisation` |
| clock insertion | at most 3.0 ns per domain with the 5% late derate | clk 2.686 ns at slow and 1.141 ns at fast, AXI 2.315 ns, TCK 0.670 ns at slow, extracted | `make check-clock` |
| clock skew | at most 0.6 ns per domain | clk 0.502 ns at slow and 0.207 ns at fast, AXI 0.018 ns, TCK 0.061 ns at slow, extracted; clk 0.571 ns on the ECO stage's extraction of the routed database before any trim, and 0.490 ns after its 14 buffers (0.556 ns before and 0.491 ns after 4 buffers at six threads) | `make check-clock`, ECO stage |
| AXI tree against core | within 0.15 ns at the crossing registers | 0.021 ns late at slow, extracted | `make check-clock` |
| hold buffers | under 8% of cell area | 810 cells, 1.24% | `make check-hold` |
| scan | eight chains within 2% | 8 chains of 877 and 876 registers, spread 0.11%, 56 spare registers on none; 7,017 cells shifted through as the tester description lists them | `make check-chains`, `make check-scan` |
| floorplan | no unit across a macro row | every bank arbiter, its enables included, inside its channel; no unit straddles a macro row | `make check-floorplan`, `make unit-map-placed` |
| routing | no overflow, no violation | 0 overflow, 0 router violations; routing and LVS pass | run signoff-14 |
| WINDOW_PHASE reset | 218 | 218 read in the first access after a core reset, on the RTL and on the final netlist | bench `+window_reset`, gate simulation |
| wire estimate | median within about 10% of extraction | 1.00 on signal nets and 0.96 on clock nets at placement, 0.81 on signal nets at global route (reported), over 69,279 nets | `make check-rc` |
| coverage | 90% of lines and branches | 97.07% lines, 94.99% branches | run signoff-14 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | run signoff-14, record of the surviving mutants |
| DRC and LVS | no marker, every pin matched | DRC passes (the kit's main rules; its extra rules left out, as at a release); LVS 12 of 12; antenna passes | run signoff-14 |
| equivalence, gate simulation | final netlist equal to the RTL, every run on both netlists | pass | run signoff-14 |
| electrical | Liberty's slew, capacitance, fanout; a buffer at each port | pass at every corner | run signoff-14 |
| crossings | every crossing listed and of its scheme | pass | run signoff-14 |
| power and IR | 24 mV (2%) at 1.25 x full load | 63.85 mW and 14.3 mV (1.19%) at full load with the six TopMetal1 taps per rail; 17.9 mV (1.49%) at 1.25 times, scaled from the static drop | run signoff-14 |
| abstracts | each mode's view within 20 ps of the block, no arc optimistic | all ten modes and corners pass | `make check-abstracts` |
| bench | all runs under 40 s together | 12 runs pass; 68 to 100 s inside sign-off runs beside the other checks | run signoff-14 |
| sign-off | SIGNOFF PASS in all five modes | SIGNOFF PASS, 30 passed, at eight threads, and 31 passed in its release run; SIGNOFF PASS, 30 passed, at six threads (setup +0.229 ns) | run signoff-14 |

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
| `7144cff` | registers: WINDOW_PHASE resets to 218 (with the model and the bench) | design review C12, released in metal in release 1.3 |
| `c7d1dda` | snapshot: a copy of the canceller's model sample for each bank, loaded only for a write-back to that bank | worst setup class of runs signoff-11 and signoff-12 (the channel's model register into four banks' subtractions, +0.084 ns) |
| `fe8273c` | model (no RTL change): the canceller checks the safe index per sample | design review C15, the listed miss of `make review-c15` (safe_index_edge) |

## Status

Closed: RTL of every unit at full size; the bit-exact Python model and its generated cases; the self-checking
testbench (twelve runs, all passing, coverage met); constraints for the five modes; the flow from synthesis to a
routed GDS with the project's floorplan, macro, pin, grid, scan, capture register, reset-tree, clock-trunk,
clock-gate, global-route repair, routing and ECO scripts; the hand-off views with a tester description generated
from the final database; the integration and production test chapters; the specification text for the review
findings C1 to C19 with their runs; the WINDOW_PHASE reset value of 218 in the RTL (C12); the model's safe index
per sample (C15); the clock tree balanced in the clock stage; every bank arbiter inside its channel; the ECO
stage's failure on an unclean round and its hold repair within the setup margin; setup of at least +0.20 ns at
slow and clk skew within 0.6 ns before any trim at two thread counts. Release 1.4 (run signoff-14) is signed off
from clean clones at eight and six threads with every own check passing, and is the hand-off. Nothing stands in
`signoff/pending`.

Open:

- The clk skew before the ECO stage's trim is 0.571 and 0.556 ns, within the 0.6 ns limit, and the trim still
  adds 14 and 4 buffers to reach 0.49 ns, under the 0.55 ns aim after the stage. The ECO's first repair mends 132 and 101 hold endpoints, not well
  below run signoff-11's 147 at eight threads (run record of signoff-14).
- Spare pin access: with every other net held, `make check-spare-access` reaches all 1,960 spare pins of release
  1.4 but leaves two Metal2 spacing violations in each build. Three are between a re-routed tie net and a held
  wire beside an input. The fourth is at a MUX2 output, whose keep-out covers the track along the pin's largest
  shape only (run record of signoff-14). The check is outside CI and the sign-off.
- The worst setup class is the write-back from a capture register to its bank's `din` (+0.256 ns), whose gates
  still lie beyond the macro row or at the channel's mouth (design review S2).
- Setup repair's buffer chains stay: removing them still breaks the incremental route (GRT-0703) or the detailed
  route (DRT-0206) on this OpenROAD (run record of the ECO stage's exit).
- Design review of release 1.4: the placement check holds the arbiter's registers and enable gates but not the
  write-back's gates (S3); the write-back assertion reads the model copy under test (S6); the safe index's bound
  for a read granted after the index rose is not stated (S7); the model's per-sample schedule is fitted to one
  input timing (S8); the tree is not locked in the legalisations after the hold repair (S10); the ECO's clean
  test leaves out insertion and the AXI alignment (S15).
- No RTL run reaches the worst-case slot (C8).
- The excepted endpoints follow the antenna diodes on the reset port nets (run record of the excepted endpoints
  between builds). Both builds of runs signoff-13 and signoff-14 have one diode there, on jtag_trst_n, and the same count
  (28,984, which is 28,120 plus 4 for each of the 216 new model-copy registers behind the reset bypass); the
  build on another machine that read 28,130 was not available to confirm the cause there.

Weaknesses found and left: the bench takes 68 to 100 s against the 40 s aim, which slows the gate simulation and
the mutants; the bench's check of a FIFO clear on a message's last word is tuned to the present timing from decode
to FIFO push; the power window's goals rest on the model's schedule of the first cancellation, since the bench
cannot see the canceller's writes; runs repeat at a fixed thread count only on the same machine, and two thread
counts give different layouts (runs signoff-13 and signoff-14, whose setup differs by 0.147 and 0.027 ns); the safe index is checked three cycles before the
grant; full-scale bursts leave edge overshoot of 0.9 to 1.5 times their amplitude at the ends of the cancelled
span; the extraction reads signal capacitance at 0.81 of the global-route estimate (median); the router takes up
trunk nets in every ECO and the flow routes them again on their own; C9's check of a reference 2^31 samples back
only shows that nothing closes; six of the review's cases do not hold SLOT_CYCLES to the model within 1% (up to
2.4%); the collision case's stronger burst no longer lies at a rounding edge of its timing correction since the
canceller's span took in the ramps, so mutants 0 and 14, which that edge caught, are expected to survive and the
mutant check has not been run since; mutants 3, 4, 15 and 21 survive and are argued unobservable at the ports (record of the surviving
mutants); the ECO's capacitance margin of 3% rests on one net; release 1.3 cannot be rebuilt where the rebuilt
base misses its own sign-off.

## Building

The project needs the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2
kit installed at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement, then the flow's constraint checks, `signoff run --early` on the placed database and the floorplan check |
| `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make final` | the flow by stage; a stage reruns only when the content of its inputs changes; `eco` repairs the routed database on extracted parasitics in rounds, each extracted in a session of its own (`ECO_ROUNDS`, two by default, the second only when the first is not clean or under the setup aim), each repair first trimming the clk skew to 0.05 ns under `ECO_SKEW_AIM` (0.55 ns), sizing for setup up to `ECO_SETUP_MARGIN` (0.25 ns) and repairing hold within that margin, and repairing on while setup is under `ECO_SETUP_AIM` (0.20 ns); it fails when its last round is not clean |
| `make handoff` | GDS, LEF, Liberty timing views for every mode and corner, the scan-inserted netlist, SPEF, SDC and the tester description of the chains and the TAP |
| `make signoff` | builds every stage whose inputs changed (from a clean checkout, all of them) to GDS, then runs the sign-off beside the hand-off views and the project's own checks, at `NUM_CORES` threads throughout (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make check-spare-access` | on a routed database (`SPARE_ODB`), routes a net to every spare cell's pins with every other net held, outside CI |
| `make check-own` | the project's own checks: scan shift, four-state reset, MBIST through the TAP, chains, clock, hold, utilisation, MBIST power, the wire estimate against the extraction, and the abstracts against the block |
| `make unit-map-placed` | a placement picture with each unit's registers in a colour of its own |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/receiver.py tests/cases/*` | runs the model on every case |
| `python3 model/worst_slot.py` | the worst-case slot in the model, with and without the samples that the ring loses |
| `python3 model/review_cases.py` | regenerates `tests/review/` from the model |
| `make review-c2`, `make review-c8`, `make review-c15` | the design review's runs of the cases in `tests/review/` on the review bench, outside CI (`make review` runs all three) |
| `python3 model/error_rate.py` | the message error rate against Eb/N0 in the model (four processes) |

`build/` holds every result and is not committed.
