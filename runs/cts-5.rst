Clock tree balanced at its source
=================================

Release 1.2's build met the clk skew only after the ECO stage's trim. Extracted before the trim, clk read
2.746 ns of insertion and 0.788 ns of skew at slow, as the project's clock check measures it, and the trim took
the skew to 0.499 ns with 23 buffers (0.507 ns on the next extraction). This record finds where the balance is lost and mends it in the clock
stage. It ran on release 1.2's placement, copied from that release's build folder with its stamps. Only the
clock, global route, routing and ECO stages ran again, at four threads (three for the ECO stage).

Cause
-----

Every clk register and macro clock pin was read with the 5% late derate on each stage's database, and grouped
by the clock gate or channel feed above it. The repair did not undo the balance. On the stage's own route the
skew read 0.677 ns after the balance step and 0.690 ns after the repair, and the estimate did not change. Tree
cells moved 11 um at most in the global route stage. The balance was never reached: the balance step's one
round lost and was taken back, and two faults of the tree remained.

- One sg13g2_buf_8 drove both lane 2 and lane 3 clock gates and both channel feeds over 2.7 mm of wire
  (0.55 pF extracted). The wire from it to the channel feeds read 0.07 to 0.08 ns on the placement estimate,
  0.12 to 0.18 ns on a fresh route of the clock stage's database and 0.35 to 0.39 ns on the global route stage's route and on
  extraction. The delay follows the route's topology, which the next route is free to change. Lane 2's
  registers were therefore the latest sinks, and the channel feeds' registers moved 0.2 to 0.3 ns later
  against the rest after the clock stage.
- The channelizer's gated tree has three levels below its gate and was 0.2 ns ahead of the ungated mean. The
  gate balance only moves a gate up the tree, never later, so nothing delayed it. Its registers were the
  earliest sinks at every stage.

Change
------

``flow/cts_repair.tcl`` gives each clock gate or channel feed further than 300 um from the tree buffer that
drives it an sg13g2_buf_16 of its own beside that buffer, so that each long wire is a net of two pins. Eight
gates and feeds, 321 to 980 um away, took one.

``flow/clock_balance.tcl`` then trims the tree on the stage's global route, after its balance rounds and
before the AXI delay chain is aligned and before setup and hold are repaired. It uses the ECO stage's trim
rounds from ``flow/clock_trim.tcl`` at an aim of 0.45 ns, 0.05 ns under the routed aim, since the stage's route
read the late branches earlier against the rest than extraction did. The buffers go in through the database,
and each round is routed incrementally and read again. ``insert_buffer`` on the global route's estimate
stopped the stage with EST-0104. ``trim_round`` takes a flag for that, and the ECO stage's call is unchanged.
``flow/clock_trim.tcl`` is added to ``CTS_INPUTS``.

One trim round put three sg13g2_buf_1 in, one in front of the channelizer gate's new driver and two in front of
single clock pins in channel 0 and lane 3::

    clock balance, trim: clk 2.701 ns insertion, 0.605 ns skew at slow on the route; aim 0.450 ns
    clock trim round 1: clk latest 2.701 ns, earliest 2.095 ns; 3 buffers in front of 1 cells and 2 clock pins
    clock balance, trim round 1: 2.701 ns insertion, 0.439 ns skew

Results
-------

clk insertion / skew in ns with the late derate. Release 1.2's build is on the left and this run on the right.
Extracted figures are the project's clock check on the ECO stage's extraction of the routed database, before
any trim.

