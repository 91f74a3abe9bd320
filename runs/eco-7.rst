ECO stage: failure on an unclean round, setup margin and repair chains
=======================================================================

The ECO stage used to keep its best round and end without an error when no round was clean, and it did not
count fanout. It now judges its last round and fails when that round is not clean. The checks are setup or
hold below 0 on its own extraction, any slew, capacitance or fanout miss, and clk skew above ``ECO_SKEW_AIM``
(0.55 ns by default, the aim after the ECO stage). The stage names each miss in its last line and in
``5_4_eco_rounds.log``, and writes no ``5_route.odb``. The timer's fanout count crashed in one of two
sessions on the routed block (signal 11 in ``CheckFanouts::check``). The stage therefore counts loads on
the database against Liberty's ``default_max_fanout`` of 8, antenna diodes aside (``flow/fanout_misses.tcl``).
The count read 0 on the routed database and 1 (``_000534_``, 9 loads for 8) after one more load was
joined to that net in a trial session.

Setup repair in the ECO aims at ``ECO_SETUP_MARGIN`` (0.20 ns by default, the release's aim at slow), and
the clean test stays at 0. A first run with the whole repair at that margin put 58 buffers in chains on the
routed block. Its own estimate read +0.197 ns, and after routing and extraction setup was -1.603 ns. The
worst path ran from ``u_snap_a1.rdata[17]`` to bank 1's arbiter (``din[22]``) through 50 ``rebuffer``
cells of ``sg13g2_buf_1`` in series. The second round's repair then stopped with ``RSZ-0074`` (no global
route to a pin of net ``_090698_``). The ECO's setup repair therefore only sizes cells and swaps pins
(``-skip_buffering -skip_gate_cloning``). With that restriction, setup after the ECO went from +0.084 ns
(margin 0.05 ns) to +0.140 ns, 0.06 ns short of the release's aim. The worst class is still a bank
arbiter's write data (``u_snapshot.g_bank[2].u_arbiter.din[26]``).

The recovery of the repair chains was tried again on OpenROAD 26Q2 in the ECO round, with
``remove_rebuffer_chains`` naming 83 series ``rebuffer`` cells. Inside the incremental global route, the
removal stopped the session with ``[ERROR GRT-0703] No segment was found in the routing that connects to
the pin position.``. Before the incremental route, the removal went through, and the slack read the same
with and without the chains (+0.088 / -0.126 ns). The merged nets' new pins had no extracted wire in that
reading, so it shows no gain. The detailed route of the change then stopped with ``[ERROR DRT-0206]
checkConnectivity error``, after ``Error: net8993 1 pin not visited #guides = 4`` and the same for
``net8987``. Setup repair's own buffer removal (``UnbufferMove``, first in its sequence) removed no buffer
at either margin. The chains stay, 472 ``rebuffer`` cells on the routed database.

All runs started from release 1.2's routed database (commit ``1664a8d``) with ``NUM_CORES=4``. The first
column is the stage as built before the change, at another thread count. One run with the aim at 0.20 ns
was void: the repair session stopped on ``invalid command name "foreaclls"`` because a comment in
``flow/eco.tcl`` was edited while the session read the file. It was run again unchanged.

============================== ============== ============== ============== ============= =============
figure                         before change  margin 0.20,   default        aim 0.20,     aim 0.20,
                                              with buffers                  no repair     one repair
============================== ============== ============== ============== ============= =============
round 0 setup / hold (ns)      +0.088/-0.126  +0.088/-0.126  +0.088/-0.126  +0.088/-0.126 +0.088/-0.126
round 0 clk skew (ns)          0.786          0.786          0.786          0.786         0.786
trim buffers, skew after (ns)  23, 0.499      23, 0.499      23, 0.499                    66, 0.625
setup repair                   3 sized        58 buffers,    12 sized,                    12 sized,
                                              7 sized,       24 swaps                     22 swaps
                                              14 swaps
hold buffers                   59             59             59                           19
cells changed, nets rerouted   282, 561       344, 664       291, 633                     313, 639
round 1 setup / hold (ns)      +0.084/+0.010  -1.603/+0.012  +0.140/+0.010                +0.112/+0.025
round 1 clk skew (ns)          0.507          0.498          0.506                        0.625
misses (slew, cap, fanout)     0, 0, not      0, 0, 0        0, 0, 0        0, 0, 0       0, 0, 0
                               counted
end                            round 1 kept   repair of      round 1 clean, FAIL round 0  FAIL round 1
                                              round 1        kept
                                              failed
minutes                        about 8        19.8           18.5           0.9           18.4
============================== ============== ============== ============== ============= =============

With the aim at 0.20 ns the trim aimed at 0.15 ns. It put 66 buffers in front of 58 cells and 8 clock pins
and reached 0.625 ns on its own reading. A third trim round read 0.538 ns, but its insertion read 5 ps later
than after the round before, so the round was taken back. Routed and extracted, the insertion rose from
2.709 to 2.746 ns and the skew stayed at 0.625 ns, above the specification's 0.6 ns and worse than the
0.506 ns of the default run. The harder trim left 19 hold buffers to the repair, against 59. Neither failing
run wrote ``5_route.odb``.

The failing runs end with::

    eco.sh: FAIL round 0 not clean: hold -0.1259 ns, clk skew 0.7859 ns above its aim 0.20 ns (0 repairs made, 0.9 minutes)
    make: *** [Makefile:103: build/flow/stamps/base/eco.5ce1cf99...] Error 1

    eco.sh: round 1: setup 0.1119 ns, hold 0.0246 ns, 0 slew, 0 capacitance and 0 fanout misses, clk skew 0.6249 ns
    eco.sh: FAIL round 1 not clean: clk skew 0.6249 ns above its aim 0.20 ns (1 repairs made, 18.4 minutes)
    make: *** [Makefile:103: build/flow/stamps/base/eco.c360915e...] Error 1

The run with the defaults ends with::

    eco.sh: round 1: setup 0.1397 ns, hold 0.0100 ns, 0 slew, 0 capacitance and 0 fanout misses, clk skew 0.5055 ns
    eco.sh: round 1 is clean
    eco.sh: round 1 is kept (18.5 minutes)
