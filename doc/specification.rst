Specification
=============

Eigg-AISRX is a flat block in IHP SG13G2 that receives both AIS channels
from the payload DDC, searches each channel's snapshot with parallel
Viterbi hypothesis lanes, cancels every burst that passes its CRC and
searches again. It runs at 115 MHz, holds twelve SRAM macros and about
53,000 standard cells (flat synthesis, without its buffers), and is implemented in OpenROAD-flow-scripts with
the project's own floorplan, power-grid, clock and repair scripts. The
block has one level, ``aisrx``, which is also the name of its top module.
Its ports and registers are specified in the interface chapter.

Data flow
---------

Complex samples arrive at 200 ksps, one valid cycle in 575 on average. The
channelizer splits them into channel A (161.975 MHz, bin 7) and channel B
(162.025 MHz, bin 1) at 50 ksps each and writes both into the snapshot
rings. Once a slot the scheduler closes a window of 1,536 samples on both
channels at once, at a phase against the UTC slot grid that software sets.
It then runs up to eight rounds on each channel. In a round the lanes
search 32 hypotheses of Doppler offset and timing phase, the
post-processor decodes the survivors and writes good messages to the
FIFO, and the canceller subtracts each decoded burst from the snapshot
before that channel's next round reads it. Software reads the messages and
the registers over AXI4-Lite.

.. list-table::
   :header-rows: 1
   :widths: 16 58 12 14

   * - Unit
     - Function
     - Memories
     - Cells
   * - ``lane`` (LANES)
     - Derotation by the hypothesis NCO, Laurent C0 matched filter, symbol
       strobe at the hypothesis timing phase, differential branch metrics,
       four-state Viterbi with a one-cycle ACS loop.
     - none
     - 4,750 each
   * - ``channelizer``
     - Eight-path polyphase filter with twelve taps a path, one shared
       multiplier, 8-point DFT, bins 1 and 7 out at 50 ksps.
     - delay line
     - 3,900
   * - ``snapshot``
     - Two rings of 2,048 samples, bank arbiter, lane broadcast, capture
       registers beside each bank.
     - eight snapshot banks
     - 2,060
   * - ``canceller``
     - Regeneration of a decoded burst, residual Doppler estimate, complex
       amplitude estimate, read-subtract-write of the snapshot.
     - none
     - 12,060
   * - ``record_store``
     - Burst records in the spare words of the delay-line memory.
     - delay line (shared)
     - 270
   * - ``postproc``
     - Survivor packing, traceback, NRZI decoding, flag search,
       destuffing, CRC-16, duplicate removal, message assembly.
     - survivor 0 and 1
     - 3,410
   * - ``scheduler``
     - Window timing, round and pass dispatch, lane and canceller
       sequencing, lost-sample count, window-done event.
     - none
     -
   * - ``msg_fifo``
     - Controller of the 512-word message FIFO.
     - FIFO
     -
   * - ``regs``
     - Configuration and status registers on the core clock.
     - none
     -
   * - ``axi_slave``
     - AXI4-Lite slave on ``s_axi_aclk`` and the ``irq`` register.
     - none
     -
   * - ``mbist``
     - March C- sequencer and one collar per memory.
     - none
     - 2,100 with the TAP
   * - ``tap``
     - IEEE Std 1149.1 TAP with IDCODE, BYPASS and the MBIST registers.
     - none
     -

The cell counts are those of each unit synthesized alone with the slow
library, before scan. The scheduler has about 2,070 cells, the register
file 920, the FIFO controller and the AXI slave about 360 each, and the
MBIST sequencer, TAP and collars about 700 together. The whole block comes
to about 45,000 cells and 695,000 um2 before scan. Flat synthesis of the
frozen RTL, with the flow's delay-driven mapping, gives 52,900 cells
without its buffers, which the flow removes. The plan put it at about
29,000 cells against a budget of 31,000, for about 712,000 um2 with scan.
The area is therefore close to the plan, while the cells are smaller on
average than it assumed. The canceller (12,060 cells against 4,000
planned) and the lanes (4,750 each against 3,400) account for most of the
difference. LANES, the sizing parameter (3 to 5), stays at four, because
three lanes meet the throughput goal below only by losing about twice the
samples, and five would move the block further from its planned size.
Every SRAM, clock gate, synchronizer and lockup latch sits behind a
wrapper module. Every unit sees a memory as a port with enable, write
enable, read enable, address, write data and read data. A read presented
at the wrapper's port in cycle c returns its data in cycle c + 2 from a
capture register placed beside the macro, and a write presented in cycle c
is done at the edge that ends cycle c. The snapshot's arbiters register
each access before the port, so its units see one cycle more, as the
snapshot's cycle table shows for the canceller.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 34 12 14 20

   * - Instance
     - Macro
     - Words x bits
     - Size (um)
     - Clients
   * - delay line
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 256 x 32
     - 416.64 x 118.78
     - channelizer, record store
   * - snapshot A0 to A3, B0 to B3
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 512 x 32
     - 416.64 x 191.34
     - channelizer, lanes, canceller
   * - survivor 0 and 1
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 512 x 16
     - 236.80 x 191.34
     - lanes, post-processor
   * - message FIFO
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 512 x 32
     - 416.64 x 191.34
     - post-processor, AXI reads

The twelve macros cover 857,600 um2. Writes are always whole words, so
every bit-mask input is tied high. A_DLY is tied high as the macro
datasheet recommends. Memory enables are held low while ``scan_en`` is high
and while ``bist_active`` is high.

Address maps
~~~~~~~~~~~~

Sample n of a channel lives in bank n mod 4 of that channel at word
(n div 4) mod 512, so consecutive samples fall in different banks. A
snapshot word holds I in bits 31:16 and Q in bits 15:0.

The delay-line memory holds the channelizer's last 96 input samples in
words 0 to 95 as a circular buffer, in the same format. Words
96 to 255 hold sixteen burst records of ten words, record r at word
96 + 10 r, with records 0 to 7 for channel A and 8 to 15 for channel B.

A survivor buffer holds the decisions of one pass. A window holds 295
symbols (1,536 samples at 5.208 samples a symbol) and each lane gives four
decision bits a symbol, one per trellis state. Decision k x LANES + l (lane
l, symbol k) occupies bits 4 m + 3 to 4 m of word floor((k x LANES + l) / 4),
where m = (k x LANES + l) mod 4. A pass therefore needs
ceil(295 x LANES / 4) words, 295 for four lanes, and 512 words suffice for
up to six lanes.

The FIFO memory is a circular buffer of 512 words. Messages are eight
words long and always admitted whole, so message boundaries stay at
multiples of eight.

Units
-----

Channelizer
~~~~~~~~~~~

The channelizer is a polyphase filter bank with eight paths of twelve taps
(a 96-tap prototype) that decimates by four, so its bins are 25 kHz apart
and each is sampled at 50 ksps. Each input sample is written to the delay
line, and after every fourth accepted input the filter computes one output
for bin 7 (channel A) and one for bin 1 (channel B) and hands them to the
snapshot, A first. One output pair needs 192 real products in the filter
and at most 64 in the DFT, 256 in all. One multiplier at one product a
cycle thus sustains an output pair every 256 cycles, which is four input
samples at the shortest spacing of 64 cycles. The output pair is written
within 300 cycles of the fourth input sample. The multiplier is pipelined
until placed slow-corner timing is within 5% of the period.

Spare delay-line cycles serve the record store. The channelizer has
priority, and a granted read returns data two cycles later.

Snapshot
~~~~~~~~

The snapshot keeps a ring of 2,048 samples per channel in four banks.
Sample n lies in bank n mod 4 of its channel. The snapshot counts the
samples written (``wr_count``, equal to SAMPLE_COUNT). The count advances
at the edge at which the macro takes the later of the two channels' writes
of a sample. It also gives ``safe_index``, registered from the count::

    safe_index = wr_count - 2,047   once wr_count has reached 2,047, else 0

Sample ``wr_count`` - 2,048 is the one that the buffered or the next
channelizer write replaces, so it lies below ``safe_index``. Sample
``safe_index`` itself is replaced only by the channelizer output after
that one, which comes at least 256 cycles later (see below), far more
than the canceller's decision and its read-subtract-write take. A
simulation assertion checks in every run that no canceller read or
write-back falls below ``safe_index``.

Channelizer outputs of one channel stay at least 256 cycles apart. The
sample port accepts inputs at least 64 cycles apart, and the channelizer
starts one filter run when it writes the fourth input of a group into the
delay line. A run makes its 96 delay-line reads in 192 cycles and writes
the channel A and B samples a few cycles later, in consecutive cycles. It
therefore ends before the next group's fourth input arrives, and each run
starts and ends at the same distance from its fourth input. Three things
rely on this spacing. The write buffer
holds one sample per channel and is emptied long before the next output.
``safe_index`` needs no allowance for a second buffered write. The
scheduler's window close needs ``wr_count`` to advance by at most one a
cycle, which a simulation assertion checks.

