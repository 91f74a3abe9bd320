Clock skew: gated trees and a lane across the macro row
=======================================================

The project's clock check failed run signoff-5 on clk skew, 0.705 ns at slow with sign-off's extraction against
0.6 ns. This record reads where the skew comes from, gives the clock-tree stage of run signoff-6, and records a
trial of the stage that balances every clock gate on a feed of its own. The trial's change is kept as
``runs/cts-2.patch`` and is not in the flow.

Where the skew came from
------------------------

The arrivals of all 6,717 clk sinks on run signoff-5's final database at slow, with the late derate and
sign-off's SPEF, sorted by tree:

================================ ========= ============================
sinks                            count     arrival, ns
================================ ========= ============================
channelizer (gated)              301       2.099 to 2.528, mean 2.213
canceller (gated)                1,386     2.365 to 2.760, mean 2.680
lanes and ungated registers      5,030     bulk from 2.25 to 2.55
latest ungated leaves            about 40  2.79 to 2.80
================================ ========= ============================

The earliest sinks are the channelizer's and the latest cluster is the canceller's, so the two gated trees
alone spread the arrivals by about 0.47 ns. At the clock-tree stage the balance step had read the channelizer
0.243 ns early and the canceller 0.154 ns late on its estimate and could move neither. It only moves a gate's
clock pin up the tree, and every gate already hung on the first level below the root, where moving one level
higher overshoots by about 0.3 ns. The latest ungated sinks (``u_msg_fifo.fifo_head``,
``u_snapshot.u_broadcast``, ``u_surv1.rdata``) sit below one leaf buffer that drives 0.38 pF through a detour
round the macros with 0.54 ns of delay.

Run signoff-6
-------------

Run signoff-6 placed again (scan-out port buffers and the generate loop of the snapshot's subtraction changed
the netlist). Its clock-tree stage read::

    clock gate u_canceller.u_clock_gate.u_cell: 1386 registers 0.205 ns slow and 0.109 ns fast after the ungated mean; moved 0.286 ns up to clknet_0_clock_trunk_06979
    clock gate u_channelizer.u_clock_gate.u_cell: 301 registers -0.224 ns slow and -0.075 ns fast after the ungated mean; moved 0.000 ns up to clknet_1_0_0_clock_trunk_06979
    clock tree after repair: clk at slow, 6717 sinks, insertion 2.982, earliest 2.259, mean 2.572, skew 0.722 ns
    clock tree after repair: clk at fast, 6717 sinks, insertion 1.426, earliest 1.021, mean 1.144, skew 0.405 ns
    clock tree: g_lane[3].u_lane.u_metric.u_multiplier.a_register[0]$_DFF_PN0_/CLK 0.920 ns late on the global route

This time the canceller could move, but lane 3 became the worst tree: its 548 registers lie from y = 756 to
1,365 um, on both sides of the macro row of the survivor memories and snapshot memories A2 and A3 (y = 1,062 to
1,254 um), where run signoff-5 had them all below it (y = 737 to 1,066 um). The tree builder runs the lane's
upper levels across the row and back, and the stage's global route reads those registers up to 0.92 ns late,
against 0.44 ns at worst in run signoff-5. The cause is the placement of one lane's registers across a macro
row, which no clock-tree step can undo. A fence or region that keeps each lane on one side of the row is the
fix to try; it was not tried.

Trial: a feed of its own for every clock gate
---------------------------------------------

The trial (``runs/cts-2.patch``, on run signoff-6's placement at 4 threads) takes each gate's clock pin off the
builder's small gate tree and feeds it from the root net through a chain of ``sg13g2_buf_8`` laid from beside
the root buffer to beside the gate, whose length brings the gate's registers closest to the ungated mean at
both corners. A buffer count is re-measured until it stops changing. It then sizes up to ``sg13g2_buf_16`` the
40 tree buffers whose nets the stage's global route made later than the hold margin. Gaps in ns after the
ungated mean, slow / fast:

============ ================ ================ ================ =========
gate         tree builder     balance step     feeds            buffers
============ ================ ================ ================ =========
lane 0       -0.092 / -0.032  +0.042 / +0.018  +0.027 / +0.012  5
lane 1       -0.170 / -0.074  -0.036 / -0.023  +0.011 / +0.002  5
lane 2       -0.096 / -0.052  +0.019 / -0.003  -0.008 / -0.008  4
lane 3       -0.015 / +0.011  +0.119 / +0.062  +0.038 / +0.020  5
canceller    +0.205 / +0.109  +0.018 / +0.021  -0.029 / -0.015  2
channelizer  -0.224 / -0.075  -0.120 / -0.036  -0.018 / -0.010  6
============ ================ ================ ================ =========

============================================ ====================== ======================
clk                                          slow insertion / skew  fast insertion / skew
============================================ ====================== ======================
stage estimate, balance step                 2.982 / 0.722          1.426 / 0.405
stage estimate, feeds                        2.861 / 0.541          1.372 / 0.336
stage estimate, feeds and sized-up leaves    2.802 / 0.485          1.356 / 0.319
global route, balance step                   3.585 / 1.268          skew 0.745
global route, feeds and sized-up leaves      3.235 / 0.828          skew 0.604
============================================ ====================== ======================

The feeds balance the gates to within 0.04 ns, but on the global route the skew stays at 0.83 ns because lane
3's own tree still crosses the macro row (its registers 0.55 ns late after the sizing). The clk mean also fell
by 48 ps, so the s_axi_aclk root took 16 buffers instead of 17, and the project's clock check on the stage's
database read the AXI registers 0.185 ns early at slow against the 0.15 ns limit (0.087 ns before). The trial
therefore stayed out of the flow: it trades a clock miss that it does not close for a new one, while the cause
on this placement is the lane across the macro row.
