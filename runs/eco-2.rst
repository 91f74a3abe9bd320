Second ECO on extracted parasitics
==================================

The ECO stage (``flow/eco.tcl``) ran on the routed database of run signoff-2 after fill, with the flow's
constraints and corners, eight threads and the same wire settings as that run. The machine was shared,
with a load of 15 to 37 on 15 cores, so the times below are long.

Cause of the failed reroute
---------------------------

In run signoff-2 the repair changed 978 cells and 1,966 nets. The stage then destroyed the wires of those
nets and of 1,737 more on macro and block pins (the block has 1,879 such nets, 1,716 on macro pins and
163 on block pins, and 142 of them were among the changed ones). The first detailed-routing pass stood at
129,605 violations at 30% of its workers and was stopped, so the log gives no breakdown.

The nets on macro and block pins were not the cause. With all 1,879 of them destroyed and no extraction
or repair, the first pass ended with 2,077 violations, about what a change of that size should leave::

    [INFO DRT-0199]   Number of violations = 2077.
    Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing      513      0      5      0     49      0     16
    Recheck            120      0    149      0    108      0     70
    Short              408      8    209      7    202      2    211

The cause is extraction. The router writes each wire segment as a path of its own, and a wire that ends
flush with a macro pin or a block pin ends on a point with its own extension of 0 (1,883 nets, 1,616 on
macro pins, 162 on block pins and 105 others). ``extract_parasitics`` orders all 63,241 wires in
place, from the driver outwards, into long paths. The router misreads such paths when it reads the
database back. A point with its own extension is joined to the point before its neighbour, which gives
the diagonal of DRT-1010. For the tie-off net of one delay-line macro pin, the ordered path runs from
(100.32, 730.80) up to (100.32, 755.58), across to (100.125, 755.58) and up to the pin at
(100.125, 756.13), and the router reported::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(100.125, 756.13) end=(100.32, 755.58), layer Metal2 on net net62

Each of the 36 such errors of the first attempt in run signoff-2 has that point at one end. Where the
misread pair lies on one line, the router would take a wrong wire without a message. The ordered wires
are misread elsewhere too. Even with every extension replaced by an equivalent plain point (all shapes kept,
checked net by net), the ordered database left 551,866 violations after the first pass, 193,292 of them
minimum area and 329,734 shorts. Read back without extraction, the routed database left one violation
after the first pass.

Fix
---

Before extraction, each net keeps a copy of the router's own wire in its global wire, which neither
extraction nor the repair touches. After repair and legalisation, a net whose pins changed, or whose
cells were added, resized or moved, loses both wires and is routed again. Every other net gets its copy
back, so the router reads only wires in its own form. The copy and the restore take about 40 seconds
each, and the restored wires matched the routed ones on every net. Nets on macro and block pins are
rerouted only when the repair changed them.

Three checks bound the stage. It stops with FLW-953 when the repair has changed more than 600 nets, which
is a new route rather than an ECO. It stops with FLW-954 when more than 2,000 violations are left after
the first two passes; the full route of the block left 3,390 after its first two passes. FLW-955 stops it
if the router's second call leaves any violation, and FLW-956 if the antenna rounds do. ``ECO_REPAIRS``
(default ``design setup hold``) and ``ECO_NET_LIMIT`` (default 600) select a narrower repair.

Results
-------

With the full repair, the stage changed the same 978 cells and 1,966 nets as in run signoff-2 and the
net check stopped it after 5.7 minutes::

    eco: 978 cells new, resized or moved, 0 removed, 1966 nets to route again
    [ERROR FLW-0953] the repair changed 1966 nets, more than the limit of 600 for a change on the routed block

With design repair alone (``ECO_REPAIRS=design``), the stage inserted 122 buffers and resized 25 cells
and routed 251 nets again. The first two passes ended well inside the bound::

    [INFO DRT-0199]   Number of violations = 3099.
    [INFO DRT-0199]   Number of violations = 371.
    eco: 371 violations after two routing passes