Each bank's arbiter grants one access a cycle in this order:

#. canceller write
#. channelizer write, from a buffer of one sample per channel
#. canceller read
#. lane broadcast

Every request reaches the arbiters from a register. Each arbiter registers
the address, enables and write data of its macro beside the macro, so an
access reaches the macro one cycle after its grant. The grants to the
canceller and to the broadcast are registered too, and a unit learns of a
grant in the cycle that the macro takes the access. No path runs from a
unit's request to its grant and back within one cycle. A unit holds its
request until the grant returns, and the request is ignored in that
cycle.

The canceller's write ranks first so that its read-subtract-write of a
sample ends within 4 cycles. The bound runs from the edge t at which the
macro takes the read, which ends the cycle after the grant, to the edge
t + 3 at which the macro takes the write, and a simulation assertion checks
it for every write-back. In the subtraction pass the snapshot does the
subtraction itself, from the capture register of the bank that was read and
the model sample that the canceller supplies (``cx_rd_model``, 18-bit real
and imaginary parts). The write-back goes to the same bank, since the
sample's index selects the bank, so each of the eight banks has its own
subtractor beside it and the read data never leaves its bank on the way
back. The table counts the cycles of one sample from the cycle c in which
its read is granted.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Canceller
     - Snapshot
   * - c
     - request held
     - read granted, macro pins registered
   * - c + 1
     - grant seen, next index taken
     - macro takes the read at the edge that ends the cycle (edge t)
   * - c + 2
     - model sample of the next write-back shown
     - data in the capture register from edge t + 1, model sample registered
   * - c + 3
     - read data taken into the queue (estimation passes)
     - difference saturated to 16 bits, write granted ahead of every other
       access, macro pins registered at edge t + 2
   * - c + 4
     -
     - macro takes the write at edge t + 3

Within a pass the canceller reads each sample once, in increasing order.
It ends a subtraction pass only when no read is outstanding and its queue
is empty, which is no earlier than the edge at which the macro takes the
pass's last write. The next record starts with two record-store reads, so
its first snapshot read always follows the previous record's last
write-back, and a sample that two records share is read with the first
record's difference in it.

The canceller checks the current and the following sample index against
``safe_index`` and ``wr_count`` in the cycle before it decides, so the
decision starts from registers. It uses a sample only if its index lies
above that ``safe_index``, because ``safe_index`` can advance by one
before the read is granted, and the read would then fall below it. It keeps one read outstanding, which gives
one read in three cycles and one skipped sample a cycle, against slots of
four cycles or more. A channelizer write arrives once in 2,300 cycles at
the real rate and once in 256 at the shortest spacing, so its buffer never
fills.

All lanes of a pass read the same sample at the same time from one
broadcast register. The broadcast issues one read every 8 cycles and
fetches two samples ahead of the lanes, which absorbs a cycle lost to a
higher-ranked access. Each bank therefore sees one broadcast read in 32
cycles. Because its grant returns registered, the broadcast requests at
most every other cycle.

Lanes
~~~~~

A lane advances one hypothesis by one sample every 8 cycles. It multiplies
each snapshot sample by exp(-j 2 pi w n / 2^16), where w is the hypothesis
NCO word and n the sample's position in the pass, filters the result with
the Laurent C0 pulse of GMSK with BT 0.4 (ITU-R M.1371, Annex 2), and takes
a symbol strobe every 5.208 samples starting at the hypothesis timing
phase. The matched filter is pipelined until placed slow-corner timing is
within 5% of the period.

The branch metrics are differential. The matched-filter output z(k) at
strobe k is multiplied by the conjugate of z(k - 1), and the four-state
trellis compares that product with the noiseless product expected for each
transition, computed from the Laurent C0 response. A coherent metric would
need the carrier phase to hold over the message, but a burst can lie up to
half a grid step, 228.5 Hz, from the nearest Doppler hypothesis. At only
116 Hz from a grid point the carrier turns 2.5 times over the 21.2 ms from
start flag to end flag, which makes a coherent four-state metric produce
bit errors. The differential product rotates by only
360 x 228.5 / 9,600 = 8.6 degrees a symbol at the largest offset from the
nearest hypothesis, which the metric tolerates. At a full grid step of
457 Hz it rotates by 17 degrees a symbol, which raises the bit error rate
about tenfold (interface chapter, Hypothesis grid).

The timing accumulator counts in 1/125 symbol, adds 24 each sample and
wraps at 125. It starts at the hypothesis timing phase expressed in
1/125 symbol and rounded down. Strobe k
is the sample at which it wraps for the (k + 1)th time, and the value
left after the wrap, divided by 6, selects one of four quarter-sample tap
sets of the ten-tap matched filter. The output of strobe k is centred half
a symbol after the centre of on-air bit k's frequency pulse. A burst lies
on timing phase p when its start flag begins
(125 k - floor(125 p)) / 24 - 1.23 samples after the pass's first sample,
for a whole k. The first
strobe of a pass has no predecessor, so its decision word is zero and the
trellis starts at the second strobe. The lane's arithmetic is as follows,
and every shift is a floor shift.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Format
   * - input
     - the four low bits of I and Q dropped, 12-bit signed
   * - derotation
     - 16-bit NCO phase addressing a quarter-wave table by its top 8 bits,
       9-bit cosine and sine of amplitude 255, products rounded by 2^8 and
       saturated to 12 bits
   * - matched filter
     - ten 8-bit taps for each quarter-sample phase, products shifted right
       by 5, 18-bit sums
   * - normalization
     - both parts of z(k) shifted right by one amount, from the leading one
       of the larger magnitude, to 6-bit signed parts
   * - differential product
     - d = z(k) conj(z(k - 1)), 13-bit signed parts
   * - branch metric
     - (Re d Re E + Im d Im E) / 2^8, or with the imaginary term negated
       for the branch with every bit inverted, 8-bit signed
   * - path metric
     - 10 bits, modulo 2^10, the larger candidate survives

E is one of four expected products, one for each pair of the bits on
either side of a 1 bit. Each is the noiseless product from the C0 symbol
correlation, averaged over the bits further out and rounded to a vector
of length 7. The branch with every bit inverted expects the conjugate
product, so eight branch metrics come from four table entries. The metric
is thus a correlation with the expected rotation, and it falls with the
residual Doppler's rotation of 8.6 to 17 degrees a symbol described
above. The spread of the path metrics stays below 448, so the sign of a
10-bit difference orders them.

The message error rate is specified from the bit-exact model
(``model/error_rate.py``, which generated the table). Eb/N0 is taken at the
sample port, as the burst's power over the bit rate against the noise
density, 2 sigma^2 over the input rate. Each point sends 100 position
reports (168 data bits) through the channelizer, the lanes and the
post-processor, 50 windows with one burst on each channel. A message
counts as an error unless the block reports it. On the grid, the burst lies
on a Doppler hypothesis and a timing phase, and the search runs that
offset with both timing phases. In the worst case, the burst lies 228.5 Hz
and 0.25 symbol from each of its four nearest hypotheses (two Doppler
offsets 457 Hz apart, each with both timing phases), which is the farthest
that a burst within the reset grid's span can lie.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Eb/N0
     - Amplitude (noise sigma 60)
     - Message error rate, on the grid
     - Message error rate, worst case
   * - 6 dB
     - 37.1
     - 100%
     - 100%
   * - 8 dB
     - 46.7
     - 87%
     - 99%
   * - 10 dB
     - 58.8
     - 20%
     - 76%
   * - 12 dB
     - 74.0
     - 3%
     - 11%
   * - 14 dB
     - 93.2
     - 0%
     - 4%

The threshold, a message error rate of 10%, thus lies near 11 dB Eb/N0 on
the grid and near 12 dB in the worst case, which costs about 1 dB.
Decoding under co-channel interference is not specified. The
``off_grid`` testbench run checks one case near the threshold on the RTL
(design review, C14). Two bursts at 10 dB lie on the grid, and the one on
channel A decodes while the one on channel B does not, as in the model.

The add-compare-select loop completes in one cycle and uses modulo path
metrics, so no normalization sits in the loop. Every symbol the lane
writes four decision bits for the post-processor and, after the last
symbol, the state with the best metric.

Post-processor
~~~~~~~~~~~~~~

