Interface
=========

Eigg-AISRX takes complex baseband samples from the payload DDC on its
sample port, searches both AIS channels for bursts and writes every decoded
message into a FIFO that software reads over AXI4-Lite. This chapter
specifies what is seen at the ports and in the registers. A testbench that
follows it needs no knowledge of the internal units, which are described in
the specification chapter.

The block has three clock domains. The core domain runs on ``clk``
(115 MHz) and holds every register of the register map. The AXI domain runs
on ``s_axi_aclk`` (57.5 MHz, made outside the block by dividing ``clk`` by
two, with rising edges aligned) and holds only the AXI4-Lite slave and the
``irq`` register. The TAP domain runs on ``jtag_tck`` (20 MHz, asynchronous
to the others).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 14 53

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 115 MHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - A new input sample is on ``smp_i`` and ``smp_q`` in this cycle.
   * - ``smp_i``
     - in
     - 16
     - ``clk``
     - In-phase sample, two's complement.
   * - ``smp_q``
     - in
     - 16
     - ``clk``
     - Quadrature sample, two's complement.
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by two, rising edges aligned with ``clk``.
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - AXI reset, active low.
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``s_axi_aclk``
     - Write address valid.
   * - ``s_axi_awready``
     - out
     - 1
     - ``s_axi_aclk``
     - Write address ready.
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``s_axi_aclk``
     - Write byte address. Bits 1:0 are ignored.
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``s_axi_aclk``
     - Write data valid.
   * - ``s_axi_wready``
     - out
     - 1
     - ``s_axi_aclk``
     - Write data ready.
   * - ``s_axi_wdata``
     - in
     - 32
     - ``s_axi_aclk``
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``s_axi_aclk``
     - Byte strobes. Bit k enables bits 8k+7 to 8k of the write.
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``s_axi_aclk``
     - Write response valid.
   * - ``s_axi_bready``
     - in
     - 1
     - ``s_axi_aclk``
     - Write response ready.
   * - ``s_axi_bresp``
     - out
     - 2
     - ``s_axi_aclk``
     - Write response, always OKAY (0).
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``s_axi_aclk``
     - Read address valid.
   * - ``s_axi_arready``
     - out
     - 1
     - ``s_axi_aclk``
     - Read address ready.
   * - ``s_axi_araddr``
     - in
     - 12
     - ``s_axi_aclk``
     - Read byte address. Bits 1:0 are ignored.
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``s_axi_aclk``
     - Read data valid.
   * - ``s_axi_rready``
     - in
     - 1
     - ``s_axi_aclk``
     - Read data ready.
   * - ``s_axi_rdata``
     - out
     - 32
     - ``s_axi_aclk``
     - Read data, meaningful only while ``s_axi_rvalid`` is high.
   * - ``s_axi_rresp``
     - out
     - 2
     - ``s_axi_aclk``
     - Read response, always OKAY (0).
   * - ``irq``
     - out
     - 1
     - ``s_axi_aclk``
     - Interrupt, active high, driven by a register on ``s_axi_aclk``.
   * - ``jtag_tck``
     - in
     - 1
     -
     - Test clock, 20 MHz at most.
   * - ``jtag_tms``
     - in
     - 1
     - ``jtag_tck``
     - Test mode select, sampled on the rising edge.
   * - ``jtag_tdi``
     - in
     - 1
     - ``jtag_tck``
     - Test data in, sampled on the rising edge.
   * - ``jtag_tdo``
     - out
     - 1
     - ``jtag_tck``
     - Test data out, changes on the falling edge.
   * - ``jtag_trst_n``
     - in
     - 1
     - async
     - TAP reset, active low.
   * - ``scan_mode``
     - in
     - 1
     - static
     - High for scan test. Bypasses the reset synchronizers. Low in
       functional use.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable. Low in functional use.
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - Scan chain outputs, low while ``scan_en`` is low.

In functional use ``scan_mode`` and ``scan_en`` are tied low. The scan
ports are described in the test section of the specification.

Sample input
------------

An input sample is taken at every rising edge of ``clk`` at which
``smp_valid`` is high, the core is out of reset and the receiver is enabled
(CTRL.ENABLE is 1 and no MBIST run is active). Otherwise ``smp_valid`` is
ignored. The nominal rate is 200 ksps, one sample in 575 cycles on average,
centred on 162.000 MHz.