The second call of the router went from 742 to 371 violations in four passes, the same 371 as after the
first call, and then stood still, its later passes taking no time at all. The 371 are 324 shorts and 47
spacing violations on Metal2 to Metal5, each between a net routed again and a neighbour. For example, the
buffered net net3395 was routed across the untouched wire of net6347 on Metal2 at (1222.94, 306.50). The
change therefore did not reach 0 violations, and the run was stopped in its first antenna round (33 nets,
83 diodes). The stage now stops with FLW-955 as soon as the second call leaves violations.

With the full repair and the net check raised to 2,500, the 1,966 changed nets stood at 2,212
violations at 30% of the first pass, where run signoff-2 stood at 129,605, and the first two passes
ended at 10,207 and 1,733::

    [INFO DRT-0199]   Number of violations = 10207.
    [INFO DRT-0199]   Number of violations = 1733.
    eco: 1733 violations after two routing passes

Its second call then behaved as in the design-repair run: 3,464 violations after its first pass, and
from the fifth pass on exactly the 1,733 left by the first call, through pass 20. It was stopped there.

=========================== ============= ========== ========== ==============================
run                         repair        cells      nets       router
=========================== ============= ========== ========== ==============================
signoff-2                   full          978        3,703      129,605 at 30% of pass 1
this change, net check      full          978        1,966      stopped by FLW-953
this change                 design        147        251        3,099, then 371 left
this change, check at 2,500 full          978        1,966      10,207, then 1,733 left
1,879 nets, no extraction   none          0          1,879      2,077 after pass 1
ordered wires, rewritten    design        147        251        551,866 after pass 1
=========================== ============= ========== ========== ==============================

No run reached the end of the stage, so no figure after the repair was extracted. The table gives the
extracted figures before the repair and the repair's own estimate after it.

=========================== ================= ========================= =========================
figure                      extracted, before design repair, estimate   full repair, estimate
=========================== ================= ========================= =========================
setup WNS, slow             -3.504 ns                                   -1.001 ns
setup TNS                   -458.09 ns
hold WNS                    -0.772 ns                                   +0.050 ns
hold TNS                    -63.87 ns                                   0.000 ns
slew misses                 371               0 of 93 found             0 of 93 found
capacitance misses          84                0 of 66 found             0 of 66 found
=========================== ================= ========================= =========================

The design repair found 93 slew and 66 capacitance misses where the extracted report counts 371 and
84; the difference was not traced.

Hold repair alone (``ECO_REPAIRS=hold``) legalised all of the block's cells after each of its passes,
about two minutes a pass under this load. It had added about 240 cells after 13 passes
(28 minutes) and was stopped. After setup repair, as in the full repair, it inserted its 326 buffers
without these legalisations.

Times on the shared machine: the full repair reached the net check after 5.7 minutes, with loading,
the copy of the wires, extraction and all three repairs. The copy and the restore of the wires take
about 40 seconds each. Each call of the router spends 5 to 7 minutes on pin access and half a minute on
track assignment; in the design-repair run the two passes over the whole block took 3 and 2.5 minutes,
and the second call about 18 minutes.

Open items
----------

- The reroute stalls: the router leaves shorts between rerouted nets and untouched neighbours that its
  later passes do not take up, as if the untouched wires were fixed. The next step is to destroy the
  wires of both nets of each violation left after the first call and route again. The second call
  works on the router's own copy of the design, read once in the first, so that is best done in a
  fresh session from a database written after the first call.
- The setup miss of 3.50 ns on extracted parasitics is beyond an ECO. The repair's own estimate after
  the full repair (-1.00 ns setup, +0.05 ns hold) is optimistic, because the changed nets fall back to
  wire-load models (EST-0027). The wire estimate before routing has to come up to the extracted
  figures; hold repair (326 buffers on this database) would then fit the net check once the stall is
  mended.
- ``detailed_route -droute_end_iter 1`` runs two passes, and each call repeats pin access, so the check
  after two passes costs one more pin access.
- FLW-953 was seen to stop a run. FLW-954 and FLW-955 were not: the run with ordered wires was stopped
  by hand after its first pass (551,866 violations), and the design-repair run loaded the stage before
  FLW-955 was moved ahead of the antenna rounds.
- Hold repair alone legalises every cell after each pass, which is too slow for the stage.

Reroute in one call
-------------------

