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

**The hand-off is release 1.7**, the database of run signoff-17 at eight threads, the Makefile's default, built
from a clean checkout of commit `27c1e54` with `make final` and signed off at that commit; its RTL is that of
release 1.6 (commit `80eb0f1`). `make signoff` ended SIGNOFF PASS with 30 passed (`runs/signoff-17.log`), with
every own check passing. Setup at slow is +0.044 ns in every mode but shift, under the project's aim of +0.20 ns,
and hold at fast +0.091 ns. No release run (`signoff run --release`) was made for release 1.7. The layout above
is that routed block. Commit `49528b1` changes clock stage lines that this layout does not run: a second clean
build with it wrote the same final database, byte for byte, and a GDS that differs only in its dates (run record
of the clean builds). Run signoff-17b signed that database off again with the files of commit `b388523`. Confined
to eight processors and 22.41 GB, it ended SIGNOFF PASS with 31 passed and every own check passing, and held at
most 14.28 GB (run record of signoff-17b).

Release 1.4 (tag `v1.4`, commit `37a4f9c`, run signoff-14) stays the last release with a release run.

## Release 1.7

Release 1.7 lays out release 1.6's RTL again with three mends of the flow. A clean checkout of release 1.6's
files stopped in the ECO stage, since the layout changed from one build to the next and some layouts met a stop
in its setup repair (run record of the clean builds):

| defect | mend | check |
|---|---|---|
| The cells that the placement moves into each macro's channel were taken in the order of their database handles' addresses, so each session spread them differently and no two builds gave the same layout | they are taken in the order in which they are found, which follows the database (`flow/channel_cells.tcl`) | two sessions on one floorplan database placed the 1,627 cells at different locations before the mend and at the same ones after it; two clean builds with the mend wrote the same databases, byte for byte, through the clock stage and again from the detailed route to the final database |
| The ECO stage's setup repair stopped with RSZ-0074 (no global route to a pin) in its buffer removal, in the repair of round 1 or 2 | the setup repair sizes cells and swaps pins only, without buffer removal (`flow/eco.tcl`) | a clean build of release 1.6's files stopped so in round 2's repair; the repair with the mend went through on the same database and extraction |
| A buffer that lengthens the AXI tree's delay chain on the global route drove a net of its own name, whose nodes the extraction's reader takes for the buffer's pins (STA-1652) | the net is named `axi_clock_delay_net_<n>` (`flow/clock_balance.tcl`, commit `49528b1`) | on that clean build's placed database the clock stage lengthened the chain and no net was named like an instance; on release 1.7's placed database the chain keeps its length and the clock stage at `49528b1` wrote the same bytes as at `27c1e54` |

Run signoff-17 (run record of signoff-17) built the block at eight threads:

| figure | run signoff-17 (release 1.7) | run signoff-16 (release 1.6) |
|---|---|---|
| global route setup, end of repair | -1.02 ns, 7 slew misses | -0.63 ns, 13 slew misses |
| ECO stage | round 0 -1.064 ns and 2 slew misses; round 2 kept at +0.044 ns, three repairs | round 0 -0.780 ns and 5 slew misses; round 2 kept at +0.055 ns, three repairs |
| clk skew before any trim (ECO's extraction) | 0.534 ns | 0.635 ns, over the 0.6 ns limit |
| setup at slow, sign-off | +0.044 ns, `u_snap_b0.rdata[16]` to bank 4's `din[24]` | +0.055 ns, `u_snap_b0.rdata[16]` to bank 4's `din[29]` |
| hold at fast, sign-off | +0.091 ns | +0.085 ns |
| clk insertion / skew, slow, extracted | 2.632 / 0.501 ns | 2.708 / 0.505 ns |
| clk insertion / skew, fast, extracted | 1.158 / 0.240 ns | 1.202 / 0.258 ns |
| AXI against clk at the crossing registers, slow | 0.048 ns late | 0.036 ns late |
| hold cells | 859, 1.26% of area | 882, 1.30% |
| cell area | 1,110,072 um2 | 1,108,983 um2 |
| power / IR drop at full load | 64.22 mW / 14.6 mV | 64.08 mW / 14.3 mV |

## Release 1.6

Release 1.6 mends one receiver defect of release 1.5 in the RTL and lays the block out again from it:

| defect | mend | check |
|---|---|---|
| A start flag that began 0.5 to 1.0 sample before the window's first sample was lost about once in 14 (with N_PHASE_LOG2 1), since its leading zero lay one symbol before the pass and the lane of the nearer timing phase counted only four ones | until the first zero, four ones before a zero make a flag as well as five and six; time stamps are taken from the flag's second bit less one symbol, and positions count from 6 samples before the pass, so that a stamp may lie before the window (`rtl/postproc_hdlc.sv`, `rtl/postproc_trace.sv`, `rtl/postproc_position.sv`, `rtl/postproc_pack.sv`, model) | bench `delays`, case `flag_before`: fails on release 1.5's RTL (0 messages read, 2 expected) and passes now (run record of the start flags before the window's first sample) |