Two valid cycles must be at least 64 cycles apart, which is the shortest
spacing that the channelizer accepts. A testbench can use it to fill a
window quickly and may keep it during a search. Passes then skip the
samples that the ring has overwritten (see Lost samples). Samples closer
than 64 cycles are not guaranteed to be processed, and the channel
samples computed from them are undefined. The block reports no error for
them.

The channelizer groups accepted input samples in fours, counting from the
first sample after the receiver is enabled. After the fourth sample of a
group it writes the next channel sample of channel A (161.975 MHz) and of
channel B (162.025 MHz) into the snapshot rings, at most 300 cycles later.
Both channels share the channel sample index, which counts at 50 ksps from
0 after the core reset, is 32 bits wide and wraps. Each time the receiver
is enabled the filter starts again from an empty history, as after reset,
and the index goes on from where it stopped.

Register map
------------

Registers are 32 bits wide at word-aligned byte addresses. Reads of
addresses that are not listed return 0 and writes to them are ignored.
Writes to read-only registers and read-only fields are ignored, and
unused bits read 0. Every response is OKAY. A write changes only the bytes
whose ``s_axi_wstrb`` bit is high.

.. list-table::
   :header-rows: 1
   :widths: 9 17 9 13 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4149_5352
     - Constant (ASCII "AISR").
   * - 0x004
     - CTRL
     - RW
     - 0
     - Receiver control.
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0408
     - Receiver and FIFO state. The reset value shown is for four lanes.
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - Interrupt events.
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - Interrupt enables, same bits as IRQ_STATUS.
   * - 0x014
     - SAMPLE_COUNT
     - RO
     - 0
     - Index of the next channel sample to be written.
   * - 0x018
     - SLOT_REF
     - RW
     - 0
     - Channel sample index of a slot start.
   * - 0x01C
     - WINDOW_PHASE
     - RW
     - 218
     - Bits 10:0, window start after the slot start, in channel samples.
       Release 1.2 resets it to 165.
   * - 0x020
     - SEARCH_CFG
     - RW
     - 0x0008_0120
     - Hypothesis and round counts.
   * - 0x024
     - DOPP_START
     - RW
     - 0x0000_EE73
     - Bits 15:0, signed NCO word of Doppler index 0 (-4,493).
   * - 0x028
     - DOPP_STEP
     - RW
     - 599
     - Bits 15:0, NCO word step between Doppler indices.
   * - 0x02C
     - LOST
     - RO
     - 0
     - Bits 15:0, samples lost on channel A in the last window. Bits 31:16,
       the same for channel B.
   * - 0x030
     - FIFO_LEVEL
     - RO
     - 0
     - Bits 9:0, words that can be read from the FIFO (0 to 512).
   * - 0x034
     - FIFO_THRESHOLD
     - RW
     - 8
     - Bits 9:0, level at which IRQ_STATUS.FIFO_THRESHOLD is set.
   * - 0x038
     - DROPPED
     - RO
     - 0
     - Bits 15:0, messages dropped because the FIFO had no room,
       saturating at 65,535. Cleared only by the core reset.
   * - 0x03C
     - SLOT_CYCLES
     - RO
     - 0
     - Cycles of ``clk`` from the close of the last searched window to its
       window-done event.
   * - 0x040
     - FIFO_DATA
     - RO
     - 0
     - Oldest FIFO word. A read removes it. Reads 0 when the FIFO is
       empty, and then removes nothing.
   * - 0x044
     - SKIPPED
     - RO
     - 0
     - Bits 15:0, windows not searched because the previous search was
       still running, saturating at 65,535. Cleared only by the core reset.

CTRL
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Field
     - Function
   * - 0
     - ENABLE
     - 1 runs the receiver. 0 stops the sample port at once and ends a
       running search (see Search). A group whose channel sample is not
       yet written is dropped, and SAMPLE_COUNT does not count it.
       Writing 1 while it is 1 changes nothing.
   * - 1
     - FORCE_ROUNDS
     - 1 runs every round on both channels even when a round finds nothing
       new.
   * - 2
     - FIFO_CLEAR
     - Writing 1 empties the FIFO. Reads 0.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Field
     - Function
   * - 0
     - SEARCHING
     - A window is being searched, from its close until its window-done
       event or until a stopped search has ended.
   * - 1
     - SLOT_VALID
     - SLOT_REF has been written since the last core reset or MBIST run.
   * - 2
     - MBIST_ACTIVE
     - An MBIST run holds the memories.
   * - 3
     - FIFO_EMPTY
     - FIFO_LEVEL is 0.
   * - 4
     - FIFO_FULL
     - FIFO_LEVEL is 512.
   * - 11:8
     - LANES
     - Number of hypothesis lanes, the design's LANES parameter (4 as
       planned).