The lanes write one survivor buffer while the post-processor works on the
other, which holds the previous pass. It traces all lanes back together
(one word read gives every lane's decisions for a symbol), undoes the NRZI
coding, searches for the start and end flags, removes stuffed bits and
checks the HDLC frame check sequence (ISO/IEC 13239, generator
x^16 + x^12 + x^5 + 1) as ITU-R M.1371, Annex 2 requires. A frame counts
only if its payload is a whole number of bytes from 8 to 168 bits. The
post-processor must finish a pass within the next pass, 12,288 cycles.

The same burst often passes at neighbouring hypotheses. The post-processor
keeps a table of the window's messages and reports a message only if no
message of the same channel with the same CRC and a start within 16
samples is in it. The table holds 16 entries per channel and is emptied at
the first pass of each window. An entry takes two words in the survivor
memory, written to both buffers so that the next pass finds it. It holds
the CRC, the start modulo 4,096 samples and whether the burst has a
record, and starts are compared modulo 4,096. Once a channel's table holds
16 entries, a further new message is still reported and recorded but not
entered, so each later decoding of it in the same window is reported and
recorded again. Each new
message is written to the FIFO as eight words and counted for the round.
For each new burst it also writes a record to the record store. The
record holds the start position in samples with a fraction, the
hypothesis, and the on-air bits from the first training bit to the end
flag or, where the training begins before the window, from the first
symbol that the pass outputs. A record holds at
most 256 on-air bits, 28 more than a full-length message with 4 stuffed
bits. A frame with more stuffed bits, up to 260 on-air bits for a full
payload, keeps its first 256 in the record, and the rest of the burst is
not cancelled. The ``single`` testbench run checks this with a frame whose
168 payload bits are all ones, which carries 33 stuffed bits and so 257
on-air bits. The frame is reported, its record keeps 256 bits, and a burst
15 dB weaker beneath it decodes in the next round (design review, C15).
The store has
eight records per channel and round. A burst decoded when no record is
free is still reported, is marked in the table as not cancelled, and is
recorded when a later round decodes it again. A burst that decodes again
after its cancellation, because the cancellation left enough of it,
matches its entry and is neither reported nor recorded again, so a burst
in the table is cancelled at most once in a window.

Canceller
~~~~~~~~~

After a channel's round has been decoded, the canceller takes that
channel's records one by one. It makes three passes over the span of each
record, which covers the whole transmission: the ramp-up, the record's
bits, the ramp-down and a bit of pulse tails at either end. Each pass
regenerates the burst from its on-air bits and reads the span's samples
from the snapshot in order.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Pass
     - Cycles a sample
     - Work
   * - 1
     - 8
     - Correlation with the regeneration at the recorded start and Doppler,
       in segments of 32 samples, for the residual Doppler and the timing
       error
   * - 2
     - 6
     - Correlation with the regeneration at the corrected start and
       Doppler, and the regeneration's energy, for the complex amplitude
   * - 3
     - 4
     - Model sample, the regeneration scaled by the amplitude, which the
       snapshot subtracts in a read-subtract-write of each sample

Between the first and the second pass the canceller computes the residual
Doppler with two CORDIC runs, then the timing correction with one
division, and then moves the start. Between the second and the third pass
it computes the two parts of the amplitude with two more divisions. The
complex multiply is pipelined until placed slow-corner timing is within 5%
of the period.

The regeneration keeps an 18-bit phase in units of 2^-18 cycle. For each
sample it adds the frequency word and the sample's GMSK phase step. The
frequency word is the record's hypothesis NCO word times four, plus the
residual Doppler from the second pass on. The phase step comes from a
table of the phase that one bit gains within one sample, indexed by the
sample's distance from the bit's centre in 1/24 sample (125 units a bit),
and a full bit gains a quarter cycle. The phase addresses a sine table of
amplitude 511. The start is the record's start rounded to 1/24 sample, a
whole sample and a fraction from 0 to 23. The span begins 50 samples before
it, which is 8 samples before the centre of the first ramp-up bit, and
ends with the bit that follows the last ramp-down bit. A record that
begins after its first training bit gets its ramp-up over the 8 bits
before its first bit.

The estimation passes use only the samples whose nearest bit is neither
the first nor the last of the record and which lie above ``safe_index``
and have been written, so no ramp sample enters an estimate. The
subtraction pass writes every sample of the span that lies above
``safe_index`` and has been written. Ramp samples follow the same rule. A
ramp-up sample before the window's first sample is cancelled while the
ring still holds it above ``safe_index``, and a ramp-down sample after the
window that has not yet been written is left for the next window.

The residual correction is needed because one amplitude over a burst whose
phase drifts cancels almost nothing. The power left that this section
gives comes from the bit-exact model (``model/power_left.py``, run record
of the power left after cancellation). It is the power of a noiseless
burst that stays in the snapshot after cancellation over its power before,
each summed over the burst's whole transmission, ramps and pulse tails
included. With the Doppler correction held at zero, a burst 116 Hz from
its recorded Doppler loses only 0.25% of its power. After the correction a
residual error of 3 Hz leaves 1.8% (-17.5 dB).

Residual Doppler
^^^^^^^^^^^^^^^^

The first pass multiplies each sample by the conjugate of the regeneration
and adds the products over segments of 32 samples, counted from the span's
first sample. A segment counts only if all 32 of its samples are used.
The sum of each counted segment, its correlation, is shifted right
together with the segment's timing sum until it fits 10 bits. The
canceller multiplies each correlation by the conjugate of the counted
correlation one segment earlier (the near lag, 32 samples) and of the one
four segments earlier (the far lag, 128 samples), and adds each kind of
product over the burst. A CORDIC gives the angle of each total to 2^-20
cycle.

The near angle is unambiguous for residuals within 50,000 / (2 x 32) =
781.25 Hz. The far angle is four times finer but repeats every 390.6 Hz,
so the near angle selects its turn. The residual is the far angle over
128 samples, or the near angle over 32 samples when no pair of counted
segments four apart exists, in units of 2^-18 cycle a sample (0.19 Hz).
With no pair at all it is zero. It is held in a 13-bit signed register,
so the estimator covers -781.25 Hz to +781.06 Hz. A residual beyond that
range aliases to the other end, and the burst is not cancelled.

The record keeps the hypothesis that first decoded the burst, not the
nearest one, so the residual reaches 430 to 690 Hz when a burst decodes
at a neighbouring Doppler hypothesis (design review, C2). The estimator's
range covers this. The timing error is, however, estimated in the same
pass, before the Doppler correction, and a large residual biases it. A
noiseless burst of 228 bits (a position report with 4 stuffed bits),
recorded at 0 Hz and at its true start, leaves the power in the table
below. The bias depends on the burst's bits, so other messages get other
corrections and leave other shares.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Residual
     - Estimate
     - Timing correction
     - Power left
   * - 200 Hz
     - 200.1 Hz
     - -3/24 sample
     - 0.06%
   * - 430 Hz
     - 429.9 Hz
     - -6/24 sample
     - 0.27%
   * - 600 Hz
     - 600.1 Hz
     - -9/24 sample
     - 0.63%
   * - 690 Hz
     - 689.9 Hz
     - -10/24 sample
     - 0.79%
   * - 800 Hz
     - -762.6 Hz
     - -12/24 sample
     - 100%

With the timing correction held at zero the same bursts up to 690 Hz
leave at most 0.01%, so the power left comes from the biased timing
correction. A burst recorded at a neighbouring hypothesis is thus
cancelled only to about -21 dB. This is a limit of the design, which
recording the nearest hypothesis would remove.

The ``collision`` testbench run checks the estimate on the RTL with two
strong bursts, one 200 Hz and one 228 Hz above the 0 Hz hypothesis at which
both are recorded. The canceller estimates +200.1 Hz and +228.3 Hz, and a
burst 15 dB weaker beneath each, which the first round does not decode,
decodes in the second. The ``single`` run does the same with a strong burst
on the 0 Hz hypothesis (design review, C2).

Timing
^^^^^^

The timing state measures how far the burst lies from its recorded start.
A burst that lies tau samples later than the regeneration turns each
sample's product by the sample's phase step times tau, so within a
segment the phase of the products follows the regeneration's
instantaneous frequency. The first pass therefore also adds, over each
segment, the product rounded to units of 512 and weighted by the sample's
phase step divided by 64 (w), which gives the timing sum T. For each
counted segment the canceller divides 2^15 Im(T conj(C)) by the squared
magnitude of C, the segment's correlation, and adds the rounded quotients over the
burst. It also adds 32 sum(w^2) - (sum w)^2 over the counted segments,
the spread of the weights.

The timing correction is 2^18 times the sum of quotients divided by the
total spread, rounded, in units of 1/24 sample and with the sign of the
sum. It is limited to 48 units either way, 2 samples or 0.38 bit, and its
resolution is 1/24 sample, 0.008 bit. For small errors the correction is
8 pi tau units against the exact 24 tau, so a single estimate is about 5%
high. In the model a burst 31/24 sample late gets a correction of -32/24.

The correction moves the start in the opposite direction to its sign.
The fraction less the correction is brought back into 0 to 23 one whole
sample a cycle, and the whole part moves the span's first sample. The
second and third passes regenerate the burst at the new start and at the
corrected frequency word, so the amplitude estimate and the subtraction
both use the timing and the Doppler corrections. The record in the store
is not changed.

The noiseless burst of 228 bits at 0 Hz, 0.25 bit (31/24 sample) later
than its recorded start, leaves 0.03% of its power after cancellation. The
same burst 0.45 bit (56/24 sample) late, where the correction stops at 2
samples, leaves 0.53%. Without the timing state these errors would leave
7.7% and 23% (design review, C1). The rate at which a weaker burst beneath
then decodes is not specified beyond these figures.

The ``collision`` testbench run checks the correction on the RTL with a
search of one timing phase. A strong burst 0.25 symbol later than that
phase gets a correction of -33/24 sample, and one 0.40 symbol earlier gets
+44/24. A burst 15 dB weaker lies beneath each, and it decodes only in the
second round, after the strong burst has been cancelled. A strong burst
0.45 symbol from the only timing phase is not decoded over a burst 15 dB
weaker, so neither burst of that pair is reported and the canceller never
sees it. The model shows this in the case ``timing_limit``, which the
testbench does not run. With the reset grid's two timing phases a burst
lies at most 0.25 symbol from the nearer one, but the record keeps the
first hypothesis that decodes, which can be the farther phase when no
weaker burst lies beneath.

Amplitude and subtraction
^^^^^^^^^^^^^^^^^^^^^^^^^

The second pass adds the products of the samples with the conjugate of the
regeneration and the regeneration's energy, cos^2 + sin^2, over the used
samples. Each part of the amplitude A is 2^10 times its product sum
divided by the energy, rounded and limited to 17 bits and a sign. The
divider returns zero for a zero divisor, so a record with no used sample
gets a zero amplitude and the subtraction pass writes back its samples
unchanged. The third pass forms each model sample as A times the
regeneration, divided by 2^10 and rounded, with 18-bit parts. The snapshot
subtracts it from the stored sample and saturates the difference to 16
bits.

Ramps
^^^^^

A transmission ramps up over the 8 bits before its first training bit and
down over the 8 bits after its end flag (ITU-R M.1371, Annex 2). The
record holds none of the ramp bits, so the canceller adds the ramps as
the project's burst model sends them.
Each ramp bit is a zero before NRZI, so the ramp levels alternate, starting
from the opposite of the record's first level going back and from the
opposite of its last level going on. The amplitude follows a raised
cosine that rises over the 8 bits ending at the start of the record's
first bit and falls over the 8 bits starting at the end of the end
flag. The regenerator scales its cosine and sine by this envelope, taken
from a table of 64 steps of 16/24 sample with full scale 256, and rounds
the products to the nearest unit. Away from the ramps the scale is 256 and the
regeneration is unchanged.

A record of 256 bits may have lost the end of its frame, so it gets no
ramp-down, and its span ends with the bit that follows its last bit.
Records that come from a stream of frames separated by single flags get
ramps too, where the stream carries the neighbouring frames' bits at full
amplitude, so such frames are cancelled less well at their ends.

About 34 samples of each ramp lie outside the record's bits and their
tails, at up to 0.9 of the burst's amplitude. Left in the snapshot they
would stand 10 dB or more above a burst 15 dB weaker over its first or
last bits, and most collisions of two full-length messages would lose the
weaker one. The ``collision`` testbench run checks the ramps on the RTL
with the case ``ramp_collision``. On each channel two full-length
messages 15 dB apart lie at 0 Hz, the weaker starting 105 samples after
the stronger on channel A and 190 samples before it on channel B, and
both weaker bursts decode in the second round.

Skipped samples and run time
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The canceller skips, in estimation and subtraction, every sample at or
below the ``safe_index`` of its decision. Such a sample has been
overwritten by the next window or could be overwritten before its write
completes, and a channelizer write
between the canceller's read and write of one sample would otherwise be
lost. Late cancellation reaches this region. Round B7 ends about 14 x
98,304 cycles, or 598 samples, after the window closes, by which time the
ring has replaced the window's first 86 samples with new ones.

The canceller takes 19 cycles for each sample that a record spans and 72
cycles more for each record. The span of a record of n bits is taken as
(n + 16) x 125 / 24 + 16 samples, or (n + 8) x 125 / 24 + 16 for a record
of 256 bits, which has no ramp-down. A record of a full-length message
(228 bits, 1,286 samples) therefore takes 24,506 cycles, and one of the
largest 256 bits (1,391 samples) takes 26,501. Eight records of
full-length messages take 196,056 cycles, twice the other channel's round
of 98,304 cycles, and the next round of their channel waits for them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Records, with every round forced
     - Close to window done
     - Share of the slot
   * - the workload's bursts (measured)
     - 1,546,440 cycles
     - 50.4%
   * - eight of 228 bits (full-length messages) in every round of both
       channels
     - 2,894,598 to 2,898,998 cycles
     - 94.6%
   * - eight of 256 bits (the largest record) in every round of both
       channels
     - 3,111,799 to 3,116,199 cycles
     - 101.6%

The workload's row is SLOT_CYCLES as the ``workload`` testbench run reads
it. The two lower rows come from the scheduler's model with the canceller
timing above (``model/worst_slot.py``, which generated them), with the
input samples at phases 0 to 2,200 cycles after the close in steps of 100
and each round's messages decoded in its first or its last pass. The
``record_store`` testbench run confirms the canceller timing within 1% for
a window with eight records in the first round of each channel. Windows
close 1,333 or 1,334 samples apart, so the margin is taken against the
shorter spacing of 1,333 x 2,300 = 3,065,900 cycles.

Eight full-length messages in every round of both channels fit the
spacing with 166,902 to 171,302 cycles to spare. Eight of the largest
records in every round do not. Their search takes 45,899 to 50,299 cycles
longer than the spacing, so this worst case misses the spacing (design
review, C8). The passes of the last rounds start at the oldest sample that
the ring still holds, so they read up to 799 fewer samples of channel A
and up to 889 fewer of channel B and end sooner, but not soon enough. The
samples that the canceller skips below ``safe_index`` do not shorten it,
because every sample of a span takes its slot of 8, 6 and 4 cycles whether
it is used or skipped. With no sample skipped, every pass reading the
whole window, the same search would take 3,169,064 to 3,173,464 cycles.

When a search outlasts the spacing, the next window closes during it and
is not searched. That window raises no WINDOW_DONE, SKIPPED counts it and
LOST_SAMPLES is set, and the window after it is searched as usual. The
script shows this sequence for searches of 3,173,464 cycles, where every
second window is skipped, and the ``collision`` testbench run shows it on
the RTL for a window that closes during a long search. The worst case is,
however, far above the throughput goal of 2,100,000 cycles, which holds
only while rounds carry few records, and the last rounds then lose about
799 samples of channel A and 889 of channel B instead of 167 and 205.

Scheduler
~~~~~~~~~

The scheduler keeps the slot grid, closes windows, latches the search
configuration at each close and runs the rounds. It starts each pass with
the first sample index, the sample count and the hypotheses of its lanes,
starts the post-processor and the canceller, counts lost samples and
raises the window-done event. It also measures SLOT_CYCLES.

A window closes in the cycle after SAMPLE_COUNT reaches the window's start
plus 1,536, that is once its last sample is written. The scheduler compares
the window against its own registered copy of the sample count and allows
for a sample written in the current cycle. This needs the count to advance
by at most one a cycle, which holds because the snapshot counts a sample
only after both channels have written it.

Message FIFO, registers and AXI slave
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The post-processor starts a message only if the FIFO has eight free
words, so messages are always whole. The FIFO controller keeps the oldest
word in an output register, so that a FIFO_DATA read is answered without a
macro access, and refills that register after each pop. A push ranks
above the refill read. A clear during a message discards the rest of it.

The registers live in the core domain. The AXI slave passes each access to
them with a request that it holds until the core side acknowledges it, so
neither side needs to know the phase of the other. The registers that the
other domain reads are the request, direction, address, data and strobe
registers of the slave and the ready, acknowledge, read-data and interrupt
registers of the register block. They, and all logic of the slave and the
register block that feeds them, are cleared synchronously by a timed copy
of their domain's reset. That copy asserts two edges of its clock after
the reset synchronizer's output and releases with it, so these registers
change only on timed edges. A read is acknowledged two cycles after it
samples its register, so that a status value which a core reset clears
at the sampling edge is never returned. The AXI output registers still
clear as soon as ``s_axi_aresetn`` falls, and an access that the slave
took before that is carried out. While the core is in reset the slave
holds every READY low.

MBIST and TAP
~~~~~~~~~~~~~

The MBIST sequencer runs March C- through the macros' BIST ports and owns
``bist_active``, which selects the BIST ports and holds every functional
enable and arbiter grant low. Each memory wrapper has a collar that
registers the operation beside its macro, compares read data from the
capture register and keeps a sticky fail bit. The TAP starts a run and
reads the result as the interface chapter specifies.

Window timing
-------------

AIS slots are 26.667 ms long, 256 bits at 9,600 bit/s and 1,333 1/3
channel samples, and follow UTC on both channels (ITU-R M.1371, Annex 2).
A burst starts with 8 bits of ramp-up and 24 bits of training, so the start
flag begins at bit 32, sample 166.7 after the burst's slot start. The start
flag, 168 data bits, 16 CRC bits, the end flag and up to 4 stuffed bits end
at bit 236, sample 1,229.2. From the payload's orbit the propagation delay
is between 100 samples (2.0 ms) and 471.6 samples (9.43 ms, at the
horizon).

A window of 1,536 samples starting P samples after the slot start must hold
the message and the few samples around it that the lane needs to decode it.
The matched filter's ten taps and the differential metric take the last
bits of the end flag from samples after them, and the flag search needs the
level of one bit ahead of the start flag's six ones. The lane decides the
level of a pass's first symbol without a differential product of its own,
so the flag search takes no data bit from it. A start flag whose leading
zero lies one symbol before the pass then shows only four ones, and one
whose leading zero is the first symbol shows five. Until the search meets
its first zero, four or five ones before a zero therefore make a flag as
well as six. Such a start flag, and one whose leading zero is the second
symbol, is found whatever level the first symbol was given. In the bit-exact model, with the reset grid's two
timing phases and a burst 33 dB above the input noise, a full-length
message decodes only if its end flag ends at least 3.75 samples before the
end of the window. Its start flag may begin
up to 1.0 sample before the window's first sample. Both figures depend only
on where the flags fall against the pass's first sample, so they hold for
messages of every length. The window therefore holds every message from
orbit if:

* the earliest message (delay 100) starts at 266.7, so P <= 267.7
* the latest message (delay 471.6, four stuffed bits) ends at 1,700.8, so
  P + 1,536 >= 1,704.6 and P >= 169

WINDOW_PHASE must therefore lie from 169 to 267. The ``delays`` testbench
run confirms the lower end on the RTL with two such messages in a window at
phase 169, one ending 4.2 samples before its end, which decodes, and one
ending 3.2 samples before it, which is lost. WINDOW_PHASE resets to 218,
the middle of the range, so a grid placed after a core reset holds every
message from orbit without a WINDOW_PHASE write (design review, C12). The
``window_reset`` testbench run decodes two messages with four stuffed bits
at delays of 470 and 471 samples at the reset phase. Release 1.2 resets
WINDOW_PHASE to 165, 4 samples below the range, at which a message with
four stuffed bits is lost beyond a delay of 468.1 samples.

Software places the grid, so the margin left in the range is its to use.
Its slot reference is only as good as its own time reference. The
channelizer's prototype filter delays the signal by 47.5 input samples, so
channel sample n carries the input of sample 4 n - 44.5, and a slot start
at input sample i belongs at channel sample (i + 44.5) / 4, 11.1 samples
after i / 4. The grid counts samples of the payload's sample clock, so an
error of e ppm in that clock moves the windows against UTC by 1.33 e x
10^-3 samples a slot until SLOT_REF is written again. The reset phase of
218 leaves 49 samples (0.98 ms) either way for the reference's error and
the drift. Any other phase P leaves P - 169 samples for bursts that arrive
late against the grid and 267 - P for bursts that arrive early.

Both channels close together because the same slot grid applies to
both (design review, R1). Successive windows overlap by 1,536 - 1,333.3 =
202.7 samples, and no message lies whole in two windows.

The block learns the grid from software. SAMPLE_COUNT counts channel
samples from the core reset, and software writes into SLOT_REF the sample
index of a slot start that it derives from its own time reference. Slot k
starts at SLOT_REF + floor(4000 k / 3). No window opens after a core reset
until SLOT_REF is written.

Rounds and channel alternation
------------------------------

Rounds alternate between the channels: A1, B1, A2, B2 and so on. The
canceller estimates and subtracts the bursts of one channel's round while
the lanes search the other channel, so no round ever reads a snapshot that
is being cancelled (design review, R3), and the canceller and the lane
broadcast never use the same banks at once. A channel's next round waits
until its cancellation has ended. A round that decodes nothing new ends
that channel's search, because its next round would see the same
snapshot, unless FORCE_ROUNDS asks for every round. The other channel then
runs its rounds alone, each after its own cancellation. The search of a
window ends when both channels have ended. The cancellation after a
channel's last round is not run.

Only new messages count as progress. A burst that found no free record in
one round is recorded when the next round decodes it again, but that
round reports nothing new if it decodes nothing else new. The round then
ends the channel's search, and the burst's record is never cancelled
unless FORCE_ROUNDS is 1.

Throughput
----------

A pass runs LANES hypotheses over the window at one sample every 8 cycles,
so it takes 1,536 x 8 = 12,288 cycles. A round of 32 hypotheses takes
ceil(32 / LANES) passes.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 42

   * - LANES
     - Passes a round
     - Cycles a round
     - Sixteen rounds (full load)
   * - 3
     - 11
     - 135,168
     - 2,162,688
   * - 4
     - 8
     - 98,304
     - 1,572,864
   * - 5
     - 7
     - 86,016
     - 1,376,256

A slot lasts 1,333 1/3 x 2,300 = 3,066,667 cycles, so the full load with
four lanes uses 51% of it. The gaps between rounds come from the
post-processing of each round's last pass and from any cancellation that
outlasts the other channel's round. The throughput goal bounds the cycles
from the input sample that closes both windows to the window-done
interrupt, with every round forced, at 2,100,000 cycles, the load that
three lanes were expected to take. The table's 2,162,688 cycles for three
lanes count passes that read the whole window. With three lanes the
workload ends in about 2,018,500 cycles, within the goal, only because
the passes of its last rounds skip about 366 and 411 samples of channels
A and B (LOST), where four lanes skip 167 and 205. Three lanes thus meet
the cycle count only by losing about twice the samples.

Ring depth
----------

A ring of 2,048 samples holds the 1,536-sample window and 512 more, so a
window's oldest sample is overwritten 512 samples after the window closes.
At the real rate a channel sample arrives every 4 x 575 = 2,300 cycles,
which gives 512 x 2,300 = 1,177,600 cycles. The full load of 1,572,864
cycles runs past that point in its last four rounds. Round A7 starts at
12 x 98,304 = 1,179,648 cycles, just after it. No schedule inside a
2,048-sample ring avoids the loss (design review, R2).

Each pass therefore starts at the later of the window's first sample and
the oldest sample that the ring will still hold at the end of the pass.
That sample is SAMPLE_COUNT - 1,998 at the start of the pass, because at
the shortest input spacing of 64 cycles 48 channel samples can arrive
during a 12,288-cycle pass, and two more can wait in the write buffer. The
last pass of round B8 starts at about 15 x 98,304 + 7 x 12,288 = 1,560,576
cycles after the close, when about 678 samples have arrived, and so skips
about 205 samples of channel B (167 of channel A, whose last pass starts
one round earlier). The LOST register reports the count for each channel.
This is a limit of the ring depth. The last rounds can miss only messages
that start in the skipped samples, those with delays below about 205
samples, and the earlier rounds have searched the whole window for them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 18 28

   * - Clock
     - Functional
     - Shift
     - Capture, MBIST
     - Tree
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns (25 MHz)
     - 8.695 ns
     - Core tree, every core register and macro clock pin.
   * - ``s_axi_aclk``
     - 17.39 ns, edge-aligned with ``clk``
     - 40 ns, in phase with ``clk``
     - 17.39 ns
     - AXI tree, the AXI4-Lite slave and the ``irq`` register.
   * - ``jtag_tck``
     - 50 ns (20 MHz), asynchronous
     - 50 ns
     - 50 ns
     - TCK tree, the TAP only.

The SDC clock names equal the port names. ``clk`` and ``s_axi_aclk`` are
related (``s_axi_aclk`` is ``clk`` divided by two outside the block, with
rising edges aligned), so paths between them are timed as synchronous and
need no synchronizer. The AXI tree has a delay at its root so that its
insertion at the crossing registers is within 0.15 ns of the core tree's
mean. Crossings from the TCK domain go through two-flop synchronizers or
are qualified by a synchronized done flag.

The requirements put the 25 MHz shift clock on the core pin. The tester
also drives ``s_axi_aclk`` in phase with it during shift, so the AXI flops
shift on their own tree, keep their functional half rate in capture, and
no clock multiplexer sits on a functional clock path.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Reset
     - Domain
     - Behaviour
   * - ``rst_n``
     - core
     - Asserted asynchronously, released through a two-flop synchronizer
       on ``clk``. The register block takes a timed copy that asserts
       through two more flops.
   * - ``s_axi_aresetn``
     - AXI
     - The same on ``s_axi_aclk``. The AXI output registers clear at
       once, and the rest of the slave takes the timed copy.
   * - ``jtag_trst_n``
     - TAP
     - Asynchronous, also reached by five TCK cycles with TMS high.

Each reset acts alone, and the interface chapter gives what each does and
when each port takes its first transfer after it. ``rst_n`` and
``s_axi_aresetn`` must stay low for at least two cycles of their clock
and high for at least four between pulses, so that the timed copy
follows every pulse. In scan mode every reset synchronizer is bypassed
so that the tester controls the resets.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - all three at functional rates
     - ``scan_mode`` 0, ``scan_en`` 0, ``bist_active`` 0
   * - ``shift``
     - ``clk`` and ``s_axi_aclk`` at 40 ns, ``jtag_tck`` at 50 ns
     - ``scan_mode`` 1. ``scan_en`` is timed with a 16 ns input delay.
   * - ``capture``
     - functional rates
     - ``scan_mode`` 1, ``scan_en`` 0
   * - ``mbist``
     - functional rates
     - ``scan_mode`` 0, ``scan_en`` 0, ``bist_active`` 1
   * - ``tap``
     - functional rates
     - ``scan_mode`` 0, ``scan_en`` 0. ``bist_active`` is left free, so
       the switch between functional and BIST use is timed.

``bist_active`` is the register output of the MBIST sequencer, and the
case analysis is set there rather than on the macros' A_BIST_EN pins,
which have no timing arc to hold. Each mode has its own SDC, arranged by
clock and interface, and every mode creates all three clocks so that no
register is left without a clock.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Interface
     - Side
     - Budget
   * - ``clk``, ``rst_n``
     - north, west corner
     -
   * - sample input
     - west, mid-height
     - input 3.5 ns
   * - AXI4-Lite
     - north, west of the macro row
     - 9.5 ns both ways
   * - ``irq``
     - north, west of the macro row
     - output 4.3 ns
   * - JTAG
     - south, east of the delay line
     - 25 ns both ways. ``jtag_tdo`` is timed from the falling edge of
       TCK.
   * - scan
     - south, east of the delay line
     - 16 ns both ways. In shift mode every functional port is held to
       16 ns.

Budgets are set against the mean clock arrival at the registers, with a
minimum of 0. ``scan_out`` is gated by ``scan_en`` and is constant outside
shift. Because an AXI input arrives 9.5 ns into a 17.39 ns period and an
output must leave 9.5 ns before its end, no path may run combinationally
from an AXI input to an AXI output, and every READY is a register.

Timing plan
-----------

The read path from a snapshot bank binds. A clock-to-output of 6.5 ns with
the 5% derate is 6.83 ns, which with 0.26 ns of uncertainty leaves 1.61 ns
of the 8.695 ns period. After the local skew about 1.2 ns remain for the
wire and the setup of the capture register, which is why that register has
no logic before it and is placed beside the macro. The read data then fans
out from the capture registers to every lane across the die in a cycle of
its own.

The macros' inputs need up to 0.92 ns of hold at the slow corner, against
about 0.3 ns of register clock-to-output. The macros are clocked with their
registers, without pre-skew, and about 990 timed macro input pins get one
delay cell each, about 16,000 um2 or 2.3% of the cell area. All hold
buffers together stay under 8% of the cell area.

The block is flat: one netlist, timed as a whole in every mode and corner
by sign-off. No part of it is hardened on its own or has timing views of
its own, so no hierarchical timing script exists; the block's own views
for the chip are written by ``make handoff``, one mode and corner a session.

Floorplan
---------

The core is a rectangle about 1.3 to 1 wide sized for 52% utilization,
counting cells and macros. The planned areas give:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Placed cells, scan included
     - about 712,000 um2
   * - Macros (nine 512x32, two 512x16, one 256x32)
     - 857,600 um2
   * - Core area at 52%, (712,000 + 857,600) / 0.52
     - about 3.02 mm2
   * - Width, sqrt(3.02 mm2 x 1.3)
     - about 1,980 um
   * - Height, sqrt(3.02 mm2 / 1.3)
     - about 1,520 um

These figures come from the plan's estimates. At RTL freeze the outline was
recomputed from the synthesized netlist of the frozen RTL:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity, frozen netlist
     - Value
   * - Standard cells, synthesis buffers left out (the flow removes them)
     - 726,576 um2
   * - Growth of 6,342 registers to scan flip-flops
     - 92,055 um2
   * - Macros
     - 857,586 um2
   * - Core area at 52%, 1,676,218 um2 / 0.52
     - 3,223,496 um2
   * - Core, on the site and row grid
     - 2,047.20 x 1,576.26 um, 1.299 to 1, 51.9%
   * - Die, with a 30.24 um margin on each side
     - 2,107.68 x 1,636.74 um, 3.450 mm2

The die area of 3.450 mm2 is the block's outline from RTL freeze on, and
the floorplan stage keeps it whatever the netlist. The changes made after
freeze (the pipelined canceller read issue, the scheduler's registered
sample count and the timed reset of the AXI crossing) add 457 registers,
so the same core holds 1,716,625 um2 at 53.2% utilization.

.. code-block:: text

       north: clk, rst_n, s_axi_*, irq (northwest corner, x < 150 um)
       +------+-----------+---------+---------+-------------+-------------+
       | AXI  | msg FIFO  | surv 0  | surv 1  | snapshot A0 | snapshot A1 |
       | clk  |  (all pins face south)        |             |             |
       | pins +-----------+---------+---------+- A channel: A banks only --+
       |                                      | snapshot A2 | snapshot A3 |
       | AXI slave, regs    post-processor    +-------------+-------------+
       |                    scheduler                                     |
       | sample             lanes 0 to 3        canceller, snapshot       |
       | port   channelizer                     broadcast and arbiters    |
       | (west)                               +-------------+-------------+
       |                                      | snapshot B0 | snapshot B1 |
       |          MBIST sequencer, TAP        +- B channel: B banks only --+
       +-------------+                        | snapshot B2 | snapshot B3 |
       | delay line  |                        |             |             |
       +-------------+------------------------+-------------+-------------+
       south: jtag_*, scan_* (between the delay line and the B banks)

The macros stand against the north, east and south edges with their pins
facing the logic, so that the standard cells form one region, open from the
west edge to the east edge between the two snapshot blocks, and no unit has
to reach across a macro row. The arrangement follows the data flow:

* Snapshot read data goes from eight banks to every lane. The banks of a
  channel form a 2 x 2 block against the east edge, A in the north and B in
  the south, and the lanes sit mid-die between the two blocks, about as far
  from the A channel as from the B channel.
* The canceller's read-subtract-write takes at most 4 cycles. Each bank's
  capture registers, collar, input registers and the write-back
  subtraction that reads only that bank sit in the channel between its
  block's rows, beside the bank's pins, and the canceller sits at the west
  mouth of the channels, between them.
* The sample port is on the west edge and the delay line in the southwest
  corner, facing north, so that the channelizer between them has no macro
  row to cross and feeds both snapshot channels from the west.
* AXI, the message FIFO and the interrupt are in the north. The FIFO is the
  west end of the north macro row, beside the AXI corner, and the AXI and
  clock pins take the corner west of the row.
* The survivor buffers stand in the north row between the FIFO and the A
  block, with the lanes below them that write them and the post-processor
  below the FIFO that reads them.

Every macro has its pins on its bottom edge, so its orientation sets the
side they face:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Macros
     - Orientation
     - Pins face
   * - North row: FIFO, survivor buffers 0 and 1, snapshot A0 and A1
     - R0
     - south, the logic and the A channel
   * - Snapshot A2 and A3
     - MX
     - north, the A channel
   * - Snapshot B0 and B1
     - R0
     - south, the B channel
   * - Snapshot B2 and B3
     - MX
     - north, the B channel
   * - Delay line, southwest corner
     - MX
     - north, the channelizer

The channels are 141 um high, with 26 rows between the halos. A soft
placement blockage over each channel keeps the global placer out of it.
After global placement a script finds each macro's collar cells, the
registers on its input pins, the gates whose every load is the macro (the
gates of the functional enables, which synthesis names after no unit) and
the registers whose every load is already the macro's (the memory, write
and read enables), and moves them beside the macro's pins, which for a
snapshot bank is inside its channel. The placement check fails when any
register of a bank's arbiter lies outside its block's channel, between the
macro rows and within the halos at the channel's ends. The capture
registers then take sites beside the read-data pins, and detailed
placement legalizes the rest. After the clock stage each channel holds
about 1,200 cells of 30,000 um2, a third of its 92,000 um2 of rows (record
of the floorplan with one logic region). The write-back
subtraction and the address and data multiplexers stay at the mouth of the
channel, where global placement puts them. Moved into the channel as each
bank's exclusive fan-in cone, they would fill it to about 60% and lengthen
the paths from the canceller's shared model registers to every bank.

