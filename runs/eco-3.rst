ECO on the routed database of run signoff-3
===========================================

The ECO stage of commit ``73e9c32`` ran outside the pass on the routed database of run signoff-3, with 4 threads
on a shared machine. It read the same figures as sign-off before repair and routed its change in one router call
with no violation left, the first ECO on this block to do so. Its repair fixed hold but left setup worse::

    eco before repair: setup -1.514 ns, tns -16.55 ns
    eco before repair: hold -0.104 ns, tns -0.40 ns
    eco before repair: 3 slew and 0 capacitance misses
    eco: 212 cells new, resized or moved, 0 removed, 451 nets to route again
    eco: 0 routing violations
    eco after repair: setup -1.671 ns, tns -47.68 ns
    eco after repair: hold 0.085 ns, tns 0.00 ns
    eco after repair: 3 slew and 2 capacitance misses
    eco: 51.0 minutes

================ ================ ================
figure           before           after
================ ================ ================
setup WNS, TNS   -1.514, -16.55   -1.671, -47.68
hold WNS         -0.104           +0.085
slew, cap        3, 0             3, 2
router           (routed)         0 violations
================ ================ ================

Design repair found two slew misses on its own estimate, not the three that extraction gives on the MBIST
comparison's net, and setup repair could not buffer that net (RSZ-0075, makeBufferedNet failed, on ``wire958``,
``wire2808`` and ``u_snap_a2.rdata[2]``), so the worst path stayed. The hold cells and the reroute of 451 nets
then cost setup elsewhere, which the stage does not check again after routing. The hold repair alone would have
closed hold. This database was not taken into the sign-off, since the pass had ended with ``make ECO=0``.

Next: fix the MBIST comparison's net at its cause (the incremental global route after the global-route repair
lengthened it; repair it again after that reroute, or give the shared collar comparison a register stage), and
let the ECO stage repair hold with setup held, then extract once more and stop when setup got worse.