IRQ_STATUS and IRQ_ENABLE
~~~~~~~~~~~~~~~~~~~~~~~~~

An event sets its IRQ_STATUS bit whatever IRQ_ENABLE holds. Writing 1 to
an IRQ_STATUS bit clears it, and writing 0 leaves it unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Field
     - Set when
   * - 0
     - WINDOW_DONE
     - The search of a window has ended on both channels and all its
       messages are in the FIFO.
   * - 1
     - FIFO_THRESHOLD
     - FIFO_LEVEL is nonzero and at least FIFO_THRESHOLD, in every cycle
       in which this holds. A clear while the condition still holds
       therefore has no lasting effect.
   * - 2
     - FIFO_OVERFLOW
     - A message is dropped because the FIFO has no room for it.
   * - 3
     - LOST_SAMPLES
     - A window ends with a nonzero count in LOST, or a window is skipped
       (see SKIPPED).

SEARCH_CFG
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Bits
     - Field
     - Reset
     - Function
   * - 6:0
     - HYP_COUNT
     - 32
     - Hypotheses per round, 0 to 127.
   * - 10:8
     - N_PHASE_LOG2
     - 1
     - Base-2 logarithm of the number of timing phases, 0 to 3. Values 4
       to 7 are reserved.
   * - 19:16
     - ROUNDS
     - 8
     - Rounds per channel and window, 0 to 8. Values 9 to 15 read back as
       written and act as 8.

Configuration taken at window close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SEARCH_CFG, DOPP_START, DOPP_STEP and CTRL.FORCE_ROUNDS are taken when a
window closes and hold for its whole search. A write to them during a
search applies from the next window. WINDOW_PHASE is taken when SLOT_REF
is written, and every window of the grid that this write starts keeps
that phase. A WINDOW_PHASE write alone moves no window until SLOT_REF is
written again, so software writes WINDOW_PHASE first (design review,
C12).

Slot grid and windows
---------------------

AIS divides each minute of UTC into 2,250 slots of 26.667 ms, which is
1,333 1/3 channel samples (ITU-R M.1371, Annex 2). Both channels use the
same slot grid. The block counts channel samples in SAMPLE_COUNT and
learns the grid from software, which writes into SLOT_REF the channel
sample index at which a slot starts. Slot k (k = 0, 1, 2 and so on) starts
at S(k), and its window holds the 1,536 channel samples from
S(k) + WINDOW_PHASE to S(k) + WINDOW_PHASE + 1,535 on both channels::

    S(k) = SLOT_REF + floor(4000 * k / 3)

All index arithmetic is modulo 2^32. A window closes within four cycles
after channel sample S(k) + WINDOW_PHASE + 1,535 of both channels has been
written, and its search starts then.

After a core reset no window is searched until SLOT_REF is written, and
the same holds after an MBIST run. A SLOT_REF write restarts the grid
with slot 0 at SLOT_REF. The block then steps from slot to slot, four
cycles a slot, past every window whose last sample has already been
written. It closes none of them, so they raise no event and neither
SKIPPED nor LOST_SAMPLES counts them. The first window searched after the
write is therefore the first that closes after it, and a reference in the
past is allowed.

The block takes a window's last sample as written when SAMPLE_COUNT less
the window's start, modulo 2^32, lies from 1,536 to 2^31 - 1. A window
that starts 2^31 or more samples before SAMPLE_COUNT is therefore taken as
lying in the future, and no window is searched until SAMPLE_COUNT reaches
it, up to 2^31 samples (11.9 hours) later. A reference may thus lie up to
about 2^31 samples before or after SAMPLE_COUNT, and software normally
writes the start of the current or the next slot.

A window that closes before SAMPLE_COUNT has reached 1,536 after a core
reset starts before index 0, so its first indices lie just below 2^32. Such
a window closes when its last sample is written, like any other. Every pass
reads it whole, because the oldest sample that the ring still holds lies
further back, and LOST stays 0. The ring words of the indices below 0 hold
what was written before the core reset, or the memories' content at power-
up, so the window's messages are undefined. The canceller takes those
indices as lying below its safe index (see below) and writes none of them.

