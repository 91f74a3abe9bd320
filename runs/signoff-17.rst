Run signoff-17
==============

Release 1.7. The RTL of release 1.6 (commit ``80eb0f1``), laid out at eight threads, the Makefile's default, by
a flow whose placement follows the database's order and whose ECO stage's setup repair leaves buffer removal
out (run record of the clean builds). A clean clone of commit ``27c1e54`` with an empty build folder was
built with ``make final NUM_CORES=8`` from synthesis to the final database (build B of that record), and
``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` then ran the sign-off, the hand-off views and the own
checks at that commit.

ECO stage
---------

Global route repair ended at -1.02 ns (tns -6.42 ns) with 7 slew misses, and the detailed route with 0
violations. The ECO stage::

    eco.sh: skew aim 0.55 ns, trim to 0.05 ns under it, setup aim 0.20 ns, setup repair margin 0.25 ns, at most 3 repairs
    eco.sh: round 0: setup -1.0643 ns, hold 0.0040 ns, 2 slew, 0 capacitance and 0 fanout misses, clk skew 0.5339 ns
    eco.sh: round 1: setup 0.0348 ns, hold 0.0621 ns, 0 slew, 0 capacitance and 0 fanout misses, clk skew 0.5340 ns
    eco.sh: round 2: setup 0.0444 ns, hold 0.0910 ns, 0 slew, 0 capacitance and 0 fanout misses, clk skew 0.4955 ns
    eco.sh: round 3: setup -0.0813 ns, hold 0.1000 ns, 0 slew, 0 capacitance and 0 fanout misses, clk skew 0.4955 ns
    eco.sh: round 3 is worse than round 2: setup -0.0813 ns
    eco.sh: round 2 is the clean round with the most setup slack, 0.0444 ns, under the aim 0.20 ns (3 repairs made)
    eco.sh: round 2 is kept (38.7 minutes)

Round 0's repair put five wire buffers beside their drivers, sized two cells and swapped the pins of ten, put
26 clock delay buffers in front of eleven of bank 4's data-in registers, and put in 13 hold buffers. Round 1's
repair sized two cells, swapped the pins of eight, put two delay buffers in front of two more of bank 4's
data-in registers and 23 hold buffers, and routed 78 nets again. Round 2's repair sized one cell, swapped the
pins of 15, found no useful skew to add and put in 8 hold buffers; routing its 47 nets again took round 3's
extraction to -0.0813 ns. Round 2 was kept. Each repair's setup sequence was ``SizeUpMove SwapPinsMove``.

Results
-------

=================================================== ======================= =======================
figure                                              run signoff-17          run signoff-16
=================================================== ======================= =======================
setup at slow (sign-off, every mode but shift)      +0.0444 ns              +0.0550 ns
worst setup path                                    ``u_snap_b0.rdata[16]`` ``u_snap_b0.rdata[16]``
                                                    to bank 4's ``din[24]`` to bank 4's ``din[29]``
hold at fast                                        +0.0910 ns              +0.0851 ns
global route setup, end of repair (estimate)        -1.02 ns, 7 slew        -0.63 ns, 13 slew
ECO stage                                           round 2 kept, of three  round 2 kept, of three
clk skew before any trim (ECO's extraction)         0.534 ns                0.635 ns
clk insertion / skew at slow, extracted             2.632 / 0.501 ns        2.708 / 0.505 ns
clk insertion / skew at fast, extracted             1.158 / 0.240 ns        1.202 / 0.258 ns
AXI insertion / skew at slow, extracted             2.341 / 0.025 ns        2.357 / 0.026 ns
AXI against clk at the crossing registers, slow     0.048 ns late           0.036 ns late
TCK insertion / skew at slow, extracted             0.688 / 0.079 ns        0.710 / 0.072 ns
hold cells                                          859, 1.26% of area      882, 1.30% of area
cell area                                           1,110,072 um2           1,108,983 um2
wire length                                         4,425,186 um            4,350,510 um
present fill at the end                             60.98%                  60.94%
scan chains                                         8, of 887 and 886       8, of 887 and 886
power and IR drop at full load                      64.22 mW, 14.6 mV       64.08 mW, 14.3 mV
MBIST power                                         50.54 mW                50.46 mW
excepted endpoints                                  29,524                  29,524
bench runs, all together                            60 s                    55 s
coverage, lines / branches                          97.21% / 95.25%         97.21% / 95.25%
mutants killed, all / control                       26 of 30 / 18 of 20     26 of 30 / 18 of 20
=================================================== ======================= =======================

Sign-off::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  antenna      1 of 1 items passed, 288 s
    PASS  placement    3 of 3 items passed, 338 s
    PASS  parasitics   3 of 3 items passed, 419 s
    PASS  electrical   46 of 46 items passed, 422 s
    PASS  slack        99 of 99 items passed, 433 s
    PASS  corners      21 of 21 items passed, 436 s
    PASS  grid         7 of 7 items passed, 466 s
    PASS  crossings    16 of 16 items passed, 569 s
    PASS  routing      6 of 6 items passed, 692 s
    PASS  macros       15 of 15 items passed, 692 s
    PASS  exceptions   3 of 3 items passed, 703 s
    PASS  clocks       55 of 55 items passed, 704 s
    PASS  constrained  40 of 40 items passed, 704 s
    PASS  sdc          49 of 49 items passed, 705 s
    PASS  drc          3 of 3 items passed, 1068 s
    PASS  lvs          12 of 12 items passed, 1077 s
    PASS  bench        17 of 17 items passed, 1472 s
    PASS  coverage     3 of 3 items passed, 1787 s
    PASS  power        4 of 4 items passed, 2052 s
    PASS  ir           2 of 2 items passed, 2476 s
    PASS  rtl          6 of 6 items passed, 2657 s
    PASS  gatesim      24 of 24 items passed, 2880 s
    PASS  mutants      2 of 2 items passed, 3074 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 1570 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aisrx: 30 passed; not applicable: frozen, rebuilt, levels, record

Own checks
----------

``make signoff`` ran the own checks beside the sign-off, all passing: the four-state reset check on both
netlists, MBIST through the TAP (clean, and a stuck bit in snapshot B2 raising fail bit 0x040, with a core
reset 10, 40 and 75 ns before Capture-DR), the scan shift through 8 chains and 7,092 cells in 1,838 shift
cycles, the chains (spread 0.11%, 2 lock-up latches), the floorplan and latest utilisation (51.94% of the
frozen netlist at 1.2988:1, present fill 60.98%), the clock at slow and fast, the hold cell area, the
abstracts of all five modes at slow and fast (worst 14.3 ps, at ``scan_out[3]`` in ``shift`` at slow), the
wire estimate against the extraction (``rc correlation: PASS``) and the MBIST power (50.54 mW against the
functional 64.22 mW).

Not met or not run
------------------

- Setup is +0.044 ns, under the project's aim of +0.20 ns. The worst class is again the write-back from a
  capture register to its bank's ``din`` (design review S2).
- Global route repair ended at -1.02 ns with 7 slew misses.
- ``make check-spare-access`` (outside ``check-own`` and the sign-off) ran afterwards on the final database
  and failed with one violation::

      FAIL Metal Spacing, net:net6258 net:spare_7_low, (854.0200, 304.4000) - (854.1950, 304.6000) on Layer Metal2
      spare access check: 1 failed, 1 violations at spare nets (0 among held nets alone) and 0 unrouted nets over 1960 pins of 56 groups
- No second thread count and no release run.
