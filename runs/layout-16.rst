Layout 16: the first layout of the start-flag mend
==================================================

The RTL of commit ``80eb0f1`` (the start flags before the window's first sample) was laid out from a clean
clone with ``make final NUM_CORES=8``, on a new machine of the same kind as before. A six-thread build beside
it read -0.85 ns in its last global route repair round and was stopped in its detailed route, to free its
cores.

Global route and first ECO
--------------------------

Global route repair ended at -0.63 ns with 13 slew misses (rounds at -5.79, -0.73, -0.68 and -0.63 ns). The
detailed route ended with 0 violations. The ECO stage, as release 1.5 had it, read on its extraction::

    eco.sh: round 0: setup -0.7805 ns, hold -0.0361 ns, 5 slew, 0 capacitance and 0 fanout misses, clk skew 0.6348 ns

Every violating endpoint was a data-in register of bank 4 (``u_snapshot.g_bank[4].u_arbiter.din``), the
write-back from bank 4's capture register ``u_snap_b0.rdata[20]`` through the subtraction::

    u_snap_b0.rdata[20]/Q (sg13g2_sdfrbpq_2)   0.42 pF   1.10 ns slew   1.06 ns
    _222920_/Y (sg13g2_o21ai_1)                 0.13 pF   1.91 ns slew   1.62 ns
    wire8209, wire8208 (buf_8, buf_16)                                   0.75 ns
    slack at u_snapshot.g_bank[4].u_arbiter.din[25]                      -0.78 ns

Global placement had put bank 4's subtraction above its macro (x 1,550 to 1,770 um, y 600 to 775 um),
beside the model-sample copies, while the capture and data-in registers sit in the channel below the macro
(y 348 to 355 um): the placer sees them outside the channel, which a soft blockage keeps clear, and they move
into it only after global placement. The ECO stage sizes only, and an sg13g2_o21ai_1 has no larger size; its
repair left -0.597 ns, and the run was stopped.

Trial: the subtraction into the channel
---------------------------------------

Commit ``65e8593`` moved each bank's exclusive fan-in cone, back to and including the registers that feed
it and their hold multiplexers, into the bank's half of the channel after global placement (4,056 cells,
278 of them registers). Detailed placement then moved cells up to 190 um, HPWL rose 9%, and placement setup
read -1.38 ns (tns -70 ns) once repair's buffers had been legalized, against -0.04 ns without the move. The
channels cannot hold the cones, so the build was stopped at placement and commit ``13d396e`` takes the move
back.

ECO repairs
-----------

On the routed database of the first build, two repairs were added to the ECO stage:

- On paths that miss setup on the extraction, an output whose slew is over 0.6 ns while its driver's inputs
  are under half of it gets an sg13g2_buf_8 beside the driver (commit ``0ed78ad``). On round 0, twelve such
  buffers and the sizing took the estimate to -0.050 ns; the next extractions read -0.167 ns (round 1) and
  -0.146 ns (round 2), where the stage, at two repairs, failed.
- Round 2's miss was bank 4's ``din[29]`` and ``din[23]``, clocked about 0.45 ns before the latest clk sink,
  while the paths they launch into the macro had over 5 ns to spare. ``flow/useful_skew.tcl`` puts
  sg13g2_buf_1 cells in front of such a register's clock pin while its setup is under the margin, within
  0.02 ns of the latest sink and without a hold miss at its inputs (commit ``c034bd4``). On round 2's
  extraction, eleven buffers on seven registers took the estimate from -0.146 to +0.030 ns, with hold at
  +0.083 ns. The stage now makes up to three repairs.

The ECO stage was then run again on the same routed database with both repairs, at eight threads::

    eco.sh: skew aim 0.55 ns, trim to 0.05 ns under it, setup aim 0.20 ns, setup repair margin 0.25 ns, at most 3 repairs
    eco.sh: round 0: setup -0.7805 ns, hold -0.0361 ns, 5 slew, 0 capacitance and 0 fanout misses, clk skew 0.6348 ns
    eco.sh: round 1: setup 0.0303 ns, hold 0.0522 ns, 0 slew, 0 capacitance and 0 fanout misses, clk skew 0.5034 ns
    eco.sh: round 2: setup 0.0550 ns, hold 0.0851 ns, 0 slew, 0 capacitance and 0 fanout misses, clk skew 0.4981 ns
    eco.sh: round 3: setup -0.0185 ns, hold 0.0804 ns, 0 slew, 0 capacitance and 0 fanout misses, clk skew 0.4978 ns
    eco.sh: FAIL round 3 not clean: setup -0.0185 ns (3 repairs made, 50.5 minutes)

Round 0's repair put in twelve wire buffers and four clock delay buffers on two of bank 4's data-in
registers. Rounds 1 and 2 are clean on their extractions, with setup under the aim of 0.20 ns, so the stage
repaired on; its third repair left round 3 at -0.0185 ns, and the stage failed with no database, although
round 2 was clean. The loop keeps only its last round: it should keep the last clean round when a later
repair is not clean. That change, and a look at round 3's paths, are left for the next build.

Not run
-------

The ECO stage ended without a database. No final database, GDS, hand-off
view or own check exists for this RTL, and no sign-off ran on a layout of it, so the RTL of commit
``80eb0f1`` is not signed off and release 1.5 stays the hand-off. The ECO stage's figures are its own
extraction, not sign-off's. ``duplicates`` pairs ``useful_skew_undo`` in ``flow/useful_skew.tcl`` with
``trim_undo`` in ``flow/clock_trim.tcl``; they were left apart, since a change of the file would start
the ECO stage of this build again.

Run twice on the same placed database, the first part of ``flow/channel_cells.tcl`` moved 1,622 and then 1,624
cells beside their macros: it takes registers in the order of a Tcl array keyed by database handles, whose
names follow the session's memory addresses. Within one flow run the order is fixed; it was not made stable.

The routed database of this layout is that of release 1.6; its ECO stage, final stage and sign-off are in the
run record of signoff-16.