SAMPLE_COUNT wraps from 2^32 - 1 to 0 after 2^32 channel samples, 23.9
hours at 50 ksps. The ring addresses follow the index modulo 2,048, which
divides 2^32, and the window close, the pass start and the time stamps all
count modulo 2^32, so windows and messages carry on across the wrap. Only
the canceller sees it. Its safe index is SAMPLE_COUNT - 2,047 once
SAMPLE_COUNT has reached 2,047, and 0 below that, so for the 2,047 samples
after the wrap it is 0 and the canceller takes every index whose low 16
bits are 32,768 or more as lying below it. A record whose span lies before
the wrap and whose cancellation runs in those samples is then skipped in
whole or in part, and its burst stays in the snapshot, where it can hide a
weaker burst from that window's later rounds. No sample is corrupted and
no message is reported falsely. The wrap cannot be reached in a
simulation, since it takes at least 2^32 x 256 cycles, and no testbench
run covers it.

A SLOT_REF write that moves the grid by d samples takes effect at once,
so software writes it well away from a window close. Moved back and
written less than d samples before a close, it passes over that window,
and that slot is not searched, with no event or count. Moved forward
and written less than d samples after a close, it places the same slot's
window again d samples later. If that slot's search is still running,
SKIPPED counts the window and LOST_SAMPLES is set although the slot was
searched.

Software sets ENABLE before it writes SLOT_REF, because a window whose
position was computed while the receiver was disabled is not searched. A
SLOT_REF write while the receiver is disabled is taken and sets
SLOT_VALID, but the first window that it places is passed over. The grid
counts channel samples, which stop while the receiver is disabled, so
software also writes SLOT_REF again whenever it sets ENABLE.

SAMPLE_COUNT keeps its value through an MBIST run and does not advance
during it, since no input sample is taken. The run overwrites the snapshot
rings, so a window that includes indices written before the run gives
undefined messages. A SLOT_REF write during the run sets SLOT_VALID, but
the end of the run clears SLOT_VALID and stops the grid, so the write has
no effect. Software writes SLOT_REF after the run has ended.

WINDOW_PHASE must lie from 169 to 267 for the window to hold every
message from orbit together with the samples around it that the lanes need
to decode it. It resets to 218, the middle of the range, which leaves the
largest margin, 49 samples either way, for the error of the slot reference
(design review, C12). After a core reset software can therefore place the
grid without writing WINDOW_PHASE. In release 1.2 the reset value lies 4
samples below the range, and a message with four stuffed bits is lost
there beyond a delay of 468.1 samples. SLOT_REF names the channel sample
that carries the slot start after the channelizer's delay, which is
(i + 44.5) / 4 for a slot start at input sample i. The specification
derives the range and the margins.

A window that closes while the previous window is still being searched is
not searched. It raises no WINDOW_DONE and leaves SEARCHING, LOST and
SLOT_CYCLES unchanged, SKIPPED counts it and LOST_SAMPLES is set. The
closest window closes are 1,333 samples or 3,065,900 cycles apart. At the
real input rate with four lanes and every round forced, a search with
eight full-length messages in every round of both channels takes at most
2,898,998 cycles and fits. A search with eight of the largest records in
every round takes up to 3,116,199 cycles and does not, so in that case
every second window is skipped. The specification derives both.

Hypothesis grid
---------------

A round searches hypotheses h = 0 to HYP_COUNT - 1. Each hypothesis pairs
a Doppler index d with a timing phase p::

    d            = h >> N_PHASE_LOG2
    p            = h & (2**N_PHASE_LOG2 - 1)
    NCO word     = (DOPP_START + d * DOPP_STEP) mod 2**16
    timing phase = p * 2**(16 - N_PHASE_LOG2)

