Run signoff-3
=============

The third full pass, made by ``make signoff ECO=0 SIGNOFF_ARGS=--record`` in a clone of this repository placed
beside the locked limits, so that the lock check was judged. The clone was taken at commit ``5c7c405`` for
synthesis through detailed routing (``make route``) and brought to commit ``ee1a68b`` before the sign-off. Between
the two commits no input of a flow stage changed except the ECO script, which this pass did not run, so every stage
stamp names the inputs it was built from. The AXI reset change of review R15 (commit ``caee70d``) came after this
pass and has not been through layout.

What changed since run signoff-2
--------------------------------

* RTL, each change named by its report: the canceller's read issue and the snapshot arbitration are pipelined
  (read check one index ahead, registered request and grant, macro pins driven from registers, write-back
  subtraction beside the banks), and the scheduler registers the sample count beside itself.
* Wire parasitics from sign-off's extraction per layer (runs/rc-correlation.rst).
* Capture registers beside their macro pins, repair 20% under the slew and capacitance limits, hold margin 0.1 ns,
  far registers moved to a leaf beside them, hold cells beside macro pins (runs/capture-hold.rst).
* Setup, slew and capacitance repaired on the global route's estimate.
* The flow stops when a macro clock pin is reached through a clock gate.

Flow
----

================== ============ ============ ============ ==========================================================
stage              setup WNS    setup TNS    hold WNS     note
================== ============ ============ ============ ==========================================================
placement          -0.23 ns     -12.62 ns                 352 capture registers beside their pins (longest read-data
                                                          net 659 um before, 65 um after)
clock tree         0.00 ns      0.00 ns      +0.07 ns     estimate; clk insertion 2.815 ns, skew 0.507 ns at slow;
                                                          hold cells 1.59%
global route       -1.79 ns     -98.86 ns    -0.05 ns     guides' estimate -4.54 ns before repair; repair reached
                                                          -0.32 ns before the incremental reroute
detailed route                                            0 violations, antenna clean
sign-off           -1.514 ns    -16.55 ns    -0.104 ns    extracted; setup at slow, hold at fast
================== ============ ============ ============ ==========================================================

The tree stage's own global route already showed 607 clock pins more than 0.1 ns later than their clock's median,
up to 0.43 ns, on tree nets that cross a macro row and detour through the channels between the macros.

Sign-off
--------

The tool's own lines are in ``runs/signoff-3.log``. Its verdict::

    SIGNOFF FAIL aisrx (not signed off): 20 passed; failed: mutants, gatesim, equiv, rtl, power, ir, clocks,
    goals, record; open: slack, electrical; not applicable: frozen, rebuilt, levels

Of the failed checks, gatesim, equiv, rtl, power, ir, clocks and record met their bars and failed only because
their pending rows of run signoff-2 were no longer needed; the rows are taken out. Mutants (25 of 30) and the
die-area goal miss. Power is 63.0 mW and the static drop 15.1 mV (1.26%) at full load. Against run signoff-2:

=============== ======================================= ===============================================
check           signoff-2                               signoff-3
=============== ======================================= ===============================================
slack           setup -3.504 ns (258 endpoints, TNS     setup -1.514 ns (96 endpoints, TNS -16.55 ns);
                -458.1 ns); hold -0.772 ns slow and     hold -0.017 ns slow (2 endpoints), -0.072 ns
                -0.492 ns fast (158 to 346 endpoints)   typical, -0.104 ns fast (16 endpoints)
electrical      371 slew and 84 capacitance misses      3 slew pins at slow (one net); 15 scan inputs
                                                        without a port buffer
equiv, rtl,     fail on three macros clocked through    pass
gatesim, power  gated trees
ir              no figure                               pass
clocks          209 ps clock-pin slew at typical        pass
DRC, LVS,       pass                                    pass
antenna
=============== ======================================= ===============================================

The worst setup path is the MBIST comparison shared by the twelve collars: ``u_dline.expect_stage[2]`` fans out over
the die through a ``sg13g2_buf_1`` (249 fF) to a ``sg13g2_nand4_1`` that drives 234 fF with 4.16 ns of slew::

     4  249.4283    1.2874    1.0808    5.3241 v fanout4398/X (sg13g2_buf_1)
     1  233.5455    4.1560    3.3871    9.3914 v _179240_/Y (sg13g2_nand4_1)

The same net holds the three slew misses. It met its limits after the global-route repair and was rerouted longer by
the incremental global route that followed the legalisation. The other 95 endpoints are the write-back subtraction
from ``u_snapshot.cancel_select`` to the bank pin registers' ``din``, -0.57 ns, about 38 gate levels in one cycle.

Hold misses by 0.104 ns at fast on the message FIFO's data inputs (``u_postproc.u_trace.fifo_wdata[22]`` to
``u_fifo_mem`` ``A_DIN[22]``): the FIFO's clock arrives 0.23 ns after the launching register's.

The project's own checks
------------------------

=================== ======== =========================================================================
check               result   figures
=================== ======== =========================================================================
scan shift          pass     8 chains, 6,792 cells as the tester description gives them, 1,762 shift cycles
MBIST               pass     fail bits 0x000, and 0x040 with a stuck bit in snapshot B2's model
four-state reset    fail     the netlist passes (0 unknown in 400 cycles); the RTL run did not compile in
                             Icarus (a simulation-only check in the snapshot); mended after this pass
MBIST power         pass     50.3 mW against the 63.0 mW full load
clock               fail     clk skew 0.735 ns at slow against 0.6 ns (insertion 2.818 ns with the late derate);
                             fast passes (1.232 ns, 0.321 ns); AXI tree 0.007 ns early at slow and 0.014 ns
                             early at fast at the crossing registers
hold cells          pass     1.58% of cell area
chains              pass
utilisation         pass     52% at the floorplan; 56.5% at the end
wire estimate       pass     median extracted over estimated 0.992 for signal and 0.966 for clock nets
abstracts           fail     func, mbist and tap within 20 ps; shift and capture differ on rst_n setup by
                             37.8 ps at slow and 74.1 ps at fast
=================== ======== =========================================================================

The clock skew comes from the same macro crossings as the hold misses: the tree builder draws leaf and branch nets
straight across macro rows, and the router takes them through the channels.

ECO attempt on this database
----------------------------

The ECO stage of commit ``73e9c32`` ran on this pass's routed database outside the pass. Before repair it read
setup -1.514 ns, hold -0.104 ns and three slew misses, the same as sign-off. Its repair changed 212 cells and 451
nets, and a single router call routed them with 0 violations (1,298, then 187, then 0 in its passes). It closed
hold (+0.085 ns) but left setup at -1.671 ns (runs/eco-3.rst), so this pass stands without it.

Outline
-------

The outline script derived the outline from the pipelined netlist again, so the die grew from 2,107.68 x
1,636.74 um to 2,132.16 x 1,655.64 um, 3,530,100 um2, and the goal of at most 3,450,000 um2 failed. The outline
frozen at RTL freeze is kept from the next pass on, at about 53.2% utilisation.