============================================== ======================== ========================
clk, insertion / skew                          release 1.2 build        this run
============================================== ======================== ========================
clock stage estimate after the tree, slow      2.606 / 0.555            2.560 / 0.520
stage's route before the balance step, slow    2.829 / 0.695            2.701 / 0.605
stage's route before the balance step, fast    1.265 / 0.302            1.250 / 0.288
stage's route after the balance step, slow     2.814 / 0.677            2.701 / 0.439
fresh route after repair, slow                 2.836 / 0.690            2.739 / 0.476
fresh route after repair, fast                 1.289 / 0.321            1.268 / 0.235
global route stage, slow                       2.887 / 0.767            2.704 / 0.470
global route stage, fast                       1.404 / 0.466            1.222 / 0.221
extracted before any trim, slow                2.746 / 0.788            2.632 / 0.554
extracted before any trim, fast                1.204 / 0.373            1.125 / 0.225
AXI after clk at the crossing registers,       0.115 / 0.037            0.032 / -0.001
slow / fast, extracted
ECO stage's trim at slow                       0.786 to 0.499 ns,       0.556 to 0.483 ns,
                                               23 buffers               11 buffers
hold endpoints found by the ECO's first repair 220                      150
hold buffers of the ECO's first repair         59                       47
clock stage hold cells                         614, 0.98% of area       624, 1.00% of area
============================================== ======================== ========================

The global route stage figures are read from the stage's stored route. The ECO stage's own figure before its
trim was 2.722 / 0.786 ns in release 1.2's build and 2.608 / 0.556 ns in this run. The balance step's round
lost in both runs and was taken back.

Setup and hold, worst slack in ns:

==================================== ======================== ========================
stage                                release 1.2 build        this run
==================================== ======================== ========================
global route stage, setup / hold     +0.02 / -0.19            +0.00 / -0.02
extracted before the ECO, setup      +0.088                   -0.168
extracted before the ECO, hold       -0.126                   -0.058
==================================== ======================== ========================

The setup miss of this run is the snapshot's write-back, ``u_snap_b0.rdata[7]`` to bank 4's arbiter, the path
class of release 1.3's build on another machine. Its ``_214322_`` (sg13g2_o21ai_1) drives 0.11 pF at a slew of
1.61 ns into two wire buffers and takes 1.35 ns. In release 1.2's build the same gate drove 0.04 pF in 0.58 ns
and the endpoint had +0.86 ns. The clocks of the path are 2.27 ns at the launch and 2.06 ns at the capture,
0.21 ns apart, against 2.66 and 2.41 ns in release 1.2's build. The miss thus lies in the data path's repair
and placement, not in the clock. Two slew misses came with it.

Run time at four threads: the clock stage took 5.9 minutes, of which the balance step with its trim took
2.2 minutes (1.5 minutes without the trim). The global route stage took 14.5 minutes and routing 36.6 minutes.

Still open
----------

- One build only. The skew of 0.554 ns meets the 0.60 ns limit by 46 ps but misses the ECO stage's skew limit
  of 0.55 ns by 6 ps, so the ECO stage still trims.
- The ECO's first repair still found 150 hold endpoints, which is not well below run signoff-11's 147.
  Hold repair in the clock stage runs on the placement estimate, on which the skew read 0.391 ns.
- Setup at extraction fell from +0.088 to -0.168 ns on the write-back class. Its clocks are not the cause,
  but the changed clock stage gives global route repair a different start, and no second build was run to
  tell that apart from the spread between builds.
- The ECO stage was stopped during its first repair's routing, for lack of time, so its figures after the
  trim and repair (skew, setup, hold, cleanliness) are not known. Sign-off's own extraction and the clock
  check on a final database were not run.
- The balance step's rounds lost again and were taken back. They move branches against an absolute window
  that does not follow the lower insertion.

In release 1.4's builds
-----------------------

Both builds of run signoff-13 met the skew limit before any trim. The clock stage's trim put 16 buffers in at
eight threads (0.689 to 0.445 ns on the stage's route) and 7 at six (0.595 to 0.446 ns). On the ECO stage's
extraction of the routed database, before its trim, clk read 0.467 ns of skew at eight threads, so the ECO's
trim added nothing, and 0.563 ns at six, where it put in 8 buffers and reached 0.490 ns. The ECO's first repair
found 117 and 93 hold endpoints, against 147 in run signoff-11. The sign-off's extraction read clk at 2.620 /
0.465 ns and 2.628 / 0.502 ns at slow, and the AXI tree 0.003 and 0.095 ns after clk at the crossing
registers (run record of signoff-13).