The NCO word is the signed Doppler offset in cycles per channel sample
times 2^16, so one unit is 0.763 Hz at 50 ksps. The timing phase is the
symbol-timing offset in symbols times 2^16. After reset the grid has
sixteen Doppler offsets and two timing phases:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Doppler index
     - Hypotheses
     - NCO word
     - Offset (Hz)
   * - 0
     - 0 and 1
     - -4,493
     - -3,427.9
   * - 1
     - 2 and 3
     - -3,894
     - -2,970.9
   * - 2
     - 4 and 5
     - -3,295
     - -2,513.9
   * - 3
     - 6 and 7
     - -2,696
     - -2,056.9
   * - 4
     - 8 and 9
     - -2,097
     - -1,599.9
   * - 5
     - 10 and 11
     - -1,498
     - -1,142.9
   * - 6
     - 12 and 13
     - -899
     - -685.9
   * - 7
     - 14 and 15
     - -300
     - -228.9
   * - 8
     - 16 and 17
     - 299
     - 228.1
   * - 9
     - 18 and 19
     - 898
     - 685.1
   * - 10
     - 20 and 21
     - 1,497
     - 1,142.1
   * - 11
     - 22 and 23
     - 2,096
     - 1,599.1
   * - 12
     - 24 and 25
     - 2,695
     - 2,056.1
   * - 13
     - 26 and 27
     - 3,294
     - 2,513.1
   * - 14
     - 28 and 29
     - 3,893
     - 2,970.1
   * - 15
     - 30 and 31
     - 4,492
     - 3,427.1

The grid step is 457.0 Hz, so no burst within about 3.66 kHz of the channel
centre is more than about 229 Hz from a grid point. Bursts from near the
horizon can reach about 3,735 Hz (design review, C13), up to 308 Hz from
the outermost grid point, and are decoded only as far as the differential
metric tolerates that offset. The lanes use
differential branch metrics and decode such bursts. Timing phases are 0
and 1/2 of a symbol. Sixteen Doppler steps with two timing phases serve
better than eight with four, because the expected differential products of
alternating on-air bits lie only 15 degrees apart, so a residual offset of
460 Hz (17 degrees a symbol) raised the bit error rate about tenfold at
10 dB Eb/N0 in the lane model, while half a symbol of timing error cost
less.

Search
------

When a window closes, the block runs up to ROUNDS rounds on each channel
in the order A1, B1, A2, B2 and so on. A round searches every hypothesis of
the grid over the channel's window, reports each new message in the FIFO
and cancels the bursts it decoded from that channel's snapshot before the
channel's next round. A round that reports no new message ends the
search of its channel unless FORCE_ROUNDS is 1. The other channel goes on
alone. The window-done event is raised when both channels have ended.
With HYP_COUNT or ROUNDS at 0 a window is reported done without a search.
LOST then reads 0.

A message is new if no message with the same CRC and a time stamp within
16 samples of it has been reported from the same window and channel. The
block remembers the first 16 messages of each channel and window, so each
of these is reported once per window. A message found after 16 others of
its channel in the same window is reported each time a hypothesis or a
round decodes it.

SLOT_CYCLES is loaded at the window-done event with the number of ``clk``
cycles from the window's close. With four lanes and every round forced, a
window's search at the workload's load takes at most 2,100,000 cycles, and
one with eight of the largest records in every round takes up to 3,116,199
cycles.

Clearing ENABLE during a search starts no further pass or cancellation.
SEARCHING falls once the running pass, its decoding and any running
cancellation have ended. Messages decoded until then are in the FIFO. No
WINDOW_DONE is raised, and LOST and SLOT_CYCLES keep their values.

Lost samples
~~~~~~~~~~~~

The snapshot rings hold 2,048 samples per channel, so a window's first
sample is overwritten 512 channel samples after the window closes. Each
pass of a round over the window starts at the later of the window's first
sample and the oldest sample that the ring will still hold at the end of
the pass, which is SAMPLE_COUNT - 1,998 taken when the pass starts. The
margin of 50 samples covers the 48 channel samples that can arrive during
a 12,288-cycle pass at the shortest input spacing, and the buffered
writes. No lane ever reads an overwritten sample, and the canceller leaves
such samples alone.

At the window-done event LOST is loaded, for each channel, with the number
of window samples that the channel's last pass skipped (0 if it read the
whole window). LOST_SAMPLES is set if either count is nonzero. If the ring
has already overwritten the rest of the window when a pass is due, the
search of both channels ends, and each channel that was still searching
reports 1,536. At the real input rate with four lanes and every round
forced, the last round of channel B loses about 205 samples and channel
A about 167. This is a limit of the ring depth.

Message FIFO
------------

