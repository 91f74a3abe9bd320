Run signoff-6
=============

The sixth full pass, made by ``make signoff`` in a clean clone placed beside the locked limits, with an empty
build folder. Synthesis through detailed routing ran at commit ``18a5df3`` (``make route NUM_CORES=10``), whose
flow inputs are those of every later commit of the run. The first ECO ran at ``0049f05`` and stopped in its
second repair (record of the ECO in rounds). The clone then took commit ``c9b4510`` and ran ``make signoff
NUM_CORES=14 SIGNOFF_ARGS=--record``, which built the ECO again from the routed database, the final database,
the hand-off views, the sign-off and the project's own checks; before the sign-off started the clone took
``8a4990f``, which changes only run records and the pending rows, so the sign-off ran at ``8a4990f``. The
tool's lines are in ``runs/signoff-6.log``, and ``--record`` wrote ``runs/signoff.csv``.

Flow
----

The run is the first pass with the port buffers on the scan outputs, the crossing entry of ``u_mbist.busy``,
the subtraction as a generate loop, the review's bench steps and the ECO in rounds.

================== ============ ============ ============ ==========================================================
stage              setup WNS    setup TNS    hold WNS     note
================== ============ ============ ============ ==========================================================
placement          -0.06 ns     -0.30 ns                  estimate; 15 minutes
clock tree         0.00 ns      0.00 ns      +0.07 ns     estimate; clk insertion 2.982 ns, skew 0.722 ns at slow
global route       +0.05 ns     0.00 ns      -0.32 ns     guides' estimate after four repair rounds; 6 slew misses;
                                                          30 minutes
detailed route     -0.268 ns    -1.00 ns     -0.345 ns    extracted by the ECO stage; 0 router violations; 5 slew
                                                          and 1 capacitance misses at macro pins; 52 minutes
ECO                +0.053 ns    0.00 ns      +0.025 ns    one round: 312 cells (43 hold cells, 6 sized up over
                                                          the limits), 628 nets routed again with 0 violations,
                                                          3 of 5 trunk nets routed again on their own;
                                                          extracted, clean; 21.0 minutes
sign-off           +0.053 ns    0.00 ns      +0.025 ns    setup at slow, hold at fast, every mode
================== ============ ============ ============ ==========================================================

The ECO's round 0 extraction, its repair and its round 1 extraction::

    eco.sh: round 0: setup -0.2679 ns, hold -0.3452 ns, 5 slew and 1 capacitance misses
    eco: pass 1 over the limits, 6 cells, 6 sized up
    eco: 312 cells new, resized or moved, 0 removed, 628 nets to route again
    eco: 0 routing violations
    eco: 3 of 5 trunk nets moved by the router: clock_trunk_46983 clock_trunk_36982 clock_trunk_26981
    eco.sh: round 1: setup 0.0529 ns, hold 0.0252 ns, 0 slew and 0 capacitance misses
    eco.sh: round 1 is clean

Sign-off
--------

The verdict::

    SIGNOFF FAIL aisrx (not signed off): 27 passed; failed: slack, electrical; open: mutants; not applicable:
    frozen, rebuilt, levels, record

Passed: lock, design, size, structure, placement, antenna, equiv, crossings, parasitics, grid, corners, bench,
exceptions, constrained, clocks, sdc, macros, coverage, routing, lvs, power, drc, rtl, gatesim, ir, goals and
faults. Record wrote 18 figures and compared none.

* slack: setup and hold are met in all five modes at all three corners, worst setup +0.053 ns at slow and hold
  +0.025 ns at fast. The check failed on one item alone, ``nothing fails under the pending row aisrx:slack:
  remove the row``: the row from run signoff-5 had been kept for this run, since its figure was not known
  before the run. It is taken out after the run.
* electrical: one pin over its capacitance limit, ``_209756_/Y`` (a ``sg13g2_inv_1``) at 300.2 fF against
  300 fF at slow in every mode. The ECO's own extraction of the same net read 0.30 pF, below the limit, so the
  ECO did not size it up. Slew and fanout pass at every corner, and every port has its buffer.
* mutants: 25 of 30 caught (85% needed), control 18 of 20, the same survivors as before (record of the
  surviving mutants).

Figures of the run:

=============================== ==========================================================
figure                          value
=============================== ==========================================================
die area                        3,449,700 um2 (goal at most 3,450,000 met)
standard cell area              1,031,600 um2
wire length                     3.94 m
power, full load                64.03 mW (internal 46.62, switching 17.39, leakage 0.016,
                                clock 24.01)
static drop, full load          15.9 mV, 1.33% (VSS); 1.32% (VDD)
static drop at 1.25 times       19.9 mV, 1.66%, scaled from the full-load drop, which is
                                linear in the current
coverage                        97.07% lines, 94.99% branches
bench                           12 runs, 78 s in all; MBIST 10,260 cycles
=============================== ==========================================================

Against run signoff-5 (release 1.0):

=============== =============================================== ===============================================
check           signoff-5                                       signoff-6
=============== =============================================== ===============================================
setup           -0.204 ns, 5 endpoints, TNS -0.55 ns            met, +0.053 ns
hold            met, +0.077 ns                                  met, +0.025 ns
electrical      8 ports without a buffer                        1 pin 0.2 fF over its capacitance limit
routing, lvs    one open trunk net after the ECO                pass
crossings       one register renamed by synthesis               pass
mutants         25 of 30                                        25 of 30
clk skew, slow  0.705 ns (insertion 2.804 ns)                   1.047 ns (insertion 3.084 ns)
=============== =============================================== ===============================================

Own checks
----------

Run beside the sign-off by ``make signoff``, all on this run's databases: four-state reset (no unknown output
in 400 cycles, RTL and netlist), scan shift (8 chains and 6,801 cells as the tester description lists them,
1,764 shift cycles), MBIST through the TAP (10,299 cycles, fail bits 0x000, and 0x040 with a stuck bit in B2),
chains (850 and 849 registers, spread 0.12%), hold cells 1.76% of the cell area, the abstracts in all ten modes
and corners (largest difference 10.1 ps, ``scan_out[3]`` in shift at slow), the wire estimate (median 1.00 on
signal nets and 0.98 on clock nets against the extraction) and MBIST power (51.04 mW within the 64.03 mW full
load) pass. Two fail:

* clock: clk insertion 3.084 ns against 3.0 ns and skew 1.047 ns against 0.6 ns at slow; at fast 1.365 ns and
  0.497 ns pass, and the AXI registers sit 0.030 ns early of the core mean. Lane 3's registers lie on both
  sides of a macro row in this placement and its tree crosses the row (record of the clock skew).
* utilisation: 53.82% at the floorplan against 52% +- 1, the outline being frozen by the die-area goal.

After the run
-------------

The pending row of slack is taken out. A repair with a margin of 2% on slew and capacitance
(``repair_design -slew_margin 2 -cap_margin 2``) was tried on this run's routed database at 14 threads: its first
repair found the same 2 capacitance and 5 slew violations and changed the same 312 cells, so the margin did not
reach ``_209756_/Y``, whose net the ECO's extraction reads at 0.30 pF before and after the repair. The trial was
stopped during its reroute and the margin was not kept.
