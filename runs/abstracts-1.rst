Timing abstracts against the block
==================================

``make handoff`` writes one Liberty abstract for each mode and corner, and the chip times the block
through them. This record compares the abstracts of run signoff-2 with the block's own timing, mode by
mode at the slow and fast corners, and records the fault that the comparison found and its fix. The
check runs as::

    make check-abstracts ABSTRACT_VIEWS=build/aisrx/handoff

For each mode and corner, ``flow/compare_abstracts.tcl`` first times the block in OpenSTA from the
hand-off netlist and the SPEF of that corner, with the mode's SDC, and writes its figures. It then
instantiates the abstract in a wrapper with the same ports, reads the same SDC and measures the same
figures there. The hand-off SPEF is sign-off's extraction of the run, byte for byte apart from its date.
Both sides read the SDC before the clocks propagate, so that port delays count from the clock's edge at
the pin, and both leave out the driving cell (as the views do), clock source latency and uncertainty.
The figures are taken per port and clock from the worst paths:

* the setup and hold of an input against the registers of each clock,
* the latest and earliest clock-to-output of an output from its registers,
* the longest and shortest path straight through from an input to an output (``scan_en`` to
  ``scan_out`` in shift).

The check fails when a figure differs by more than 20 ps or is timed on one side only. That is well
under the 50 ps of hold uncertainty that the chip applies, so an abstract that passes cannot take more
than a part of that margin. It lies above the 3 ps to 8 ps by which the abstracts' load
tables and scalar checks round the block's figures, and below the faults that matter here: a view without the block's on-chip
variation (60 to 510 ps), a driving cell counted into every arc (about 25 ps), or a view of another
corner (above 1 ns).

Cause
-----

Every abstract of run signoff-2 failed. The outputs agreed within 3 ps, but every input's setup and
hold was smaller in the abstract than in the block. In the functional mode the shortfall was 125 to
160 ps at slow and 55 to 70 ps at fast on the sample, AXI and scan inputs, and 35 to 87 ps at slow on
the JTAG inputs. The first lines of the functional mode at slow read:

.. code-block:: text

    port               figure     clock          block  abstract   diff_ps
    irq                output_max s_axi_aclk     3.418     3.416      -2.0
    jtag_tdi           setup      jtag_tck       1.057     0.976     -81.1
    s_axi_wdata[1]     setup      s_axi_aclk    -0.695    -0.856    -160.5
    smp_valid          hold       clk            1.391     1.249    -142.4
    FAIL func at slow: 203 figures of aisrx_func_slow.lib differ from the block by more than 20 ps or are missing

Timed without its 5% derates, the block gave the abstract's input figures to within 3.4 ps (0.0 ps on
the sample, AXI and scan inputs), while its derated outputs matched the abstract's. ``write_timing_model`` thus leaves the
on-chip variation out of the setup and hold arcs of the inputs and keeps it in the clock-to-output arcs.
An input's check spans the clock insertion (2.0 to 3.1 ns at slow) and the data path, so 5% of both is
the shortfall. A chip timed on these abstracts would see each input's window too wide, by up to
0.51 ns in setup and 0.20 ns in hold at slow (``scan_en`` in shift, whose paths span the whole die).

Fix
---

``flow/handoff_timing.tcl`` now times each input of the block in the same session after
``write_timing_model``, once with the derates and once without, and moves each setup and hold arc of
the abstract by the difference for its port and clock. The abstracts were written again this way from
run signoff-2's database and checked with the same command. Eight of the ten pass, and the largest
difference outside ``rst_n`` is now 3.0 ps::

    make check-abstracts ABSTRACT_VIEWS=<rewritten views, with run signoff-2's netlist and SPEF>
    FIGURE abstract_func_slow_worst_ps -3.0 at s_axi_wready output_max s_axi_aclk
    PASS func at slow: aisrx_func_slow.lib within 20 ps of the block on 281 figures
    FIGURE abstract_shift_slow_worst_ps 154.5 at rst_n setup clk
    FAIL shift at slow: 1 figures of aisrx_shift_slow.lib differ from the block by more than 20 ps or are missing

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 27 27

   * - Mode
     - Corner
     - Figures
     - Largest difference, run signoff-2 (ps)
     - Largest difference, rewritten (ps)
   * - ``func``
     - slow
     - 281
     - -160.5 (``s_axi_wdata[1]`` setup)
     - -3.0 (``s_axi_wready`` output)
   * - ``func``
     - fast
     - 281
     - -70.8 (``scan_in[7]`` hold)
     - -2.8 (``s_axi_wready`` output)
   * - ``shift``
     - slow
     - 312
     - -509.4 (``scan_en`` setup, ``clk``)
     - +154.5 (``rst_n`` setup, ``clk``)
   * - ``shift``
     - fast
     - 312
     - -202.7 (``scan_en`` setup, ``clk``)
     - -2.8 (``s_axi_wready`` output)
   * - ``capture``
     - slow
     - 282
     - -251.0 (``s_axi_aresetn`` setup)
     - +154.5 (``rst_n`` setup, ``clk``)
   * - ``capture``
     - fast
     - 282
     - -127.3 (``rst_n`` setup, ``clk``)
     - -2.8 (``s_axi_wready`` output)
   * - ``mbist``
     - slow
     - 281
     - -160.5 (``s_axi_wdata[1]`` setup)
     - -3.0 (``s_axi_wready`` output)
   * - ``mbist``
     - fast
     - 281
     - -70.8 (``scan_in[7]`` hold)
     - -2.8 (``s_axi_wready`` output)
   * - ``tap``
     - slow
     - 281
     - -160.5 (``s_axi_wdata[1]`` setup)
     - -3.0 (``s_axi_wready`` output)
   * - ``tap``
     - fast
     - 281
     - -70.8 (``scan_in[7]`` hold)
     - -2.8 (``s_axi_wready`` output)

