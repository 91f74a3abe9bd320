Run signoff-15
==============

Release 1.5. A clean clone of commit ``6bf1ee1`` was placed beside the locked limits with an empty build folder,
and ``make final NUM_CORES=8`` built it from synthesis to the final database in one pass. Before the sign-off the
clone was brought to commit ``7dac2b3``, which changes no RTL, constraint or flow file, so every stage was kept,
and ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` ran the sign-off, the hand-off views and the own checks.
The layout was made at eight threads, the Makefile's default. No six-thread build and no release run were
made for this release.

Against release 1.4 the RTL has the five receiver mends (run records of the search end, the canceller span
over the ramps, the start flags near the first sample and the MBIST status across a core reset) and the
regenerator's registered envelope paths. The flow has one change: the clock stage lengthens the AXI tree's
delay chain on the global route through the database.

Clock stage on this machine
---------------------------

A clean build of release 1.4's commit stopped in the clock stage::

    clock balance: s_axi_aclk 0.046 ns slow and 0.098 ns fast before the clk mean on the route, 17 buffers, +1
    [ERROR EST-0104] inconsistent parasitics state

The AXI alignment asked for one more delay buffer, the first build to do so, and ``insert_buffer`` on the global
route's estimate stops with EST-0104, as the clock trim already did. The alignment now creates and removes its
buffers through the database. With the change that build's clock stage ended, its global route repair reached
+0.137 ns and its detailed route ended with 0 violations.

Regenerator timing
------------------

The first layout of the ramped span (commit ``f89526f``) ended its global route repair at -0.73 ns with 8 slew
misses. Its worst paths, read on the global route's parasitics::

    u_snapshot.model_real[91] -> u_snapshot.g_bank[2].u_arbiter.din[19]      -0.716
    u_canceller.bit_count[1] -> u_canceller.u_regenerator.delta_scale[1]     -0.592
    u_canceller.u_regenerator.phase[10] -> ...u_regenerator.out_cosine[8]    -0.206

The second and third classes were new: the product of the record length by 250 for the ramp-down envelope, and
the envelope's multiply behind the sine table and its negation. Commit ``6bf1ee1`` registers the product, which
changes only between passes, and takes the sine and cosine from the next position's phase into registers beside
the phase, so the multiply has a cycle of its own. The bench's figures are unchanged by it. That build was
stopped in its detailed route.

ECO stage
---------

::

    eco.sh: round 0: setup -0.0503 ns, hold -0.0799 ns, 7 slew, 0 capacitance and 0 fanout misses, clk skew 0.6377 ns
    eco.sh: round 1: setup 0.0330 ns, hold 0.0689 ns, 1 slew, 0 capacitance and 0 fanout misses, clk skew 0.5202 ns
    eco.sh: round 2: setup 0.0235 ns, hold 0.0697 ns, 0 slew, 0 capacitance and 0 fanout misses, clk skew 0.4967 ns
    eco.sh: round 2 is clean with setup 0.0235 ns under the aim 0.20 ns (2 repairs made)

Results
-------

=================================================== =================================================
figure                                              run signoff-15
=================================================== =================================================
setup at slow (sign-off, every mode but shift)      +0.0235 ns
worst setup path                                    ``u_snap_b3.rdata[0]`` to bank 7's ``din[1]``
hold at fast                                        +0.0697 ns
global route setup, end of repair (estimate)        -0.04 ns, 17 slew misses
clk on the clock stage's route, before / after      2.888 / 0.736 ns, 2.786 / 0.448 ns
balance (insertion / skew at slow)
clk skew before any trim (ECO's extraction)         0.638 ns
clk insertion / skew at slow, extracted             2.722 / 0.500 ns
clk insertion / skew at fast, extracted             1.183 / 0.227 ns
AXI against clk at the crossing registers, slow     0.027 ns late
hold cells                                          853, 1.26% of area
cell area                                           1,103,997 um2
present fill at the end                             60.79%
scan chains                                         8, of 887 and 886 registers
power and IR drop at full load                      64.05 mW, 14.3 mV (1.19%)
=================================================== =================================================

Sign-off::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  antenna      1 of 1 items passed, 118 s
    PASS  placement    3 of 3 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  grid         7 of 7 items passed, 175 s
    PASS  parasitics   3 of 3 items passed, 322 s
    PASS  electrical   46 of 46 items passed, 324 s
    PASS  slack        99 of 99 items passed, 330 s
    PASS  corners      21 of 21 items passed, 331 s
    PASS  crossings    16 of 16 items passed, 433 s
    PASS  macros       15 of 15 items passed, 461 s
    PASS  routing      6 of 6 items passed, 542 s
    PASS  exceptions   3 of 3 items passed, 560 s
    PASS  constrained  40 of 40 items passed, 561 s
    PASS  clocks       55 of 55 items passed, 561 s
    PASS  sdc          49 of 49 items passed, 562 s
    PASS  lvs          12 of 12 items passed, 1091 s
    PASS  drc          3 of 3 items passed, 1102 s
    PASS  coverage     3 of 3 items passed, 1260 s
    PASS  bench        17 of 17 items passed, 1513 s
    PASS  power        4 of 4 items passed, 2046 s
    PASS  rtl          6 of 6 items passed, 2204 s
    PASS  gatesim      24 of 24 items passed, 2260 s
    PASS  ir           2 of 2 items passed, 2395 s
    PASS  mutants      2 of 2 items passed, 2556 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 1007 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aisrx: 30 passed; not applicable: frozen, rebuilt, levels, record

Not met or not run
------------------

- Setup is +0.024 ns, under the project's aim of +0.20 ns. The worst class is again the write-back from a capture
  register to its bank's ``din`` (design review S2).
- The clk skew on the ECO stage's extraction before its trim is 0.638 ns, over the 0.6 ns limit that releases
  1.4 met before any trim. The trim brought it to 0.497 ns, and the sign-off reads 0.500 ns.
- Global route repair ended at -0.04 ns with 17 slew misses, where run signoff-14 reached +0.30 ns.
- ``make check-spare-access`` was not run on this layout.
- No second thread count and no release run.
