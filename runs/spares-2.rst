Spare pins kept free of other nets
==================================

With a free site beside every spare cell, release 1.4's candidate still failed ``make check-spare-access``:
the routed signal nets crossed the spare outputs on Metal2, and with those wires held the trial had no access to
the pins (run record of the arbiters in their channels). A spare output is on no net, so the detailed router
has no reason to leave the Metal2 above it free.

Change
------

``flow/spare_keepout.tcl`` puts keep-outs over each group while the detailed router runs (commit ``37a4f9c``):

- on Metal2, the one track over each spare output's largest Metal1 shape, along that shape and as wide as a
  wire of the track (0.2 um), so that the tracks beside it keep their spacing and the cell's inputs their
  access;
- on Metal3, the group's whole extent, so that a new net can leave an output on Metal3 inside the group and
  come down to the next cell's input.

The route stage adds them before detailed routing and removes them after its antenna repair
(``PRE_DETAIL_ROUTE_TCL`` and ``POST_DETAIL_ROUTE_TCL`` in ``flow/route.mk``), and the ECO stage does the same
around its own route, so no routed database carries them. There are 672 keep-outs over the 56 groups: 616
Metal2 tracks (11 outputs a group) and 56 Metal3 rectangles of about 49 x 3.8 um.

Trial
-----

Detailed routing was run with the keep-outs on the global route of run signoff-13's six-thread build (commit
``914d2c4``, the stock detailed router at six threads). It ended with 0 violations after its optimization
iterations, in 26.8 minutes, with 4,201,644 um of wire and 500,412 vias; the keep-outs were removed after it::

    spare keep-outs: 672 obstructions over 56 spare groups
    [INFO DRT-0199]   Number of violations = 0.
    spare keep-outs: 672 obstructions removed

The route of the same global route without keep-outs was not kept, so the cost in wire and vias is not
measured here; the clean builds of release 1.4 give the whole flow's figures.

The access check
----------------

The first check on that route crashed after its trial had routed clean, with no violation in its report::

    [INFO DRT-0199]   Number of violations = 0.
    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    FAIL the trial stopped: Segmentation fault

This is the crash in which the same check had ended on release 1.2's database: the router stores its new access
points over those that the routed database keeps from its own detailed route. The check now clears the
preferred access points of every pin before its trial (230,796 pins), and on the same route it passes::

    spare access check: passed, 1960 pins of 56 groups reached, 616 trial nets and the tie nets routed past 69070 held nets without violation (0 among held nets alone)

The same check fails on the layouts whose groups have no keep-outs:

========================================================== =============================================
database                                                   result
========================================================== =============================================
release 1.3's base (run signoff-12, groups as in 1.2)      11 failed, 179 violations at spare nets
release 1.4's candidate at eight threads (run signoff-13)  11 failed, 223 violations at spare nets
========================================================== =============================================

for example, on release 1.3's base::

    FAIL Short, net:trial_spare_37_inverter_0 net:net2232, (100.2200, 1022.9750) - (100.4200, 1023.3200) on Layer Metal2

and on the candidate::

    FAIL Metal Spacing, net:trial_spare_28_inverter_0 net:net6335, (467.2400, 849.5600) - (467.4200, 849.7600) on Layer Metal2

In both, every pin was routed (0 unrouted nets), and the violations lie between the trial's wires and held
wires on Metal2 over the spare pins. The check on the final databases of the clean builds is in the run record
of release 1.4.
