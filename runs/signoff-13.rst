Run signoff-13
==============

The release 1.4 candidate. Two clean clones of commit ``69d6793`` were placed beside the locked limits and built
with ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` and ``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record``,
side by side. The build at eight threads, the Makefile's default, is the candidate.

Passes
------

Both builds ran through the ECO stage's first repair, where the stage read one slew miss at eight threads
(``u_surv0``'s ``A_ADDR[5]``, 0.621 ns against the pin's 0.595 ns, from a lone ``sg13g2_o21ai_1`` whose
stage before had no stronger size either) and left it in its first round::

    eco.sh: round 0: setup 0.1295 ns, hold -0.0678 ns, 1 slew, 0 capacitance and 0 fanout misses, clk skew 0.4673 ns
    eco.sh: round 1: setup 0.0982 ns, hold 0.0933 ns, 1 slew, 0 capacitance and 0 fanout misses, clk skew 0.4674 ns

Both builds were stopped there, the stage was given a buffer beside such a driver (commit ``5265562``), and
both clones were pulled to it and ran ``make signoff`` again. Only the ECO stage's inputs had changed, so the
stages before it were kept by their stamps. Both sign-offs then failed their faults check at once, because two
fault patches of ``tests/faults`` no longer applied to the snapshot with its model copy per bank::

    patching file rtl/snapshot.sv
    Hunk #1 FAILED at 122.

The patches were brought to the new RTL (commit ``914d2c4``), both clones were pulled again and the sign-offs
ran once more on the same databases. In the second of these passes two sign-offs of the six-thread build ran
at once in its folder for 16 minutes, since the first had not been stopped, so that pass was stopped and the
sign-off ran again alone.

Results
-------

Both builds ended SIGNOFF PASS with 30 checks passed, and every own check passed on both (scan shift,
four-state reset, MBIST through the TAP, chains, clock, hold, utilisation, MBIST power, the wire estimate and
the abstracts). Their figures, from the sign-off report and the own checks:

=================================================== ======================= =======================
figure                                              eight threads           six threads
=================================================== ======================= =======================
setup at slow (func, capture, tap)                  +0.098 ns               +0.245 ns
worst setup path                                    ``u_postproc.u_trace``  ``u_snap_a3.rdata[16]``
                                                    ``.state[4]`` to        to bank 3's ``din[17]``
                                                    ``u_surv1`` ``A_ADDR``
write-back class at slow                            +0.200 ns               +0.245 ns
hold at fast                                        +0.097 ns               +0.083 ns
global route setup, end of repair (estimate)        +0.222 ns, 8 slew       +0.155 ns, 6 slew
ECO round 0 setup / hold (own extraction)           +0.130 / -0.068 ns      +0.140 / -0.005 ns
clk skew before any trim (ECO's extraction)         0.467 ns                0.563 ns
ECO trim                                            none                    8 buffers, to 0.490 ns
clk insertion / skew at slow, extracted             2.620 / 0.465 ns        2.628 / 0.502 ns
clk insertion / skew at fast, extracted             1.122 / 0.204 ns        1.117 / 0.207 ns
AXI against clk at the crossing registers, slow     0.003 ns late           0.095 ns late
hold cells                                          768, 1.17% of area      831, 1.27% of area
cell area                                           1,067,500 um2           1,070,200 um2
wire length                                         4,198,967 um            4,200,266 um
power at full load                                  63.52 mW                63.92 mW
IR drop at full load                                14.18 mV (1.18%)        14.32 mV (1.19%)
excepted endpoints                                  28,984                  28,984
timed endpoints                                     116,083                 116,083
=================================================== ======================= =======================

The two thread counts give two different layouts from placement on, as runs signoff-9 and signoff-10 did
on two machines. Setup differs by 0.147 ns between them, more than the 0.12 ns seen between release 1.3's two
machines, and the worst class differs as well. At eight threads the ECO's sizing lifted the write-back to
exactly its margin of +0.200 ns and left the traceback's address into survivor memory 1 at +0.098 ns; that
class stood at +0.185 ns in release 1.3's sign-off.

At eight threads the ECO stage's first repair found 117 hold endpoints and put 16 hold buffers in, and its
trim had nothing to do (0.467 ns before it). At six threads the trim put 8 buffers in (0.563 to 0.490 ns), and
the repair found 93 hold endpoints and put in 2 hold buffers. Run signoff-11's first repair had found 147.

Excepted endpoints
------------------

Both builds count 28,984 excepted endpoints and 116,083 timed ones, and both have one antenna diode on a
reset port net, on ``jtag_trst_n``. The count is release 1.3's 28,120 plus 4 for each of the 216 model-copy
registers that the RTL added (each is reached by the core reset's two exception lines in capture and shift).
So placement at two thread counts left the count unchanged, as the diode rule predicts when no reset port
net gains or loses a diode (run record of the excepted endpoints between builds).

Not run
-------

``make check-spare-access`` fails on this layout (run record of the arbiters in their channels). The sign-off
has no check of spare pins of its own.

Release run
-----------

``signoff run signoff/aisrx.toml --release -j 8`` on the eight-thread build's folder ended SIGNOFF PASS with
31 checks passed, the record check holding the figures to those that the build's ``--record`` wrote
(``runs/release-1.4-rc1.log``). The candidate is tagged ``v1.4-rc1`` at commit ``914d2c4``. It misses the
project's setup aim of +0.20 ns at the Makefile's thread count, so release 1.3 stays the hand-off.
