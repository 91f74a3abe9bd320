Run signoff-9
=============

The ninth full pass, made in a clean clone placed beside the locked limits, with an empty build folder. It is the
release 1.2 pass: run signoff-8's flow, with the two fixes for the faults of its placement stage and the clock
skew trim in the ECO stage. ``make final NUM_CORES=14`` ran synthesis through detailed routing at ``34e962c``, all
at fourteen threads. The pass was stopped once the routed database was written, as the ECO stage began. It was
restarted at ``913ee91``, which adds the clock skew trim (record of the clock skew trim). The restart kept every
stage through detailed routing, whose input hashes were unchanged, and ran the ECO stage and the final database.
``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` followed at ``7a7319e``, which changes only records under
``runs/``.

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
     - -0.51 ns
     -
     - estimate; 1,468 macro cells beside their macros, 56 spare groups; the reset tree left no reset pin open
   * - clock tree
     - 0.00 ns
     - 0.00 ns
     - +0.08 ns
     - estimate; clk 2.609 ns insertion and 0.560 ns skew at slow; 612 hold cells (0.98%); 10 minutes
   * - global route
     - +0.01 ns
     - 0.00 ns
     - 0.00 ns
     - guides' estimate after four repair rounds (-4.999, -1.040, -0.148, -0.127 ns before each); 25 minutes
   * - detailed route
     - -0.046 ns
     - -0.05 ns
     - -0.037 ns
     - extracted by the ECO stage; 0 router violations; 0 slew and 0 capacitance misses; clk 2.789 ns / 0.886 ns
       at slow; 41 minutes
   * - ECO
     - +0.006 ns
     - 0.00 ns
     - +0.049 ns
     - one round: the clock skew trim put 33 buffers in four rounds (0.886 to 0.498 ns on the stage's
       estimate), then 10 buffers on 4 fanout misses, 2 cells sized up near the limits, 7 setup endpoints
       mended, 20 hold buffers for 154 hold endpoints; 229 cells new, resized or moved, 459 nets routed again
       with 0 violations; extracted, clk 2.788 ns / 0.494 ns, clean; 30 minutes

Clock
-----

clk, s_axi_aclk and jtag_tck, insertion / skew in ns with the 5% late derate, as the clock stage's estimate, the
stage's own global route after the balance step, a fresh global route after the stage's repair, the ECO stage's
extraction after the trim, and the sign-off's extraction (``make check-clock``):

.. list-table::
   :header-rows: 1
   :widths: 14 8 15 15 15 15 18

   * - Clock
     - Corner
     - Estimate
     - Stage's route after the step
     - Fresh route after repair
     - ECO stage's extraction
     - Sign-off's extraction
   * - clk
     - slow
     - 2.609 / 0.560
     - 2.826 / 0.695
     - 2.865 / 0.716
     - 2.788 / 0.494 (2.789 / 0.886 before the trim)
     - 2.812 / 0.494
   * - clk
     - fast
     - 1.147 / 0.233
     - 1.350 / 0.385
     - 1.287 / 0.316
     -
     - 1.169 / 0.207
   * - s_axi_aclk
     - slow
     - 2.517 / 0.024
     - 2.616 / 0.023
     - 2.616 / 0.023
     -
     - 2.410 / 0.019
   * - s_axi_aclk
     - fast
     - 1.076 / 0.010
     - 1.116 / 0.013
     - 1.116 / 0.013
     -
     - 1.019 / 0.009
   * - jtag_tck
     - slow
     - 0.701 / 0.024
     - 0.727 / 0.033
     - 0.728 / 0.033
     -
     - 0.637 / 0.050
   * - jtag_tck
     - fast
     - 0.303 / 0.011
     - 0.316 / 0.016
     - 0.316 / 0.016
     -
     - 0.262 / 0.026

The clock check's lines::

    FIGURE clock_insertion_clk_ns 2.812
    FIGURE clock_skew_clk_ns 0.494
    FIGURE crossing_axi_late_ns 0.007
    PASS clock insertion, skew and alignment at slow_1p08V_125C
    FIGURE clock_insertion_clk_ns 1.169
    FIGURE clock_skew_clk_ns 0.207
    FIGURE crossing_axi_late_ns -0.012
    PASS clock insertion, skew and alignment at fast_1p32V_m40C

Every clock now meets 3.0 ns of insertion and 0.6 ns of skew at both corners on extracted parasitics, and the
AXI tree lies within 0.15 ns of the core's mean at the crossing registers. The balance step's one round lost on
the route and was taken back, as in run signoff-8. Before the trim the routed tree read 0.886 ns of skew on the
ECO stage's extraction, worse than run signoff-8's 0.801 ns there. The trim brought it to 0.494 ns, and the
sign-off's extraction reads the same skew with the latest sink 0.024 ns later.

Own checks
----------

Every own check passes on the final database: clock (above), hold cells 1.23% of the cell area, eight chains of
850 and 849 registers (spread 0.12%, 56 spare registers on no chain), scan shift of 6,801 cells as the tester
description lists them, MBIST through the TAP in 10,299 cycles with the stuck bit raising exactly its fail bit
(0x040), the four-state reset with no unknown signal, the utilisation (the frozen netlist at 51.94% and 1.2988:1,
present fill 59.10%), the MBIST power (49.39 mW within the functional full load of 62.27 mW), the wire estimate
against the extraction (placement estimate over extraction, median 1.00 on signal nets and 0.97 on clock nets),
and the abstracts against the block in all ten modes and corners within 20 ps, reset ports included.

Sign-off
--------

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` made the hand-off views, the sign-off and the project's own
checks, and ended with status 0. The tool's lines are in ``runs/signoff-9.log``, and its figures were written to
``runs/signoff.csv``. The verdict::

    SIGNOFF PASS aisrx: 30 passed; not applicable: frozen, rebuilt, levels, record

Every check passed: lock, design, size, structure, antenna, placement, equiv, crossings, grid, parasitics,
electrical, slack, corners, exceptions, bench, constrained, clocks, sdc, routing, coverage, macros, lvs, rtl,
gatesim, power, drc, mutants, ir, goals and faults. The faults of run signoff-8 are gone: structure and equiv
pass with no register left without a reset, crossings passes with the core reset's lockup latch behind its hold
register, and rtl proves every register's next state, reset and clock and every macro input equal to the RTL.

Figures of the sign-off:

- setup +0.006 ns at slow (``u_snap_a2.rdata[17]`` to bank 2's arbiter's write data) and hold +0.049 ns at fast
  (lane 0's symbol index to lane 2's on the chain), in every mode;
- 62.27 mW on the workload at typical, static drop 13.9 mV (1.16%) on VSS and 13.5 mV (1.13%) on VDD at full load
  against 19.2 mV (1.6%);
- coverage 97.07% of lines and 94.99% of branches, mutants 26 of 30 and 18 of 20 in control;
- 1,049,632 um2 of standard cells (59.10% of the core), 4,193,690 um of wire, 0 router violations, DRC with the
  kit's main rules and LVS 12 of 12.

Setup passes by 6 ps, the thinnest margin of any signed-off run; the ECO stage's own extraction read the same
+0.006 ns. The path runs from snapshot A2's read register to bank 2's arbiter in the south channel, across the
logic region.

Afterwards
----------

The build folder of this run was lost with its machine while ``signoff run --release`` was running on it, before
that run ended, so this database was never released. Release 1.2 is run signoff-11 (records of runs signoff-10
and signoff-11).
