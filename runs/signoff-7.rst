Run signoff-7
=============

The seventh full pass, made in a clean clone of commit ``d2656dc`` placed beside the locked limits, with an
empty build folder. ``make final NUM_CORES=10`` built synthesis through the final database at ``d2656dc``. A
first ``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` at ``c70d487``, which takes out the pending row of
electrical, was stopped after 30 minutes with every check so far passing, because the collision case had been
changed to catch mutant 0. The clone then took ``f9419cc`` and ran ``make signoff NUM_CORES=14
SIGNOFF_ARGS=--record``, which found every flow stage built (the stage hashes of ``f9419cc`` equal those of
``d2656dc``) and made the hand-off views, the sign-off and the project's own checks. The commits between
``d2656dc`` and ``f9419cc`` change only the pending rows, the collision case, its generator and the record of
the surviving mutants. The tool's lines are in ``runs/signoff-7.log``, and ``--record`` wrote
``runs/signoff.csv``.

Flow
----

Through the ECO's round 0 the pass repeats run signoff-6 to the last figure, at the same thread count: the
clock tree's insertion and skew, the global route's repair rounds, the routed database's extraction. The one
change is the ECO's capacitance margin (record of the ECO in rounds), which sizes up ``_209756_`` as well.

================== ============ ============ ============ ==========================================================
stage              setup WNS    setup TNS    hold WNS     note
================== ============ ============ ============ ==========================================================
placement          -0.06 ns     -0.30 ns                  estimate; 11 minutes
clock tree         0.00 ns      0.00 ns      +0.07 ns     estimate; clk insertion 2.982 ns, skew 0.722 ns at slow
global route       +0.01 ns     0.00 ns      -0.32 ns     guides' estimate after four repair rounds; 6 slew misses;
                                                          24 minutes
detailed route     -0.268 ns    -1.00 ns     -0.345 ns    extracted by the ECO stage; 0 router violations; 5 slew
                                                          and 1 capacitance misses; 49 minutes
ECO                +0.054 ns    0.00 ns      +0.025 ns    one round: 313 cells (43 hold cells, 7 sized up over or
                                                          near the limits), 630 nets routed again with 0
                                                          violations, 3 of 5 trunk nets routed again on their own;
                                                          extracted, clean; 35.2 minutes beside other runs
sign-off           +0.054 ns    0.00 ns      +0.025 ns    setup at slow, hold at fast, every mode
================== ============ ============ ============ ==========================================================

The ECO's lines::

    eco.sh: round 0: setup -0.2679 ns, hold -0.3452 ns, 5 slew and 1 capacitance misses
    eco: pass 1 over the limits, 7 cells, 7 sized up
    eco: pass 2 over the limits, 0 cells, 0 sized up
    eco: 313 cells new, resized or moved, 0 removed, 630 nets to route again
    eco: 0 routing violations
    eco: 3 of 5 trunk nets moved by the router: clock_trunk_46983 clock_trunk_36982 clock_trunk_26981
    eco.sh: round 1: setup 0.0541 ns, hold 0.0252 ns, 0 slew and 0 capacitance misses
    eco.sh: round 1 is clean

On the final database ``_209756_`` is a ``sg13g2_inv_2``; in run signoff-6 it was a ``sg13g2_inv_1``.

Sign-off
--------

The verdict::

    SIGNOFF PASS aisrx: 30 passed; not applicable: frozen, rebuilt, levels, record

Passed: lock, design, size, structure, equiv, grid, crossings, antenna, placement, parasitics, electrical,
slack, corners, bench, macros, exceptions, clocks, constrained, sdc, coverage, routing, lvs, power, drc, rtl,
ir, gatesim, mutants, goals and faults. Record wrote 18 figures and compared none. The drc check ran the kit's
main rules, and its extra rules were left out (``decks.extra_rules`` is false for a design of over 10,000
cells); density was not checked. The macros are the kit's and are black boxes to drc and lvs.

Figures of the run:

=============================== ==========================================================
figure                          value
=============================== ==========================================================
setup, slow                     +0.054 ns in func, capture, mbist and tap; +5.717 ns in shift
hold, fast                      +0.025 ns (func, shift, capture, tap), +0.063 ns (mbist)
die area                        3,449,724 um2 (goal at most 3,450,000 met)
standard cell area              1,031,573 um2, 68,387 placed cells
wire length                     3.94 m, 488,046 vias, 0 router violations
power, full load                64.03 mW (internal 46.62, switching 17.39, leakage 0.016,
                                clock 24.01)
static drop, full load          15.9 mV, 1.33%
static drop at 1.25 times       19.9 mV, 1.66%, scaled from the full-load drop, which is
                                linear in the current
coverage                        97.07% lines, 94.99% branches
mutants                         26 of 30 (86.7%), control 18 of 20 (90%)
bench                           12 runs, 81 s in all; MBIST 10,260 cycles
=============================== ==========================================================

Mutant survivors, as the check prints them: 3, 4, 15 and 21, and 90 and 94 in control (record of the
surviving mutants).

Against run signoff-6:

=============== =============================================== ===============================================
check           signoff-6                                       signoff-7
=============== =============================================== ===============================================
verdict         SIGNOFF FAIL, 27 passed                         SIGNOFF PASS, 30 passed
setup           met, +0.053 ns                                  met, +0.054 ns
hold            met, +0.025 ns                                  met, +0.025 ns
electrical      ``_209756_/Y`` 300.2 fF against 300 fF          pass
slack           failed on its stale pending row                 pass
mutants         25 of 30                                        26 of 30
clk, slow       insertion 3.084 ns, skew 1.047 ns               insertion 3.084 ns, skew 1.047 ns
=============== =============================================== ===============================================

Own checks
----------

Run beside the sign-off by ``make signoff``, all on this run's databases: four-state reset (no unknown output in
400 cycles, RTL and netlist), scan shift (8 chains and 6,801 cells as the tester description lists them, 1,764
shift cycles), MBIST through the TAP (10,299 cycles, fail bits 0x000, and 0x040 with a stuck bit in B2), chains
(850 and 849 registers, spread 0.12%), hold cells 1.76% of the cell area, the abstracts in all ten modes and
corners (largest difference 10.1 ps, ``scan_out[3]`` in shift at slow), the wire estimate (median 1.004 on signal
nets and 0.980 on clock nets at placement against the extraction) and MBIST power (51.04 mW within the 64.03 mW
full load) pass. Two fail, with the same figures as in run signoff-6, so ``make signoff`` exits with an error:

* clock: clk insertion 3.084 ns against 3.0 ns and skew 1.047 ns against 0.6 ns at slow; at fast 1.365 ns and
  0.497 ns pass, and the AXI registers sit 0.030 ns early of the core mean. Lane 3's registers lie on both
  sides of a macro row and its tree crosses the row. Three attempts are on record: the balance step of run
  signoff-5 and a feed of its own for each clock gate (record of the clock skew), and a placement region for
  lane 3 (record of lane 3 held below the macro row), none of which met both limits on the global route.
* utilisation: 53.82% at the floorplan against 52% +- 1, the outline being frozen by the die-area goal.

Release
-------

After ``make signoff``, ``signoff run signoff/aisrx.toml -j 12 --release`` ran on the same build folder at
``f9419cc`` and ended with the verdict below (``runs/release-1.1.log``). Its record check held the figures of
``runs/signoff.csv`` that the pass had just written, 20 items. The database is release 1.1 (tag ``v1.1``).

::

    SIGNOFF PASS aisrx: 31 passed; not applicable: frozen, rebuilt, levels
