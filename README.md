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

**The block is not signed off.** Release 1.0 is commit `10aa83a` (tag `v1.0`). Its `make signoff`, run signoff-5,
ends SIGNOFF FAIL; the misses are listed below and in `signoff/pending`, each with its best figure and cause.

## Release 1.0

Release 1.0 is the database of run signoff-5, made by `make signoff` in a clean clone of commit `10aa83a` beside the
locked limits. The clone started from the stage results of run signoff-4, whose inputs through detailed routing
are those of `10aa83a` (the stage stamps name their inputs' hashes), and built the ECO, the final database, the
hand-off views, the sign-off and the project's own checks at `10aa83a`. `signoff run --release` was not run, since
the verdict is FAIL. Commits after the release change only what the notes below name; none of them has been
through a pass.

Commits after release 1.0: port buffers on the scan outputs and the check of the floorplan that follows them;
the crossing entry of `u_mbist.busy`; the own checks' shared files built before they run in parallel and the wire
estimate check after the sign-off; the subtraction as a generate loop for Icarus; the run records of signoffs 4
and 5, the ECO and the surviving mutants; this README and the integration chapter's figures.

What the chip team receives (`make handoff`): the GDS, the LEF, the scan-inserted netlist, SPEF at slow, typical
and fast, the SDC and a Liberty timing abstract of each of the five modes at each corner, and the tester
description of the chains and the TAP. The integration chapter describes how to use them.

What the chip team must still check at its level: flat timing across the block's boundary with propagated
clocks, its registers that talk to the block balanced against the block's insertion, its reset drivers on the
block's netlist and SPEF (the abstracts' reset arcs are optimistic, see the integration chapter), the drop of its
own TopMetal2 grid up to the block's taps, and the rules of its own deck at the block's edge.

## Targets and results

