Spare cells
===========

The block now carries spare cells for changes in metal alone (specification, Spare cells).
``flow/spare_cells.tcl`` runs at the end of the post-global-placement hook, after the capture registers and
the scan stitching. This record gives the first placement and clock-tree stages with spares, from run
signoff-7's floorplan, and the checks run on databases that hold them. No full pass has built them yet.

What the first trials found
---------------------------

The project's constraint check failed on the first database with spares, although the sign-off's
``constrained`` check passed on the same database::

    FAIL Warning: There are 53 unclocked register/latch pins.
      spare_25_register/CLK

OpenSTA counts a register whose clock pin a tie cell holds as unclocked, also under ``set_case_analysis 0``
on that pin or ``set_disable_timing`` on the cell. The check now passes over a register named ``spare_*``
whose clock a tie cell drives, and still fails on any other unclocked pin. On a copy whose
``spare_2_register/CLK`` was left open it listed that pin alone and failed.

Three more faults came up before the flow ran through. ``global_connect`` skips dont_touch cells
(``ODB-0383 spare_0_tie_low is marked do not touch and will be skipped``), so the hook connects the supplies
before it sets dont_touch. The flow clears ``MACRO_PLACE_HALO`` in the placement stage and the database
holds no halo, so the hook reads the halo as ``SPARE_MACRO_HALO``, set from the floorplan's value in
``flow/place.mk``. A tie net first named ``spare_N_register``, like the register itself, would have given the
netlist a net and an instance of one name, so it is now ``spare_N_held``.

Placement and clock tree
------------------------

``make place`` and ``make cts`` at ``NUM_CORES=2`` from the floorplan of run signoff-7 (the floorplan stage
ran again, since the chain checks' procedure for spares lives in a floorplan input, and wrote a
byte-identical database). The hook printed::

    spare cells: 53 groups of 163.3 um2 on a 201.4 um grid (target 54), 8655 um2, 0.98% of 880289 um2 of cells

Design repair, the reset tree and the tree builder saw what they saw in run signoff-7, so the spares are no
sink of either tree:

=========================================== ================ ===================
figure                                      run signoff-7    with spares
=========================================== ================ ===================
reset tree (PRE_RESIZE)                     6,465 pins       6,465 pins
design repair                               5,791 buffers    5,791 buffers
clk sinks at the tree stage                 6,717            6,717
s_axi_aclk and jtag_tck sinks               96 and 68        96 and 68
clock nets and their sinks (CTS-0010/0011)  as listed        the same
setup WNS at the tree stage                 0.00 ns          -0.04 ns
hold WNS at the tree stage                  +0.07 ns         +0.08 ns
hold cells                                  814, 1.31%       830, 1.33%
standard-cell area after the tree           1,012,947 um2    1,021,892 um2
clk insertion and skew at slow (estimate)   2.982, 0.722 ns  2.895, 0.528 ns
=========================================== ================ ===================

The spares are 0.85% of the cells after the tree. On ``cts.odb`` all 742 spare cells are there, with their
supplies, no output connected, the 53 registers still with a tied clock, dont_touch on the other 636, and no
tie cell driving more than eight pins. The differences in slack and in the clock estimate come from the
placement, which the spares and their legalization shift a little. They are figures of the tree stage's
estimate and were not followed to routing.

Checks with spares
------------------

Netlist checks ran on release 1.1's ``final.odb`` with fillers removed, the hook sourced (63 groups, 1% of its
1,031,573 um2), ``detailed_placement`` (largest move 22.3 um) and ``global_connect``, unrouted.

============================================== ================================ ==================================
check                                          database                         outcome
============================================== ================================ ==================================
``signoff --early``                            global placement with the hook   PARTIAL, lock, exceptions,
                                                                                constrained (40 of 40) and sdc
                                                                                (49 of 49) pass
``signoff --early``                            the flow's ``placed.odb``        PARTIAL, the same four pass
``signoff --only structure,equiv``             final with 63 groups             both pass, 6,867 of 6,867
                                                                                registers proved, no entry needed
``flow/check_flow.tcl``, ``check-sdc-*``       the flow's ``placed.odb``        pass in all six files, 53 spare
                                                                                registers with a tied clock
``check-floorplan``                            the flow's ``placed.odb``        pass, chains of 850 and 849
``check-chains``                               placed, tree, final              pass, 53, 53 and 63 spares
``check-hold``                                 the flow's ``cts.odb``           pass, 1.33%
tester description and ``check-scan``          final with 63 groups             pass, 6,801 cells; chains and TAP
                                                                                equal to release 1.1's file
============================================== ================================ ==================================

The chain check failed, as it should, on a copy with ``spare_0_register`` spliced into chain 0 and two other
spares taken off their tie (``spare register spare_0_register is on a chain``, ``2 scan registers are on no
chain``), and the tester description stopped on the spliced spare.

equiv proves the registers of the synthesized netlist, and the spare registers, which drive nothing, are not
among them. structure finds nothing on the spares, and an ``[[allow]]`` entry for them would fail as a name
that matches no finding, so ``signoff/aisrx.toml`` has a comment in its place.

Not run
-------

gatesim was not run: it took 47 minutes at fourteen jobs in run signoff-7, beyond this run's time and three
threads. Nothing beyond the tree stage was built, so the checks of a routed database (placement, routing,
antenna, clocks, slack, electrical, power, IR, DRC and LVS) have not seen the spares, nor has ``make
signoff``. Two copies of ``make cts`` ran at once by mistake, on the same inputs, and wrote the same log
twice; the database was read back and checked as above.