The unit map from placement gives, for each unit and each macro row, its
registers below and above the row within the row's width, and every unit
has them on one side.

Macros are placed by script from the data flow, on the placement grid,
with halos of at least 20 um and soft blockages over the channels.
No standard-cell row beside a macro is shorter than a few cells. Pins are
placed by script on the sides in the port budget table. Signals route on
Metal1 to Metal5, and TopMetal2 belongs to the chip.

Power grid
----------

The grid uses Metal1 rails, Metal5 horizontal stripes (also over every
macro, to reach their Metal4 supply pins) and TopMetal1 vertical stripes
with a TopMetal1 ring. TopMetal2 is not used. Supply enters at six
TopMetal1 pins for each of VDD and VSS, three on the north edge and three
on the south, which are also the feed points for the IR analysis.
VDDARRAY of every macro joins VDD.

The static IR limit is 24 mV (2% of 1.2 V) per rail at 1.25 times
full-load power. Drop is proportional to current, so the limit at full load
is 24 / 1.25 = 19.2 mV, 1.6% of the supply, and sign-off applies that bar
to the power of the testbench's sustained workload. Full load is the
interval of that workload in which the canceller writes while every lane
searches, and it is estimated at 40 mW, about 33 mA per rail. The block is
flat, so its whole share of the chip's IR budget applies at this one
level, measured from its own TopMetal1 pins.

