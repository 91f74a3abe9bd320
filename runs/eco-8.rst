Hold repair that keeps the setup margin
=======================================

Release 1.4's candidate at eight threads (run signoff-13) signed off at +0.098 ns of setup, against the
project's aim of +0.20 ns. Its worst path at slow ran from the traceback's state register to survivor memory 1's
address::

    u_postproc.u_trace.state[4]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)       2.765
    ...
    _136129_/Y (sg13g2_a221oi_1)                                       8.058
    hold9150/X (sg13g2_dlygate4sd3_1)                                  8.733
    _136137_/Y (sg13g2_nand3_1)                                        8.854
    hold9151/X (sg13g2_dlygate4sd3_1)                                  9.535
    _136139_/X (sg13g2_or2_1)                                          9.784
    ...
    u_surv1.g_macro.u_macro/A_ADDR[2]                                 10.939
    slack (MET)                                                        0.098

Two delay cells give 1.36 ns of the path. Neither was in the ECO stage's input: the stage's first repair put
them in (``hold9150`` and ``hold9151`` are absent from ``5_4_eco_r0.odb`` and present in ``5_4_eco_r1.odb``),
when it mended 117 hold endpoints with 16 hold buffers. They mend the hold of a path from
``u_postproc.u_trace.issue_symbol[2]`` into ``u_surv0``'s ``A_ADDR[2]``, which shares the address's last gates.
On the kept round's extraction their own hold slack at fast was 0.566 and 0.307 ns. The stage ran its hold
repair with no setup margin, so it could take a path down to 0 ns of setup; the sizing before it had stopped at
its margin of 0.20 ns.

Change
------

Commit ``37a4f9c``:

- The ECO stage's hold repair keeps the setup repair's margin (``-setup_margin``).
- The setup margin goes from 0.20 to 0.25 ns (``ECO_SETUP_MARGIN``). The sign-off had read the write-back class at
  exactly the +0.200 ns to which the stage had sized it on its own extraction.
- The stage repairs on, up to ``ECO_ROUNDS``, while setup is under ``ECO_SETUP_AIM`` (0.20 ns). A last round that
  is clean but under the aim is kept, with a line in the log that says so. A round that is not clean still fails
  the stage.

A step that made existing delay cells faster where their hold allowed was tried in the same change. On this
database it found no cell to change, because the cells on the path were new in the round. It was taken out
again.

Trial
-----

The stage ran at eight threads on the routed database of run signoff-13's eight-thread build. Round 0's figures
are the same as that run's, since nothing before the stage changed::

    eco.sh: skew aim 0.55 ns, trim to 0.05 ns under it, setup aim 0.20 ns, setup repair margin 0.25 ns, at most 2 repairs
    eco.sh: round 0: setup 0.1295 ns, hold -0.0678 ns, 1 slew, 0 capacitance and 0 fanout misses, clk skew 0.4673 ns
    eco.sh: round 1: setup 0.1978 ns, hold 0.0923 ns, 0 slew, 0 capacitance and 0 fanout misses, clk skew 0.4674 ns
    eco.sh: round 2: setup 0.2395 ns, hold 0.0923 ns, 0 slew, 0 capacitance and 0 fanout misses, clk skew 0.4678 ns
    eco.sh: round 2 is clean
    eco.sh: round 2 is kept (24.6 minutes)

- Round 0's repair sized 4 cells and swapped pins on 2 to reach +0.283 ns on its estimate, then mended the same
  117 hold endpoints with 16 hold buffers, now within the margin.
- Round 1's repair swapped pins on 2 cells and put in 3 hold buffers.
- On round 2's extraction, the traceback's ``A_ADDR[2]`` into ``u_surv1`` has +0.707 ns (+0.098 ns before).
- The worst clk path is the write-back from ``u_snap_b0.rdata[4]`` to bank 4's ``din[0]`` at +0.239 ns, then
  the model copy's load from ``u_canceller.queue_head[0]`` at +0.255 ns.

This database was not signed off. The stage's figures are its own extraction's, and the clean builds of release
1.4 judge the change on the sign-off's.