Each decoded message occupies eight consecutive FIFO words. The FIFO holds
512 words, or 64 messages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Content
   * - 0
     - Bit 31, channel (0 for A, 1 for B). Bits 30:24, hypothesis index h.
       Bits 23:16, payload length in bits (8 to 168). Bits 15:0, the
       hypothesis NCO word.
   * - 1
     - Time stamp, the channel sample index nearest to the start of the
       first bit of the start flag, as the lane's symbol timing places
       it. It lies within 3.1 samples of the flag's true start, and
       before the window's first sample when the flag begins there.
   * - 2 to 7
     - Payload. The first payload bit is in bit 31 of word 2, the next in
       bit 30 and so on. Bits beyond the payload length are 0.

The payload is the bit sequence between the start and end flags after
destuffing and without the 16 CRC bits, in the order sent on air (ITU-R
M.1371, Annex 2). AIS sends each byte least significant bit first, and
software reorders the bytes' bits. A frame is reported only if its CRC is
good and its payload is a whole number of bytes from 8 to 168 bits. The
hypothesis of a message found at several hypotheses is the first one that
decoded it, in the order of rounds, and within a round of increasing h.

Messages are written in the order in which they are decoded. A message is
admitted only if the FIFO has room for all eight words. Otherwise it is
dropped, DROPPED is incremented and FIFO_OVERFLOW is set. Each word is
counted in FIFO_LEVEL and can be read from the cycle after it is written.
Because messages are whole and the FIFO starts empty, software that reads
eight words whenever FIFO_LEVEL is at least 8 always reads whole messages.
A FIFO_DATA read waits, before it is answered, until the word is in the
FIFO's output register.

FIFO_CLEAR empties the FIFO. The remaining words of a message being
written at that time are discarded, so the FIFO never holds part of a
message.

The FIFO memory is tested by MBIST, so its contents are undefined while
an MBIST run is active, and the end of the run empties the FIFO.

Interrupt
---------

``irq`` is high while any IRQ_STATUS bit with its IRQ_ENABLE bit set is 1.
It is a register on ``s_axi_aclk`` that samples a registered copy of the
core's status, so it follows a change of the status two or three ``clk``
cycles later, at a rising edge of ``s_axi_aclk``. It is low while the AXI
domain is in reset, and it falls at the latest at the third rising edge
of ``s_axi_aclk`` after ``rst_n`` falls.

AXI4-Lite access
----------------

The slave follows the AXI4-Lite protocol (AMBA AXI and ACE Protocol
Specification, part B) and serves one access at a time. Its READY outputs
are registers. When it is idle it samples the VALID inputs at each rising
edge of ``s_axi_aclk``:

* If ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high at the edge, it
  takes the write. ``s_axi_awready`` and ``s_axi_wready`` are high in the
  cycle that begins at that edge, for that cycle only, and both handshakes
  complete at the next edge.
* Otherwise, if ``s_axi_arvalid`` is high at the edge, it takes the read in
  the same way with ``s_axi_arready``.

A write address without write data, or write data without an address,
waits and does not block a read. When a write and a read are presented in
the same cycle the write is served first, so a read of the same register
returns the value written.

The response (``s_axi_bvalid`` or ``s_axi_rvalid``) rises at the handshake
edge at the earliest and at most eight cycles after it, and stays high
until ``s_axi_bready`` or ``s_axi_rready`` is high. When the response
handshake completes at edge R, the slave samples the VALID inputs again
from edge R + 1, so the next READY can be high at the earliest in the cycle
that begins at edge R + 1. The write takes effect in the core, and a read
samples its register, between the handshake and the response.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - AXI write and read presented in the same cycle, to any addresses
     - The write is served first and the read follows. The read sees the
       written value.
   * - FIFO_DATA read (pop) and a message word written (push) in the same
       cycle
     - Both are carried out. The push has the FIFO memory in that cycle and
       the pop is served from the output register. The pop returns the
       oldest word, never the word being pushed.
   * - FIFO_DATA read while the output register is being refilled
     - The read is answered once the word is there, within the response
       time above.
   * - FIFO_CLEAR and a message being written
     - The FIFO is emptied and the rest of that message is discarded.
   * - IRQ_STATUS clear and a new event of the same bit in the same cycle
     - The event wins and the bit stays 1.
   * - SLOT_REF write and a window close in the same cycle
     - The window closes and is searched. The new reference applies to the
       windows after it.
   * - SEARCH_CFG, DOPP_START, DOPP_STEP or FORCE_ROUNDS written during a
       search
     - The running search keeps the values taken at its window close.
   * - Window close during the search of the previous window
     - The new window is not searched. SKIPPED counts it and LOST_SAMPLES
       is set.
   * - Register access while the core is in reset
     - Every READY is held low until the core reset ends. The access is
       taken afterwards (see Resets).
   * - Access waiting for the core when the core reset begins
     - The access is answered OKAY without waiting for the reset to end.
       A write has no lasting effect, since the reset clears every
       register, and a read returns 0. A read that has already sampled
       its register returns that value or 0.
   * - MBIST requested while CTRL.ENABLE or STATUS.SEARCHING is 1
     - The run is refused. MBIST_STATUS shows REFUSED 1 and BUSY 0, DONE
       and the fail bits keep the result of the previous run,
       STATUS.MBIST_ACTIVE stays 0, and traffic goes on unaffected.
   * - MBIST requested while the core is in reset
     - The request is ignored. MBIST_CTRL keeps START at 0 and
       MBIST_STATUS shows CORE_IN_RESET 1.
   * - ENABLE written to 1 during an MBIST run
     - The value is stored. The receiver stays idle until the run ends.
   * - Sample on ``smp_valid`` while the core is in reset or the receiver
       is disabled
     - The sample is ignored.