An MBIST run draws 47.6 uW/MHz per macro at the typical corner. Twelve
macros at 115 MHz would draw about 66 mW, above the full load the grid is
sized for, while a group of six draws about 33 mW.

Clock structure
---------------

The clock enters at the northwest corner, beside the payload's clock
source. A buffered trunk of sg13g2_buf_16 stages about 500 um apart, on
Metal4 and Metal5, runs from the pin down the corner below the north macro
row and then straight to the root. The root sits at the centroid of the
core clock's registers as global placement leaves them, not at the die's
middle, so that the tree below it reaches its farthest cluster in the least
time. The trunk takes at most 1.0 ns at the slow corner. A tree with
clusters of at most eight sinks (the Liberty fanout limit) covers the die
from the root in at most 1.8 ns. Insertion is thus at most 2.8 ns, or
2.94 ns with the 5% late derate, against the 3.0 ns limit, which is checked
with the derate applied. Skew stays within 0.6 ns per domain over
registers and macro clock pins.

Six sg13g2_slgcp clock gates, each behind the ``clock_gate`` wrapper, stop
the clock of most of the datapath while it has no work. Each lane's gate is
open from the start of a pass until its last symbol decision has left,
the canceller's while it is busy and for four cycles after, and the
channelizer's while it is computing and for three cycles after, which
cover the multiplier and carry tail after an abort by ``rx_enable``. Behind them sit 3,930 of the 6,342
registers: 548 in each lane, 1,437 in the canceller and 301 in the
channelizer's accumulators. The gates' test enable is ``scan_en``, so every
register shifts and captures as if ungated in the test modes, and the
functional enable still decides in capture. Each gate's output net gets a
tree of its own, and the gate's clock pin then moves to the level of the
core tree at which its registers' mean arrival comes closest to the
ungated registers' mean at both corners.

