Capture registers, hold and clock-pin slew after run signoff-2
==============================================================

Run signoff-2 missed hold in every mode, at both corners, and missed the slew and capacitance limits on
long nets and the clock-pin slew limit on five registers. This record gives the causes found in its
reports and databases, the changes to the placement and clock tree stages, and the figures of a new
placement and clock tree built from the same floorplan. Routing and sign-off were not run, so every figure
of the new run is the flow's own estimate.

Causes
------

Read data
~~~~~~~~~

The worst capacitance was on a macro output, 469 fF against the macro's 64 fF on
``u_snap_a2.g_macro.u_macro/A_DOUT[12]``. Global placement had put the 352 capture registers of the twelve
macros where their fan-out pulled them, a mean of 282 um and up to 877 um from the read-data pin
(``u_snap_a0.macro_dout[5]``). Design repair then buffered 188 of the 352 read-data nets, so that in
signoff-2's placement these macros drove a wire buffer (``wire4829`` on ``u_snap_b3`` ``A_DOUT[31]``, for
example) and no longer the capture register alone.

Hold
~~~~

Every mode's worst hold path was the same one, ``u_postproc.u_trace.fifo_wdata[5]`` into the message FIFO's
``A_DIN[5]``: -0.772 ns at slow and -0.492 ns at fast. The flow had repaired hold after the tree, on its
estimate, where this path had +0.164 ns. The difference lies in the FIFO's clock::

    estimate:   clkbuf_3_7_0/X  0.099 pF  ...  clkbuf_4_14_0/X  0.169 ns   A_CLK  2.399 ns
    extracted:  clkbuf_3_7_0/X  0.440 pF  ...  clkbuf_4_14_0/X  0.749 ns   A_CLK  3.102 ns

The tree net ``clknet_3_7_0`` has its driver south of the survivor and snapshot A2 row and both loads north
of it, 367 um apart. Clock nets route on Metal4 and Metal5. The macros block Metal4 and Metal5 runs
horizontally, so a clock net crosses a macro row only in the 40 um channels between macros. The router
took the net to about four times its estimated length, with 1.78 kOhm, so the FIFO's clock arrived
0.70 ns later against its launching registers than estimated. Over all 1,966 clock nets, extracted capacitance was 0.74 times the estimate in the median,
but the 47 nets whose driver and a load lie on opposite sides of a macro had 1.19 times in the median and
up to 5.3 times (most of them in the reset tree, ``clknet_8_212__leaf__057532_``). The margin of 0.05 ns
and a correlation of the layer values cannot cover such a detour. A global route of signoff-2's tree
database shows it (0.261 pF on ``clknet_3_7_0``, FIFO hold -0.14 ns slow and -0.17 ns fast), but hold
repair on global-route parasitics had not ended after ten minutes. No repair on extracted parasitics ran
in signoff-2 (its ECO stage was skipped), so nothing after the tree stage saw the error.

Scan shift paths (``SCD`` endpoints) and the macros' other inputs make up the rest of the 158 to 346 hold
misses. Read alone on signoff-2's tree database, ``constraints/shift.sdc`` and ``constraints/capture.sdc``
give the same worst hold as the flow's ``constraints/flow.sdc`` (+0.081 ns slow, +0.034 ns fast) and no
negative endpoint, so the flow's single repair covers both modes' hold paths.

Clock-pin slew
~~~~~~~~~~~~~~

``u_scheduler.lane_freq[12]`` (209 ps at typical) sits south of the survivor row at (916, 1032) but hangs on
the level-6 net ``clknet_6_55__leaf``, whose buffer and six other loads lie north of the row at y 1274 to
1368. The tree builder clusters sinks without regard to macros, and a few registers end up on upper-level
nets far from their buffer. On the estimate, 25 register clock pins of signoff-2's tree
exceed 150 ps, the worst ``u_canceller.start_word[21]`` (0.399 ns), 734 um from its level-6 buffer.

Slew and capacitance
~~~~~~~~~~~~~~~~~~~~

