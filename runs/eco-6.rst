ECO in rounds, the trunk nets and the macro-pin slews
=====================================================

Run signoff-5's ECO repaired once on an extraction made inside its own session, and left setup at -0.204 ns
and the trunk net ``clock_trunk_16868`` open (record of the ECO inside the pass). Commit ``0049f05`` splits the
stage into rounds: each round's database is extracted in an OpenROAD session of its own
(``flow/eco_extract.tcl``), and a second session (``flow/eco.tcl``) reads that SPEF, repairs and routes the
change. The router's wires are then never rewritten by extraction, and a later round repairs on the wires of
the round before. ``flow/eco.sh`` drives the rounds and keeps the best round: fewer slew and capacitance
misses first, then the smaller sum of the setup and hold shortfalls.

Trials on run signoff-5's routed database
-----------------------------------------

These ran at 5 threads (and 3 to 4 for the single steps) on the routed database of release 1.0, the same input
as run signoff-5's ECO.

================================ ======================= =======================
figure                           signoff-5's ECO         rounds (``0049f05``)
================================ ======================= =======================
before repair, extracted         -0.120 / -0.115 ns      -0.120 / -0.115 ns
cells new, resized or moved      217                     217
nets routed again                438                     438
setup after, extracted           -0.204 ns (TNS -0.55)   -0.162 ns (TNS -0.42)
hold after, extracted            +0.077 ns               +0.077 ns
slew and capacitance misses      0                       0
``clock_trunk_16868``            open                    open, the same DEF
================================ ======================= =======================

The extraction in its own session gives the in-session figures to the picosecond. The trunk net came out of
the router exactly as in run signoff-5, so the copy of the wires through extraction was not the cause. Written
as DEF, all five trunk nets lose their ``TAPER`` marks in the change, and two of them are moved:
``clock_trunk_26869`` by a jog that still connects, and ``clock_trunk_16868``, whose Metal5 ends at
x = 240.86 um, 18.3 um short of its Via4, with no violation reported.

Three steps followed:

* The trunk nets marked ``FIXED`` while the router runs: the router took up ``clock_trunk_16868`` in the same
  way (the same DEF), and antenna repair stopped on a fixed wire (``ANT-0016 Cannot create wire for net
  clock_trunk_46871``). Not kept.
* The open net's wire removed and the router called once more on that database: ``lone: 0 violations``, a
  whole route from ``clock_trunk_06869/X`` over Metal4 and Metal5 to a Via4 at (262.56, 1378.02) um and down
  to ``clock_trunk_16870/A``, and the other four trunk nets unchanged. Kept (commit ``c9b4510``): a trunk net
  whose shapes changed in the change loses its wire and is routed again on its own. The comparison takes the
  wire's paths, coordinates and vias without the rule and taper marks; on the two databases it reports
  ``clock_trunk_16868`` and ``clock_trunk_26869`` as changed and the other three as the same, and on a
  database against itself all five as the same.
* The second repair on the first one's extraction stopped at once with ``EST-0104 inconsistent parasitics
  state`` in ``repair_timing``, since its ``repair_design`` had nothing to mend. With the estimate made after
  the start of the incremental global route, that repair took setup from -0.162 ns to +0.119 ns on its own
  estimate with two cells sized up and two pin swaps (session without the reroute).

The loop driver was run on a stand-in flow that writes given figures: it keeps the clean round, keeps the best
round when the repairs run out, and stops with ``eco.sh: no figure cap`` when a figure is missing.

First ECO of run signoff-6
--------------------------

Run signoff-6 (``make signoff`` in a clean clone, 10 threads) came to the ECO with commit ``0049f05``:

================================ ====================== ======================
figure                           round 0 (routed)       round 1
================================ ====================== ======================
setup, extracted                 -0.268 ns (TNS -1.00)  -0.211 ns (TNS -0.21)
hold, extracted                  -0.345 ns (TNS -3.92)  +0.025 ns
slew and capacitance misses      5 and 1                5 and 1
cells new, resized or moved      305                    14
nets routed again                613                    28
================================ ====================== ======================

The second repair's router stopped::

    Error: checkConnectivity break, net clock_trunk_46983
    Error: checkConnectivity break, net clock_trunk_36982
    [ERROR DRT-0206] checkConnectivity error.

The first repair had left two trunk nets broken, and the router found them when it read the database again.
The five slew misses are at macro inputs (``u_snap_a0`` ``A_WEN``, ``A_MEN`` and ``A_REN``, ``u_snap_a1``
``A_WEN``, ``u_surv0`` ``A_DIN[11]``, 0.61 to 0.70 ns against 0.60 ns) and ``repair_design`` leaves them:

.. code-block:: text

    0.43    1.11    0.96    7.15 v fanout3507/X (sg13g2_buf_2)
    0.02    0.52    0.75    7.90 ^ _148707_/Y (sg13g2_nor2b_1)
            0.70    0.00    7.90 ^ u_snap_a0.g_macro.u_macro/A_WEN (RM_IHPSG13_1P_512x32_c2_bm_bist)

The pin's driver carries 20 fF; its slow input, 1.11 ns from a ``sg13g2_buf_2`` driving 0.43 pF, makes the
slew. Commit ``c9b4510`` sizes up, after ``repair_design``, the driver of each pin over its slew limit (or,
where the driver has no larger size, the stage before it that feeds its slowest input) and the driver of each
capacitance miss, up to four times. It reads the violators from the checker's report and stops with FLW-0959
when it reads another number than the checker counts; fed a report with one extra line it stopped with
``read 6 of 5 max_slew violators from the report``. On round 1's extraction it sized up six cells and left no
slew or capacitance miss on the session's parasitics. The same commit takes the default to one repair round,
since a round takes about 25 minutes at 10 threads. The pass then ran its ECO again from the routed database
with commit ``c9b4510`` (run record of signoff-6).

Capacitance margin
------------------

Run signoff-6's sign-off read ``_209756_/Y`` (a ``sg13g2_inv_1``) at 300.2 fF against 300 fF, while the ECO's
extraction of the same net read 0.30 pF, just under the limit, so the ECO left it. A margin of 2% in
``repair_design`` did not reach it, since that repair works on its own estimate of the wires. Commit
``d2656dc`` counts a driver within ``ECO_CAP_MARGIN`` percent (3 by default) of its capacitance limit on the
ECO's extraction as a capacitance miss, so the same sizing step takes it up. The pins are read from the
checker's full report, which is read again with a larger row count while its last row is still within the
margin. A report line that does not parse stops the stage with FLW-961 and an empty report with FLW-962; both
were seen on a bad and on an empty report. On run signoff-6's slow extraction ``_209756_/Y`` is the only pin
within 3% (the next is at 0.28 pF). In run signoff-7 the repair sized up 7 cells instead of 6,
``_209756_`` became a ``sg13g2_inv_2``, and the sign-off's electrical check passed (run record of signoff-7).
