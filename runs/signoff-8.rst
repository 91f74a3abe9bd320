Run signoff-8
=============

The eighth full pass, made in a clean clone placed beside the locked limits, with an empty build folder. It
builds release 1.2: the floorplan with one logic region, the clock root at the centroid of the clk registers, the
balance step on the global route, the channel feeds and the spare cells. ``make final`` ran synthesis through
placement at ``d093f28`` with ten threads, and the clock stage onwards at fourteen threads, restarted three times
at the commits below. Each restart kept the stages whose input hashes were unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - What ran and why it stopped
   * - ``d093f28``
     - Synthesis, floorplan, placement and a first clock stage. Stopped in the global route stage, after the
       channel registers were found to be the latest sinks on the clock stage's route (record of the channel
       feeds).
   * - ``edacba2``
     - The clock stage with the channel feeds. The global route stage crashed in its first repair round::

           rebuffer chains: 134 series buffers taken out
           Signal 11 received
            2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
            4# odb::dbNet::mergeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
            6# rsz::Resizer::removeBuffers(std::vector<sta::Instance const*, ...>) in /usr/local/bin/openroad.bin

   * - ``284ed0d``
     - The same removal inside the incremental route crashed the same way (137 chains).
   * - ``7a96cbc``
     - The global route stage leaves the chains. Global route, detailed route and fill cells passed. The ECO
       stopped when it took the 152 chains out of the routed database::

           rebuffer chains: 152 series buffers taken out
           [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

   * - ``2b31c3b``
     - The ECO leaves the chains. ECO and final database.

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
     - estimate; 7 minutes of repair; 1,468 macro cells beside their macros, 56 spare groups
   * - clock tree
     - 0.00 ns
     - 0.00 ns
     - +0.09 ns
     - estimate; clk 2.605 ns insertion and 0.562 ns skew at slow; 634 hold cells (1.01%); 12 minutes
   * - global route
     - +0.04 ns
     - 0.00 ns
     - +0.03 ns
     - guides' estimate after four repair rounds (-5.455, -0.745, -0.079, -0.044 ns before each); 0 overflow,
       0 slew misses; 31 minutes
   * - detailed route
     - +0.085 ns
     - 0.00 ns
     - -0.030 ns
     - extracted by the ECO stage; 0 router violations; 0 slew and 0 capacitance misses; 27 minutes
   * - ECO
     - +0.053 ns
     - 0.00 ns
     - +0.081 ns
     - one round: 185 cells new, resized or moved (1 sized up near the limits), 374 nets routed again with 0
       violations, 2 of 5 trunk nets routed again on their own; extracted, clean; 27 minutes

Release 1.1's global route stage ended at +0.01 ns and -0.32 ns of hold, and its routed database read -0.268 ns
and -0.345 ns extracted (run signoff-7).

Clock
-----

clk, s_axi_aclk and jtag_tck at slow with the 5% late derate, insertion / skew, as the clock stage's estimate, the
stage's own global route after the balance step, a fresh global route after the stage's repair, and the sign-off's
extraction (``make check-clock``):

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 18 20

   * - Clock
     - Corner
     - Estimate
     - Stage's route after the step
     - Fresh route after repair
     - Extracted
   * - clk
     - slow
     - 2.605 / 0.562
     - 2.835 / 0.729
     - 2.906 / 0.763
     - 2.751 / 0.803
   * - clk
     - fast
     - 1.146 / 0.235
     - 1.312 / 0.358
     - 1.355 / 0.388
     - 1.143 / 0.312
   * - s_axi_aclk
     - slow
     - 2.508 / 0.027
     - 2.589 / 0.027
     - 2.589 / 0.027
     - 2.414 / 0.030
   * - s_axi_aclk
     - fast
     - 1.073 / 0.012
     - 1.105 / 0.014
     - 1.105 / 0.014
     - 1.021 / 0.013
   * - jtag_tck
     - slow
     - 0.699 / 0.027
     - 0.729 / 0.037
     - 0.729 / 0.037
     - 0.649 / 0.051
   * - jtag_tck
     - fast
     - 0.302 / 0.012
     - 0.317 / 0.017
     - 0.317 / 0.017
     - 0.267 / 0.027

The clock check's lines at slow::

    FIGURE clock_insertion_clk_ns 2.751
    FIGURE clock_skew_clk_ns 0.803
    FAIL clk skew 0.803 ns at slow_1p08V_125C, the limit is 0.6 ns
    FIGURE crossing_axi_late_ns 0.131

Insertion now passes at slow, and skew misses by 0.203 ns, against 3.084 ns and 1.047 ns in release 1.1. The
extraction reads insertion 0.155 ns below the fresh global route and skew 0.040 ns above it, as in release 1.1
(3.258 / 0.968 ns on the route, 3.084 / 1.047 ns extracted). The balance step's one round lost on the route and was
taken back, so its figures are those of the tree as built with the channel feeds.

Sign-off
--------

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at ``2b31c3b`` made the hand-off views, the sign-off and the
project's own checks. The tool's lines are in ``runs/signoff-8.log``. The verdict::

    SIGNOFF FAIL aisrx (not signed off): 25 passed; failed: gatesim, equiv, rtl, structure, crossings; not applicable: frozen, rebuilt, levels, record

Five checks fail. Four are traced to two faults of the placement stage:

- structure and equiv. Six collar registers have no net on their reset pin::

      fail undriven: 6 undriven nets and pins not listed under [[allow]] what = "undriven": u_dline.compare_stage[1]$_DFF_PN0_.RESET_B, ...
      fail resets: 6 of 6867 registers' resets and sets differ from the synthesised netlist: u_dline.compare_stage[1], ...

  The pins are open from the reset tree on. The tree builder builds it on the reset net ahead of the placement
  stage's design repair, and it reconnected every other reset pin and left these six without a net.
  They are collar registers that the placement hook had moved beside their macros. ``make check-scan`` and
  ``make check-mbist`` fail through them, since their unknown state reaches chain 0 and the MBIST fail bits::

      FAIL clk alone: chain 0 cell u_dline.compare_stage[1]$_DFF_PN0_, described in clk, reads x, 1 expected
      FAIL fail bits 0xxxx, 0x000 expected

- gatesim. The MBIST runs on the final netlist read MBIST_STATUS 03f1 for 0001, through the same open resets::

      fail final/test=mbist: fails from seed1: BENCH FAIL, after: ERROR: 99332000: first run: MBIST_STATUS 03f1, expected 0001

- crossings. The scan stitch inserts the AXI registers into the core registers' sequence next to the core
  register nearest to them, behind a lockup latch, and in this floorplan that register was the core reset's first
  synchronizer stage::

      fail reset/rst_n: rst_n to u_core_reset.stage1: stage 1 of 2 (u_core_reset.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0, u_core_reset.stage2

The fifth, rtl, compares the final netlist with the RTL and reads 5 registers' resets, 474 registers' next states
(most of them in the channelizer's accumulators), 533 macro inputs and ``s_axi_wready`` as different::

    fail resets: 5 of 6979 registers' resets and sets differ from the RTL: u_fifo_mem.compare_stage[2], u_snap_a0.compare_stage[2], u_dline.compare_stage, u_dline.expect_stage, u_surv1.compare_stage
    fail registers: 474 of 7029 registers' next states differ from the RTL: u_channelizer.g_accumulator[0].u_accumulator.carry, ...

Its reset differences are the open resets above. The next-state and macro-input differences were not traced; the
equivalence with the synthesized netlist (equiv) found only the six registers, and in run signoff-7 rtl passed.
Its notes name 252 registers of the RTL and 28 of the final netlist without a partner, among them the collar
registers of every macro. After the run, ``signoff run --only rtl,equiv,structure`` on the placed database of
``34cdae9`` (the reset fix in, no other flow change since) passed all three checks, rtl with 7,099 of 7,099
registers' next states and 1,742 of 1,742 macro inputs equal to the RTL. The differences thus followed from the
open resets.

Fixes, after the run. ``flow/reset_tree.tcl`` joins every reset pin that the tree builder leaves open to the
nearest leaf net of the reset tree with room under the fanout limit, and stops with FLW-0962 if any stays open.
The stop was seen once, on a placement at ``55f45a0`` before the join was added (25 pins). ``flow/scan_stitch.tcl``
moves the AXI registers' place in the sequence until no lockup latch follows a synchronizer's first stage. On a
placement of ``34cdae9`` at five threads, 20 open pins were joined, none stayed open, and the core reset's lockup
latch follows ``u_core_reset.hold1``. No full pass has run with these fixes.

Passed: lock, design, size, placement, antenna, grid, parasitics, electrical, slack, corners, bench, exceptions,
clocks, constrained, sdc, macros, routing, lvs, coverage, drc, power, ir, mutants, goals and faults.

The project's own checks: utilisation, chains, hold and the four-state reset pass; clock fails on skew at slow
(above); scan and MBIST fail through the open resets; abstracts pass in all ten modes and corners, the reset ports among them. The release run was not
made, since the verdict does not allow it. ``--record`` wrote a ``runs/signoff.csv`` in the clone, which is not
kept, so the committed record stays that of release 1.1.

