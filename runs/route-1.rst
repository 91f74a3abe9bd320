First routing of the full-size block
====================================

The clock tree database of run cts-2 was routed globally and in detail on Metal2 to Metal5, with Metal1 for pin
access only. Before global routing the flow reads its constraints again, puts every clock net on Metal4 and
Metal5, and gives the five nets of the clock trunk a rule of double width and spacing on both layers.

Global route
------------

The first pass overflowed in one band only, between y = 1000 and 1250 um, where the survivor buffers and the
snapshot banks A2 and A3 stand in a row. No vertical layer crosses the macros, so every net from the lanes to
the north half passes the three gaps of 40 um between them. The congestion report of the fifth iteration held
1,224 overflowing cells (1,188 vertical), all in that band. The extra iterations cleared it::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 9/30
    Total          1870598        476477           25.47%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4612046 um

With global-route parasitics the setup slack read -0.75 ns before repair, as expected at this stage. Repair
took 16 minutes, most of it in hold repair, because each hold buffer is routed again at once::

    final |       6 |     272 |       89 |      0 |    61 |    +0.1% |    0.048 |      -48.6 |        0.0 |      1 | u_canceller.cx_wr_data\[9\]$_DFFE_PN0P_/D
    final |       0 |      56 |            0 |    +0.1% |   0.050 |   0.000 | u_snap_b2.rdata[4]$_DFF_PN0_/SCD

Antenna repair at global route cleared 165 violations with jumpers in four rounds.

Detailed route
--------------

Detailed routing converged in five iterations, from 15,181 violations after the first to none::

    [INFO DRT-0199]   Number of violations = 15181.
    [INFO DRT-0199]   Number of violations = 3084.
    [INFO DRT-0199]   Number of violations = 2509.
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 0.

The routed wires then broke the antenna rule on 11 nets. Diodes cleared ten at once, and the last one took
three more rounds of detailed routing, about four minutes each::

    [INFO GRT-0012] Found 11 antenna violations.
    [INFO GRT-0015] Inserted 30 diodes.
    [INFO ANT-0002] Found 0 net violations.

Plain fill cells (sg13g2_fill_1 and sg13g2_fill_2, 321,714 of them) close the rows. Design area is 1,783,364
um2, 55% of the core.

=========================== ============ ============ ============
figure                      global route detailed     unit
=========================== ============ ============ ============
overflow                    0                         gcells
wire length                 4,612,046    3,472,255    um
vias                        494,814      441,569
router violations                        0
antenna violations          0            0
setup WNS (flow estimate)   0.048                     ns
hold WNS (flow estimate)    0.050                     ns
=========================== ============ ============ ============

Sign-off on the routed database
-------------------------------

Sign-off's own extraction reads about twice the wire capacitance that the flow estimates. On the reset
distribution the flow's placement estimate gives 0.2 and 0.3 pF on the two widest nets, and the extracted
slow-corner parasitics 0.5 pF each. The flow's repairs, which met their 0.05 ns margins, therefore leave
setup, recovery, slew and capacitance misses that only sign-off sees::

    fail recovery/func/slow_1p08V_125C: -1.2764 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q to u_canceller.cx_wr_req$_DFF_PN0_/RESET_B; 671 of 6320 endpoints miss
    fail setup/func/slow_1p08V_125C: -2.7369 ns (at least 0), u_postproc.u_pack.info_step[2]$_DFFE_PN0P_/Q to u_surv1.g_macro.u_macro/A_DIN[15]; 186 of 13720 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.13661 ns (at least 0), u_snapshot.entry_data[60]$_DFFE_PN0P_/Q to u_snap_a2.g_macro.u_macro/A_DIN[28]; 25 of 13721 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 96 pins over; worst u_snapshot.entry_data[61]$_DFFE_PN0P_/Q 519.9 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_s_axi_aclk/X 16 (at most 8)

The next run repairs on extracted parasitics after detailed routing and routes the changes again, or gives
the flow layer capacitances that match the extraction. The clock stage now splits a tree net of more than
eight loads between two buffers, which cures the fanout miss at the AXI tree's root.

Two faults of the database were found by sign-off and mended in it by script: the macro clock buffers and
their nets had the same names, which the netlist reader refuses, and the trunk buffers, set not to be touched
before the supplies were connected, kept their supply pins off VDD and VSS. The clock stage now names the
nets apart and connects the supplies first.