None of signoff-2's slew or capacitance misses is on a reset net: the reset tree built before design
repair kept every ``RESET_B`` within its limits. The misses are long broadcast nets that design repair had
split by fan-out only, with sg13g2_buf_1 and buf_2 cells driving up to 1.5 mm: the collar address, read,
write and data registers that synthesis shares between all twelve collars (``u_dline.collar_addr[*]`` to
``A_BIST_ADDR`` of ``u_snap_a3``, 1.74 ns at typical), eight-load fan-out buffers of 1.5 mm each on
``_1361xx_`` decoder outputs (849 fF against 600), the snapshot broadcast's ``fetch_index[*]`` to the four
lanes (about 590 um on a buf_1), the canceller's ``cx_wr_index[*]``, and capture-register outputs
(``u_snap_a2.rdata[2]``, 575 fF).

Changes
-------

================================ =========================================================================
file                             change
================================ =========================================================================
flow/capture_registers.tcl       new, after global placement: every register whose D pin a macro's
                                 ``A_DOUT`` pin drives moves to the nearest free row span beside that pin;
                                 a read-data pin that drives anything else stops the flow (FLW-971);
                                 then sources flow/scan_stitch.tcl, so chains are ordered by the
                                 registers' final places
flow/place.mk                    POST_GLOBAL_PLACE_TCL is flow/capture_registers.tcl; SLEW_MARGIN and
                                 CAP_MARGIN 20; HOLD_SLACK_MARGIN 0.1
Makefile                         flow/capture_registers.tcl in PLACE_INPUTS
flow/cts_repair.tcl              below the macro clock buffers: a register more than 180 um from its
                                 clock buffer moves to the nearest leaf net of its gate or root with room,
                                 or to a new leaf buffer beside it; after the repair, hold cells that feed
                                 a macro input move beside its pin; a global route of the finished tree
                                 lists the clock pins that it makes later than their clock's median by
                                 more than the hold margin
================================ =========================================================================

The hold margin is a tenth of the longest path that hold repair lengthens, about 1 ns of macro hold time
and clock-to-output at the slow corner, which matches the 10% to which the wire estimate is being
correlated.

The check in flow/capture_registers.tcl was run on two bad inputs. With a second register's ``SCD`` joined
to ``u_snap_a2`` ``A_DOUT[12]`` in signoff-2's global placement::

    capture: u_snap_a2.g_macro.u_macro/A_DOUT[12] drives 2 pins (u_snap_a3.rdata\[0\]$_DFF_PN0_/SCD, u_snap_a2.rdata\[12\]$_DFF_PN0_/D) and 0 ports
    [ERROR FLW-0971] 1 macro read-data pins drive something other than one register data pin

and on signoff-2's placed database, after design repair::

    capture: u_snap_b3.g_macro.u_macro/A_DOUT[31] drives 1 pins (wire4829/A) and 0 ports
    [ERROR FLW-0971] 188 macro read-data pins drive something other than one register data pin

A first attempt turned the global route into a repair: each clock pin that the route made later than
its clock's median got that excess as extra hold uncertainty, and hold was repaired again on the
estimate. On signoff-2's tree database this took 6.5 minutes, gave 814 more hold cells (1.78% of the cell
area) and brought the FIFO path to +1.40 ns slow and +0.58 ns fast on the estimate. On the new placement
the route put 1,332 clock pins past the margin, up to 1.369 ns late, and the repair stalled at
-1.207 ns on ``u_snap_a0.g_macro.u_macro/A_ADDR[4]``, whose setup path from the canceller cannot take the
delay, with 4.3% more area after 3,120 iterations::

    clock tree: 1332 clock pins later on the global route than their clock's median, at most 1.369 ns
    [INFO RSZ-0046] Found 2915 endpoints with hold violations.
         3120 |       0 |       0 |            0 |    +4.3% |  -1.207 | -268.188 | u_snap_a0.g_macro.u_macro/A_ADDR[4]

That run was stopped. The global route now only lists the late clock pins.

Results
-------

Both columns are the flow's estimate on the database that the clock tree stage wrote (wire capacitance at
1.5 times the platform's values, 5% derate, the flow's constraints), read again in a session of its own.
Hold is the worst slack of ``constraints/flow.sdc``; the typical corner was added for the clock-pin slew.

