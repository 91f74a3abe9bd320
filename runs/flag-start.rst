Start flags near the first sample of a window
=============================================

With noise, a start flag that begins 4 to 9 samples after the window's
first sample was sometimes lost, although Window timing in the
specification has every flag from 1.0 sample before that sample onward
decode. The losses showed only at timing phase 1/2, and none showed
without noise or further into the window.

Cause
-----

A lane's first strobe has no predecessor, so its decision word is zero and
the trellis starts at the second strobe. The level of symbol 0 therefore
has no differential product of its own. Only the small neighbour terms of
the expected product at strobe 1 decide it, and noise sometimes decides it
wrongly. The matched filter of strobe 0 itself is complete, because its
ten taps lie after the strobe's sample. Every level from symbol 1 on has a
product of its own. In a check at all eight timing phases of N_PHASE_LOG2 3,
with symbol 0 on the last training bit at 44 dB Eb/N0, symbol 0 came out
wrong once in 3,256 lane passes and symbols 1 to 3 never.

The flag search primed on the level of symbol 0 and took data bit 1 from
symbols 0 and 1. At timing phase 1/2, strobe 0 falls 2 samples in and
symbol 0 begins about 1.4 samples in, so a flag 4 to 9 samples in starts
on symbol 1. Data bit 1 is then the flag's leading zero. When symbol 0
came out at the flag's level, that zero read as a one, ``ones`` counted
seven and no flag fired. In the lost cases the phase 0 lane, which lies
up to half a symbol off these flags, did not decode the frame either.
Flags up to 3.5 samples in start on symbol 0 at phase 1/2, where data bit
1 is the flag's first one and symbol 0 had to be right as well, which it
mostly was. Flags 9.5 samples in and later have settled levels
before them.

Fix
---

The flag search takes no data bit from symbol 0. ``postproc_hdlc`` primes
on symbol 0 as before, and the hunt at the start of each lane marks the
next step as one that only takes the level of symbol 1. Until the first
zero after that, five ones before a zero make a flag as well as six, since
the data bit that symbol 0 would have given may be either. A flag whose
leading zero is symbol 0 is thus found from its six ones, and one whose
leading zero is symbol 1 from its own six ones, whatever level symbol 0
was given. Every flag that the old search found is still found. The
resumed search after a good frame and the replay of a message are
unchanged. ``scan`` in the model does the same, and the committed cases and
review cases regenerate byte for byte apart from the new one.

Losses before and after
-----------------------

The model swept bursts of 4 to 20 random bytes at 0 Hz with amplitude 2,000
on one channel, SEARCH_CFG with HYP_COUNT 2 and N_PHASE_LOG2 1, and the
window moved so that each start flag lay a given number of whole samples
in, plus the burst's own fraction. Every whole-sample offset has 300
bursts.

==================== ======== =============== =============== =============== ===============
flag position        bursts   44 dB, before   44 dB, after    56 dB, before   56 dB, after
==================== ======== =============== =============== =============== ===============
-1.0 to 0.0          300      17              17              11              11
0.0 to 4.0           1,200    0               0               0               0
4.0 to 9.0           1,500    17              0               23              0
9.0 to 11.0, 40.x    900      0               0               0               0
==================== ======== =============== =============== =============== ===============

The noise sigma is 40 at 44 dB Eb/N0 and 10 at 56 dB. With N_PHASE_LOG2 3
(eight timing phases), 150 bursts at each offset from -1 to 10 samples at
44 dB lost none, before or after the fix. Before the fix, the losses from
4.0 to 9.0 samples were 1 at 4.x, 6 at 5.x, 3 at 7.x and 7 at 8.x at
44 dB, and 1, 7, 5 and 10 at 56 dB. Less noise does not remove them, which
fits a level that only the neighbour terms decide.

The losses from -1.0 to 0.0 are the same bursts before and after. All but
two in each sweep begin 0.66 to 0.97 sample before the window, and those
two 0.14 to 0.53 sample before it. Such a flag lies up to half a symbol
off the phase 1/2 lane, and at phase 0 its leading zero falls before the
pass, so the loss has another cause and the fix neither adds to it nor
removes it.

The bench case
--------------

The case ``flag_start`` runs in ``delays`` after ``window_edge``. Its
window closes at phase 218 with noise of 44 dB Eb/N0 and the search above.
Channel A has a frame of six bytes whose start flag begins 3.1 samples in,
on symbol 0 of both lanes, so it needs the five-ones rule. Channel B has a
frame of six bytes whose start flag begins 5.6 samples in, which the search
before the fix loses. The model before the fix decodes only the message on
channel A, and without the five-ones rule only the one on channel B.

