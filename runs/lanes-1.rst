Lane 3 held below the macro row at placement
============================================

Run signoff-6 missed the project's clock check at slow with extracted parasitics, clk insertion 3.084 ns
against 3.0 and skew 1.047 ns against 0.6. The record of the clock skew traced it to lane 3, whose registers
lay on both sides of the macro row of the survivor memories and banks A2 and A3 (y = 1,062 to 1,254 um), so
that the lane's gated tree crossed the row. This run is the third attempt on that miss, after the balance step
and the feed of its own for each clock gate. It keeps lane 3 on one side of the row by a region that only
global placement sees, and judges the result at the clock tree and at global route. Detailed routing was not
run.

The run is commit ``d2656dc`` with the change below, at four threads from placement on. Synthesis and
floorplan were taken over from a full pass of the same commit whose stage hashes are equal. That pass
reproduced run signoff-6's placement and clock tree to the last figure (placement -0.06 ns, clock tree
insertion 2.982 ns and skew 0.722 ns, lane 3 0.920 ns late on the stage's global route), and its global route
serves as the reference there.

Cause
-----

The band between the snapshot blocks, below the row, holds the four lanes, the canceller and the snapshot's
broadcast logic, and is fuller than the placement density. Global placement spreads the excess through the
macros into the free channels above the row. In run signoff-6 it was a third of lane 3, 178 of its 565
registers, which went into the channel above banks A2 and A3 (y = 759 to 1,365 um).

Change
------

The change is kept as ``runs/lanes-1.patch`` against commit ``d2656dc`` and is not in the flow (see the end of
this record). ``flow/lane_region.tcl`` runs before global placement (``PRE_GLOBAL_PLACE_TCL``). Only registers
keep their lane's name in the flat netlist, so the script takes lane 3's registers by name and its gates by fan-
out: a gate belongs to the lane when its fan-out reaches the lane's registers and no other register, with clock,
scan and reset pins not followed. That gives 565 registers and 4,947 gates, 80,323 um2. They form a group in a
region below survivor memory 1 and bank A2, between the scheduler and post-processor in the west and the broadcast
registers in the east, from the row's 20 um halo down as far as the lane's area needs at a fill of 0.60, two
points under the placement density::

    lane region: 565 registers and 4947 gates of lane 3, 80323 um2, in 906.7 849.2 1600.3 1042.2 um at a fill of 0.60
    [INFO GPL-0032] ---- Initialize Region: lane_3
    [INFO GPL-0015] Region area:                133872.430 um^2

The global placer treats the region as a fence, and other cells stay out of it (39 cells of 368 um2 inside it
in the first trial). ``flow/capture_registers.tcl`` (``POST_GLOBAL_PLACE_TCL``) removes the region and its
group before it moves the capture registers, so detailed placement and every later step place all cells
freely. The script stops when no register matches or when the region meets a macro's halo, and the removal
stops when the region is missing. Each stop was seen once on a bad input: a lane that does not exist, a fill
of 0.15, and a floorplan without the region. The flow check and the floorplan check of CI pass on the placed
database.

Trials at global placement
--------------------------

Registers placed above the row (x over 620 um, y over 1,254 um), counted on the database after global
placement and the capture-register moves. The scheduler and the snapshot's channel logic have partners on both
sides and are left out.

=============================================== ================================== ==========================
region                                          lanes above the row                u_snapshot above the row
=============================================== ================================== ==========================
none (run signoff-6)                            lane 3, 178 of 565                 62
lane 3, fill 0.50 (906.7 to 1600.3, 810.6 to    lane 1, 209 of 565                 77
1042.2 um)
lane 3, fill 0.60 (this run)                    lane 1, 208 of 565                 93
all four lanes, fill 0.55 (526.9 to 1600.3,     none                               139
596.9 to 1042.2 um, and west of bank B0 down
to 430.9 um)
=============================================== ================================== ==========================

A region for lane 3 alone keeps lane 3 below the row, and lane 1 takes its place in the channel. A region for
all four lanes keeps them all below, but it pushes the canceller into the column below bank A3, and the
snapshot's write-data registers of the A banks follow it there from the channel. That trial reached the clock
tree with setup at -0.84 ns after placement and -0.27 ns after the tree, and on the global route of the clock
tree stage those registers arrived up to 1.41 ns late::

    clock tree: 885 clock pins later on the global route than their clock's median by more than the hold margin
    clock tree: u_snapshot.g_bank[0].u_arbiter.din[20]$_DFFE_PN0P_/CLK 1.410 ns late on the global route

A fresh global route of its clock-tree database read clk insertion 4.463 ns and skew 2.156 ns at slow, so it
went no further, and its script was not kept.

Results
-------

The clock figures are insertion and skew of clk over registers and macro clock pins with the 5% late derate.
"Stage estimate" is the clock-tree stage's report after repair. "Global route" is a fresh global route of the
clock-tree database with the stage's own layer settings, read with ``report_clock_tree`` of
``flow/clock_report.tcl``. That session gives exactly run signoff-6's figures in the record of the clock skew.
The same session on the database after the global route stage gives the lines "on the global-route
database". The clock check is ``make check-clock`` on the clock-tree database, on placement parasitics. Where
run signoff-6's records give no figure, the column holds that of the full pass of the same commit.