The stall came from the second call of the router, not from the kept wires. The runs below start from
one database, written by the stage just before routing with ``ECO_REPAIRS=design``, and route at four
threads. This time the design repair inserted 90 buffers and resized 25 cells, so that 115 cells were
new, resized or moved and 192 nets were routed again (147 and 251 in the run above, from the same input;
the difference was not traced). After ``global_route -end_incremental`` every one of the 63,331 signal
nets with two or more pins had guides.

One call of the router with all its passes (``-droute_end_iter 20``) routed the change clean in its
fifth pass, 21.7 minutes after the call began::

    [INFO DRT-0199]   Number of violations = 3093.
    [INFO DRT-0199]   Number of violations = 311.
    [INFO DRT-0199]   Number of violations = 261.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Rerouting both nets of each violation in a second call did not help. A first call of two passes left 311
violations, 267 of them between a changed net and a kept one, 18 between two changed nets, 11 between two
kept nets and 15 on one net alone. The 183 nets named in them lost their wires, the kept neighbours
too, and the router was called again. That call counted the first call's 311 from its start, stood at
2,659 after its first pass and at 311 from its fifth pass to its twentieth. Its report lists the same
311 violations at the same places as the first call's, although every net in them had been routed
anew and the total wire length had changed (3,657,016 um after the first call, 3,656,920 um after the
second). The router appears to keep the first call's violations in its own copy of the design without
checking them again, so no later call in the same session can clear them. The run was stopped in its third round.

Routing every signal net again on its guides (``ECO_REROUTE=all``) destroyed 63,139 wires in 8 seconds
and found no net without guides. Its first pass ended 26.5 minutes after the call began, with more
violations than the full route of the block had after its own first pass, and the run was stopped there::

    [INFO DRT-0199]   Number of violations = 16945.
    [INFO DRT-0267] cpu time = 01:04:06, elapsed time = 00:16:28, memory = 2988.82 (MB), peak = 3233.80 (MB)

The full route of run signoff-2 took 2.4 hours of processor time in the passes of its first call
(16,724, 3,390, 2,816, 15 and 0 violations). At the pace of the first pass above, its remaining passes
would have taken about 35 minutes more, about an hour in all.

======================== ======== =========================================== ========== ==========
route                    nets     violations after each pass                  time       result
======================== ======== =========================================== ========== ==========
one call, 20 passes      192      3,093, 311, 261, 1, 0                       21.7 min   clean
two passes               192      3,093, 311                                  21.1 min   311 left
then both nets again     183      2,659, 441, 438, 312, then 311 to pass 20   22.6 min   311 left
every signal net again   63,139   16,945                                      26.5 min   stopped
======================== ======== =========================================== ========== ==========

Pin access took 9.3 to 10.5 minutes of each call at four threads, and a pass over the block with a
change of this size about 5 minutes.

The stage now routes the change in one call of 20 passes and stops with FLW-955 if any violation is
left. The former FLW-954, a bound after two passes, is gone, since it needed a second call. FLW-954 now stops the stage
when a net to be routed again has no guides, which matters when ``ECO_REROUTE=all`` selects the full
reroute. With the guides of one kept net (net6347) removed from the input, the full reroute stopped
before routing::

    eco: 115 cells new, resized or moved, 0 removed, 192 nets to route again
    [ERROR FLW-0954] 1 nets to route again have no guides

Open items of the one-call reroute
----------------------------------

- The stage in this form was not run to its end. The antenna rounds, fill and the extraction after the
  repair were not reached, so there is still no extracted figure after the repair.
- A change that does not converge now runs all 20 passes before FLW-955 stops it, about 22 minutes at
  four threads for 192 nets.
- Each antenna round calls the router again in the same session. That worked after a clean call in the
  route stage (499 and 75 violations to 0 in run signoff-2), but violations left by one round would stay
  through the next, and FLW-956 would stop the stage.
- Both nets of each violation could be routed again in a new session, from a database written after the
  first call. That was not tried, since it needs a stage of its own.
- The full reroute was stopped after its first pass, so its final count and whether the clock nets and
  the trunk's rule (five nets at 0.4 um on Metal4 and Metal5) route as before were not checked.
- FLW-955 was not seen to stop the stage in this form. The two-pass run shows the case it catches.
- The full repair (1,966 nets) was not routed in one call, and the net check stops it before routing.