The bench with the new case was built against the RTL of d9c9317 with the
sign-off's Verilator command, and ``+test=delays +window_reset`` failed
with the message on channel B missing and no other error:

.. code-block:: text

   case flag_start: 6477 samples, 1 windows, 2 messages
   case flag_start: 6405 samples presented
   LOST A 0 B 0
   SLOT_CYCLES 25707, the model estimates 26618
   NOTE: 16646271000: SLOT_CYCLES 25707 differs from the model's estimate 26618 by more than 266
   ERROR: 16646532000: 1 messages read, the case expects 2
   ERROR: 16646532000: expected message 1 (b_flag_5) not read: 81300000 0000003c a54dfd33 9b670000 ...
   message 0             : 00300000 00000039 d814ac42 f23a0000 00000000 00000000 00000000 00000000
   ...
   run delays: 2370561 cycles, 2 errors
   BENCH FAIL

Its largest C++ file was compiled without optimization to save build
time, so that run's wall time (53 s) is not comparable.

With the fix the same run, from the function check below, passes:

.. code-block:: text

   case flag_start: 6477 samples, 1 windows, 2 messages
   case flag_start: 6405 samples presented
   LOST A 0 B 0
   SLOT_CYCLES 26069, the model estimates 26618
   NOTE: 16646271000: SLOT_CYCLES 26069 differs from the model's estimate 26618 by more than 266
   message 0             : 00300000 00000039 d814ac42 f23a0000 00000000 00000000 00000000 00000000
   message 1             : 81300000 0000003c a54dfd33 9b670000 00000000 00000000 00000000 00000000
   ...
   run delays: 2370561 cycles, 0 errors
   BENCH PASS

The note on SLOT_CYCLES is of the kind that ``window_edge`` already prints,
since the model's cycle count is an estimate and the case does not check
it. The function check with the fix gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 905 s
   PASS  coverage     3 of 3 items passed, 907 s

Coverage is 97.08% of lines (3,559 of 3,666) and 94.99% of branches
(1,763 of 1,856). Coverage was not measured on the RTL before the fix.

The mutant check with the fix passed (``PASS  mutants  2 of 2 items
passed, 2727 s``). Its survivors are 3, 4, 15 and 21 of the whole draw and
90 and 94 in control logic, the same mutants that survived before, so it
caught 26 of 30 and 18 of 20. None lies in the post-processor.

Run times
---------

Only the delays run changed. Both bench checks ran with three and two jobs
on a shared machine, so the wall times of the unchanged runs moved by load
alone.

==================================== ============ ============ ========= =========
run                                  cycles,      cycles,      wall,     wall,
                                     before       after        before    after
==================================== ============ ============ ========= =========
``test=delays,window_reset``         1,935,367    2,370,561    9.4 s     13.5 s
``test=regs``                        646,801      646,801      3.2 s     3.8 s
``test=single``                      1,017,683    1,017,683    4.4 s     3.1 s
``test=collision``                   1,681,961    1,681,961    7.7 s     5.2 s
``test=off_grid``                    1,933,515    1,933,515    11.5 s    7.7 s
``test=fifo_overflow``               1,318,001    1,318,001    6.4 s     5.1 s
``test=resets``                      582,967      582,967      3.2 s     1.8 s
``test=reset_offsets``               57,497       57,497       0.5 s     0.4 s
``test=mbist``                       70,411       70,411       0.3 s     0.3 s
``test=tap_noclk``                   11,285       11,285       0.1 s     0.0 s
``test=record_store``                1,961,777    1,961,777    9.8 s     5.8 s
``test=workload``                    1,941,939    1,941,939    9.5 s     7.3 s
all twelve runs                                                63 s      54 s
==================================== ============ ============ ========= =========

The case adds 435,194 cycles, 3.8 ms of simulated time, to the delays run,
within its watchdog of 3.5 million cycles with ``+window_reset``. The
sign-off's note that the runs take over 40 s in all stands before and after.

Not run
-------

Gate simulation was not run. The
sweeps ran in the model alone, with a throwaway script that is not
committed, and no sweep ran on the RTL. N_PHASE_LOG2 0 and 2 were not
swept, and rest on the level check above and on the fix being the same at
every phase.

At 44 and 56 dB, 3.7% to 5.7% of start flags that begin within 1.0 sample
before the window's first sample are lost, before and after the fix.
Window timing in the specification states that such flags decode, from the
model at a burst 33 dB above the input noise with the reset grid's two
timing phases. That loss is left as it is.