The tree is built and balanced on the placement estimate, which does not
see the detours that clock nets make round the macros. The clock stage
therefore routes the whole design globally, with the clock nets on Metal4
and Metal5, and reads every clock pin at both corners on the routed nets.
Each register that arrives outside a window at the slow corner moves,
together with the highest tree buffer above it whose registers all fit
into the window, to a tree net nearby that belongs to the same clock gate
or to the ungated tree, has room under the fanout limit and brings the
branch into the window. A late leaf buffer with no such net is sized up.
The aims are 2.85 ns of insertion and 0.50 ns of skew for ``clk``, both
with the 5% late derate as the clock check measures them, which leave room
for the difference between the global route and extraction, and the window
lies 0.03 ns inside them. The rounds go on while they gain. Rerouting a
round's nets also moves other clock nets, so a round can lose, and such a
round is taken back and ends the step with the best tree. The step stops
with an error when the tree ends worse than it began or still gains after
twelve rounds. The AXI root's delay then follows the core tree's mean on
the route. Hold is repaired after this step, on the balanced tree.

Each snapshot channel's registers (about 300, the banks' capture,
input and collar registers) hang on a feed of their own, an sg13g2_buf_16
at the channel's west mouth, and the tree builder builds their tree below
it inside the channel. Hung on the core tree, they were the latest sinks on
the global route, up to 0.5 ns after the die's mean for bank A3, since a
branch cannot enter a channel across its banks and detours to the mouth.
The feed is balanced against the ungated registers like a clock gate.

