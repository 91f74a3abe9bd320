Clock skew trim
===============

Run signoff-8 passed the clock check's insertion at slow (2.751 ns) and missed its skew (0.803 ns against
0.6 ns), after the floorplan with one logic region, the balance step on the global route and the channel feeds.
This record finds the sinks that set the skew and trims it on the routed clock in the ECO stage. It is the
fourth attempt of this release on the clock miss, and the first made after detailed routing.

Cause
-----

Every clk sink of run signoff-8's final database was read at slow with the sign-off's extracted parasitics and
the late derate, as the clock check reads them, and grouped by the tree that drives it::

    tree                                       sinks  earliest  median  latest
    channelizer accumulators' gate, upper level     3     1.948   1.962   1.964
    ungated registers                            2223     2.070   2.268   2.557
    channelizer accumulators' gate                298     2.087   2.104   2.129
    lane 0's gate                                 546     2.167   2.297   2.431
    lane 1's gate                                 547     2.221   2.259   2.284
    canceller's gate                             1383     2.323   2.420   2.518
    channel feeds                                 597     2.342   2.407   2.582
    lane 3's gate                                 548     2.354   2.502   2.538
    lane 2's gate                                 546     2.639   2.692   2.751

Two trees set the skew. The accumulators' gated tree arrives 0.25 ns ahead of the rest, and three registers
hung on its upper level arrive 0.4 ns ahead. Lane 2's gated tree arrives 0.15 ns after every other tree. Only
314 of the 6,717 sinks arrive before 2.20 ns, and 546 after 2.60 ns. The best window of 0.45 ns holds 6,040 of
the sinks (90%).

Change
------

``flow/clock_trim.tcl`` runs in each repair session of the ECO stage, on the stage's own extraction of the
routed database, before the design and timing repairs. It keeps the latest sink as it is and delays every sink
that arrives more than 0.50 ns before it. Each round puts one sg13g2_buf_1 in front of a single input: the highest
tree cell above an early sink whose sinks all lie within 0.05 ns of that bound and stay 0.02 ns clear of the
latest sink, or else the sink's own clock pin. A round that does not make the skew smaller is taken back, and at
most ten rounds run. The stage's extraction now also writes the clk skew, and a round counts as clean only with
the skew within 0.55 ns. The stage may run two repair rounds, the second only when the first is not clean.

Trial on run signoff-8's routed database
-----------------------------------------

The ECO stage ran at 4 threads on run signoff-8's routed database with the trim in (1.3 hours, beside the next
full pass)::

    eco round 0: clk insertion 2.730 ns, skew 0.801 ns at slow
    eco.sh: round 0: setup 0.0851 ns, hold -0.0301 ns, 0 slew and 0 capacitance misses, clk skew 0.8012 ns
    clock trim round 1: clk latest 2.730 ns, earliest 1.929 ns; 13 buffers in front of 8 cells and 5 clock pins
    clock trim round 1: 2.730 ns insertion, 0.665 ns skew
    clock trim round 2: clk latest 2.730 ns, earliest 2.064 ns; 6 buffers in front of 1 cells and 5 clock pins
    clock trim round 2: 2.730 ns insertion, 0.573 ns skew
    clock trim round 3: clk latest 2.730 ns, earliest 2.157 ns; 3 buffers in front of 0 cells and 3 clock pins
    clock trim round 3: 2.730 ns insertion, 0.489 ns skew
    [INFO RSZ-0046] Found 100 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 21 hold buffers.
    eco: 146 cells new, resized or moved, 0 removed, 293 nets to route again
    eco: 0 routing violations
    eco round 1: clk insertion 2.727 ns, skew 0.509 ns at slow
    eco.sh: round 1: setup 0.0872 ns, hold 0.0315 ns, 0 slew and 0 capacitance misses, clk skew 0.5085 ns
    eco.sh: round 1 is clean

On the stage's extraction the skew went from 0.801 to 0.509 ns, and it rose by 0.02 ns from the estimate once the
change was routed. Setup did not lose (0.085 to 0.087 ns), and the hold misses that the delays moved were mended
in the same session. The stage's extraction read the untrimmed tree 0.02 ns earlier than the sign-off's extraction
(2.730 against 2.751 ns insertion, 0.801 against 0.803 ns skew). The trial's database has run signoff-8's two
faults in it (open resets and the lockup latch), so it was not signed off. The trim is judged on the next full
pass.
