Channel feeds
=============

With the macros against the edges (record of the floorplan with one logic region) no unit straddles a macro row,
and the clock stage's balance step works on the global route (record of the clock tree balanced on the global
route). Yet run signoff-8's first clock stage still read clk at 3.349 ns insertion and 0.963 ns skew at slow on the stage's
fresh global route after repair, against 2.825 ns and 0.595 ns on its estimate. This record finds the late sinks
and gives the snapshot channels a clock feed of their own, the fix that the review of the floorplan proposed
(design review F4). It is the third attempt of this release on the clock miss, after the floorplan and the balance
step.

Cause
-----

The first clock stage's database was routed globally again in a session of its own, with the clock stage's
layers and adjustments, and every clk register's arrival at slow was grouped by unit. The registers of the two
snapshot channels are the latest, with bank A3's capture registers 0.5 ns after the die's mean, while every lane,
the canceller and the channelizer lie between 2.39 and 2.85 ns::

    G est u_snap_a3                    n    34 mean 2.687 min 2.436 max 2.825
    G grt u_snap_a3                    n    34 mean 3.153 min 2.848 max 3.299
    G grt u_snap_a1                    n    34 mean 3.097 min 2.993 max 3.297
    G grt u_snap_b1                    n    38 mean 2.908 min 2.746 max 3.130
    G grt g_lane[0]                    n   564 mean 2.639 min 2.471 max 2.765
    G grt u_canceller                  n  1542 mean 2.694 min 2.515 max 2.846

The tree builder clusters the channel registers with their neighbours across the banks and draws their branches
straight over the banks. Metal4 is blocked over the macros, so the router takes such a branch to the channel's
west mouth and along the channel, up to 900 um for the east banks. The estimate does not see the detour.

Change
------

Before the tree is built, ``flow/clock_trunk.tcl`` takes the clk registers inside each snapshot channel (the soft
blockage's box) off the root net and hangs them on a new net driven by an sg13g2_buf_16 at the channel's west
mouth, whose input joins the root net. The tree builder builds a tree on each feed's net, inside the channel. After
the tree, ``balance_clock_gates`` treats each feed like a clock gate and moves its input to the level of the core
tree at which its registers' mean comes closest to the ungated mean. The balance step keeps a feed's branches in
the feed's own tree::

    clock trunk: channel feed 0 with 298 registers at its mouth
    clock trunk: channel feed 1 with 300 registers at its mouth
    clock gate channel_clock_feed_1: now -0.085 ns slow and -0.033 ns fast after the ungated mean
    clock gate channel_clock_feed_0: now -0.064 ns slow and -0.012 ns fast after the ungated mean

Result
------

The left column is run signoff-8's first clock stage at ten threads, the right one a trial on its placement at
five threads. clk at slow with the 5% late derate, insertion /
skew:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clk at slow
     - Channel registers on the core tree
     - Channel feeds
   * - Clock stage's estimate
     - 2.742 / 0.570 ns before the balance step, 2.825 / 0.595 after
     - 2.605 / 0.562 ns
   * - Stage's route before the balance step
     - 3.220 / 0.985 ns
     - 2.892 / 0.744 ns
   * - Stage's route after the balance step
     - 2.885 / 0.527 ns
     - 2.835 / 0.729 ns (its one round lost and was taken back)
   * - Fresh route after repair
     - 3.349 / 0.963 ns
     - 2.906 / 0.763 ns

The feeds take 0.44 ns of insertion and 0.20 ns of skew off the fresh route. The skew still misses the 0.50 ns
aim on the route. The change went into run signoff-8, whose clock stage was run again with it.
