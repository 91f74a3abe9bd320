Clock tree balanced on the global route
=======================================

The clock stage builds and balances the tree on the placement estimate, on which release 1.1 read clk at
2.982 ns insertion and 0.722 ns skew at slow. The stage's own global route read the same tree at 3.585 and
1.268 ns, and sign-off's extraction at 3.084 and 1.047 ns. The estimate does not see the detours that clock
nets make round the macros. On the release's clock-tree database, lane 3's gated tree, whose nets cross
the row of the survivor memories and banks A2 and A3, reached its registers up to 0.64 ns later on the route
than on the estimate, and single leaf nets and macro clock buffers of the ungated tree beside the macro rows
added up to 0.36 ns. This run adds a step that balances the tree on a global route and judges it at the clock
stage. It ran on release 1.1's placement, copied from the release's build folder with its stamps, so only
the clock stage and the global route stage ran again, at four threads.

Change
------

``flow/clock_balance.tcl`` is sourced by ``flow/cts_repair.tcl`` once the macro buffers, the sink moves, the
clock gates' levels and the AXI root's delay chain are in place, and before the constraints are read again
and setup and hold are repaired. Hold repair, which still runs on the placement estimate, thus works on
the balanced tree, and the chain neighbours on distant branches get their hold buffers against it. The file is listed in ``CTS_INPUTS``.

The step routes the whole design globally with the layers and adjustments of the global route stage (signal
nets on Metal2 to Metal5, clock nets on Metal4 and Metal5, 0.65, 0.5, 0.15 and 0.15). Routing all nets, not
only the clock nets, keeps the congestion in the macro channels that pushes clock nets into detours. The
full route took 145 s at four threads, and each round's incremental route and reading about a minute. The
clock arrivals come from ``estimate_parasitics -global_routing`` with the per-layer values of
``flow/wire_rc.tcl``, so every clock net's parasitics are those of its own route. In each round every clk
sink outside a window of 2.38 to 2.82 ns at slow moves, together with the highest tree buffer above it whose
sinks all fit into the window, to a tree net within 150 um that lies in the same domain (the same clock
gate, or the ungated tree), has fewer than eight loads and brings the branch into the window. A buffer is
compared with a buffer at its output, since a branch taken off a detour also loses the slow input slew that
it had there. A late leaf buffer with no such net is sized up from sg13g2_buf_8 to sg13g2_buf_16, once. The
nets are routed again incrementally after each round. The rounds end after two rounds without a new best
excess over the aims (2.85 ns insertion, 0.50 ns skew), or when nothing moves. The step stops with
FLW-0981 when the tree ends more than 0.05 ns worse than it began, and with FLW-0982 when the eighth round
still gains. The AXI delay chain is then lengthened or shortened so that s_axi_aclk stays closest to the clk
mean at both corners on the route. Every object is found by query: the trees are walked from the clock
ports through buffers and clock gates.

The end of the clock stage no longer lists the clock pins that its global route makes late. It routes the
repaired database once more and prints the same table as the step, estimate beside route.

Results
-------

The step's table at the start and end, from the stage's log (insertion / skew in ns, late derate included)::

    clock balance before: clock       corner  estimate insertion / skew   global route insertion / skew
    clock balance before: clk         slow       2.982 / 0.722                     3.560 / 1.242
    clock balance before: clk         fast       1.426 / 0.405                     1.785 / 0.713
    clock balance before: s_axi_aclk  slow       2.593 / 0.012                     2.696 / 0.016
    clock balance before: s_axi_aclk  fast       1.107 / 0.006                     1.148 / 0.010
    clock balance before: jtag_tck    slow       0.773 / 0.019                     0.795 / 0.027
    clock balance before: jtag_tck    fast       0.338 / 0.011                     0.348 / 0.015
    clock balance, round 1: 657 clk sinks outside 2.380 to 2.820 ns at slow, 63 branches moved, 27 buffers sized up
    clock balance, round 1: clk insertion 3.170 and skew 0.837 ns at slow, 1.565 and 0.491 at fast on the route, 0.337 ns over the aims
    clock balance, round 2: clk insertion 3.225 and skew 0.935 ns at slow, 1.587 and 0.553 at fast on the route, 0.435 ns over the aims
    clock balance, round 3: clk insertion 3.158 and skew 0.785 ns at slow, 1.499 and 0.429 at fast on the route, 0.308 ns over the aims
    clock balance, round 4: clk insertion 3.158 and skew 0.777 ns at slow, 1.499 and 0.412 at fast on the route, 0.308 ns over the aims
    clock balance, round 5: 102 clk sinks outside 2.380 to 2.820 ns at slow, 0 branches moved, 0 buffers sized up
    clock balance: s_axi_aclk -0.045 ns slow and 0.060 ns fast before the clk mean on the route, 17 buffers, +0
    clock balance after: clk         slow       2.904 / 0.628                     3.158 / 0.777
    clock balance after: clk         fast       1.311 / 0.283                     1.499 / 0.412
    clock balance after repair: clk         slow       2.904 / 0.628                     3.445 / 1.063
    clock balance after repair: clk         fast       1.708 / 0.614

The AXI and TCK trees were inside the aims before and were not changed. The clk figures side by side, in ns:

================================================= ======================= =======================
clk, insertion / skew                             release 1.1             this run
================================================= ======================= =======================
clock stage estimate, slow                        2.982 / 0.722           2.904 / 0.628
clock stage estimate, fast                        1.426 / 0.405           1.311 / 0.283
stage's route before the step, slow               3.585 / 1.268 (1)       3.560 / 1.242
stage's route before the step, fast               1.817 / 0.745 (1)       1.785 / 0.713
step's route at its end, slow                                             3.158 / 0.777
step's route at its end, fast                                             1.499 / 0.412
fresh route after repair, slow                                            3.445 / 1.063
fresh route after repair, fast                                            1.708 / 0.614
``make check-clock`` on the clock-tree database,  3.145 / 0.761 (2)       3.082 / 0.731
slow (placement estimate, platform wire values)
same, fast                                                                1.666 / 0.501
same, AXI registers after clk at slow / fast      -0.206 at fast (2)      -0.087 / -0.206
fresh route of the global route database, slow    3.258 / 0.968 (3)       not reached
fresh route of the global route database, fast    1.570 / 0.529 (3)       not reached
================================================= ======================= =======================

(1) The release's stage routed after repair, with its hold cells in place. (2) From the record of lane 3
held below the macro row, on run signoff-6's database, whose tree is the release's. (3) Measured here on the
release's ``5_1_grt.odb`` with the same session as this run's: a fresh ``global_route`` and the step's
table.

Timing, setup WNS / TNS and hold WNS in ns:

==================================== ============================ ============================
stage                                release 1.1                  this run
==================================== ============================ ============================
clock tree, placement estimate       0.00 / 0.00, +0.07           0.00 / 0.00, +0.07
clock tree, hold cells               814, 1.31% of cell area      832, 1.34%
clock tree, hold on its fresh route  -0.56                        -0.20
global route stage                   +0.01 / 0.00, -0.32          not reached
==================================== ============================ ============================

Run time at four threads: the step took 5.8 minutes and the clock stage 15.0 minutes (release 1.1: 7.1
minutes at ten threads).

Diagnosis
---------

On the route that it balances, the step takes 0.40 ns off the insertion and 0.47 ns off the skew at slow,
and 0.29 and 0.30 ns at fast. It does not reach the aims of 2.85 and 0.50 ns on this floorplan: 102 sinks
stay outside the window with no net of their domain within reach that brings them in, most of them in
lane 3's gated tree, whose registers lie on both sides of the macro row and whose own nets cross it.

Much of the gain does not survive a fresh route. Each incremental route after a round also moves other
clock nets' routes, by some 0.04 to 0.1 ns of arrival (round 2 lost 0.1 ns that round 3 won back), and the
route after repair, with 832 hold cells in the channels, reads 3.445 and 1.063 ns. The branches are thus
balanced against one route of the design, while the next route is free to detour the same clock nets
differently. A lasting fix needs the clock routes held from the step to the global route stage (routing the
clock nets first and keeping their guides), or a floorplan in which no branch crosses a macro row.

Trials
------

Four versions of the round ran on the release's clock-tree database, after its repair, in a scratch session,
and the last three of them and the committed one in the clock stage. Figures are clk at slow on the step's
route, insertion / skew in ns.

============================================================ ========================= ==========================
version                                                      release's database        clock stage
============================================================ ========================= ==========================
a buffer judged at its input, stop on a losing round         3.082 / 0.774 in round 2, not run
                                                             round 3 lost 0.10 ns
a buffer judged at its output, a losing round taken back     2.816 / 0.466 in round 3  FLW-0981: round 2 lost
whole, 5 ps of tolerance                                                               0.10 ns, taking it back
                                                                                       left 0.04 ns
as before, each move taken back whose branch got worse on    3.341 / 0.906             stopped for the next
the new route, target nets near the window's edge refused                              version
each move taken back as before, no target refused, 0.05 ns   3.316 / 0.885             FLW-0981: taking back
of tolerance                                                                           round 3 changed nothing
no take-back, two rounds without a new best (committed)      not run                   3.158 / 0.777
============================================================ ========================= ==========================

On the release's database, which has its hold cells in place, the second version met the aims on its own
route. On the clock stage's database before repair it did not, and taking back a round's moves did not bring
its figures back, because the reroute moved other clock nets. The committed rounds take nothing back.

Both stops were seen once on the release's database, FLW-0982 with the rounds cut to one and FLW-0981 with a
skew aim of 0.10 ns, whose window of 0.04 ns left 6,851 sinks outside it and moved 448 branches in the first
round::

    [ERROR FLW-0982] clock balance still gains after 1 rounds: 0.307 ns over the aims
    [ERROR FLW-0981] clock balance diverges: 1.586 ns over the aims after round 2, 1.168 before the first

Not checked
-----------

The global route stage (``make groute NUM_CORES=4``) had not ended when this record was written. Its
first route of the new clock-tree database gave 5,166,604 um of wire and was still removing overflow after
12 minutes. Detailed routing, extraction, the sign-off and the project's clock check on extracted parasitics were not
run, so the figures that the clock check judges at release are not known for this change. Hold in shift
mode was not checked: the flow's hold repair at the clock stage runs on the placement estimate, and the
global route stage's hold figure comes from its own route. The step was tested only on release 1.1's
floorplan. The check of the stage's output by CI (the flow through placement) is unchanged and was not run.
