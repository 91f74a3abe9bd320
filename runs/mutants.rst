Surviving mutants
=================

Run signoff-3 caught 25 of the 30 drawn mutants, one short of the bar of 26, and so did the mutant check
on commit ``d26c2ca``, after the write-back subtraction moved beside each bank (1,181 s at 5 jobs). This
record gives, for each survivor, why no bench run shows it at the block's ports. The arguments come from reading the RTL and
from the bit-exact model. A simulation with the mutated lanes beside the real ones was built to back the
first three, but its compile did not end in 35 minutes, so those three rest on the reading alone.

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
     - The sum is the divisor of the timing quotient once per record and lies between 1.29e8 and 6.5e8 in
       every cancellation of the bench's eight cases. Dividing by S + 1 changes the rounded correction only
       in about one record in 5,000, and then by 1/24 sample, about 1% of the strong burst's amplitude.
       The model computed both quotients for every record of the eight cases and they were equal.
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

The bench cannot catch these, so the mutant check stays open. No mutant was removed by a change of the
design or the draw.
