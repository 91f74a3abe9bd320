Run signoff-5, release 1.0
==========================

The fifth full pass and the run of release 1.0, made by ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a
clean clone of commit ``10aa83a`` placed beside the locked limits. The clone's build folder started as a copy of
run signoff-4's, whose inputs through detailed routing are those of ``10aa83a``: the stage stamps, named by the
hash of each stage's inputs and of the stage before, kept synthesis through detailed routing, and the ECO, the
final database, the hand-off views, the sign-off and the project's own checks were built at ``10aa83a``. The
only change from signoff-4 is the ECO's estimate for the nets that its repair makes (record of the ECO inside
the pass). The tool's lines are in ``runs/signoff-5.log``, and ``--record`` wrote ``runs/signoff.csv``.

Flow
----

Synthesis through detailed routing are those of run signoff-4.

================== ============ ============ ============ ==========================================================
stage              setup WNS    setup TNS    hold WNS     note
================== ============ ============ ============ ==========================================================
placement          -0.06 ns     -0.35 ns                  estimate
clock tree         -0.06 ns     -0.12 ns     +0.07 ns     estimate
global route       +0.02 ns     0.00 ns      -0.08 ns     guides' estimate after four repair rounds
detailed route     -0.120 ns    -0.29 ns     -0.115 ns    extracted by the ECO stage; 0 router violations
ECO                -0.204 ns    -0.55 ns     +0.077 ns    217 cells (43 hold cells), 438 nets routed again with 0
                                                          violations; extracted; 35.8 minutes
sign-off           -0.204 ns    -0.55 ns     +0.077 ns    setup at slow, hold at fast
================== ============ ============ ============ ==========================================================

Sign-off
--------

The verdict::

    SIGNOFF FAIL aisrx (not signed off): 23 passed; failed: crossings, routing, lvs, parasitics, slack,
    electrical; open: mutants; not applicable: frozen, rebuilt, levels, record

Passed: lock, design, size, structure, antenna, placement, equiv, bench, coverage, grid, corners, macros,
exceptions, clocks, constrained, sdc, power, drc, gatesim, rtl, ir, goals and faults. Record wrote 18 figures
and compared none. The misses, each in ``signoff/pending``:

* slack: setup -0.204 ns at slow in func, capture and tap (5 endpoints, TNS -0.55 ns), from the trace unit's
  ``rec_wr_channel`` to survivor memory 0's ``A_MEN`` through a ``sg13g2_nand4_1`` driving 68 fF at 1.24 ns of
  slew after the ECO's reroute; -0.056 ns in mbist (the snapshot broadcast's ``fetch_left`` to
  ``fetch_granted``, one endpoint). Hold is met in every mode at every corner (+0.077 ns).
* electrical: the eight ``scan_out`` ports are driven by their scan-out gates with no port buffer. Slew,
  capacitance and fanout pass at every corner, where signoff-3 had 3 slew misses.
* crossings: ``u_mbist.busy`` to the TAP's busy synchronizer is unlisted in shift, capture and tap, and the
  synchroniser entry's ``u_mbist.bist_active`` matches nothing: synthesis no longer merges the two registers.
* parasitics, lvs and routing: the clock trunk net ``clock_trunk_16868`` is open after the ECO, with a Metal5
  piece below the minimum area beside the break (record of the ECO inside the pass).
* mutants: 25 of 30 caught (85% needed), control 18 of 20 (record of the surviving mutants).

Figures of the run:

=============================== ==========================================================
figure                          value
=============================== ==========================================================
die area                        3,449,700 um2 (goal at most 3,450,000 met)
core area                       3,226,900 um2
standard cell area              1,033,200 um2
wire length                     3.96 m
power, full load                63.38 mW (internal 46.68, switching 16.68, leakage 0.016,
                                clock 23.50)
static drop, full load          15.9 mV, 1.33% (VDD); 1.32% (VSS)
static drop at 1.25 times       19.9 mV, 1.66%, scaled from the full-load drop, which is
                                linear in the current
coverage                        97.0% lines, 94.9% branches
bench                           12 runs, 63 to 66 s in all; MBIST 10,260 cycles
=============================== ==========================================================

Against run signoff-3:

=============== =============================================== ===============================================
check           signoff-3                                       signoff-5
=============== =============================================== ===============================================
setup           -1.514 ns, 96 endpoints, TNS -16.55 ns          -0.204 ns, 5 endpoints, TNS -0.55 ns
hold            -0.104 ns at fast, 16 endpoints                 met, +0.077 ns
electrical      3 slew pins, 15 ports without a buffer          0 slew pins, 8 ports without a buffer
die area        3,530,100 um2 (goal missed)                     3,449,700 um2 (goal met)
routing, lvs    pass                                            one open trunk net after the ECO
crossings       pass                                            one register renamed by synthesis
mutants         25 of 30                                        25 of 30
=============== =============================================== ===============================================

Own checks
----------

Run beside the sign-off by ``make signoff``: the abstracts pass in all ten modes and corners (largest difference
12.5 ps, ``scan_en`` through to ``scan_out`` in shift at slow); chains pass (eight chains of 850 and 849
registers, spread 0.12%, two lockup latches); hold cells are 1.80% of the cell area; the wire estimate passes
(median 1.000 on signal nets and 0.964 on clock nets against the extraction); MBIST power is 50.53 mW within the
63.38 mW full load. The clock check fails at slow on clk skew 0.705 ns against 0.6 ns (insertion 2.804 ns with
the late derate; AXI 0.110 ns early of the core mean at the crossing registers) and passes at fast (1.256 ns,
0.351 ns). The utilisation check fails at 53.78% against 52% +- 1, since the outline is frozen.

Three own checks failed for reasons of their own, not of the design. The scan and MBIST checks ran at the same
time, both built the shared cell models into one file, and each found it half-written; run again by hand on
this run's final database after the sign-off, both pass: MBIST through the TAP in 10,299 cycles with fail bits
0x000, and 0x040 with a stuck bit in B2; 8 chains and 6,801 cells shifted as the tester description lists them,
in 1,764 shift cycles. The RTL part of the reset check did not compile in Icarus, which took the per-bank
subtraction's loop variable as an array index for a constant; its netlist part passes (no unknown output in 400
cycles). All three are mended after release 1.0: the shared files are built before the checks run in parallel,
and the subtraction is a generate loop, proven equal to this run's.
