Reset arcs of the timing abstracts
==================================

The abstracts of release 1.1 gave the chip more slack on the reset inputs than the block has under the
same constraints, by up to 2.07 ns at slow. This record gives the cause, the fix in the hand-off build, and
the extension of ``make check-abstracts`` that now compares the resets' slack. Both were run on release
1.1's final database and hand-off netlist and SPEF, read only.

Cause
-----

Every mode bounds ``rst_n``, ``s_axi_aresetn`` and ``jtag_trst_n`` by ``set_max_delay
-ignore_clock_latency`` from the pin, so the block's check at each register counts no clock insertion.
Timed on the hand-off netlist and the slow SPEF in ``shift``, the worst end of ``rst_n`` reads:

.. code-block:: text

    Startpoint: rst_n (input port)
    Endpoint: u_regs.ack_rdata[24]$_SDFFE_PN0P_
                       4.376   data arrival time
             40.000   40.000   max_delay
             -0.353   39.647   library setup time
                      35.272   slack (MET)

The register's clock arrives 2.064 ns after the edge at the pin, and the bound does not count it. The
abstract of the same mode and corner holds for this pin:

.. code-block:: text

    pin("rst_n") {
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("2.63603");
        }
        fall_constraint(scalar) {
          values("2.66398");
        }

The falling arc is 4.376 + 0.353 - 2.064 = 2.665 ns, the block's check referred to the clock at the pin.
``write_timing_model`` takes the insertion off every input arc, and under the views' own bound nothing
adds it back, so a wrapper of the abstract reads 40 - 2.664 = 37.336 ns of slack, 2.064 ns more than the
block. The same holds at every reset and clock, by the insertion of the worst end: about 2.0 ns at
``clk`` and ``s_axi_aclk`` and 0.4 ns at ``jtag_tck`` at slow, 0.9 and 0.2 ns at fast. The figure
comparison could not see it, because it took the insertion off on both sides.

Fix
---

``flow/handoff_timing.tcl`` already moved each input arc by what the derates add on the block. For a
path under a path delay it now takes that figure with the insertion left on, as the bound counts it,
against the figure without derates and with the insertion taken off, which is what ``write_timing_model``
writes. Each reset arc thus moves up by the insertion and the derates. The figures are kept by clock
edge, since ``jtag_trst_n`` has a rising and a falling arc at ``jtag_tck`` (the falling-edge TDO
register). The build stops if a path delay from a port counts the insertion, which shows as a required
time plus check that differs from end to end. With ``-ignore_clock_latency`` taken off ``rst_n``'s bound
in a copy of the constraints, ``func`` at slow stopped as it should::

    Error: the path delay from rst_n to clk counts the clock's insertion

``flow/compare_abstracts.tcl`` compares a reset by its worst slack under the mode's own constraints at
each clock edge, searched at every register on the block, with four paths kept at an end so that the
abstract's pin gives both edges. The views were written again from release 1.1's final database into a
build folder of their own (``make handoff-timing-MODE-CORNER`` for the five modes at slow, typical and
fast). Only the reset arcs changed, 4 values in ``func``, ``mbist`` and ``tap`` and 8 in ``shift`` and
``capture``. Every other arc and every SDC is the same as release 1.1's.

Runs
----

``make check-abstracts`` on release 1.1's views fails in every mode and corner, on the reset slacks
alone:

.. code-block:: text

    FIGURE abstract_func_slow_compared 282
    FIGURE abstract_func_slow_worst_ps 2071.9 at s_axi_aresetn slack_rising s_axi_aclk
    FAIL func at slow: 4 figures of aisrx_func_slow.lib differ from the block by more than 20 ps or are missing
    FIGURE abstract_shift_slow_compared 313
    FIGURE abstract_shift_slow_worst_ps 2069.5 at s_axi_aresetn slack_rising s_axi_aclk
    FAIL shift at slow: 5 figures of aisrx_shift_slow.lib differ from the block by more than 20 ps or are missing
    FIGURE abstract_shift_fast_worst_ps 884.9 at rst_n slack_rising clk
    FAIL shift at fast: 5 figures of aisrx_shift_fast.lib differ from the block by more than 20 ps or are missing

