Run signoff-14
==============

Release 1.4. Two clean clones of commit ``37a4f9c`` were placed beside the locked limits, and each was built with
an empty build folder. The commands were ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` and
``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record``, run side by side. The build at eight threads, the Makefile's
default, is the release. Against run signoff-13, the flow has two changes:

- the ECO stage's hold repair keeps the setup margin, and the stage repairs on while setup is under 0.20 ns
  (run record of the hold repair that keeps the setup margin);
- keep-outs over the spare groups during detailed routing (run record of the spare pins kept free of other
  nets).

Both builds ran in one pass from synthesis to the sign-off. Each ended SIGNOFF PASS with 30 checks passed, and
every own check passed on both.

ECO stage
---------

Eight threads::

    eco.sh: round 0: setup 0.2359 ns, hold -0.0265 ns, 1 slew, 0 capacitance and 0 fanout misses, clk skew 0.5712 ns
    eco.sh: round 1: setup 0.2563 ns, hold 0.0816 ns, 0 slew, 0 capacitance and 0 fanout misses, clk skew 0.4903 ns
    eco.sh: round 1 is kept (14.6 minutes)

Six threads::

    eco.sh: round 0: setup 0.1557 ns, hold 0.0188 ns, 4 slew, 0 capacitance and 0 fanout misses, clk skew 0.5565 ns
    eco.sh: round 1: setup 0.1435 ns, hold 0.0214 ns, 0 slew, 0 capacitance and 0 fanout misses, clk skew 0.4913 ns
    eco.sh: round 2: setup 0.2291 ns, hold 0.0889 ns, 0 slew, 0 capacitance and 0 fanout misses, clk skew 0.4913 ns
    eco.sh: round 2 is kept (29.5 minutes)

At six threads, round 1 was clean but under the setup aim, so the stage made its second repair. Under run
signoff-13's stage it would have been kept at +0.14 ns.

Results
-------

=================================================== ======================= =======================
figure                                              eight threads           six threads
=================================================== ======================= =======================
setup at slow (sign-off, worst mode)                +0.256 ns               +0.229 ns
worst setup path                                    ``u_snap_a1.rdata[1]``  ``u_snap_b2.rdata[3]``
                                                    to bank 1's ``din[10]`` to bank 6's ``din[7]``
hold at fast                                        +0.082 ns               +0.088 ns
global route setup, end of repair (estimate)        +0.30 ns, 6 slew        +0.30 ns, 5 slew
clk at the clock stage, estimate / stage's route    2.686 / 0.541,          2.640 / 0.453,
(insertion / skew at slow)                          2.763 / 0.445 ns        2.711 / 0.431 ns
clk skew before any trim (ECO's extraction)         0.571 ns                0.556 ns
ECO trim                                            14 buffers, to 0.490 ns 4 buffers, to 0.491 ns
hold endpoints of the ECO's first repair            132 (20 hold buffers)   101 (29 hold buffers)
clk insertion / skew at slow, extracted             2.686 / 0.502 ns        2.565 / 0.488 ns
clk insertion / skew at fast, extracted             1.141 / 0.207 ns        1.086 / 0.188 ns
AXI against clk at the crossing registers, slow     0.021 ns late           0.075 ns late
hold cells                                          810, 1.24% of area      792, 1.21% of area
cell area                                           1,068,451 um2           1,067,440 um2
wire length                                         4,179,360 um            4,175,700 um
power at full load                                  63.85 mW                63.69 mW
MBIST power                                         50.13 mW                49.95 mW
IR drop at full load, worst rail                    14.3 mV (1.19%)         14.3 mV (1.19%)
excepted endpoints                                  28,984                  28,984
timed endpoints                                     116,083                 116,083
spare access (``make check-spare-access``)          fails, 2 violations     fails, 2 violations
=================================================== ======================= =======================

Both builds meet the project's setup aim of +0.20 ns at slow. Both also meet the clk skew limit of 0.60 ns
before any trim, at 0.571 and 0.556 ns. Both are over the ECO stage's clean test of 0.55 ns, so the stage
trimmed both to 0.49 ns, which meets the aim of 0.55 ns after the stage. The global route ended at +0.30 ns in both, over its aim of +0.25 ns. The setup
figures of the two thread counts differ by 0.027 ns; in run signoff-13 they differed by 0.147 ns. The worst
class in both builds is the write-back from a capture register to its bank's ``din``. The traceback's address
into survivor memory, the worst path of run signoff-13 at eight threads, no longer appears among the worst paths.

The ECO's first repair found 132 and 101 hold endpoints. Run signoff-11's figure was 147, and run signoff-13's
was 117 and 93, so the count at eight threads is not well below run signoff-11's. The excepted endpoints are
28,984 in both builds, the same count as run signoff-13, with one antenna diode on the reset port nets.

Spare access
------------

``make check-spare-access`` on each final database reached all 1,960 spare pins, and routed every trial net and
tie net. It still failed, with two Metal2 spacing violations in each build. On release 1.3's base the same check
left 179 violations, and on run signoff-13's candidate 223.

Eight threads::

    FAIL Metal Spacing, net:net1387 net:spare_8_low, (1029.8400, 304.4000) - (1029.9800, 304.6000) on Layer Metal2
    FAIL Metal Spacing, net:spare_33_low net:g_lane\[1\].u_lane.u_filter.u_multiplier.b_register\[8\], (1393.5400, 848.3000) - (1393.7150, 848.5000) on Layer Metal2

Six threads::

    FAIL Metal Spacing, net:net3243 net:spare_7_low, (850.6600, 304.1450) - (850.8400, 304.1800) on Layer Metal2
    FAIL Metal Spacing, net:trial_spare_7_mux net:_105144_, (851.7200, 303.1400) - (851.9000, 303.1750) on Layer Metal2

Three of the violations are between a tie net, which the trial routes again whole, and a held wire beside an
input pin of the group's MUX2 or of an inverter. The fourth is at the MUX2's output. The keep-out holds the
output's track only along the pin's largest shape (y 304.44 to 305.60 um in that group). A held wire runs on the
same track below it, at y 303.14 um, where the trial took the pin's lower shape. Two changes are left for a
later layout: a keep-out on the track along the output's whole extent, and a trial that keeps the tie nets'
wires. The item stays open.

Release run
-----------

``signoff run signoff/aisrx.toml --release -j 8`` on the eight-thread build's folder ended SIGNOFF PASS with 31
checks passed. Its record check held the figures to those that the build's ``--record`` wrote (21 of 21 items,
``runs/release-1.4.log``). The logs of both sign-offs are ``runs/signoff-14-8.log`` and ``runs/signoff-14-6.log``.
The release is tagged ``v1.4`` at commit ``37a4f9c``.
