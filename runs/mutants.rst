Surviving mutants
=================

Run signoff-3 caught 25 of the 30 drawn mutants, one short of the bar of 26, and so did the mutant check
on commit ``d26c2ca``, after the write-back subtraction moved beside each bank (1,181 s at 5 jobs). This
record gives, for each survivor, why no bench run shows it at the block's ports. The arguments come from reading the RTL and
from the bit-exact model. A simulation with the mutated lanes beside the real ones was built to back the
first three, but its compile did not end in 35 minutes, so those three rest on the reading alone.
Mutant 0 is caught since the collision case was changed, as the last section describes, and the mutant
check then caught 26 of 30 and 18 of 20 in control logic (2,024 s at 3 jobs), with survivors 3, 4, 15 and 21.

The lanes always see the same timing
------------------------------------

The scheduler's ``bc_start`` is its ``pass_start``. The broadcast restarts its timer at 10 on ``bc_start``
and delivers a sample every 8 cycles, so the first ``bc_valid`` of a pass always comes 12 cycles after
``pass_start`` and each later one 8 cycles after the one before. A pass starts only once ``lanes_busy`` is
clear, after the 40-cycle drain that every lane runs, active or not. MBIST cannot cut a pass short, since it
is refused while the search runs.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no output changes
   * - 21
     - lane 3's ``second_tap`` is not cleared at ``pass_start``
     - Every pass already ends with ``second_tap`` at 0: after the last sample, ``sample_present`` is 0
       from 16 cycles on and the step-5 lookup 5 cycles later writes 0, before the drain ends. A pass with
       the lane inactive leaves it untouched, and reset gives 0. The clear is redundant.
   * - 15
     - lane 2's ``waiting`` drops one cycle after ``pass_start``
     - The step counter runs freely and stands at 2 instead of 0 when the first sample arrives, and that
       sample forces the step back in line. The only other effect is two wrong products in
       ``accumulator[2]`` and ``[3]``, which the first window load clears before any symbol uses them.
   * - 3
     - lane 3's ``sample_real`` loads on every gated clock
     - ``bc_data`` changes only when ``bc_valid`` rises, and within an active pass every ``bc_valid`` is a
       ``sample_take``. ``sample_real`` is read only at the steps that follow a take. In an inactive pass
       the wrong load is overwritten before use.
   * - 0
     - the canceller's ``spread_sum`` starts at 1 instead of 0
     - Caught by ``+test=collision`` since the change below. Before it, the sum lay between 1.29e8 and
       6.5e8 in every cancellation of the bench's eight cases, and the model computed both quotients for
       every record of those cases and found them equal.
   * - 8
     - one sample bit inverted in the write-back subtraction (run signoff-3 only)
     - An error of 2 LSB in one part of the written-back samples, which no decoded message shows. The
       subtraction has moved beside each bank since, so the draw of this expression changed, and the
       new draw put mutant 4 in the same code.
   * - 4
     - the sign bit of the value that a saturated real part of bank 7's write-back takes is inverted, so
       it writes 0x0000 for 0x8000 and 0xffff for 0x7fff (commit ``d26c2ca``)
     - No bench run saturates a write-back: the largest difference part in the eight cases is 9,235
       against 32,768. A lone burst saturates only at 24,000 to 32,000 of snapshot amplitude, at the
       span's edges where the model keeps a constant phase, over an uncancelled neighbouring frame or
       on overdriven input. A search of the model over 2,184 such configurations (1,670 with 1 to 19
       saturated parts in bank 7) changed no message, and in the first 750 neither LOST, the interrupt
       nor the slot cycles: the mutant's value near zero lies closer to the ideal remainder than full
       scale, and the other part and banks keep their spikes either way. On the mutated RTL a saturating
       case gave the same four messages and passed, while the RTL's simulation-only write-back check
       reported each of the 18 wrong words; the mutant check reads the netlist, which has no such check.

The bench cannot catch the others. No mutant was removed by a change of the design or the draw.

Mutant 0 in the collision case
------------------------------

The canceller's timing correction is the rounded quotient of the timing sum T, shifted left by 18, and the
spread sum S, in 1/24 sample. The mutant divides by S + 1. The two rounded quotients differ only when
abs(T) times 2^18 lies in [(k - 1/2) S, (k - 1/2)(S + 1)) for a whole k, a range k - 1/2 wide, while the
dividend moves in steps of 2^18. A record with a correction near 30 therefore shows the mutant about once
in 9,000, and then as 1/24 sample of timing in its cancellation.

S depends only on the record's bits and start, not on the samples. The model computed it for 40,000
variants of the message of channel B's stronger burst in the collision case (its longitude in steps of
0.0001 degree and the second of its time stamp), at that burst's record start. 117 variants had such a
range for k from 18 to 44, and 35 of them for k from 28 to 33, near the burst's own correction of 30. For
each variant in turn, the burst's delay was moved until T came near the range, and its carrier phase
was stepped by 0.0007 rad until T fell inside it. At each such phase the whole case was run in the model
with and without the mutant.