A negative difference is an abstract that asks less of the chip than the block needs. The sample below
is from the functional mode, one or two ports of each interface. The block's and the abstract's figures
are in ns, from the abstracts of run signoff-2, and each difference gives run signoff-2's abstract and
then the rewritten one.

=============== ========== ========== ============= =========== ========== ============= ==========
port            figure     slow block slow abstract diff (ps)   fast block fast abstract diff (ps)
=============== ========== ========== ============= =========== ========== ============= ==========
s_axi_awaddr[2] setup      -1.213     -1.350        -136.7, 0.0 -0.542     -0.600        -57.1, 0.0
s_axi_awaddr[2] hold       1.696      1.565         -131.3, 0.0 0.729      0.674         -55.3, 0.0
s_axi_wdata[1]  setup      -0.695     -0.856        -160.5, 0.0 -0.387     -0.451        -64.4, 0.0
s_axi_arvalid   hold       1.841      1.717         -124.5, 0.0 0.784      0.732         -52.6, 0.0
s_axi_rdata[0]  output max 3.004      3.003         -0.9, -0.9  1.250      1.249         -0.8, -0.8
s_axi_wready    output min 2.871      2.869         -2.2, -2.2  1.186      1.184         -2.0, -2.0
smp_valid       setup      -0.980     -1.124        -143.9, 0.0 -0.452     -0.514        -61.5, 0.0
smp_q[15]       hold       1.404      1.263         -140.6, 0.0 0.604      0.543         -60.5, 0.0
irq             output max 3.418      3.416         -2.0, -2.0  1.384      1.383         -1.7, -1.7
irq             output min 3.013      3.011         -1.4, -1.4  1.225      1.224         -1.3, -1.3
jtag_tms        setup      0.773      0.705         -68.8, 0.0  0.278      0.249         -28.9, 0.0
jtag_tdi        hold       -0.235     -0.290        -54.4, 0.0  -0.035     -0.056        -21.6, 0.0
jtag_tdo        output max 1.433      1.433         0.0, 0.0    0.575      0.574         -0.1, -0.1
scan_in[7]      hold       2.702      2.552         -150.2, 0.0 1.230      1.159         -70.8, 0.0
=============== ========== ========== ============= =========== ========== ============= ==========

The scan ports in shift at slow:

=========== ================= ====== ======== ==============
port        figure            block  abstract diff (ps)
=========== ================= ====== ======== ==============
scan_en     setup, clk        6.890  6.381    -509.4, 0.0
scan_en     hold, clk         1.084  0.898    -186.0, 0.0
scan_en     to scan_out       1.582  1.590    7.4, 7.4
scan_in[0]  setup             -1.658 -1.764   -106.0, 0.0
scan_in[0]  hold              1.981  1.875    -106.0, 0.0
scan_out[0] output max        3.438  3.438    -0.6, -0.6
rst_n       setup, clk        1.719  1.571    -147.8, +154.5
=========== ================= ====== ======== ==============