==================================================== ======================== ========================
figure                                               run signoff-6            lane 3 region
==================================================== ======================== ========================
placement, setup WNS / TNS (ns)                      -0.06 / -0.30            -0.05 / -0.22
clock tree, stage estimate, slow insertion / skew    2.982 / 0.722            2.756 / 0.522
clock tree, stage estimate, fast insertion / skew    1.426 / 0.405            1.245 / 0.242
clock tree, setup WNS / TNS, hold WNS (ns)           0.00 / 0.00, +0.07       -0.02 / -0.02, +0.07
clock tree, hold cells                               814, 1.31%               851, 1.37%
clock tree, pins late on its global route            825, worst 0.920 ns      478, worst 0.581 ns
global route, slow insertion / skew                  3.585 / 1.268            3.234 / 0.946
global route, fast insertion / skew                  1.817 / 0.745            1.516 / 0.470
lane 3 on the global route, slow (ns)                2.562 to 3.585           2.400 to 2.927
global route stage, setup WNS / TNS (ns)             +0.01 / 0.00             -1.22 / -5.83
global route stage, hold WNS (ns)                    -0.32                    -0.19
global route stage, overflow                         0                        0
global route stage, slew misses after repair         6                        1
utilisation after global route                       58.39%                   58.45%
clock on the global-route database, slow             3.090 / 0.849            2.945 / 0.720
clock on the global-route database, fast             1.463 / 0.444            1.364 / 0.368
clock check on the clock-tree database, slow         3.145 / 0.761, fails     2.888 / 0.558, passes
clock check, AXI registers after clk at fast (ns)    -0.206, fails            -0.209, fails
==================================================== ======================== ========================

The stage's lines::

    clock gate g_lane[3].u_lane.u_clock_gate.u_cell: now -0.201 ns slow and -0.081 ns fast after the ungated mean
    clock tree after repair: clk at slow, 6717 sinks, insertion 2.756, earliest 2.235, mean 2.538, skew 0.522 ns
    clock tree after repair: clk at fast, 6717 sinks, insertion 1.245, earliest 1.004, mean 1.132, skew 0.242 ns
    clock tree: 478 clock pins later on the global route than their clock's median by more than the hold margin
    clock tree: u_snap_a0.rdata[4]$_DFF_PN0_/CLK 0.581 ns late on the global route
    clock tree global route: clk at slow, 6717 sinks, insertion 3.234, earliest 2.288, mean 2.645, skew 0.946 ns
    clock tree global route: clk at fast, 6717 sinks, insertion 1.516, earliest 1.046, mean 1.209, skew 0.470 ns
    lane 3 at slow on the global route: 564 sinks, 2.400 to 2.927 ns; other clk sinks 2.288 to 3.234 ns

The global route stage::

    global route repair, round 1: setup -8.717 ns, tns -1200.75 ns, 492 slew and 210 capacitance misses before
    global route repair, round 4: setup -1.236 ns, tns -6.00 ns, 1 slew and 0 capacitance misses before
    global route repair: 1 slew and 0 capacitance misses after
    worst slack max -1.22
    worst slack min -0.19
    tns max -5.83
    Total          1870598        542568           29.01%             0 /  0 /  0

Against the reference's round 4 at +0.050 ns, the repair stalled at -1.24 ns on the read-subtract-write of bank
B0, from ``u_snap_b0.rdata[18]`` to ``u_snapshot.g_bank[4].u_arbiter.din[24]`` (-1.16 ns on a fresh global
route of the stage's database). Its gates lie on both sides of the row of banks B0 and B1, in the B channel
(y about 350 um) and above B0 (y about 600 um), with one wire buffer at x = 959 um where the route passes the
row's west end. One ``sg13g2_a21oi_2`` drives 0.156 pF of that route with 1.01 ns of slew. The region moved
the lane band's other logic, and the snapshot's subtraction for bank B0 now crosses a macro row as lane 3 did.

Lane 3 no longer binds. On the global route of the clock-tree database the region takes 0.35 ns off the
insertion and 0.32 ns off the skew at slow, and the stage estimate and the clock check on placement
parasitics meet both limits. The global route still misses them, by 0.23 ns and 0.35 ns on the clock-tree
database and by 0.12 ns of skew on the global-route database. The latest pins are now the capture registers
of banks A0 and A2 in the channel above the row, which share that channel with the part of lane 1 that moved
there. The AXI registers' gap at fast fails on the clock-tree estimate with and without the region alike.

Cost
----

The script takes 12 s at the start of global placement. Run times at four threads were 13.2 minutes for
placement, 10.2 for the clock tree and 44.1 for global route, against 10.8, 7.1 and 24.1 minutes for the
reference at eight threads. Cell area after global route is 1,028,612 um2 against 1,026,468 (+0.2%), and
utilisation 58.45% against 58.39%. Placement and the clock tree keep their slack within 0.02 ns of the
reference. Global route loses 1.23 ns of setup on the snapshot's subtraction for bank B0, which its repair did
not recover.

On these figures the region does not close the clock miss, so it is not kept, and it moves the crossing of a macro
row from lane 3's clock to lane 1's registers and to a data path of the snapshot. Holding one unit below the row
frees room in the band for the next unit to spill. A lasting fix has to leave the channels above the rows to the
logic that belongs there, for all units together, or build the tree so that no branch crosses a row.

Not checked
-----------

Detailed routing, extraction, the sign-off (``--early`` included), the constraint checks of CI and the project's
clock check on extracted parasitics were not run, so the figures at slow with extracted parasitics, which are the
ones that fail, are not known for this change. The trial with a fill of 0.50 stopped after global placement, and
the trial of all four lanes after the clock tree stage. Run times are at four threads against the reference's
eight, so only the placement script's own 12 s is a like-for-like cost.