Run signoff-10
==============

The tenth full pass, meant as the release 1.2 pass. Run signoff-9's database and build folder were lost with its
machine while its release run was going, before that run ended, so the pass was made again in one go on a
replacement machine of the same kind: a clean clone at ``fc7c9ff`` placed beside the locked limits, with an empty
build folder, ``make final NUM_CORES=14`` from synthesis to the final database, then ``make signoff NUM_CORES=14
SIGNOFF_ARGS=--record``. The flow's files are those of run signoff-9's ECO stage and sign-off; only records changed
between them. The figures still differ from run
signoff-9's from placement on (placement TNS -0.25 against -0.51 ns, 642 hold cells at the clock stage against
612), so runs repeat at a fixed thread count only on the same machine, and the figures below are this run's own.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 48

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Note
   * - placement
     - -0.05 ns
     - -0.25 ns
     -
     - estimate; 1,468 macro cells beside their macros, 56 spare groups (1.04% of the cell area); the reset tree
       left no reset pin open; 11 minutes
   * - clock tree
     - -0.04 ns
     - -0.04 ns
     - +0.08 ns
     - estimate; clk 2.603 ns insertion and 0.559 ns skew at slow before the balance step, 2.700 / 0.451 ns after
       the repair; 642 hold cells (1.03%); 10 minutes
   * - global route
     - +0.03 ns
     - 0.00 ns
     - 0.00 ns
     - guides' estimate after three repair rounds (-5.191, -1.799 and +0.030 ns before each); 0 overflow;
       5,491,209 um; 20 minutes
   * - detailed route
     - +0.036 ns
     - 0.00 ns
     - -0.030 ns
     - extracted by the ECO stage; 0 router violations; 2 slew misses on one net; clk 2.785 ns / 0.673 ns at
       slow; 23 minutes
   * - ECO round 1
     - +0.042 ns
     - 0.00 ns
     - -0.002 ns
     - the clock skew trim put 72 buffers in three rounds (0.673 to 0.495 ns on the stage's estimate), then 6
       buffers on 4 nets, 1 cell sized up near the limits, 8 setup endpoints mended, 42 hold buffers for 147
       hold endpoints; 256 cells new, resized or moved, 482 nets routed again with 0 violations; extracted, clk
       0.505 ns of skew; not clean (hold, and the 2 slew misses); 12.5 minutes
   * - ECO round 2
     - +0.050 ns
     - 0.00 ns
     - +0.075 ns
     - the trim put 1 buffer (0.505 to 0.495 ns), 2 setup endpoints mended, 4 hold buffers for 12 hold endpoints;
       11 cells, 26 nets routed again with 0 violations; extracted, clk 0.495 ns of skew; not clean (the 2 slew
       misses); 7 minutes

The second ECO round ran for the first time in a full pass, on a hold miss of 2 ps after the first. Neither round
mended the two slew misses on one net that every extraction read (below), and the loop kept round 2 as the best
of three without being clean: the stage ends without an error in that case, and only the sign-off stopped it.

The balance step at the clock stage kept two of its three rounds this time and met its aim on the stage's own
route (0.708 to 0.457 ns of skew, 2.832 ns of insertion, against 2.85 / 0.50 ns), where runs signoff-8 and
signoff-9 took their one round back. The stage's repair after it (642 hold cells) moved the tree to 2.940 /
0.564 ns on a fresh route, so the aim holds only until the repair, and the skew at sign-off is again the ECO
stage's trim.

Clock
-----

clk, s_axi_aclk and jtag_tck, insertion / skew in ns with the 5% late derate, as the clock stage's estimate after
the balance step, the stage's own global route after the step, a fresh global route after the stage's repair, and
the sign-off's extraction (``make check-clock``):

.. list-table::
   :header-rows: 1
   :widths: 14 8 18 18 18 18

   * - Clock
     - Corner
     - Estimate
     - Stage's route after the step
     - Fresh route after repair
     - Sign-off's extraction
   * - clk
     - slow
     - 2.700 / 0.451
     - 2.832 / 0.457
     - 2.940 / 0.564
     - 2.808 / 0.503
   * - clk
     - fast
     - 1.207 / 0.204
     - 1.288 / 0.222
     - 1.339 / 0.261
     - 1.171 / 0.199
   * - s_axi_aclk
     - slow
     - 2.505 / 0.024
     - 2.608 / 0.018
     - 2.608 / 0.018
     - 2.411 / 0.026
   * - s_axi_aclk
     - fast
     - 1.071 / 0.010
     - 1.113 / 0.011
     - 1.113 / 0.011
     - 1.021 / 0.014
   * - jtag_tck
     - slow
     - 0.702 / 0.027
     - 0.732 / 0.039
     - 0.732 / 0.039
     - 0.664 / 0.049
   * - jtag_tck
     - fast
     - 0.303 / 0.012
     - 0.317 / 0.019
     - 0.317 / 0.019
     - 0.271 / 0.025

The ECO stage's extraction read clk at 2.785 / 0.673 ns before the trim and 0.495 ns of skew after round 2. The
AXI tree lies 0.021 ns late at slow and 0.013 ns late at fast at the crossing registers. Every clock meets 3.0 ns
and 0.6 ns at both corners.

Own checks
----------

Every own check passes on the final database: clock (above), hold cells 1.29% of the cell area, eight chains of
850 and 849 registers with 56 spare registers on none, scan shift of 6,801 cells in 1,764 cycles as the tester
description lists them, MBIST through the TAP in 10,299 cycles with the stuck bit raising exactly its fail bit
(0x040), the four-state reset with no unknown signal in 400 cycles, the utilisation (the frozen netlist at 51.94%
and 1.2988:1, present fill 59.06%), and the abstracts against the block in all ten modes and corners within 20
ps. The wire estimate and MBIST power checks wait for a sign-off that passes, and were left out.

Sign-off
--------

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` ended with the verdict (``runs/signoff-10.log``)::

    SIGNOFF FAIL aisrx (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, record

electrical failed on two pins over the slow corner's slew limit in every mode:
``u_snapshot.g_bank[1].u_arbiter.din[25]$_DFFE_PN0P_/D`` at 2.573 ns and its driver ``_215774_/Y`` at 2.571 ns,
against 2.507 ns. The driver is a sg13g2_o21ai_1, the library's only size of that function, in the logic region
at (1,819, 947) um, and its one load is bank 1's arbiter register in the east channel at (1,975, 1,340) um: 0.17
pF of wire, with the driver's own inputs at 0.17 ns of slew or less. The path itself met setup by 0.152 ns.
Every ECO round read these two misses. repair_design did not see them, since it times new and changed nets on
the placement estimate, and the ECO's own mending sizes up the driver or, where the driver has no larger size,
the stage before it, which cannot shorten a wire.

Every other check passed, with setup +0.050 ns at slow and hold +0.088 ns at fast, 62.18 mW at typical on the
workload and a static drop of 13.8 mV (1.15%), coverage 97.07% and 94.99%, mutants 26 of 30 and 18 of 20, 1,048,290
um2 of standard cells, 4,173,226 um of wire, 0 router violations, DRC and LVS 12 of 12.

The fix (commit ``1fd78cc``): where a driver over the slew limit has no larger size and all its inputs are under
half its output's slew, the ECO stage puts a sg13g2_buf_4 beside the driver on that net. Run signoff-11 is this
run's routed database with the fixed ECO stage.