The check was seen to fail on a bad input: the slow figures of the functional mode judged against the
fast abstract of the same mode fail on all 281 figures, the largest being the clock-to-output of
``irq`` (-2,035 ps), and the script exits with 1::

    MODE=func CORNER=slow VIEWS=build/aisrx/handoff FIGURES=build/checks/abstracts/func_slow.figures \
        ABSTRACT=build/aisrx/handoff/aisrx_func_fast.lib sta -no_splash -threads 2 -exit flow/compare_abstracts.tcl
    FIGURE abstract_func_slow_worst_ps -2035.2 at irq output_max s_axi_aclk
    FAIL func at slow: 281 figures of aisrx_func_fast.lib differ from the block by more than 20.0 ps or are missing

Left open
---------

``rst_n`` against ``clk`` in shift and capture at slow stays 154.5 ps apart after the fix, the abstract
asking more than the block. Its paths run under ``set_max_delay -ignore_clock_latency`` to thousands of
reset pins, and the paths that the two sessions rank worst are not the same. The difference is on the
safe side, and the tester holds ``rst_n`` high through the whole scan test, so the arc is never
exercised in those modes. It stays a miss of the check.

Only the slow and fast abstracts were compared, not the typical ones. The check and the fix take an
input's figure in the same way (data path plus the register's check, less the clock's insertion), so
the check alone would not show a fault shared by both. That way is the one ``write_timing_model``
uses: without derates the block gave the functional abstract's own input figures at slow to within
3.4 ps. Each figure is the worst of the twenty worst paths of its port and clock, ranked by slack, so
a path of a larger figure but better slack is not seen. The ideal-clock use of the abstracts, in which OpenSTA moves every check by the block's
insertion, was not compared.

Every macro of the block has a slow, typical and fast Liberty view in the kit, so no figure rests on a
typical-only model. Of the functional and shift modes, which were searched for it, the only port
path that reaches a macro is ``scan_en`` in shift, which meets the
write enables of the snapshot banks through the gating of the memory enables. Its fast figures use the
macros' fast view, which the kit gives at -55 C while the standard cells are at -40 C.

The LEF of the run has every signal pin on its planned side (Metal2 on the north and south edges,
Metal3 on the west edge), six TopMetal1 pins for each of VDD and VSS, obstructions on Metal1 to Metal5
and TopMetal1 over the bounding box of the block's shapes (which stops 9.9 um short of the east edge),
and nothing on TopMetal2. It carries no antenna areas. ``flow/handoff_extract.tcl`` is unchanged,
since nothing that the chip's floorplan or router needs is missing. The pins lie inside the
obstructions of their own layer, which the chip's router was not tried against.

The reset ports, found again
----------------------------

The difference on ``rst_n`` in shift and capture came from the way the paths were picked. Both the comparison
and the hand-off build kept the twenty worst paths by slack of each port and clock, and under
``set_max_delay -ignore_clock_latency`` that slack leaves the clock's insertion out, so it does not rank the
figure. Searched at every one of the 6,700 reset pins on run signoff-3's database:

=========================================== ============ ============
figure of ``rst_n`` setup against ``clk``   slow         fast
=========================================== ============ ============
largest of the twenty worst-slack paths     1.5690 ns    0.6135 ns
largest over every end                      1.5929 ns    0.6823 ns
abstract before the change                  1.6068 ns    0.6876 ns
abstract after the change                   1.5929 ns    0.6823 ns
=========================================== ============ ============

Of the 37.8 ps at slow, 23.9 ps were the comparison's and 13.9 ps the abstract's, whose derate offset came from
the twenty-path set; at fast 68.8 and 5.2 ps. Both scripts now search such a port at every end
(commit ``ec933ce``). With the views written again from that database, one session per mode and corner, all
ten comparisons pass; the largest difference left is 16.0 ps, ``scan_en`` through to ``scan_out`` in shift at
slow. Raising that arc by 25 ps in a copy of the view made the check fail, as it should.

The search also showed that the reset arcs are optimistic under the views' own constraints:
``write_timing_model`` takes the block's clock insertion off the arc and ``-ignore_clock_latency`` never
adds it back. Slack in shift at slow, block against a wrapper of the abstract:

=================================== ========= ========== ===================
port and clock                      block     abstract   abstract optimistic
=================================== ========= ========== ===================
``rst_n``, ``clk``                  36.321    38.407     2.09 ns
``s_axi_aresetn``, ``s_axi_aclk``   36.570    38.665     2.10 ns
``rst_n``, ``jtag_tck``             36.855    37.240     0.39 ns
``jtag_trst_n``, ``jtag_tck``       23.004    23.386     0.38 ns
=================================== ========= ========== ===================

The figure comparison cannot see this, since both sides take the insertion off. The integration chapter
tells the chip to time its reset drivers on the block's netlist and SPEF. Only shift at slow was measured.
Other ports still rank twenty paths by slack, which suits them while no other exception varies by end.
