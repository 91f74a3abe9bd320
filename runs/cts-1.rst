Clock trees on the full-size placement
======================================

The clock tree stage builds the core clock's trunk by script, from the clock pin at the northwest corner to a
root buffer at the middle of the die, and lets the tree builder cluster the registers below that root in groups
of at most eight. Macro clock pins leave the root net before the tree is built and join it afterwards, each on a
buffer of its own beside a leaf of the register tree. The AXI tree gets buffers at its root until its registers
see s_axi_aclk at the core registers' mean. Two trial runs on the placement of the previous RTL decided the
trunk's buffer spacing, the tree's buffer distance and a fault in the flow's scan constraints.

Trunk and tree depth
--------------------

The first trial spaced the trunk's sg13g2_buf_16 every 250 um and the tree's buffers every 100 um::

    clock trunk: 9 buffers over 1811 um, root net clock_trunk_07543
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 16.
    clock tree before repair: clock_trunk_87577/X 1.216 ns at slow
    clock tree before repair: clk at slow, 6258 sinks, insertion 3.590, earliest 3.284, mean 3.447, skew 0.306 ns

Each trunk stage costs about 0.135 ns whatever its wire, and the tree spent a buffer on every 100 um of its
long branches. Both limits failed: 1.22 ns of trunk against 1.0, and 3.59 ns of insertion against 3.0. With a
buffer every 500 um on the trunk and every 200 um in the tree::

    clock trunk: 5 buffers over 1812 um, root net clock_trunk_07458
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 10.
    clock tree before repair: clock_trunk_47464/X 0.925 ns at slow
    clock tree before repair: clk at slow, 6258 sinks, insertion 2.755, earliest 2.469, mean 2.634, skew 0.287 ns

The tree builder skips a net whose driver is one of its own buffers (CTS-0105), so the trunk is sg13g2_buf_16
and the tree takes sg13g2_buf_8 alone.

Scan constraints
----------------

The flow's multicycle paths from the scan ports counted in core periods for every capture clock. For the AXI
registers the hold check then landed 8.7 to 26 ns after the launch, and hold repair strung up to 57 delay cells
on the scan enable (801 hold cells in the trial) before it gave up::

    [INFO RSZ-0046] Found 462 endpoints with hold violations.
        final |       0 |       8 |            0 |    +0.7% | -23.868 | -2874.722 | u_axi_slave.req_wdata[9]$_SDFFE_PN0P_/SCE

The flow's constraints now give the AXI registers their own multicycle paths, two AXI periods for setup and
hold at the launch edge counted in AXI periods (-end). The route stage reads the constraints again, so the
repairs after the tree see them.

Results
-------

Placement-based parasitics, 5% derate, both corners, after the repair in the clock tree stage.

=============================== ============ ============ ===========
figure                          trial 1      trial 2      run cts-2
=============================== ============ ============ ===========
trunk delay, slow (ns)          1.216        0.917        0.925
clk insertion, slow (ns)        3.590        2.711        2.755
clk skew, slow / fast (ns)      0.306        0.351        0.287 / 0.169
s_axi_aclk mean - clk mean,     -0.04 / 0.11 0.00 / 0.16  -0.04 / 0.15
slow / fast (ns)
jtag_tck insertion, slow (ns)   0.990        0.973        1.043
setup WNS (ns)                  not repaired -0.30        0.00
hold WNS (ns)                   not repaired -23.87       -7.88, 0.04 with the corrected constraints
hold cells (share of cell area) not repaired 1.41%        0.38%
=============================== ============ ============ ===========

Open
----

The AXI tree's gap at the fast corner is at the 0.15 ns bar, because the sg13g2_buf_2 delay chain scales less
between the corners than the tree. The chain's length is now chosen for the smaller worst gap of the two
corners, which is taken at the next run of the stage. No clock gate is in the netlist: the platform lists
sg13g2_slgcp_1 as a cell not to use and synthesis infers none.
