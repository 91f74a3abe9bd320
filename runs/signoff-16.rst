Run signoff-16
==============

Release 1.6. The layout of the RTL of commit ``80eb0f1`` (the start flags before the window's first sample),
at eight threads, the Makefile's default. A clean clone of commit ``c034bd4`` was placed beside the locked
limits with an empty build folder, and ``make final NUM_CORES=8`` built it from synthesis to the routed
database, where its ECO stage failed (run record of layout 16). The clone was brought to commit ``606d3f0``,
whose ECO stage keeps its best clean round, and ``make final NUM_CORES=8`` ran the ECO and final stages again,
the earlier stages kept by their content.

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on that database ended SIGNOFF FAIL (22 passed; failed
parasitics, structure, equiv, crossings, rtl, gatesim, power and ir), and the own checks ``check-scan`` and
``check-mbist`` failed. The ECO stage's wire buffers had taken the buffer's name prefix for their output nets
as well, and ten of the twelve nets came out named like their buffer (``eco_wire_buffer_10098`` to
``10107``)::

    FAIL net and instance share the name eco_wire_buffer_10104
    fail slow_1p08V_125C: 5 of 72495 loaded nets have no or partial parasitics (unrouted or open?): eco_wire_buffer_10107, ...

Commit ``103e747`` gives those nets, and those of the ECO stage's net buffers, names of their own. A second
clone at that commit took the first clone's build folder through the routed database (the same content of
every input of those stages), and ``make final NUM_CORES=8`` ran the ECO and final stages again. ``make
signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` then ran the sign-off, the hand-off views and the own checks at
that commit. No six-thread build was made for this release.

Against release 1.5 the RTL has the start-flag mend of commit ``80eb0f1``. The flow's ECO stage has the wire
buffers and the useful skew of commits ``0ed78ad`` and ``c034bd4``, up to three repairs, and since commit
``606d3f0`` keeps the clean round with the most setup slack when no round reaches the setup aim.

ECO stage
---------

Global route repair ended at -0.63 ns with 13 slew misses, and the detailed route with 0 violations (run
record of layout 16). The ECO stage at commit ``103e747``::

    eco.sh: skew aim 0.55 ns, trim to 0.05 ns under it, setup aim 0.20 ns, setup repair margin 0.25 ns, at most 3 repairs
    eco.sh: round 0: setup -0.7805 ns, hold -0.0361 ns, 5 slew, 0 capacitance and 0 fanout misses, clk skew 0.6348 ns
    eco.sh: round 1: setup 0.0303 ns, hold 0.0522 ns, 0 slew, 0 capacitance and 0 fanout misses, clk skew 0.5034 ns
    eco.sh: round 2: setup 0.0550 ns, hold 0.0851 ns, 0 slew, 0 capacitance and 0 fanout misses, clk skew 0.4981 ns
    eco.sh: round 3: setup -0.0185 ns, hold 0.0804 ns, 0 slew, 0 capacitance and 0 fanout misses, clk skew 0.4978 ns
    eco.sh: round 3 is worse than round 2: setup -0.0185 ns
    eco.sh: round 2 is the clean round with the most setup slack, 0.0550 ns, under the aim 0.20 ns (3 repairs made)
    eco.sh: round 2 is kept (51.0 minutes)

Its figures repeat those of the runs at commits ``c034bd4`` and ``606d3f0`` to the last digit. Round 0's
repair put in twelve wire buffers beside their drivers and four clock delay buffers on two of bank 4's
data-in registers (one more buffer was tried and taken out again). Round 2's repair found 7 setup endpoints
under its margin, resized one cell, and found no useful skew to add within the 0.02 ns guard before the latest
clk sink; routing its 29 changed nets again moved round 3's extraction to -0.0185 ns. Round 2 was kept.

Results
-------

=================================================== ======================= =======================
figure                                              run signoff-16          run signoff-15
=================================================== ======================= =======================
setup at slow (sign-off, every mode but shift)      +0.0550 ns              +0.0235 ns
worst setup path                                    ``u_snap_b0.rdata[16]`` ``u_snap_b3.rdata[0]``
                                                    to bank 4's ``din[29]`` to bank 7's ``din[1]``
hold at fast                                        +0.0851 ns              +0.0697 ns
global route setup, end of repair (estimate)        -0.63 ns, 13 slew       -0.04 ns, 17 slew
ECO stage                                           round 2 kept, of three  round 2 clean, of two
clk skew before any trim (ECO's extraction)         0.635 ns                0.638 ns
clk insertion / skew at slow, extracted             2.708 / 0.505 ns        2.722 / 0.500 ns
clk insertion / skew at fast, extracted             1.202 / 0.258 ns        1.183 / 0.227 ns
AXI against clk at the crossing registers, slow     0.036 ns late           0.027 ns late
hold cells                                          882, 1.30% of area      853, 1.26% of area
cell area                                           1,108,983 um2           1,103,997 um2
wire length                                         4,350,510 um            4,352,580 um
present fill at the end                             60.94%                  60.79%
scan chains                                         8, of 887 and 886       8, of 887 and 886
power and IR drop at full load                      64.08 mW, 14.3 mV       64.05 mW, 14.3 mV
MBIST power                                         50.46 mW                50.54 mW
excepted endpoints                                  29,524                  29,534
bench runs, all together                            55 s                    56 s
=================================================== ======================= =======================

Sign-off::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  antenna      1 of 1 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 177 s
    PASS  grid         7 of 7 items passed, 251 s
    PASS  parasitics   3 of 3 items passed, 370 s
    PASS  electrical   46 of 46 items passed, 373 s
    PASS  slack        99 of 99 items passed, 379 s
    PASS  corners      21 of 21 items passed, 380 s
    PASS  crossings    16 of 16 items passed, 434 s
    PASS  macros       15 of 15 items passed, 486 s
    PASS  clocks       55 of 55 items passed, 587 s
    PASS  constrained  40 of 40 items passed, 588 s
    PASS  exceptions   3 of 3 items passed, 588 s
    PASS  sdc          49 of 49 items passed, 591 s
    PASS  routing      6 of 6 items passed, 605 s
    PASS  lvs          12 of 12 items passed, 1107 s
    PASS  drc          3 of 3 items passed, 1269 s
    PASS  bench        17 of 17 items passed, 1269 s
    PASS  coverage     3 of 3 items passed, 1353 s
    PASS  power        4 of 4 items passed, 2126 s
    PASS  rtl          6 of 6 items passed, 2186 s
    PASS  ir           2 of 2 items passed, 2423 s
    PASS  gatesim      24 of 24 items passed, 2483 s
    PASS  mutants      2 of 2 items passed, 2680 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 1440 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aisrx: 30 passed; not applicable: frozen, rebuilt, levels, record

Own checks
----------

``make signoff`` ran the own checks beside the sign-off, all passing: the four-state reset check on both
netlists, MBIST through the TAP (clean, and a stuck bit in snapshot B2 raising fail bit 0x040, with a core
reset 10, 40 and 75 ns before Capture-DR), the scan shift through 8 chains and 7,092 cells in 1,838 shift
cycles, the chains (spread 0.11%, 2 lock-up latches), the floorplan and latest utilisation (51.94% of the
frozen netlist at 1.2988:1), the clock at slow and fast, the hold cell area, the abstracts of all five modes
at slow and fast (worst 15.6 ps, at ``scan_out[4]`` in ``shift`` at slow), the wire estimate against the
extraction (``rc correlation: PASS``) and the MBIST power (50.46 mW against the functional 64.08 mW). The
netlist writer of the own checks found no net named like an instance.

``make check-spare-access`` (outside ``check-own`` and the sign-off) ran afterwards on the final database::

    spare access check: passed, 1960 pins of 56 groups reached, 616 trial nets and the tie nets routed past 72327 held nets without violation (0 among held nets alone)

Not met or not run
------------------

- Setup is +0.055 ns, under the project's aim of +0.20 ns. The worst class is again the write-back from a
  capture register to its bank's ``din`` (design review S2).
- The clk skew on the ECO stage's extraction before its trim is 0.635 ns, over the 0.6 ns limit that release
  1.4 met before any trim.
- Global route repair ended at -0.63 ns with 13 slew misses.
- No second thread count and no release run.
