Run signoff-11
==============

The release 1.2 pass. It is run signoff-10's pass with the ECO stage's fix for the long net that failed
electrical there (commit ``1fd78cc``). A clean clone at ``1fd78cc`` was placed beside the locked limits, its
build folder seeded with run signoff-10's stages from synthesis to detailed routing, whose input hashes are
unchanged. ``make final NUM_CORES=14`` ran the ECO stage and the final database, ``make signoff NUM_CORES=14
SIGNOFF_ARGS=--record`` made the hand-off views, the sign-off and the project's own checks, and
``signoff run signoff/aisrx.toml --release -j 14`` ran on the same build folder.

Flow
----

Synthesis to detailed routing are run signoff-10's (record of run signoff-10): placement -0.05 / -0.25 ns, clock
tree -0.04 / -0.04 ns with hold +0.08 ns and 642 hold cells, global route +0.03 ns with 0 overflow, detailed
route extracted by the ECO stage at +0.036 ns setup, -0.030 ns hold, 2 slew misses on one net and clk 2.785 /
0.673 ns at slow.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 48

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Note
   * - ECO round 1
     - +0.046 ns
     - 0.00 ns
     - -0.002 ns
     - the clock skew trim put 72 buffers in three rounds (0.673 to 0.495 ns on the stage's estimate), then 6
       buffers on 4 nets, a sg13g2_buf_4 beside ``_215774_`` (sg13g2_o21ai_1) on its 0.17 pF net to bank 1's
       arbiter, 8 setup endpoints mended, 42 hold buffers for 147 hold endpoints; 256 cells new, resized or
       moved, 481 nets routed again with 0 violations; extracted: 0 slew and 0 capacitance misses, clk 0.505 ns
       of skew; not clean (hold); 20 minutes beside run signoff-10's sign-off
   * - ECO round 2
     - +0.050 ns
     - 0.00 ns
     - +0.075 ns
     - the trim put 1 buffer (0.505 to 0.495 ns), 1 setup endpoint mended, 10 hold buffers for 12 hold
       endpoints; 11 cells, 24 nets routed again with 0 violations; extracted: clk 0.495 ns of skew, clean;
       9 minutes

Clock
-----

Insertion / skew in ns with the 5% late derate on the sign-off's extraction (``make check-clock``). The clock
stage's estimate and its global routes are run signoff-10's, since the stages up to routing are shared.

.. list-table::
   :header-rows: 1
   :widths: 20 10 20 20 30

   * - Clock
     - Corner
     - Estimate after the balance step
     - Fresh route after the stage's repair
     - Sign-off's extraction
   * - clk
     - slow
     - 2.700 / 0.451
     - 2.940 / 0.564
     - 2.808 / 0.503
   * - clk
     - fast
     - 1.207 / 0.204
     - 1.339 / 0.261
     - 1.171 / 0.199
   * - s_axi_aclk
     - slow
     - 2.505 / 0.024
     - 2.608 / 0.018
     - 2.411 / 0.026
   * - s_axi_aclk
     - fast
     - 1.071 / 0.010
     - 1.113 / 0.011
     - 1.021 / 0.014
   * - jtag_tck
     - slow
     - 0.702 / 0.027
     - 0.732 / 0.039
     - 0.665 / 0.049
   * - jtag_tck
     - fast
     - 0.303 / 0.012
     - 0.317 / 0.019
     - 0.271 / 0.025

The clock check's lines::

    FIGURE clock_insertion_clk_ns 2.808
    FIGURE clock_skew_clk_ns 0.503
    FIGURE crossing_axi_late_ns 0.021
    PASS clock insertion, skew and alignment at slow_1p08V_125C
    FIGURE clock_insertion_clk_ns 1.171
    FIGURE clock_skew_clk_ns 0.199
    FIGURE crossing_axi_late_ns 0.013
    PASS clock insertion, skew and alignment at fast_1p32V_m40C

Every clock meets 3.0 ns of insertion and 0.6 ns of skew at both corners on extracted parasitics, and the AXI
tree lies within 0.15 ns of the core's mean at the crossing registers (0.021 ns late at slow, 0.013 ns at fast).
The ECO stage's estimate read 0.495 ns of skew; the sign-off's extraction reads 0.503 ns.

Own checks
----------

Every own check passes on the final database: clock (above), hold cells 1.29% of the cell area (828 cells),
eight chains of 850 and 849 registers (spread 0.12%, 56 spare registers on none), scan shift of 6,801 cells in
1,764 cycles as the tester description lists them, MBIST through the TAP in 10,299 cycles with the stuck bit
raising exactly its fail bit (0x040), the four-state reset with no unknown signal in 400 cycles, the utilisation
(the frozen netlist at 51.94% and 1.2988:1, present fill 59.06%), the MBIST power (49.29 mW within the functional
full load of 62.18 mW), the wire estimate against the extraction (median 1.004 on signal nets and 0.975 on clock
nets at placement), and the abstracts against the block in all ten modes and corners within 20 ps, reset ports
included. The unit map of the placement (``runs/placed-units.png``) counts eight units across a macro row, the
eight bank arbiters, as in runs signoff-8 and signoff-9.

Sign-off
--------

``make signoff`` ended with status 0 and the verdict (``runs/signoff-11.log``)::

    SIGNOFF PASS aisrx: 30 passed; not applicable: frozen, rebuilt, levels, record

Its figures were written to ``runs/signoff.csv``:

- setup +0.050 ns at slow (``u_snapshot.model_real[1]`` to bank 7's arbiter's write data) and hold +0.098 ns at
  fast (``s_axi_awaddr[9]`` to the AXI slave's address register), in every mode;
- 62.18 mW on the workload at typical, static drop 13.8 mV (1.15%) on VSS and 13.7 mV (1.14%) on VDD at full load
  against 19.2 mV (1.6%);
- coverage 97.07% of lines and 94.99% of branches, mutants 26 of 30 and 18 of 20 in control; the bench's runs took
  100 s;
- 1,048,315 um2 of standard cells (59.06% of the core), 4,173,527 um of wire, 0 router violations, DRC with the
  kit's main rules and LVS 12 of 12; electrical passes at every corner in every mode.
