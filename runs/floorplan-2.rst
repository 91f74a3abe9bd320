Bank arbiters in their channels, spare groups with free sites
==============================================================

Release 1.2's placement left the memory, write and read enables of all eight bank arbiters outside their
channels, below or above the macro row (record of the floorplan with one logic region, trial 3). Each enable
register drives its macro's ``A_MEN``, ``A_WEN`` or ``A_REN`` through a gate of the functional enable,
``men && !scan_en && !bist_active`` in ``rtl/sram_sp.sv``. Synthesis names that gate after no unit (for
example ``_148735_``, an ``sg13g2_nor2b_1``), so the channel script took it neither as part of the collar nor
as a register on a macro pin, and the enable register, whose only load was that gate, was not exclusive to the
macro. The gate stayed where global placement put it and the register beside it. The enables have no other
load at that point; the scan chains are stitched after the move.

The channel script now also takes each gate whose every load is its macro, and the register on its input then
follows as before. It moved 1,627 cells beside their macros, 776 of them registers, where release 1.2 moved
1,468 and 752. The 24 more registers are the enables of the eight banks.

Spare groups now stand with a free site beside every cell and at both ends of the group, and are fixed where
the hook places them. In release 1.2 (and in 1.3, whose base it is) they were placed and then moved by
detailed placement, which left the cells of a group scattered over three rows and abutted to each other and
to logic; ``spare_49_mux`` stood against ``spare_49_tie_held``. The count stays at 56 groups on a 180.5 um
grid, 9,145 um2.

Placement check
---------------

``scripts/check_floorplan.tcl`` now fails when a register of a bank's arbiter lies outside its block's channel,
between the two macro rows and within the halos at the channel's ends. On release 1.2's ``placed.odb``::

    FAIL u_snapshot.g_bank\[0\].u_arbiter.men$_DFF_PN0_ at 1415.5 967.7 lies outside the channel of snap_a0, between a rows (1163.7 to 2077.3, 1253.5 to 1394.8 um)
    ...
    FAIL 14 more arbiter cells outside their channels
    floorplan check: 11 failed

The 24 cells outside are the enables of the eight banks. On the new placement::

    pass 352 arbiter cells of 8 banks inside their channels
    floorplan check: passed

Timing at placement
-------------------

Worst slack of each class on the placed database, placement estimate, ideal clocks, setup at slow and hold at
fast:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Class
     - Release 1.2
     - Enables in the channel
   * - setup into ``men``
     - +0.799 ns
     - +0.402 ns
   * - setup into ``wen``
     - +4.067 ns
     - +3.631 ns
   * - setup into ``ren``
     - +0.294 ns
     - +0.032 ns
   * - setup from the enables to the macro pins
     - +6.020 ns
     - +6.838 ns
   * - hold from the enables to the macro pins
     - +0.116 ns
     - +0.039 ns
   * - setup into ``addr``
     - +0.484 ns
     - +0.001 ns
   * - setup into ``din`` (write-back), block WNS
     - -0.039 ns
     - -0.049 ns
   * - hold, block (address into the macro, before hold repair)
     - -0.170 ns
     - -0.192 ns

The enable paths keep positive slack, but the grant logic now reaches into the channel and ``ren`` and
``addr`` keep little margin at placement. The block's worst class is still the write-back into ``din``.

The clock stage and the global route ran on the new placement (``make route NUM_CORES=3``, stopped during
detailed routing for time). Against the build of release 1.2 in the same folder:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - Release 1.2
     - Enables in the channel
   * - setup after the clock stage's repair, estimate
     - 0.00 ns
     - -0.08 ns
   * - hold after the clock stage's repair, estimate
     - +0.09 ns
     - +0.08 ns
   * - hold cells
     - 614, 0.98%
     - 619, 0.99%
   * - clk insertion and skew at slow, estimate
     - 2.606 / 0.555 ns
     - 2.613 / 0.564 ns
   * - setup and hold at global route
     - +0.03 ns (run signoff-10)
     - +0.05 / +0.04 ns, 6 slew misses

Spare access
------------

``make check-spare-access`` (outside CI and ``check-own``) takes a routed database, holds every other net as
special wires, as release 1.3's window change did, connects each spare output to the next cell of its group
and routes those nets and the tie nets on Metal1 to Metal3 with ``-min_access_points 6``. On release 1.2's
``final.odb``, whose groups are laid out as in release 1.3::

    FAIL the trial stopped: Segmentation fault
    FAIL 179 violations at spare nets in build/checks/spare-access/trial.drc

The router wrote its report and then crashed while it stored the access points (``dbITerm::setAccessPoint``);
in an earlier run of the same trial it stopped there with ``DRT-0300 Preferred access point is not found``.
The 179 violations lie in 40 of the 56 groups, 166 shorts and 13 spacing violations, all on Metal2 between a
spare pin's via and a held wire over the pin. ``spare_49_mux`` is among them, under
``u_scheduler.window_start[4]``. In run signoff-12 the router's way round that wire on Metal1 met the tie
cell abutted beside the MUX2.

With no net held, the same trial passes on release 1.2's database (the router then moves the wires over the
pins), once with every other net removed and once with them routed and free to move. The held trial is
therefore the one that tells the layouts apart. It has not yet run on the new layout.

Spare access on release 1.4's layout
------------------------------------

The same check on the routed database of release 1.4's first candidate at eight threads (run record of signoff-13),
whose groups stand with a free site beside every cell, fails as well::

    FAIL Short, net:trial_spare_7_nor_0 net:net3952, (844.2200, 305.4050) - (844.4200, 305.8600) on Layer Metal2
    ...
    spare access check: 22 failed, 220 violations at spare nets (0 among held nets alone) and 784 unrouted nets over 1960 pins of 56 groups
    FAIL the trial stopped: [ERROR DRT-0300] Preferred access point is not found

The free sites keep the cells apart, but the routed signal nets still cross the spare pins on Metal2, and the
held wires leave the router no access to them. So the free site per cell does not give pin access with every
other net held, and the item stays open. Keeping Metal2 free over each group's pins (a routing blockage for
other nets over the groups before detailed routing), or letting a metal-only change release the held wires
that cross a spare pin, is the next step; neither was tried.

Not run
-------

Detailed routing of the new placement in this trial was stopped after its first optimization iteration for
time; the access check ran on release 1.4's own build instead (above). The unit map of release 1.4's
placement shows no unit straddling a macro row (``runs/placed-units.png``).

The check in CI
---------------

A CI run at commit ``b4baf9a`` placed a ``din`` register of bank 5 against the core's east edge, at x 2060.6 um,
and the check failed on it::

    FAIL u_snapshot.g_bank\[5\].u_arbiter.din\[29\]$_DFFE_PN0P_ at 2060.6 359.1 lies outside the channel of snap_b1, between b rows (1163.7 to 2077.3, 244.3 to 385.6 um)

The channel ran to the east halo's end at 2077.3 um, 0.14 um short of the core's edge, which the register
reached. The channel now runs to the core's east edge, as the check's comment said it did (commit
``d67d753``). The same placement then passes with 352 arbiter cells inside, and release 1.2's placement still
fails on its 24 enables.