A clock gate or channel feed that lies more than 300 um from the tree
buffer that drives it gets an sg13g2_buf_16 of its own beside that buffer,
so that each long branch is a net of two pins. Shared by several gates over
2.7 mm, one such net read 0.07 ns to the channel feeds on the placement
estimate and 0.35 ns once routed, which made the feeds' registers the
latest sinks after routing. The clock stage then trims the tree on its own
global route, after the balance rounds and before the AXI root and the
repairs, with the ECO stage's trim rounds at an aim of 0.45 ns (below the
routed aim, since extraction reads the late branches later than the stage's
route), so that hold is repaired on the trimmed tree. The aim is 0.60 ns of
skew at slow on the routed and extracted tree before any trim in the ECO
stage.

The routed tree still differs from the global route. Run signoff-8's
extracted tree read 0.803 ns of skew at slow. Its earliest sinks were the
channelizer accumulators' gated tree (1.95 to 2.13 ns) and its latest were
lane 2's (2.64 to 2.75 ns), while the rest lay between 2.07 and 2.58 ns.
The ECO stage therefore trims the skew on its own extraction of the routed
database before it repairs anything. It measures each ``clk`` sink's late
arrival at slow as the clock check does, and it keeps the latest sink as
it is. Every sink that arrives more than 0.50 ns before the latest one
gets one sg13g2_buf_1 per round, placed in front of a single input. That
input is the highest tree cell above the sink whose sinks are all within
0.05 ns of that bound and all stay 0.02 ns clear of the latest sink, or
else the sink's own clock pin. A round that does not make the skew
smaller is taken back, and at most ten rounds run. On run signoff-8's
routed database, three rounds brought 22 buffers (nine in front of tree
cells, the accumulators' clock gate among them, and thirteen in front of
single clock pins). On the stage's estimate, the skew went from 0.801 to
0.489 ns and the latest sink stayed at 2.730 ns. Once the change was
routed, the stage's next extraction read 0.509 ns of skew and 2.727 ns of
insertion, with setup at +0.087 ns and hold at +0.031 ns (record of the
clock skew trim). The repairs that follow in the same session mend the
hold and setup that the delays move: the delays left 100 hold misses,
which 21 hold buffers mended. In run signoff-11 the trim put 72 buffers
in three rounds in the stage's first repair and one in its second, and the
sign-off's extraction read ``clk`` at 2.808 ns of insertion and 0.503 ns of
skew at slow, and 1.171 and 0.199 ns at fast. The
round counts as clean only with the skew within 0.55 ns on the next
extraction, and the stage trims to 0.05 ns under that. When its last round
is not clean, the stage fails and names the misses. In release 1.4 (run
signoff-14) the routed and extracted tree read 0.571 ns of skew before any
trim at eight threads and 0.556 ns at six, and the trim brought both to
0.49 ns with 14 and 4 buffers.

The ECO stage's setup repair sizes cells up to 0.25 ns of setup at slow,
and its hold repair keeps the same margin. It goes on to a further round
while setup is under 0.20 ns. Without the margin, the hold repair put two
delay cells on the traceback's address into survivor memory 1, which then
set the block's setup at +0.098 ns.

The AXI tree is small and sits in the northwest. Its root delay matches
the core tree as stated under Clocks and resets. The TCK tree serves only
the TAP in the southwest.

Spare cells
-----------

Spare cells allow a change of logic in metal alone once the base layers
are made. They stand in groups on a regular grid over the logic region,
which is the rows less the macros with their halos and the placement
blockages, found by query from the database. The hook that places the
capture registers and stitches the chains after global placement places
them last, so no chain takes them. Each group holds the cells below in one
row, with a free site beside every cell and at both ends.