Inside the block the same rule holds for shared memories. Each snapshot
bank serves one access a cycle in the order canceller write, channelizer
write, canceller read, lane broadcast. The delay-line memory serves the
channelizer before the burst-record store, and the FIFO memory serves a
push before the read that refills the FIFO's output register.

Resets
------

Each of the three resets acts on its own domain only. Each is asserted
asynchronously. ``rst_n`` and ``s_axi_aresetn`` are released through a
two-flop synchronizer on their own clock. If edge 0 is the first rising
edge of that clock at which the pin is high, the logic behind it changes
state from edge 2 on. The registers that pass an access between the two
domains, and the logic that feeds them, see the assertion two edges of
their clock later than the rest of the domain. Each of these two resets
must stay low for at least two cycles of its clock, and high for at least
four between pulses. ``jtag_trst_n`` is asynchronous in both directions,
as IEEE Std 1149.1 requires. In scan mode the synchronizers are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Effect
     - First transfer after the reset ends
   * - ``rst_n`` (core)
     - Every register of the map returns to its reset value, so ENABLE is
       0, SLOT_VALID is 0, SAMPLE_COUNT is 0 and the FIFO is empty. A
       search or an MBIST run stops. The sample port ignores
       ``smp_valid``. Every AXI READY is low from the third rising edge
       of ``s_axi_aclk`` after ``rst_n`` falls, and ``irq`` falls by then.
       The TAP keeps working, reports CORE_IN_RESET and ignores MBIST_CTRL
       updates.
     - Let edge 0 be the first rising edge of ``clk`` at which ``rst_n``
       is high. An AXI access that is waiting gets READY in the
       ``s_axi_aclk`` cycle that begins at the first ``s_axi_aclk`` edge at
       or after ``clk`` edge 3, and its handshake completes at the end of
       that cycle. The sample port accepts a sample from edge 2 once the
       receiver is enabled.
   * - ``s_axi_aresetn`` (AXI)
     - The slave returns to idle with every READY, ``s_axi_bvalid``,
       ``s_axi_rvalid`` and ``irq`` low at once, and a pending response is
       lost. An access that the slave took before the reset, by raising
       its READY, is still carried out in the core, also when the reset
       ends the READY cycle. One that it had not taken is not. A FIFO_DATA
       word popped by a taken read is lost. The core keeps receiving,
       decoding and filling the FIFO, and every register keeps its value.
     - Let edge 0 be the first rising edge of ``s_axi_aclk`` at which
       ``s_axi_aresetn`` is high. READY can be high in the cycle that
       begins at edge 2, and the first handshake completes at edge 3.
       ``irq`` shows the pending enabled events from edge 2.
   * - ``jtag_trst_n`` (TAP)
     - The TAP enters Test-Logic-Reset with IDCODE selected and START
       cleared. A running MBIST run is stopped and the memories return to
       functional use. The core and AXI domains are otherwise unaffected.
       Five rising edges of ``jtag_tck`` with ``jtag_tms`` high have the
       same effect.
     - The first rising edge of ``jtag_tck`` after ``jtag_trst_n`` rises
       is acted on. With ``jtag_tms`` low it moves the TAP to
       Run-Test/Idle.

If ``rst_n`` falls while an AXI READY is high, or in the two cycles of
``s_axi_aclk`` before the slave samples a VALID, the access may still be
taken. It is then answered OKAY as an access waiting for the core,
without effect.