============================================= ======================== ========================
figure                                        signoff-2                this run
============================================= ======================== ========================
read-data nets, mean / longest (um)           104 / 334                46 / 84
read-data nets buffered ahead of the register 188 of 352               0 of 352
capacitance misses after placement, slow      29                       7
setup after placement, WNS / TNS (ns)         -1.60 / -505             -1.88 / -494
setup after the tree, WNS / TNS (ns)          -1.71 / -62              -1.81 / -64
hold, slow / typical / fast (ns)              +0.081 / +0.071 / +0.034 +0.129 / +0.139 / +0.098
hold cells                                    164, 0.28% of area       361, 0.62% of area
hold cells moved beside a macro pin           none                     18
slew / capacitance misses, slow               215 / 23                 5 / 0
slew / capacitance misses, typical            171 / 23                 0 / 0
slew / capacitance misses, fast               107 / 23                 0 / 0
worst register clock-pin slew (ns)            0.399                    0.197
register clock pins over 150 ps               25                       12
clk skew, slow / fast (ns)                    0.573 / 0.326            0.544 / 0.289
============================================= ======================== ========================

The clock-pin slew is the largest over the three corners; the query gave the same value at each. Fifteen
registers moved off distant buffers, ten of them onto new leaf buffers::

    clock tree: 15 registers moved to a leaf net beside them, 10 of them on a new leaf buffer
    capture: 352 registers beside their macro pins, longest pin distance 877.2 um before, 64.8 um after
    hold cells: 18 moved beside the macro pins that they feed
    hold cells: 361 cells, 5895 um2, 0.62% of 954592 um2 of standard cells

Read alone on the new database, ``constraints/shift.sdc`` and ``constraints/capture.sdc`` give the same
worst hold as the flow's constraints at every corner (+0.129, +0.139 and +0.098 ns) with no negative
endpoint.

The global route of the new tree puts 1,139 clock pins later than their clock's median by more than the
hold margin, up to 1.445 ns: the ``u_snapshot`` registers and capture registers of ``u_snap_a0`` and
``u_snap_a2`` in the channel between the A rows::

    clock tree: 1139 clock pins later on the global route than their clock's median by more than the hold margin
    clock tree: u_snapshot.wr_count[1]$_DFFE_PN0P_/CLK 1.445 ns late on the global route
    clock tree: u_snap_a2.rdata[16]$_DFF_PN0_/CLK 1.445 ns late on the global route

A global route of the written database, with no overflow on any layer, shows the cause. The tree's
upper nets cross the snapshot A2 macro itself, where no vertical clock layer is free (the macros block
Metal4, and Metal5 runs horizontally), so the router takes them to the nearest channel::

    clknet_1_1_0    x 1185 to 1188, y 962 to 1279     0.080 pF estimated, 0.414 pF routed
    clknet_2_2_0    x 1263 to 1270, y 1007 to 1283    0.070 pF estimated, 0.425 pF routed
    clknet_6_37     x 1277 to 1387, y 1037 to 1367    0.116 pF estimated, 0.486 pF routed

Reset tree leaves crossing the same macro take 5.4 to 5.6 times their estimate. On this route the worst
hold is -1.40 ns, against +0.129 ns on the estimate; signoff-2's tree gave -0.30 ns on its global route.

Open items
----------

- The tree builder still draws nets straight across macros, and the estimate still misses their detour.
  This run's tree is worse than signoff-2's in that respect (worst hold -1.40 ns on the global route
  against -0.30 ns), so its hold at sign-off will be worse than the estimate shows, by up to about 1.4 ns
  on the A-channel registers, until either the tree keeps its crossings in the channels (for example by
  moving a crossing buffer pair into the nearest channel after the tree is built) or the repair on
  extracted parasitics after routing runs. The global route in the tree stage lists the affected pins but
  repairs nothing; it adds about four minutes to the stage.
- Routing, extraction and sign-off were not run on the new database. Every figure above is an estimate.
- 12 register clock pins stay over 150 ps on the estimate at slow, and the typical corner's slew on the
  routed tree is unknown. Ten far registers needed a new leaf buffer.
- Only 18 of the 361 hold cells feed a macro pin alone; hold cells on nets that also feed other loads stay
  where the repair put them.
- The capture registers now fill the rows beside the macro pins in the A and B channels, and setup after
  placement is 0.28 ns worse (-1.88 against -1.60 ns); the canceller's read issue still binds.
- reset_tree.tcl was not changed: no reset net missed a limit in signoff-2.
- A read-data pin that design repair buffers after the check (none in this run) is not caught again
  before the tree stage.