.. list-table::
   :header-rows: 1
   :widths: 30 10 16 44

   * - Cell
     - Count
     - Area (um2)
     - Inputs
   * - sg13g2_inv_1
     - 4
     - 21.8
     - tie-low
   * - sg13g2_nand2_1
     - 2
     - 14.5
     - tie-high
   * - sg13g2_nor2_1
     - 2
     - 14.5
     - tie-high
   * - sg13g2_mux2_1
     - 1
     - 18.1
     - tie-low
   * - sg13g2_buf_2
     - 1
     - 9.1
     - tie-low
   * - sg13g2_sdfrbpq_1
     - 1
     - 63.5
     - a tie-low of its own on D, SCD, SCE, CLK and RESET_B
   * - sg13g2_tielo, sg13g2_tiehi
     - 2, 1
     - 21.8
     -
   * - Group
     - 14
     - 163.3
     -

Every output is left unconnected. No tie cell drives more than eight
pins, the Liberty fanout limit. The combinational cells and their tie
cells are dont_touch, so repair leaves them alone. The register and its
tie cell are not, because the tree builder stops on a dont_touch
register. Its clock pin is tied low, so the tree builder sees no sink
there. It is stitched into no chain, and with SCE and RESET_B low it
holds 0.

The groups take 1% of the standard-cell area at global placement. With
880,289 um2 of cells there, the target is 54 groups. The pitch of the
square grid is searched until the number of grid points inside the logic
region comes closest to the target. On the present floorplan that gives
56 groups on a pitch of 180.5 um, 9,145 um2 or 1.04% (run signoff-8). The
clock tree, repair and hold buffers add to the other cells later, so at the
end of run signoff-8 the spares are 0.87% of its 1,048,680 um2 of cells.
The groups are fixed where the hook places them, and detailed placement
legalizes the rest of the logic around them.

While the detailed router runs, in the route stage and in each route of
the ECO stage, each group keeps other nets off its pins: Metal2 is kept
out along the one track over each spare output's largest shape, as wide as
a wire of the track, and Metal3 over the group's whole extent. The
keep-outs are obstructions in the database only while the router runs,
so the routed database carries none. A later change in metal then reaches
every output through its Metal2 track, runs on Metal3 inside the group,
and comes down to an input where the tie net's wire was, with every other
net held as it is. The tie nets leave the row on Metal2 for the Metal3
tracks beside it. ``make check-spare-access`` routes a net from every
spare output to the next cell of its group on Metal1 to Metal3, past every
other net held as special wires.

The mix covers three changes, each of them within one or two
neighbouring groups:

* A register's reset value. A register with an asynchronous reset is an
  sg13g2_sdfrbpq, which resets to 0. A register that resets to 1 is such
  a flop holding the inverted bit, with the inversions absorbed into the
  logic around it. Either value changes with two spare inverters, one
  into D and one between Q and the bit's loads, so that the flop holds
  the inverted bit. The next cell of the chain keeps its SCD on Q, so the
  chains and the tester description keep their order. A register with a
  synchronous reset holds its reset value in its data logic, which is a
  gate change.
* A gate in a decode. NAND2 and NOR2 with the inverters give any AND or
  OR term of two inputs in either polarity. The MUX2 with the group's tie
  cells gives AND and OR of two inputs, also with one of them inverted,
  and an exclusive OR with one inverter.
* An added register. The spare register takes D from the new logic, or
  from the MUX2 as a hold multiplexer (A0 from Q, S the enable), CLK from
  a clock-tree leaf net near the group with fewer than eight loads,
  RESET_B from the domain's reset tree and SCE from ``scan_en``. Its SCD
  and Q are spliced between two neighbouring cells of a chain, so the
  block stays full scan. That chain is then one cell longer, still within
  2% of the others, and the tester description is written again from the
  database. The buffer drives a long new net or isolates the new load.

Release 1.3 uses spare cells for the first time, to change the reset value
of WINDOW_PHASE from 165 to 218 (design review, C12). The register has a
synchronous reset, so each of the seven bits that change takes a spare
gate between its data logic and its D pin. Bits 0, 2 and 5, which now
reset to 0, each take a MUX2, with the reset on S, the old data on A1 and
A0 left on its tie-low, or a NAND2 followed by an inverter. Bits 1, 3, 4
and 6, which now reset to 1, each take an inverter on the old data and a
NAND2 with the reset. The reset is the timed core reset
(``scan_mode ? rst_n : (stage2 | hold2)``), taken from one leaf of its
buffer tree through one spare inverter or buffer that drives the seven
gates, so the leaf gains one load and stays within the fanout limit. The
13 cells come from groups 38, 48, 49 and 50 next to the register unit, and
52 groups are left whole. No cell is added, removed, resized or moved,
and the new nets are routed on Metal1 to Metal3 (run record of
signoff-12).

The flow's constraint check counts a register whose clock pin a tie cell
holds as a spare and not as an unclocked register. The chain checks leave
spare registers out of the registers that must be on a chain, and fail on
a spare found on one.

Test
----

Scan
~~~~

Full scan uses sg13g2_sdfrbpq flops and sg13g2_slgcp clock gates whose SCE
pin is driven by ``scan_en``. Eight chains are stitched by placement after
global placement and balanced to within 2% of each other by construction.
AXI-domain flops form contiguous segments, and an sg13g2_dllrq lockup
latch sits wherever a chain passes between the core and AXI domains,
absorbing the skew between the two trees. The TAP and its TCK-domain
registers are off the chains, and no chain ends on the first stage of a
synchronizer.

Consecutive flops of a chain on distant branches of the tree become hold
paths in shift, so the chain order is checked against the built tree and
shift hold is repaired with the rest. ``scan_out`` is driven low until the
chains are stitched.

Memory BIST
~~~~~~~~~~~

The sequencer runs March C-, {(w0); up(r0, w1); up(r1, w0); down(r0, w1);
down(r1, w0); (r0)}, which is 10 operations a word at one operation a
cycle. It tests the macros in two groups of six, snapshot A0 to A3, B0 and
B1 first, then B2, B3, the FIFO, both survivor buffers and the delay line.
Each group takes 512 x 10 = 5,120 cycles for its largest macros and 10
guard cycles around them, and the run ends two cycles after the second
group (interface, MBIST control and status), under the 20,000-cycle
limit. Two groups keep the macros' draw
within the functional full load.

``bist_active`` holds every functional enable and arbiter grant low from
two cycles before A_BIST_EN rises until two cycles after it falls, and
A_BIST_MEN is low in the cycles around each change, as the macro datasheet
requires. A run is accepted only while the receiver is disabled and idle,
and the end of a run clears the FIFO and the window state, including the
slot reference. The MBIST run is simulated through the TAP on the final
netlist, once as it is and once with one macro's model given a stuck bit,
to show that its fail bit rises.

TAP
~~~

The TAP starts a run through a synchronized request and reads done and
the twelve fail bits. It sees the core reset through a synchronizer on
TCK, and while the core is in reset its MBIST control register ignores
updates and reports the reset. A core reset clears a pending request. A
TAP reset stops a running MBIST through the synchronized request and
returns the macros to functional use. A testbench run reads IDCODE, BYPASS
and the MBIST status with ``clk`` stopped.

Verification
------------

The specification and a bit-exact Python model come before the RTL. The
model turns a list of bursts (MMSI, payload, Doppler, timing, amplitude,
channel) into 200 ksps input samples with noise and gives the messages
that the block must report. A committed script generates its cases into
``tests/cases/``. Every hypothesis count, round count and Doppler
grid is a register, with 32 hypotheses and eight rounds after reset, so
short runs can search less.

The self-checking testbench is written from the interface chapter by
someone other than the RTL's author and has the runs listed in the design
review table. The workload run fills both windows with overlapping bursts,
keeps capture running at the real rate, forces all eight rounds on both
channels and prints ``FIGURE slot_cycles``. Sign-off takes its power from
the part of that run in which the canceller writes while every lane
searches. The canceller's writes are not seen at the ports, so the run
prints ``FIGURE full_load_from_ns`` and ``FIGURE full_load_to_ns`` from the
model's schedule of its first cancellation, counted from the closing sample
that the run presented, and fails if SLOT_CYCLES departs from that
schedule. Goals in the sign-off configuration keep the power window inside
this interval.

Eight decoded bursts in one round of one window do not occur in real
traffic, so the ``record_store`` run builds them from streams of short
frames. One transmission carries several HDLC frames with one-byte
payloads, each separated from the next by a single flag, and every frame
decodes as a burst of its own. Channel A carries a stream of nine frames
at -3,300 Hz and one of two frames at +3,300 Hz, 6.6 kHz apart, and
channel B a stream of nine at +3,300 Hz. The first round of each channel
thus fills the record store, and the frames beyond eight are reported
without a record. A single frame of channel A in the next slot checks that
the late cancellation, which runs while the ring already holds samples of
the next window, leaves that frame intact.