On the views written with the fix, all ten pass, and each of the 44 reset slacks agrees with the block's
within 0.05 ps:

.. code-block:: text

    FIGURE abstract_shift_slow_worst_ps 10.1 at scan_out[3] output_min clk
    PASS shift at slow: aisrx_shift_slow.lib within 20 ps of the block on 313 figures

Reset slack in ``shift`` at slow, in ns, and the abstract's excess over the block in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 11 15 11 15 11

   * - Port and clock
     - Block
     - Release 1.1 view
     - Excess (ps)
     - Fixed view
     - Excess (ps)
   * - ``rst_n``, ``clk``
     - 35.272
     - 37.336
     - 2064.3
     - 35.272
     - 0.0
   * - ``rst_n``, ``jtag_tck``
     - 36.917
     - 37.302
     - 384.4
     - 36.917
     - 0.0
   * - ``s_axi_aresetn``, ``s_axi_aclk``
     - 37.738
     - 39.807
     - 2069.5
     - 37.738
     - 0.0
   * - ``jtag_trst_n``, ``jtag_tck`` rising
     - 23.014
     - 23.396
     - 382.1
     - 23.014
     - 0.0
   * - ``jtag_trst_n``, ``jtag_tck`` falling
     - 23.017
     - 23.461
     - 443.5
     - 23.017
     - 0.0

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 33 33

   * - Mode
     - Corner
     - Figures
     - Largest difference, release 1.1 (ps)
     - Largest difference, fixed (ps)
   * - ``func``
     - slow
     - 282
     - +2071.9 (``s_axi_aresetn`` slack)
     - -2.4 (``s_axi_wready`` output)
   * - ``func``
     - fast
     - 282
     - +878.8 (``s_axi_aresetn`` slack)
     - -2.4 (``s_axi_wready`` output)
   * - ``shift``
     - slow
     - 313
     - +2069.5 (``s_axi_aresetn`` slack)
     - +10.1 (``scan_out[3]`` output)
   * - ``shift``
     - fast
     - 313
     - +884.9 (``rst_n`` slack, ``clk``)
     - -2.4 (``s_axi_wready`` output)
   * - ``capture``
     - slow
     - 283
     - +2069.5 (``s_axi_aresetn`` slack)
     - -2.4 (``s_axi_wready`` output)
   * - ``capture``
     - fast
     - 283
     - +884.8 (``rst_n`` slack, ``clk``)
     - -2.4 (``s_axi_wready`` output)
   * - ``mbist``
     - slow
     - 282
     - +2071.9 (``s_axi_aresetn`` slack)
     - -2.4 (``s_axi_wready`` output)
   * - ``mbist``
     - fast
     - 282
     - +878.8 (``s_axi_aresetn`` slack)
     - -2.4 (``s_axi_wready`` output)
   * - ``tap``
     - slow
     - 282
     - +2071.9 (``s_axi_aresetn`` slack)
     - -2.4 (``s_axi_wready`` output)
   * - ``tap``
     - fast
     - 282
     - +878.8 (``s_axi_aresetn`` slack)
     - -2.4 (``s_axi_wready`` output)

On release 1.1's views every figure other than a reset's stayed within 20 ps as well, the largest being
the same 10.1 ps at ``scan_out[3]`` in shift at slow.

Left open
---------

Release 1.1's delivered views keep their optimistic reset arcs; views with the fix come from the next
``make handoff``. A chip that times the resets against a propagated clock without the block's bound finds
the arcs pessimistic by the block's insertion, which was not run at a chip level. The typical views were
written again but, as before, are not compared. The check and the fix agree on what a reset's arc must
give, so the check alone would not show a fault shared by both, but the block's side of the check is its
own slack as OpenSTA reports it and the abstract's side the wrapper's slack through the Liberty arc.