The first variant kept changed the weaker burst's hypothesis with mutant 0, but the mutant check with
it still caught 25 of 30: mutant 0 was caught, and mutant 14 (bit 0 of the negated table value stuck
at 1 in the regenerator's third-quadrant cosine, ``rtl/canceller_regenerator.sv`` line 242), which the
case caught before, survived. The search was then run again with both mutants in the model. Of 11
variants, 5 reached their ranges, at 11 phases. Mutant 0 changed a message at 2 of them and mutant 14
at 1, the one kept.

The stronger burst on channel B now has longitude 114.335, second 29, delay 349.94544 samples and phase
5.0972 rad, and its amplitude, Doppler and the rest of the case are unchanged. Its record gives
T = 67,478 and S = 599,625,519, a quotient of 29.50000004 that rounds to 30, and 29.49999999 with
S + 1, which rounds to 29. With a correction of 30 the weaker burst on channel B decodes first at
hypothesis 6 (NCO word 0) in round B2, and with 29 at hypothesis 8 (NCO word 0x0257), as the case
decoded before the change. Mutant 14 gives the same hypothesis 8. Word 0 of the fourth message shows
the difference. The case generator now fails unless the stronger burst on channel B lies at such a
rounding edge and the weaker one decodes first at hypothesis 6, so a later change of the model or the
case cannot lose the edge unnoticed. With the stronger burst as it was before the change, the generator
stops with that error.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Simulation of ``+test=collision``
     - Result
     - Word 0 of message 3
   * - model
     - pass
     - ``86a80000``
   * - model, divisor S + 1 (mutant 0)
     - message 3 differs
     - ``88a80257``
   * - model, third-quadrant cosine with bit 0 set (mutant 14)
     - message 3 differs
     - ``88a80257``
   * - RTL, Verilator
     - BENCH PASS
     - ``86a80000``
   * - RTL with ``spread_sum <= 32'd1`` at the pass start, Verilator
     - BENCH FAIL
     - ``88a80257``
   * - the same mutated RTL, case as before the change
     - BENCH PASS
     - ``88a80257``
   * - mutant check's netlist, mutants 0 and 14
     - BENCH FAIL
     - ``88a80257``
   * - mutant check's netlist, mutants 24, 29, 95, 104 and 109
     - BENCH FAIL
     - other messages missing

The failing line of the mutated RTL and of mutants 0 and 14 on the mutant check's netlist::

    ERROR: 4745516000: expected message 3 (b_weak_first) not read: 86a80000 0000012d 205c2cb8 c007600f 04af0198 734e4077 a4750000 00000000

The run keeps its 6,493 samples and 740,961 cycles, so the bench takes as long as before. Every other
case generates unchanged and all twelve runs pass. Coverage was measured with the first variant, at
97.08% of lines and 94.99% of branches as before, and not again with the one kept.

In run signoff-7, with the case as kept, the mutant check caught 26 of 30 (86.7%) and 18 of 20 in control,
and coverage was 97.07% of lines and 94.99% of branches (run record of signoff-7). Its survivors are 3, 4, 15
and 21, and 90 and 94 in control.

The collision case after the canceller's span took in the ramps
---------------------------------------------------------------

With the ramps cancelled, the collision case no longer held its edge: the stronger burst on channel B gave
T = 69,112 and S = 617,238,714, a quotient of 29.35, and both weaker bursts decoded far above their threshold.
The mutant check caught 24 of 30 (survivors 0, 3, 4, 14, 15 and 21) and 17 of 20 in control (90, 94 and 105).

S depends only on the record's bits and start, so it was computed from the record alone for 6,000 longitudes
of channel B's stronger message at each second of its time stamp, 4 ms a variant. Twelve variants had a
rounding edge at 29.5 reachable by an integer T. For the first, the burst's delay and then its carrier phase
were stepped in the model until T came to the edge. Mutant 0 then moved the correction from 30 to 29, but the
weaker burst on channel B still decoded, and so did both weaker bursts with mutant 14. Each weaker burst's
amplitude was therefore lowered towards the level at which it still decodes after the cancellation, with the
delay and phase of channel B's stronger burst found again at each amplitude:

.. list-table::
   :header-rows: 1

   * - Weaker bursts (A, B)
     - Model
     - Mutant 0
     - Mutant 14
   * - 1,265 and 610 (edge found)
     - 4 messages
     - 4, the same
     - 4, the same
   * - 340 and 256
     - 4 messages
     - 3 (channel B's weaker burst lost)
     - 2 (both weaker bursts lost)

The case now has the stronger burst on channel B at longitude 114.1617, second 4, delay 349.988891 samples
and phase 5.1367 rad, with T = 66,057 and S = 586,998,176 (a quotient just above 29.5), and the weaker bursts
at 340 and 256. The generator fails unless the edge holds and each weaker burst decodes in the second round.
All twelve bench runs pass. The mutant check (``signoff run --only mutants``) then caught 26 of 30 and 18 of
20 in control, with survivors 3, 4, 15 and 21, and 90 and 94 in control, as in run signoff-7.
