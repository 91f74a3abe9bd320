Start flags before the window's first sample
============================================

With noise, a start flag that began 0.5 to 1.0 sample before the window's
first sample was lost about once in 14, although Window timing in the
specification has every flag from 1.0 sample before that sample onward
decode. The control, the same samples searched in a window 49 samples
earlier, lost none.

Cause
-----

A pass outputs a level from its first strobe on, and the flag search takes
no data bit from that first level, since the lane decides it without a
differential product of its own. A start flag whose leading zero falls one
symbol before the pass has its first one on the first level. That one goes
into the skipped data bit, and the search counts only four ones before the
closing zero. Release 1.5 made a flag of five ones before the first zero,
not four, so the lane never found such a flag.

At timing phase 0 this is every flag from about 3.8 samples before the
window's first sample to 1.4 samples after it. The phase 1/2 lane found the
flags from 1.2 samples before the window on, but those 0.5 to 1.0 sample
before it lie 0.35 to 0.46 symbol off its strobes, where the frame
sometimes failed the CRC. One lost burst of the model sweep below, 15
bytes on channel A with its flag 0.53 sample before the window, gave these
first levels:

.. code-block:: text

   phase 0    00000011011011   four ones, then the closing zero: no flag
   phase 1/2  00000001101101   five ones while opening: a flag, CRC failed

Fix
---

Until the first zero, four or five ones before a zero now make a flag as
well as six (``postproc_hdlc``, and ``scan`` in the model). The training
sequence never holds four ones in a row, and a false flag at a pass's start
only opens a frame that the true start flag opens again.

Such a flag's first bit lies before the pass's first symbol, and its time
stamp, 4.5 samples after that bit's strobe position, lies up to 6 samples
before the pass's first sample. The position unit's 16-bit arithmetic is
unsigned, so the stamp is now taken from the flag's second bit less one
symbol (``FLAG_LEAD`` 6), and positions count from 6 samples before the
pass's first sample. The pass's info block holds the pass's first sample
less 6, and both position offsets carry 144 units (6 samples) more. Time
stamps and record starts are unchanged wherever they were positive. The
same wrap hit a stamp at timing phase 7/8 (timing start 109 units) of a flag
on the pass's first symbol, where 108 - 109 units read as 65,535 in the RTL
and the model gave the pass's first sample less one. That case is mended
with the rest. The model's stamp is Python's floor division, so only its
flag search changed.

Losses before and after
-----------------------

The model swept bursts of 4 to 20 random bytes at 0 Hz with amplitude 2,000
on each channel, at a window phase of 218 with the 0 Hz search of
HYP_COUNT 2^N_PHASE_LOG2, one round. The window was moved so that each
start flag began a given number of samples after the window's first
sample. With N_PHASE_LOG2 1, noise sigma 20 (48 dB Eb/N0) and flags 0.5 to
1.0 sample before the window, the model lost 39 of 528 bursts before the
fix and none after it.

With noise sigma 40 (44 dB Eb/N0), lost bursts per whole-sample bin of the
flag's start:

=============== ============== ============== ============== ==============
flag start,     N_PHASE_LOG2 0 N_PHASE_LOG2 1 N_PHASE_LOG2 2 N_PHASE_LOG2 3
samples         of 100         of 100         of 80          of 60
=============== ============== ============== ============== ==============
-6 to -5        100, 100       100, 2         80, 0          60, 0
-5 to -4        100, 100       100, 0         80, 0          60, 0
-4 to -3        100, 38        100, 0         80, 0          59, 0
-3 to -2        100, 1         100, 0         57, 0          2, 0
-2 to -1        100, 0         96, 0          1, 0           0, 0
-1 to 0         100, 0         4, 0           0, 0           0, 0
0 to 1          100, 27        0, 0           0, 0           0, 0
1 to 2          60, 52         0, 0           0, 0           0, 0
2 to 5          0, 0           0, 0           0, 0           0, 0
5 to 6          16, 16         0, 0           0, 0           0, 0
6 to 7          60, 60         0, 0           0, 0           0, 0
7 to 8          2, 2           0, 0           0, 0           0, 0
8 to 10         0, 0           0, 0           0, 0           0, 0
=============== ============== ============== ============== ==============

Each cell gives the losses before and after the fix. With one timing phase
a burst lies up to half a symbol off the lane, and the losses that remain
at 0 to 2 samples are those of the same offsets one symbol (5.2 samples)
later. No bin lost more after the fix than before. For 200 bursts at each
N_PHASE_LOG2 with flags from 6 samples before to 3 samples after the
window's first sample, sigma 20, the time stamps of the decoded messages
lay -2.14 to +2.80 samples from the flag's true start.

The bench case
--------------

The case ``flag_before`` runs in ``delays`` after ``flag_start``. Its window
closes at phase 218 with noise of 44 dB Eb/N0 and the search above. Channel
A has a frame of 7 bytes whose start flag begins 0.96 sample before the
window's first sample, channel B one of 9 bytes whose flag begins 0.62
sample before it. The model before the fix decodes neither, and both time
stamps, 0x34, lie before the window's first sample, 53. The generator fails
unless both decode with such stamps. ``fifo_overflow`` changed too: its
message b_3 is now reported by the phase 0 lane of an earlier pass,
stamped 751 instead of 753, so its place in the FIFO moved. Every other case
regenerated byte for byte.

The bench was built against the RTL of release 1.5 (fb935bd) with the new
cases, and failed in the two runs whose cases changed:

.. code-block:: text

   case flag_before: 6477 samples, 1 windows, 2 messages
   ERROR: 20425622000: IRQ_STATUS 00000001, the case expects 00000003 under mask 0000000f
   ERROR: 20425970000: 0 messages read, the case expects 2
   ERROR: 20425970000: expected message 0 (a_before_1) not read: 00380000 00000034 f139956d c30bbb00 ...
   ERROR: 20425970000: expected message 1 (b_before_1) not read: 80480000 00000034 9864cc02 b25ae62e ...
   fail run/test=fifo_overflow: BENCH FAIL, after: ERROR: 7093332000: expected message 38 (b_3) not read

With the fix all twelve runs pass:

.. code-block:: text

   case flag_before: 6405 samples presented
   LOST A 0 B 0
   message 0             : 00380000 00000034 f139956d c30bbb00 00000000 00000000 00000000 00000000
   message 1             : 80480000 00000034 9864cc02 b25ae62e 81000000 00000000 00000000 00000000
   PASS  bench        17 of 17 items passed, 335 s

Run times
---------

Only the delays run grew, by 435,194 cycles (3.8 ms of simulated time),
within its watchdog of 3.5 million cycles with ``+window_reset``. The
other runs kept their cycle counts, and their wall times moved by load
alone. All twelve runs took 49 s, against 56 s in run signoff-15.

==================================== ============ ============ ========= =========
run                                  cycles,      cycles,      wall,     wall,
                                     before       after        before    after
==================================== ============ ============ ========= =========
``test=delays,window_reset``         2,370,561    2,805,755    7.1 s     9.8 s
==================================== ============ ============ ========= =========

Not run
-------

The sweeps ran in the model alone, with a throwaway script that is not
committed, and no sweep ran on the RTL. Beyond the bench case, the RTL's
stamps before a pass's first sample rest on the model's agreement with
the bench. The stamp at timing phase 7/8 has no bench case of its own.