Every figure comes from run signoff-5 at commit `10aa83a` unless its row names another run.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns), slow corner with OCV | setup -0.204 ns at slow in func, capture and tap (5 endpoints, TNS -0.55 ns: the trace unit into survivor memory 0's enable after the ECO's reroute), -0.056 ns in mbist; hold met in every mode at every corner (+0.077 ns); extracted | run signoff-5, open |
| cells | about 31,000 | 54,562 logic cells from flat synthesis without its buffers at run signoff-3; 1,033,200 um2 of standard cells at the end | runs signoff-3 and signoff-5 |
| full-load slot | at most 2,100,000 cycles | 1,546,650 cycles; 3,026,382 cycles with eight of the largest records in every round (model), which fits the slot of 3,066,667 cycles only because late records skip samples below the safe index (specification, Canceller) | bench `+test=workload`, specification |
| MBIST | under 20,000 cycles, all twelve macros | 10,260 cycles (bench); on the final netlist 10,299 cycles through the TAP, every macro passes, and a stuck bit in snapshot B2 raises exactly its fail bit; MBIST power 50.53 mW within the 63.38 mW full load | bench `+test=mbist`, `make check-mbist` and `make check-mbist-power` on run signoff-5's database |
| outline | about 1.3:1, die at most 3,450,000 um2 | die 2,107.68 x 1,636.74 um, 3,449,700 um2 (goal met), the outline of RTL freeze; 53.78% at the floorplan against the 52% it was sized for | run signoff-5; utilisation check open |
| clock insertion | at most 3.0 ns per domain with the 5% late derate | clk 2.804 ns at slow and 1.256 ns at fast, extracted | `make check-clock`, run signoff-5 |
| clock skew | at most 0.6 ns per domain | clk 0.705 ns at slow (fails), 0.351 ns at fast; AXI 0.023 ns; TCK 0.053 ns | `make check-clock`, run signoff-5, open |
| AXI tree against core | within 0.15 ns at the crossing registers | 0.110 ns early at slow, 0.046 ns early at fast, extracted | `make check-clock`, run signoff-5 |
| hold buffers | under 8% of cell area | 1.80% | `make check-hold`, run signoff-5 |
| scan | eight chains within 2% | 8 chains of 850 and 849 registers, spread 0.12%; 6,801 cells shifted through as the tester description lists them | `make check-chains`, `make check-scan` on run signoff-5's database |
| routing | no overflow, no violation | 0 overflow and 0 router violations, but the ECO left the clock trunk net `clock_trunk_16868` open | run signoff-5, open |
| wire estimate | median within about 10% of extraction | 1.000 on signal nets, 0.964 on clock nets | `make check-rc`, run signoff-5 |
| coverage | 90% of lines and branches | 97.0% lines, 94.9% branches | run signoff-5 |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30 (fails), 18 of 20 | run signoff-5, open |
| DRC and LVS | no marker, every pin matched | DRC passes (the kit's main rules; its extra rules left out, as at a release); LVS 11 of 12, failing on the open trunk net; antenna passes | run signoff-5, LVS open |
| equivalence, gate simulation | final netlist equal to the RTL, every run on both netlists | pass | run signoff-5 |
| electrical | Liberty's slew, capacitance, fanout; a buffer at each port | slew, capacitance and fanout pass at every corner; the eight `scan_out` ports have no buffer | run signoff-5, open |
| crossings | every crossing listed and of its scheme | `u_mbist.busy` to the TAP's busy synchronizer unlisted in shift, capture and tap | run signoff-5, open |
| power and IR | 24 mV (2%) at 1.25 x full load | 63.38 mW and 15.9 mV (1.33%) at full load with the six TopMetal1 taps per rail; 19.9 mV (1.66%) at 1.25 times, scaled from the static drop, which is linear in the current; the power window is held inside the workload's full-load interval by goals | run signoff-5 |
| abstracts | each mode's view within 20 ps of the block | all ten modes and corners pass, largest difference 12.5 ps (`scan_en` to `scan_out` in shift at slow) | `make check-abstracts`, run signoff-5 |
| sign-off | SIGNOFF PASS in all five modes | SIGNOFF FAIL, 23 passed; crossings, routing, lvs, parasitics, slack and electrical fail; mutants open | run signoff-5 |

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
text for the review findings C1 to C19. Run signoff-5 passed lock, design, size, structure, antenna, placement,
equiv, bench, coverage, grid, corners, macros, exceptions, clocks, constrained, sdc, power, drc, gatesim, rtl, ir,
goals and faults. Against run signoff-3, setup went from -1.514 to -0.204 ns, hold from -0.104 ns to met, the slew
misses to none, and the die to its goal.

Open, and listed in `signoff/pending`, each after attempts that `runs/` records (runs signoff-2 to signoff-5):

- Setup misses by 0.204 ns at slow from the trace unit's `rec_wr_channel` into survivor memory 0's `A_MEN`: a
  `sg13g2_nand4_1` drives 68 fF at 1.24 ns of slew after the ECO's reroute. The ECO repairs once and does not
  repair setup again on its own new extraction. In mbist, -0.056 ns on one snapshot broadcast path.
- The ECO leaves the clock trunk net `clock_trunk_16868` open (parasitics, routing and LVS fail on it): its copy
  of the router's wire through extraction loses the wire's taper marks, and the router's repair of the change
  rerouted this non-default-rule net and stopped 18.3 um short of its via while reporting no violation.
- The eight `scan_out` ports have no port buffer. After release 1.0 the flow buffers them as it does the scan
  inputs, shown through placement only.
- The crossing of `u_mbist.busy` to the TAP's busy synchronizer is unlisted, because synthesis stopped merging it
  into `u_mbist.bist_active`. After release 1.0 the entry names it, not yet judged by a run.
- Mutants: 25 of 30 caught against 26. Survivors 0, 3, 4, 15 and 21 are argued unobservable at the ports in the
  run record of the surviving mutants.
- Clock skew of clk is 0.705 ns at slow with extracted parasitics: tree nets that cross a macro row detour through
  the channels between the macros, which the estimate does not see.
- The floorplan is filled to 53.78% against the 52% that the frozen outline was sized for.
- Design review: C1, C2 and the other findings now stated in the specification still lack their runs, and C12 and
  C17 are not answered.

Own checks of release 1.0 that failed for reasons of their own: the scan and MBIST checks ran at once and broke
their shared cell models, and pass when run again on the release database; the RTL reset run did not compile in
Icarus. All three are mended after the release (the RTL change is proven equal to the release's).

Weaknesses found and left: the bench's check of a FIFO clear on a message's last word is tuned to the present
timing from decode to FIFO push; the power window's goals rest on the model's schedule of the first cancellation,
since the bench cannot see the canceller's writes; the bench takes about 62 s against the 40 s aim; the safe index
is checked one to two cycles before the macro read; full-scale bursts leave edge overshoot of 0.9 to 1.5 times their
amplitude at the ends of the cancelled span; the abstracts' reset arcs are optimistic by up to 2.1 ns under their
own constraints (integration chapter); the global-route estimate still reads signal capacitance at 0.80 of the
extraction's median.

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