After the core reset the sample port stays closed until CTRL.ENABLE is
written to 1. A sample presented after the response of that write is
accepted, and one presented before its handshake is ignored. For a sample
presented in between, either outcome is allowed.

JTAG test access port
---------------------

The TAP follows IEEE Std 1149.1 with a 4-bit instruction register. The
instruction register captures 0b0001 in Capture-IR. Test-Logic-Reset
selects IDCODE. ``jtag_tdo`` is driven at all times, shifts the selected
register's least significant bit first, and is 0 outside the Shift-DR and
Shift-IR states. The block has no boundary-scan register.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Instruction
     - Code
     - DR length
     - Data register
   * - IDCODE
     - 0x1
     - 32
     - Captures 0x0A15_C001.
   * - MBIST_CTRL
     - 0x8
     - 1
     - START. Captures its current value. Update-DR loads the shifted bit
       unless the TAP sees the core in reset.
   * - MBIST_STATUS
     - 0x9
     - 16
     - Captures the MBIST status. Update-DR has no effect.
   * - BYPASS
     - 0xF
     - 1
     - Captures 0. Every other code also selects BYPASS.

The IDCODE value has version 0x0 in bits 31:28, part number 0xA15C in bits
27:12, manufacturer 0x000 in bits 11:1 and a 1 in bit 0. The manufacturer
field is a placeholder that the chip integrator sets to its own JEDEC code.

IDCODE, BYPASS and MBIST_STATUS can be read with ``clk`` stopped.
MBIST_STATUS then shows the values that the core last presented.

MBIST control and status
~~~~~~~~~~~~~~~~~~~~~~~~

A run is requested by writing 1 to START through MBIST_CTRL. The core sees
START through a synchronizer and acts on its rising edge. It refuses the
run if CTRL.ENABLE or STATUS.SEARCHING is 1, and then sets REFUSED and
leaves DONE and the fail bits as they were. Otherwise it clears REFUSED,
DONE and the fail bits, sets BUSY and STATUS.MBIST_ACTIVE, and runs
March C- on all twelve memories in two groups of six. The run takes 10,262
cycles of ``clk`` from the edge on which BUSY rises to the edge on which
BUSY falls and DONE rises. The TAP
clears START once the core has served the request, after the run has
ended or been refused, so the next run needs only a new write of 1.

Writing START to 0 during a run, or a TAP reset, stops the run. BUSY then
falls and DONE stays 0. The end of every run, whether complete or stopped,
empties the FIFO and clears SLOT_VALID, and the memories hold zeros after
a complete run that passed.

The TAP clears START while it sees the core in reset, and a START that is
still 1 when a core reset ends starts no run. A core reset clears DONE,
BUSY, REFUSED and the fail bits, since they are core registers.

MBIST_STATUS fields cross into the TAP domain through two-flop
synchronizers and lag the core by up to three cycles of ``jtag_tck``. The
fail bits are taken together with DONE and held while the TAP's copy of
DONE is 1, so a capture shows DONE with the run's fail bits or DONE at 0,
also when a core reset clears them. They read 0 while DONE is 0.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bit
     - Field
     - Meaning
   * - 0
     - DONE
     - The last accepted run completed and its fail bits are valid.
   * - 1
     - BUSY
     - A run is active.
   * - 2
     - REFUSED
     - The last request was refused because the receiver was enabled or
       searching.
   * - 3
     - CORE_IN_RESET
     - The core is in reset.
   * - 4 + m
     - FAIL[m]
     - Memory m failed March C-.

.. list-table::
   :header-rows: 1
   :widths: 12 28 12 48

   * - m
     - Memory
     - Group
     - Macro
   * - 0 to 3
     - snapshot A0 to A3
     - 0
     - RM_IHPSG13_1P_512x32_c2_bm_bist
   * - 4, 5
     - snapshot B0, B1
     - 0
     - RM_IHPSG13_1P_512x32_c2_bm_bist
   * - 6, 7
     - snapshot B2, B3
     - 1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
   * - 8
     - message FIFO
     - 1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
   * - 9, 10
     - survivor 0, survivor 1
     - 1
     - RM_IHPSG13_1P_512x16_c2_bm_bist
   * - 11
     - delay line
     - 1
     - RM_IHPSG13_1P_256x32_c2_bm_bist