The mend changes no figure of the specification's pass length, throughput, worst-case search or LOST at full
load. The same change mends the time stamp of a flag on the pass's first symbol at timing phase 7/8, which wrapped
to 65,535 in the RTL; no bench case reaches that stamp. The fifo_overflow case was regenerated from the model:
its third burst of channel B is now found by an earlier pass and stamped 751, not 753. With this RTL the bench's
twelve runs pass in 55 s, coverage is 97.21% of lines and 95.25% of branches, and 26 of 30 mutants
(18 of 20 in control) are killed (run signoff-16).

The specification's Canceller gives the power-left figures derived again on release 1.5's bit-exact model, over
the whole transmission (run record of the power left after cancellation), and Post-processor and Canceller say
where a record begins when the training begins before the window.

The first layout of this RTL ended its global route repair at -0.63 ns with 13 slew misses, and the ECO stage
read -0.78 ns on its extraction of the routed database: global placement had put bank 4's write-back
subtraction above its macro, across from its capture and data-in registers in the channel. A trial that moved
each bank's subtraction into its channel after global placement overfilled the channels and was taken back
(commits `65e8593` and `13d396e`, run record of layout 16). The ECO stage has three new parts instead: a buffer
beside the driver of a long wire on a path that misses setup (`flow/eco.tcl`); delay buffers in front of the
clock pin of an early capture register that misses setup, where what it launches has the margin
(`flow/useful_skew.tcl`); and up to three repairs, keeping the clean round with the most setup slack when no
round reaches the aim of +0.20 ns (`flow/eco.sh`). In run signoff-16 rounds 1 and 2 were clean at +0.030 and
+0.055 ns, round 3 read -0.0185 ns, and round 2 was kept. The ECO stage's buffers now name their nets apart from
themselves (commit `103e747`): in the first sign-off of this layout ten wire buffers had output nets named like
them, which failed the sign-off and two own checks (run record of signoff-16).

Run signoff-16 (run record of signoff-16) built the block at eight threads:

| figure | run signoff-17 | run signoff-15 (release 1.5) |
|---|---|---|
| global route setup, end of repair | -0.63 ns, 13 slew misses | -0.04 ns, 17 slew misses |
| ECO stage | round 0 -0.780 ns and 5 slew misses; round 2 kept at +0.055 ns, three repairs | round 0 -0.050 ns and 7 slew misses; round 2 clean at +0.024 ns, two repairs |
| clk skew before any trim (ECO's extraction) | 0.635 ns, over the 0.6 ns limit | 0.638 ns |
| setup at slow, sign-off | +0.055 ns, `u_snap_b0.rdata[16]` to bank 4's `din[29]` | +0.024 ns, `u_snap_b3.rdata[0]` to bank 7's `din[1]` |
| hold at fast, sign-off | +0.085 ns | +0.070 ns |
| clk insertion / skew, slow, extracted | 2.708 / 0.505 ns | 2.722 / 0.500 ns |
| clk insertion / skew, fast, extracted | 1.202 / 0.258 ns | 1.183 / 0.227 ns |
| AXI against clk at the crossing registers, slow | 0.036 ns late | 0.027 ns late |
| hold cells | 882, 1.30% of area | 853, 1.26% |
| cell area | 1,108,983 um2 | 1,103,997 um2 |
| power / IR drop at full load | 64.08 mW / 14.3 mV | 64.05 mW / 14.3 mV |

## Release 1.5

Release 1.5 mends five receiver defects of release 1.4 in the RTL and lays the block out again from it. Each mend
has a check that fails on release 1.4's RTL and passes now (run records of each):

| defect | mend | check |
|---|---|---|
| A search ended by clearing ENABLE or by a ring overrun in mid-round left its round open, and the next window's search waited for ever | the window close clears every round's open mark (`rtl/scheduler.sv`) | bench `collision`: a window closed after the interrupted search reaches WINDOW_DONE (run record of the search end) |
| The records of a channel's last round, or of a search ended early, were cancelled again in the next window | the record store is empty whenever no search runs (`rtl/record_store.sv`) | bench `collision`: two windows after the collision case take equal SLOT_CYCLES |
| The canceller left about 34 samples of each ramp of the stronger burst in the snapshot, so a weaker burst overlapping them was lost | the span covers the whole transmission, both ramps regenerated with their raised-cosine envelope (`rtl/canceller.sv`, `rtl/canceller_regenerator.sv`, model) | bench `collision`, case `ramp_collision` (run record of the canceller span over the ramps) |
| A start flag 4 to 9 samples into the window was sometimes lost when the pass's first level came out wrong | the flag search takes no data bit from the pass's first level, and until the first zero five ones make a flag (`rtl/postproc_hdlc.sv`, model) | bench `delays`, case `flag_start` (run record of the start flags near the first sample) |
| MBIST_STATUS could read DONE with no fail bit after a failing run when a core reset fell just before Capture-DR | the TAP takes the fail bits through two stages beside DONE's synchronizer and holds them while its DONE is set (`rtl/tap.sv`) | `make check-mbist`: a core reset 10, 40 and 75 ns ahead of the capture (run record of the MBIST status across a core reset) |

The canceller's longer span changes the worst-case figures. Eight of the largest records in every round of both
channels now take 3,111,799 to 3,116,199 cycles, 45,899 to 50,299 cycles over the closest window spacing of
3,065,900, so in that case every second window goes unsearched. This is a listed miss (specification, Canceller).
Eight full-length messages in every round fit with 166,902 cycles to spare, and the workload's full-load slot is
unchanged at 1,546,650 cycles.

The regenerator's envelope multiply first missed setup on the global route (-0.59 ns from the record length
through its product, -0.21 ns through the sine table and the multiply). The product is now registered and the
sine and cosine are taken a cycle ahead, with no change of behaviour. The clock stage now lengthens the AXI tree's
delay chain on the global route through the database, where `insert_buffer` stopped it with EST-0104 on this
machine.

Run signoff-15 (run record of signoff-15) built the block in one pass from a clean clone at eight threads:

| figure | run signoff-15 | run signoff-14 (release 1.4) |
|---|---|---|
| global route setup, end of repair | -0.04 ns, 17 slew misses | +0.30 ns |
| ECO stage | round 0 -0.050 ns and 7 slew misses; round 2 clean at +0.024 ns, two repairs | round 1 clean at +0.256 ns |
| clk skew before any trim (ECO's extraction) | 0.638 ns, over the 0.6 ns limit | 0.571 ns |
| setup at slow, sign-off | +0.024 ns, `u_snap_b3.rdata[0]` to bank 7's `din[1]` | +0.256 ns |
| hold at fast, sign-off | +0.070 ns | +0.082 ns |
| clk insertion / skew, slow, extracted | 2.722 / 0.500 ns | 2.686 / 0.502 ns |
| clk insertion / skew, fast, extracted | 1.183 / 0.227 ns | 1.141 / 0.207 ns |
| AXI against clk at the crossing registers, slow | 0.027 ns late | 0.021 ns late |
| hold cells | 853, 1.26% of area | 810, 1.24% |
| cell area | 1,103,997 um2 | 1,068,451 um2 |
| power / IR drop at full load | 64.05 mW / 14.3 mV | 63.85 mW / 14.3 mV |

## Earlier releases

| release | commit (tag) | run | rebuild |
|---|---|---|---|
| 1.6 | `aa17d69` (layout of `80eb0f1`, built at `c034bd4` and `103e747`) | signoff-16 | replaced by release 1.7, the same RTL: a clean checkout did not rebuild its layout, and a clean build stopped in the ECO stage (run record of the clean builds) |
| 1.5 | `fb935bd` (layout of `6bf1ee1`, signed off at `7dac2b3`) | signoff-15 | `make signoff` at `6bf1ee1`; replaced, since start flags 0.5 to 1.0 sample before the window were lost |
| 1.4 | `37a4f9c` (`v1.4`) | signoff-14 | `make signoff` at its commit; on this machine its clock stage stops with EST-0104 unless the clock stage fix of release 1.5 is applied |
| 1.3 | `e585e52` (`v1.3`) | signoff-12 | metal-only change on release 1.2's base. Its ECO scripts, patch and configuration (`eco/`, `signoff/aisrx_window_eco.toml`) run at that commit: `make final FLOW_VARIANT=base`, `make signoff-one FLOW_VARIANT=base`, then `make final FLOW_VARIANT=window-eco` and `make signoff-one FLOW_VARIANT=window-eco`, which goes on only if the base's own report says SIGNOFF PASS. A clean build of the base on another machine missed setup by 37 ps, so release 1.3 is not rebuilt where the base misses its own sign-off |
| 1.2 | `1664a8d` (`v1.2`) | signoff-11 | `make signoff` at its commit |
| 1.1 | `f9419cc` (`v1.1`) | signoff-7 | clk skew 1.047 ns, over the limit; replaced |
| 1.0 | `10aa83a` (`v1.0`) | signoff-5 | SIGNOFF FAIL; replaced |

Software tells release 1.2 from later ones by WINDOW_PHASE after a core reset (165 on 1.2, 218 from 1.3 on).
Releases up to 1.6 were placed with the channel cells in an order that changed from one session to the next,
so a rebuild at their commits gives a layout of its own rather than the released one.

## Targets and results

Every figure comes from run signoff-17 at eight threads (commit `27c1e54`, layout of the RTL of `80eb0f1`),
release 1.7, unless its row names another source.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns), slow corner with OCV | setup met in every mode, +0.044 ns at slow (project aim +0.20 ns, missed); hold met, +0.091 ns at fast; extracted | run signoff-17 |
| cells | about 31,000 | 54,562 logic cells from flat synthesis without its buffers at run signoff-3; 1,110,072 um2 of standard cells at the end | runs signoff-3 and signoff-17 |
| full-load slot | at most 2,100,000 cycles | 1,546,650 cycles; up to 2,898,998 cycles with eight full-length messages in every round (model), within the closest window spacing of 3,065,900; up to 3,116,199 cycles with eight of the largest records in every round (model), which misses it (specification, Canceller) | bench `+test=workload`, `model/worst_slot.py` |
| MBIST | under 20,000 cycles, all twelve macros | 10,262 cycles from BUSY to DONE (10,260 between the bench's STATUS polls); through the TAP on the final netlist every macro passes, a stuck bit in snapshot B2 raises exactly its fail bit, and the status holds across a core reset before Capture-DR; MBIST power 50.54 mW within the 64.22 mW full load | bench `+test=mbist`, `make check-mbist` and `make check-mbist-power` |
| outline | about 1.3:1, sized for 52% at RTL freeze, die at most 3,450,000 um2 | core 2,047.20 x 1,576.26 um, 1.2988:1, filled to 51.94% by the frozen netlist (commit `8c8ec75`); die 3,449,724 um2; present fill 55.13% at the floorplan and 60.98% at the end | `make check-utilisation` |
| clock insertion | at most 3.0 ns per domain with the 5% late derate | clk 2.632 ns at slow and 1.158 ns at fast, AXI 2.341 ns, TCK 0.688 ns at slow, extracted | `make check-clock` |
| clock skew | at most 0.6 ns per domain | clk 0.501 ns at slow and 0.240 ns at fast, AXI 0.025 ns, TCK 0.079 ns at slow, extracted; clk 0.534 ns on the ECO stage's extraction of the routed database before its trim | `make check-clock`, ECO stage |
| AXI tree against core | within 0.15 ns at the crossing registers | 0.048 ns late at slow, extracted | `make check-clock` |
| hold buffers | under 8% of cell area | 859 cells, 1.26% | `make check-hold` |
| scan | eight chains within 2% | 8 chains of 887 and 886 registers, spread 0.11%; 7,092 cells shifted through as the tester description lists them | `make check-chains`, `make check-scan` |
| routing | no overflow, no violation | 0 overflow, 0 router violations; routing and LVS pass | run signoff-17 |
| WINDOW_PHASE reset | 218 | 218 read in the first access after a core reset, on the RTL and on the final netlist | bench `+window_reset`, gate simulation |
| coverage | 90% of lines and branches | 97.21% lines, 95.25% branches | run signoff-17 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | run signoff-17, record of the surviving mutants |
| DRC and LVS | no marker, every pin matched | DRC passes (the kit's main rules; its extra rules left out, as at a release); LVS 12 of 12; antenna passes | run signoff-17 |
| equivalence, gate simulation | final netlist equal to the RTL, every run on both netlists | equivalence passes; gate simulation passes, every run on both netlists | run signoff-17 |
| electrical | Liberty's slew, capacitance, fanout; a buffer at each port | pass at every corner | run signoff-17 |
| crossings | every crossing listed and of its scheme | pass, the TAP's fail bits included | run signoff-17 |
| power and IR | 24 mV (2%) at 1.25 x full load | 64.22 mW and 14.6 mV (1.22%) at full load with the six TopMetal1 taps per rail | run signoff-17 |
| abstracts | each mode's view within 20 ps of the block | all ten modes and corners pass | `make check-abstracts` |
| bench | all runs under 40 s together | 12 runs pass in 84 s | run signoff-17b |
| sign-off | SIGNOFF PASS in all five modes | SIGNOFF PASS, 30 passed (no release run) | run signoff-17 |

## RTL changes since the freeze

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
| `48fdf83` | snapshot: the per-bank subtraction written as a generate loop, its statements unchanged, proven equal | own reset check of run signoff-5 |
| `7144cff` | registers: WINDOW_PHASE resets to 218 (with the model and the bench) | design review C12 |
| `c7d1dda` | snapshot: a copy of the canceller's model sample for each bank | worst setup class of runs signoff-11 and signoff-12 |
| `8f97aed` | TAP: fail bits through two stages beside DONE's synchronizer, held while DONE is set | MBIST_STATUS read DONE with no fail bit across a core reset |
| `554f898` | canceller and regenerator: span over both ramps, envelope table, safe index of the decision | ramps of the stronger burst left in the snapshot |
| `dc5a529` | post-processor: no data bit from the pass's first level | start flags 4 to 9 samples into the window lost |
| `78d0ddb` | scheduler and record store: no open round and no record outlives its search | search hung after an early end; stale records cancelled |
| `6bf1ee1` | regenerator: record length's product registered, sine and cosine a cycle ahead | setup of the envelope's paths at global route |
| `80eb0f1` | post-processor: four ones before the first zero make a start flag; time stamps from the flag's second bit, positions from 6 samples before the pass | start flags 0.5 to 1.0 sample before the window's first sample lost |

## Status

Closed: RTL of every unit at full size; the bit-exact Python model and its generated cases; the self-checking
testbench (twelve runs, all passing, coverage met); constraints for the five modes; the flow from synthesis to a
routed GDS with the project's floorplan, macro, pin, grid, scan, capture register, reset-tree, clock-trunk,
clock-gate, global-route repair, routing and ECO scripts; the hand-off views with a tester description generated
from the final database; the integration and production test chapters; the five receiver defects of release 1.4
(search end, stale records, canceller ramps, start flags at the pass start, MBIST status across a core reset) and
the start flags before the window's first sample of release 1.5. Release 1.7 (run signoff-17) is signed off at
eight threads with every own check passing, and is the hand-off. Two clean builds of its files at eight threads
on this machine wrote the same final database, byte for byte (run record of the clean builds). Nothing stands
in `signoff/pending`.

Open:

- Setup margin: +0.044 ns at slow in run signoff-17, under the project's aim of +0.20 ns, on the write-back
  class (`u_snap_b0.rdata[16]` to bank 4's `din[24]`, design review S2). The global route repair ended at -1.02 ns
  with 7 slew misses, and the ECO stage needed three repairs and kept its second. No second thread count was
  built.
- No release run (`signoff run --release`) was made for release 1.5, 1.6 or 1.7.
- Spare cell access: `make check-spare-access` on release 1.7's final database reached the 1,960 pins of 56
  groups with 1 violation, a Metal2 spacing between `net6258` and spare group 7's tie-low net at (854.02,
  304.40) um (run record of signoff-17); release 1.6's database passed it with none.
- Builds on other machines were not compared with this machine's; the builds that stopped elsewhere were of
  release 1.6's files, whose layout changed from one build to the next.
- Worst-case search: eight of the largest records in every round of both channels take 3,111,799 to 3,116,199
  cycles, over the closest window spacing of 3,065,900, since the canceller's span took in the ramps. In that
  case every second window goes unsearched (specification, Canceller; design review C8).
- The weaker burst of two colliding full-length messages 15 dB apart is found in 39 of 48 model trials when it
  starts later and 44 of 48 when the stronger one starts later, against 108 of 112 for one wholly beneath. The
  remaining misses were not analysed, and `tests/review` was not regenerated (run record of the canceller span
  over the ramps).
- With N_PHASE_LOG2 0 (one timing phase, outside the reset grid that Window timing speaks of) bursts up to half a
  symbol off the lane's strobes are still lost at 44 dB Eb/N0 in the model: 27 and 52 of 100 with the flag 0 to
  2 samples into the window, 16 and 60 of 100 at 5 to 7 samples (run record of the start flags before the
  window's first sample). No bench case reaches a time stamp at timing phase 7/8.
- No bench run reaches a ring overrun in mid-round; the scheduler's mend covers it by the same lines as the
  ENABLE case. The MBIST check does not place a core reset in the two TCK cycles after the core's DONE rises.
- Setup repair's buffer chains stay: removing them still breaks the incremental route (GRT-0703) or the detailed
  route (DRT-0206) on this OpenROAD.
- Design review of release 1.4: S2, S3, S6, S7, S8, S10 and S15 stay open as the design review states them. No
  RTL run reaches the worst-case slot (C8).

Weaknesses found and left: the ECO stage's last repairs are smaller than what rerouting their nets moves:
round 2's repair resized one cell and swapped the pins of 15, and the route of its 47 nets took the worst setup
from +0.044 to -0.081 ns (run record of signoff-17); the clock stage's AXI delay buffers and the clock trunk's
buffers take the same name prefix as their nets, told apart only by the counter after it (no clash in release
1.7); a direct call of buffer removal's slew estimate (`rsz::check_slew_after_buffer_rm`) crashed OpenROAD, so
which nets lack a global route to a pin was not listed (run record of the clean builds); the bench takes 77 to 87 s against the 40 s aim, which slows the gate simulation and
the mutants (run record of signoff-17b); the collision case's edge for mutants 0 and 14 rests on a timing quotient placed at a rounding edge
(run record of the surviving mutants); the power window's goals rest on the model's schedule of the first
cancellation, since the bench cannot see the canceller's writes, and the comment beside the window in
`signoff/aisrx.toml` gives the model's times before the ramped span; builds repeat only at the same thread
count, and were compared on one machine only; full-scale bursts leave edge overshoot at the ends of the cancelled span; the extraction reads
signal capacitance below the global-route estimate; the router takes up trunk nets in every ECO and the flow
routes them again on their own; six of the review's cases do not hold SLOT_CYCLES to the model within 1%; the
fifo_overflow run's last window reads 29,944 cycles against the model's 28,543, beyond its note tolerance, since
each window now writes its own records.

## Building

The project needs the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2
kit installed at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement, then the flow's constraint checks, `signoff run --early` on the placed database and the floorplan check |
| `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make final` | the flow by stage; a stage reruns only when the content of its inputs changes; `eco` repairs the routed database on extracted parasitics in rounds, each extracted in a session of its own (`ECO_ROUNDS`, three by default), each repair first trimming the clk skew to 0.05 ns under `ECO_SKEW_AIM` (0.55 ns), buffering long wires on failing setup paths, sizing for setup up to `ECO_SETUP_MARGIN` (0.25 ns), delaying the clock of early capture registers that still miss it, and repairing hold within that margin, and repairing on while setup is under `ECO_SETUP_AIM` (0.20 ns); when no round reaches that aim it keeps the clean round with the most setup slack, and it fails when no round is clean |
| `make handoff` | GDS, LEF, Liberty timing views for every mode and corner, the scan-inserted netlist, SPEF, SDC and the tester description of the chains and the TAP |
| `make signoff` | builds every stage whose inputs changed (from a clean checkout, all of them) to GDS, then makes the hand-off views, runs the sign-off and runs the project's own checks, one after another at `NUM_CORES` threads (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make check-spare-access` | on a routed database (`SPARE_ODB`), routes a net to every spare cell's pins with every other net held, outside CI |
| `make check-own` | the project's own checks: scan shift, four-state reset, MBIST through the TAP, chains, clock, hold, utilisation, MBIST power, the wire estimate against the extraction, and the abstracts against the block |
| `make unit-map-placed` | a placement picture with each unit's registers in a colour of its own |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model (`--lanes 3` for three lanes) |
| `python3 model/receiver.py tests/cases/*` | runs the model on every case |
| `python3 model/worst_slot.py` | the worst-case slot in the model, with and without the samples that the ring loses |
| `python3 model/review_cases.py` | regenerates `tests/review/` from the model |
| `make review-c2`, `make review-c8`, `make review-c15` | the design review's runs of the cases in `tests/review/` on the review bench, outside CI (`make review` runs all three) |
| `python3 model/error_rate.py` | the message error rate against Eb/N0 in the model (four processes) |

`build/` holds every result and is not committed.

After the layout, `make signoff` at eight threads (the default) held at most 14.28 GB resident in run signoff-17b,
confined to eight processors and 22.41 GB (16.97 GB with the page cache, 7.54 GB of it in the sign-off command's
own process), and took 83 minutes. A machine of 24 GB therefore runs it with its defaults. The layout stages were
not run under that limit; in the flow's logs of release 1.7's build at eight threads their largest step is
detailed routing at 4.68 GB, and the ECO stage's sessions log no figure.
