ECO inside the pass, runs signoff-4 and signoff-5
===================================================

Both runs took the same routed database (inputs of commit ``d6a8ca8`` through detailed routing) into the ECO
stage at 12 threads. Extracted with the platform's rules, it stood at setup -0.120 ns (TNS -0.29 ns) at slow and
hold -0.115 ns (TNS -1.25 ns) at fast, with no slew or capacitance miss, against -1.514 ns and -0.104 ns for
signoff-3's routed database.

================================ ===================== =====================
figure                           signoff-4 (d6a8ca8)   signoff-5 (10aa83a)
================================ ===================== =====================
setup before, extracted          -0.120 ns             -0.120 ns
hold before, extracted           -0.115 ns             -0.115 ns
setup after repair, estimate     +0.113 ns             +0.062 ns
hold cells                       214                   43
cells new, resized or moved      220                   217
nets routed again                441                   438
router violations                0                     0
setup after, extracted           -1.176 ns             -0.204 ns
setup TNS after                  -12.90 ns             -0.55 ns
hold after, extracted            +0.096 ns             +0.077 ns
minutes                          23.9                  35.8
================================ ===================== =====================

Run signoff-4's repair timed every net that it created or changed on wire-load models with no wire, as the
stage's EST-0027 warnings said, since the session had extracted parasitics but no estimate. Its hold cells
therefore looked free, 214 went in, and once routed the worst of them, on a survivor memory's address,
turned a path from the trace unit into a setup miss of 1.176 ns: a ``sg13g2_nand4_1`` drove the hold cell
through 69 fF at 1.25 ns of slew, and the hold cell took 1.27 ns. Commit ``10aa83a`` makes an estimate with
the correlated layer values before the extraction is read, so that repair times its own nets on the
estimate and all others on the extraction. The figures before repair stayed the same to the picosecond,
which shows that the extraction still governs every other net. Hold repair then needed 43 cells.

Setup still lost 0.08 ns from before the repair to after the reroute, worst from the trace unit's
``rec_wr_channel`` to the survivor memory's ``A_MEN`` through a ``sg13g2_nand4_1`` driving 68 fF at 1.24 ns
of slew (-0.380 ns in an own report with func constraints). The stage repairs once; a second setup round on
the new extraction was not tried in this session.

Both runs' ECO left the trunk net ``clock_trunk_16868`` open at ``clock_trunk_16870/A``, a net with a
non-default rule that neither change needed. The ECO takes every router wire through extraction as a copy,
since extraction reorders wires into shapes that the router misreads (record of the ECO on run signoff-3's
database), and restores it before routing. The net's wire before and after the stage, written as DEF:

* before, the router's wire marks its pin vias and their patches ``TAPER``, and its Metal5 runs from
  x = 41.76 um to 238.58 um and on to the Via4 at (259.20, 1378.02) um;
* after, the vias have lost ``TAPER``, the Metal5 was routed again with a jog at x = 202.10 um, and it ends
  at x = 240.86 um, 18.3 um short of that via, while the router reported no violation.

The copy loses the taper marks, so the restored vias take the rule's width instead of the default one. That
this made the router route the net again and leave it open fits what the DEF shows, but the steps between
were not traced. A design that avoids the copy is to extract in a session of its
own and read the SPEF into the ECO session, whose wires then stay as the router left them; it was not tried
in this session.
