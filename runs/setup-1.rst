Setup margin of the write-back
==============================

A clean build of release 1.3's commit on another machine missed setup by 37 ps at slow, from the capture
register ``u_snap_a3.rdata[1]`` through the write-back subtraction to ``u_snapshot.g_bank[3].u_arbiter.din[1]``.
In runs signoff-11 and signoff-12 the worst class was the same subtraction fed from the channel's one model
register. The classes under 0.25 ns in run signoff-12's sign-off (func, slow) were:

========================================================== ======== =========
class (endpoint from startpoint)                           worst    endpoints
========================================================== ======== =========
bank arbiter ``din`` from ``model_real``                   +0.084   8
bank arbiter ``din`` from a bank's capture register        +0.123   15 to 23
bank arbiter ``addr`` from ``wr_count``                    +0.170   5
survivor memory ``A_ADDR``, ``A_DIN`` from the traceback   +0.185   5 to 7
========================================================== ======== =========

No register stage fits the write-back. The architecture fixes the read-subtract-write at four cycles (read at
edge t, write at t+3 at the latest), and all four are used: the arbiter's pin registers take the read at t-1,
the macro reads at t, the collar's capture register takes its output at t+1 (the macro's access is 6.4 ns at
slow, so no logic fits after it in that cycle), the subtraction runs into the arbiter's ``din`` register at t+2
and the macro takes the write at t+3.

Changes
-------

- The snapshot keeps a copy of the model sample for each bank (commit ``c7d1dda``), loaded only for a
  write-back to that bank, so the subtraction of each bank has no input that another bank shares. The bench
  passes all twelve runs, and mutants and coverage pass as before (26 of 30, 18 of 20 in control; the same
  survivors 3, 4, 15 and 21).
- Setup repair aims at 0.3 ns at placement, after the tree and at global route, and the global route repair
  goes on until 0.25 ns or until a round gains nothing (commit ``ac7a8ae``).

On the new RTL with those settings (and the clock, floorplan and ECO stages of release 1.3), global route
ended at +0.180 ns, against +0.016 ns in run rebuild-1.2. Round 3 of its repair read +0.206 ns, and the
incremental route after it lost 26 ps. The classes at global route (estimate of the guides):

========================================================== ========
class                                                      worst
========================================================== ========
bank 7 ``din`` from ``u_snap_b3.rdata``                    +0.180
canceller ``timing_sum`` from the divider                  +0.261
bank 4 ``din`` from ``u_snap_a0.rdata``                    +0.274
canceller divider remainder                                +0.297
every other class                                          +0.300 or more
========================================================== ========

The worst path runs from bank 7's capture register through the subtraction and then through 24
``rebuffer`` cells of ``sg13g2_buf_1`` in series, 3.0 ns of the path, to the ``din`` register. Global placement
puts the subtraction beyond the macro row or at the channel's mouth, and the capture and ``din`` registers
sit in the channel, so the write-back crosses up to 0.7 mm, which setup repair buffers with its weakest cell.

Trial: the write-back in its channel
------------------------------------

With a model copy per bank, each bank's subtraction is exclusive to it. A trial script moved each bank's
exclusive fan-in cone of its ``din`` registers (3,253 gates and the 288 model-copy registers) into a band of
the channel in front of its macro, after global placement. The first trial placed each cell at the mean of all
its neighbours, which piled the east column's cells at the column's edge; the clock stage's route then
stopped with ``GRT-0116`` (29 gcells over capacity between the two macro columns). With only the bank's own
side counted, the clock stage passed, but its route read clk at 3.138 ns of insertion and 0.984 ns of skew
(0.600 ns on the estimate), global route repair started at -3.882 ns with 156 slew misses, stood at -2.395 ns
after its second round, stuck at -0.277 ns on ``u_snapshot.g_bank[6].u_arbiter.din[28]``, and the third
round's route stopped with ``GRT-0232`` (routing congestion too high). The channels, 141 um high, carry every
bank's read data, write data, address and the channel's clock feed out of the macro rows, and the cones' own
nets overflowed them. The trial was taken out of the flow (its script is kept as ``runs/setup-1-channel-cones.tcl``, sourced from
``flow/capture_registers.tcl`` before the scan stitch), and the write-back stays at the channel's mouth.
Moving only the last gate ahead of each ``din`` register, or a channel taller than its present 141 um, was not
tried.
