Clean builds: the channel cells' order, buffer removal in the ECO stage and the AXI chain's names
===============================================================================================

A clean checkout of commit ``2b87bb4`` (release 1.6's files) did not rebuild release 1.6. Its ``make signoff``
stopped in the ECO stage with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_187181_/Y' and net '_101529_' at grid (1573200, 709200): found route to 1 pins, expected 2
    Error: eco.tcl, 335 RSZ-0074
    eco.sh: the repair of round 1 failed

This record gives the three causes found in clean builds on this machine, their mends, and the builds that
show them. All builds ran at eight threads, each in a clone of its own with an empty build folder.

Placement differed from one session to the next
-----------------------------------------------

``flow/channel_cells.tcl`` moves each macro's collar, and the registers and gates that serve only that
macro, into the macro's channel after global placement, and spreads them by their order: every fifth cell
starts a new column. It kept them in a Tcl array keyed by database handles, whose names hold the objects'
addresses, so their order changed with the addresses. Two sessions on the floorplan database of a clean
build of ``2b87bb4`` both found 1,627 cells, 776 of them registers, and put them at different locations
(the first four cells in the database's order already differed). No two clean builds of the same files
therefore gave the same layout, and the build that stopped, build A below and release 1.6 each had a layout of
their own.

Commit ``d80c165`` keeps the cells in a dict, in the order in which they are found, which follows the
database. Two sessions on the same floorplan database then put all 1,627 cells at the same locations.
Two clean builds with this mend, side by side, build B at ``27c1e54`` and build B2 at ``d80c165`` (the same
files for every stage before the ECO stage), wrote the same bytes for the floorplan, global placement,
placement and clock tree databases; their global route databases differ in their bytes but hold the same
cells, masters, locations, orientations, connections and routing guides, and their global route logs
agree in every figure. Their detailed route databases and their routed databases after fill have the same
bytes again. Build B2 ran its clock stage and every later stage at commit ``49528b1`` (below), whose change
those stages of build B2 did not run. Build B2's ECO stage read the same figures in every round as build B's
and kept round 2 as well; its final database has the same bytes as build B's, and its GDS differs from build
B's only in the dates of the library and of its structures (every other GDS record equal).

The ECO stage's buffer removal
------------------------------

A clean build of ``2b87bb4`` on this machine (build A, its own layout) reproduced the failure in the repair
of ECO round 2, on a buffer that the global route repair had put in::

    eco.sh: round 0: setup -1.3329 ns, hold -0.0494 ns, 14 slew, 0 capacitance and 0 fanout misses, clk skew 0.4990 ns
    eco.sh: round 1: setup -0.9418 ns, hold 0.0699 ns, 0 slew, 0 capacitance and 0 fanout misses, clk skew 0.5011 ns
    eco.sh: round 2: setup -0.8924 ns, hold 0.1004 ns, 0 slew, 0 capacitance and 0 fanout misses, clk skew 0.4995 ns
    [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer9333/X' and net 'net9331' at grid (1774800, 745200): found route to 1 pins, expected 2
    Error: eco.tcl, 335 RSZ-0074

Line 335 closes the setup repair (``repair_timing -setup ... -skip_buffering -skip_gate_cloning``), whose
first move is buffer removal. That move judges a removal on the driver's net as built from the global route.
On the routed block that route is the one saved with the routing guides, and where it reaches fewer pins than
the net has, the session stops. A direct call of the same estimate
(``rsz::check_slew_after_buffer_rm``) on round 2's database crashed in ``Resizer::stitchTrees`` under
``estimateSlewsAfterBufferRemoval``, so the estimate could not be probed buffer by buffer.

Commit ``27c1e54`` leaves buffer removal out of the ECO stage's setup repair (``-skip_buffer_removal``). The
repair session of that commit, run on build A's round 2 database and extraction, took the sequence
``SizeUpMove SwapPinsMove``, went through every repair and the route of the change, and wrote round 3's
database in 10.3 minutes. In the ECO runs on release 1.2's routed database (run record of the ECO stage's
exit), buffer removal had removed no buffer at either margin. Build A's layout itself stays 0.89 ns short of
setup after two repairs; it is not a release.

The AXI chain's buffer named like its net
-----------------------------------------

The clock stage lengthens or shortens the AXI tree's delay chain on the global route
(``align_axi_clock`` in ``flow/clock_balance.tcl``). Build A's chain took one more buffer (``17 buffers,
+1``), and that buffer and its output net were both named ``axi_clock_delay_17``. The ECO stage's reading
of its extraction printed ``pin axi_clock_delay_17:8 not found`` (STA-1652) eleven times, and a net named
like an instance fails the sign-off, as the ECO stage's wire buffers did in run signoff-16's first sign-off.
Commit ``49528b1`` names those nets ``axi_clock_delay_net_<n>``.

The lines that it changes run only when the chain changes length. Build B2, brought to commit ``49528b1``,
ran its clock stage again on its placed database (the same bytes as build B's) and wrote the same bytes as
build B's clock stage at ``27c1e54``, with the chain at ``17 buffers, +0``. On build A's placed database it lengthened the chain again (``17 buffers, +1``) and
gave the new buffer the net ``axi_clock_delay_net_17``, which drives the next buffer of the chain; no net of
that clock tree database is named like an instance.

Build B: the release's layout
-----------------------------

A clean clone of ``27c1e54`` was built with ``make final NUM_CORES=8`` (synthesis 2 minutes, global
placement 4, clock stage 11, global route and its repair 36, detailed route 38):

=================================================== ======================= =======================
figure                                              build B (``27c1e54``)   build A (``2b87bb4``)
=================================================== ======================= =======================
global route repair rounds, setup (ns)              -5.651, -2.995, -0.917, -5.685, -3.181, -1.412,
                                                    -0.994                  -1.571
global route setup, end of repair                   -1.02 ns, 7 slew        -1.43 ns, 17 slew
ECO round 0 (extraction of the routed database)     -1.0643 ns, 2 slew,     -1.3329 ns, 14 slew,
                                                    clk skew 0.534 ns       clk skew 0.499 ns
ECO round 1                                         +0.0348 ns, clean       -0.9418 ns
ECO round 2                                         +0.0444 ns, clean       -0.8924 ns
ECO round 3                                         -0.0813 ns              (repair of round 2 stopped)
ECO stage                                           round 2 kept, 38.7 min  failed
=================================================== ======================= =======================

The worst paths at the end of build B's global route repair all run from ``u_snap_b0.rdata[16]`` through
bank 4's write-back subtraction to bank 4's data-in registers (``din[29]`` at -1.019 ns, then ``din[21]``,
``din[22]``, ``din[30]`` and ``din[16]``), through ``_187181_`` (sg13g2_o21ai_1) and the global route
repair's ``rebuffer9177``. ``_187181_`` is the driver named in the stop quoted at the top of this record. In build B's ECO stage,
round 0's repair put five wire buffers beside their drivers, sized two cells, swapped the pins of ten, put 26
clock delay buffers in front of eleven of bank 4's data-in registers and 13 hold buffers; rounds 1 and 2 made
smaller repairs, and round 3's repair moved the worst path to -0.0813 ns, so round 2 was kept. The sign-off
of build B is run signoff-17.
