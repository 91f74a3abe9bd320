Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan and who worked concrete cases through it. Each
fault below was shown with its failing case, and the plan was fixed before
the RTL was written. The figures are hand calculations from the kit's
views. A second review then worked bursts through the plan's signal
processing and slot handling. Its five cases held for the plan and are
listed as S1 to S5 with the way the design handles them. S7 was found by
the testbench.

Test runs are named by their testbench argument. Assertions run in every
testbench run. Runs named by a make target (``make review-c2`` and the like)
use the review bench, outside CI. It runs the cases of ``tests/review``
through the ports like the testbench, and it also reads the canceller's
estimates, write-backs and cycles of each record inside the block and holds
them to the bit-exact model's. The run record of the review cases has their
logs and figures.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Channel B closed its window half a slot after channel A. Both
       channels follow the same UTC slot grid, so B's window held whole
       messages only for delays of 716 to 1,190 samples, far beyond the
       100 to 472 samples seen from orbit, and B would decode nothing.
     - serious
     - Both channels close together at a phase against the slot grid set
       by software, 165 to 267 samples, with 165 after reset.
     - ``+test=delays``, with bursts at the shortest and longest delays on
       both channels in one slot.
   * - R2
     - Sixteen rounds with both windows closed together take 1,572,864
       cycles, longer than the 1,177,600 cycles after which the ring starts
       to overwrite the window. No schedule inside a 2,048-sample ring
       avoids it.
     - serious
     - Each pass starts at the oldest sample that stays safe, no lane
       reads an overwritten sample, LOST counts the skipped samples, and
       a round that finds nothing new ends its channel's search. About 205
       samples are lost in the last round at full load, a stated limit.
     - RTL assertion in the snapshot that no broadcast reads an
       overwritten sample, active in every run. ``+test=workload`` checks
       LOST against the model.
   * - R3
     - With one subtract pointer per channel the lanes could read samples
       of a burst still waiting for cancellation when a later burst was
       cancelled first.
     - serious
     - Rounds alternate between the channels and the canceller works only
       on the channel that the lanes are not searching. A channel's next
       round waits for its cancellation.
     - ``+test=collision``, with bursts decoded out of start order. RTL
       assertion in the scheduler that no broadcast starts on a channel
       whose cancellation is pending, shown to fire by a planted fault.
   * - R4
     - A channelizer write ranked above the canceller pushed the
       canceller's write to edge t + 4, past the 4-cycle
       read-subtract-write, about once a workload run.
     - serious
     - Bank order is canceller write, channelizer write (two-entry
       buffer), canceller read, lane broadcast.
     - RTL assertion in the snapshot that every read-subtract-write ends
       within 4 cycles, in ``+test=collision`` and ``+test=workload`` with
       channelizer writes during cancellation.
   * - R5
     - Most of the workload's activity came from rounds without
       cancellation writes, so the IR check would rest on less than full
       load.
     - minor
     - Sign-off power is taken from the interval in which the canceller
       writes while every lane searches.
     - Sign-off power and IR over that interval of ``+test=workload``.
   * - R6
     - The tap mode stopped ``clk`` and ``s_axi_aclk`` by case analysis,
       which left every core register without a clock in that mode.
     - serious
     - Every mode creates all three clocks. Operation with only TCK
       running is shown in simulation.
     - Sign-off timing in the tap mode. ``+test=tap_noclk`` reads IDCODE,
       BYPASS and the MBIST status with ``clk`` stopped.
   * - R7
     - MBIST could raise A_BIST_EN during a lane prefetch or canceller
       write, which the macro datasheet forbids, and left the FIFO
       counting overwritten words.
     - serious
     - ``bist_active`` holds enables and grants low from two cycles before
       to two cycles after each A_BIST_EN change, a run is accepted only
       with the receiver disabled and idle, and the end of a run empties the
       FIFO.
     - RTL assertion of the datasheet rule in every memory wrapper, shown
       to fire by a planted fault. ``+test=mbist`` requests a run in
       mid-traffic.
   * - R8
     - ``scan_en`` was held by case analysis in every mode, so the net that
       reaches every scan flop, clock gate and memory-enable gate was never
       timed.
     - serious
     - The shift mode holds only ``scan_mode`` and gives ``scan_en`` a
       16 ns input delay against the 40 ns shift clock.
     - Sign-off timing in the shift mode.
   * - R9
     - The TAP could set the MBIST start during a core reset, and March C-
       then began as soon as the reset ended.
     - serious
     - The TAP sees the core reset through a synchronizer, ignores MBIST
       control updates and reports the reset. A start left set across a
       core reset starts no run.
     - ``+test=mbist`` (start during a core reset) and ``+test=resets``
       (core reset alone during a run).
   * - R10
     - Case analysis on the macros' A_BIST_EN pins matched no timing arc,
       so the mbist mode timed the same paths as func.
     - minor
     - Case analysis is set on the sequencer's ``bist_active`` register
       output.
     - Sign-off exceptions and timing in the mbist mode.
   * - R11
     - March C- on all twelve macros at once draws about 66 mW in the
       macros, above the functional full load that the grid is sized for.
     - serious
     - Two groups of six, about 10,300 cycles in all, under 20,000.
     - The project's MBIST netlist simulation (cycle count) and its power
       estimate of the run against full load.
   * - R12
     - Clocking the macros 0.3 ns early inside the 0.6 ns skew limit left
       0.3 ns for a register spread of about 0.35 ns, to save about
       1,800 um2 of hold cells.
     - serious
     - No pre-skew. About 990 macro input pins get one delay cell each,
       about 2.3% of the cell area.
     - The project's skew and hold-buffer scripts.
   * - R13
     - The shift clock is on the core pin, but the AXI segments of the
       chains need ``s_axi_aclk`` to toggle as well.
     - serious
     - None in the RTL. The tester drives ``s_axi_aclk`` in phase with
       ``clk`` at 25 MHz during shift, lockup latches absorb the skew
       between the trees, and the tester description states it.
     - The project's scan shift simulation with both clocks driven.
       Sign-off timing in the shift and capture modes.
   * - R14
     - A 1.2 ns trunk and a 1.8 ns tree reached the 3.0 ns insertion limit
       before the 5% late derate, 3.15 ns derated.
     - minor
     - Trunk at most 1.0 ns, tree at most 1.8 ns, 2.94 ns derated, and the
       limit is checked with the derate.
     - The project's insertion script with the derate applied.
   * - R15
     - An AXI reset just before a ``clk`` edge cleared the request,
       address and data flops inside the core's capture window, so a
       half-cleared address could write a wrong register. A core reset
       did the same to the acknowledge and read data. Neither timing nor
       the crossing check covers these reset arcs. The second review
       found that the synchronous clear of these flops still came from
       the synchronizer output, which asserts asynchronously, and that the
       logic feeding them was cleared asynchronously, so a reset in the
       setup window of the edge that loads them still left them half
       cleared.
     - minor
     - A timed copy of each reset, which asserts through two more flops
       and releases with the synchronizer, clears the registers that the
       other domain reads and all logic of the AXI slave and the register
       block that feeds them, so they change only at edges. The AXI output
       registers still clear at once. A read is acknowledged two cycles
       after it samples its register, so a status value that a core reset
       clears at that edge is never returned. The slave keeps the kind of
       each taken access for its response.
     - ``+test=resets`` asserts each reset alone in the cycle of a register
       access. ``+test=reset_offsets`` asserts each reset alone at 78
       offsets across a write and across a read, at every quarter
       ``clk`` period and 0.1 ns either side of each ``clk`` edge, and
       reads back every writable register after each. Bench assertion
       that no register changes except by a completed access, and RTL
       assertion that the timed reset never changes in the half cycle
       before an edge. A zero-delay simulation cannot show a half-cleared
       register itself.
   * - R16
     - The sizing rule would pick five lanes if four synthesize at the
       planned 29,000 cells, or three if four exceed about 32,700.
     - minor
     - None. The requirements accept three to five lanes and a lane serves
       the function. The throughput goal needs four or more, and five is
       taken only if it is nearer the planned size.
     - Cell count at the first synthesis, recorded in the run records.
       ``+test=workload`` measures the throughput.
   * - S1
     - A lane cannot follow the carrier phase left by the Doppler grid. A
       burst 116 Hz from the nearest grid point turns 2.5 times over its
       21.2 ms, and coherent four-state metrics then make bit errors.
     - held for the plan
     - The lanes use differential branch metrics, which see at most 17
       degrees of rotation a symbol at half the grid step.
     - ``+test=off_grid``, with bursts midway between Doppler hypotheses.
       ``+test=single``, with one burst on each channel.
   * - S2
     - One complex amplitude per burst cancels almost nothing when the
       Doppler is off the grid. In the bit-exact model a burst 116 Hz from
       its recorded Doppler loses 0.25% of its power.
     - held for the plan
     - The canceller measures the residual Doppler and corrects the
       regeneration before it estimates the amplitude.
     - ``+test=collision``, with off-grid bursts where the weaker one is
       decoded only after cancellation.
   * - S3
     - Late cancellation corrupts new samples of the next window. Round B7
       ends 598 samples after the close, so old training is subtracted
       from new samples, and a channelizer write between a read and its
       write is lost.
     - held for the plan
     - The canceller skips every sample below ``safe_index``, which counts
       buffered channelizer writes.
     - ``+test=record_store`` keeps the input at the shortest spacing, so
       the first samples of two records of channel A are overwritten by
       the next window before their cancellation in round A2. Burst y of
       the next window lies in those ring words and must be decoded there,
       which needs the skip. RTL assertion in the snapshot that the
       canceller never reads or writes below ``safe_index``, active in
       every run.
   * - S4
     - The block had no way to learn where the UTC slot starts.
     - held for the plan
     - SAMPLE_COUNT and SLOT_REF give the grid, and no window opens after
       a reset until SLOT_REF is written.
     - ``+test=regs`` and ``+test=delays``.
   * - S5
     - Decoded bursts had no storage between their pass and their
       cancellation.
     - held for the plan
     - Records in the spare words of the delay-line macro, eight per
       channel. A burst without a free record is reported, marked as not
       cancelled, and recorded when it is decoded again.
     - ``+test=record_store`` decodes ten new frames on channel A in its
       first round, two streams of short frames 6.6 kHz apart, and every
       frame must be reported once. The two frames beyond the eight
       records are recorded in round A2, and their cancellation is the one
       that meets the overwritten samples of S3. The input at the shortest
       spacing puts record-store accesses in cycles of channelizer input
       writes, and a lost access shows in the messages and in SLOT_CYCLES.
       ``+test=collision`` writes and consumes records.
   * - S7
     - A record of a full-length message keeps the canceller 24,506
       cycles, so eight records take 196,056 cycles, twice the other
       channel's round of 98,304 cycles, and the next round of their
       channel waits.
     - found in verification
     - None in the RTL. The specification gives the worst case, 3,111,799
       to 3,116,199 cycles from close to window done with eight records of
       256 bits in every round of both channels, beyond the closest window
       spacing of 3,065,900 cycles and far above the throughput goal of
       2,100,000 cycles.
     - ``+test=record_store`` holds SLOT_CYCLES of a window whose first
       round on each channel leaves eight records to the model's schedule
       within 1%, and prints ``FIGURE store_slot_cycles``.

Review of the changes since the plan
------------------------------------

The changes made after the plan's review were reviewed from the
requirements and the specification alone, by a reviewer who had no part in
them and who worked concrete cases: the differential branch metrics, the
canceller's residual Doppler and timing estimation, the record store, the
slot grid with SLOT_REF, the pipelined canceller read issue with the
snapshot arbitration, and the worst-case slot. The review read neither the
RTL nor the testbench. Its findings follow. Those marked open have no fix or
no run yet. A fix that begins with Text is text now in the specification or
the interface chapter, written from the RTL and the bit-exact model.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The specification describes the canceller's residual Doppler
       estimate but no timing estimate, so the regeneration would take its
       timing from the lane's phase alone. A timing error of 0.25 symbol
       leaves 7.7% of the burst's power and 0.45 symbol leaves 23%, so a
       burst 15 dB weaker beneath it is lost.
     - major
     - Text: specification, Canceller, Timing. The first pass measures the
       slope of the correlation phase against the regeneration's phase
       steps, and the correction, limited to 2 samples in steps of 1/24
       sample, moves the start of the second and third passes. In the
       bit-exact model a noiseless burst 0.25 and 0.45 symbol off keeps
       0.03% and 0.53% of its power (specification, Canceller).
     - ``+test=collision`` runs the case timing_offset, searched with one
       timing phase. A strong burst 0.25 symbol late on channel A gets a
       correction of -33/24 sample and one 0.40 symbol early on channel B
       +44/24, and the burst 15 dB weaker beneath each decodes in the
       second round, as in the bit-exact model. A strong burst 0.45 symbol
       off does not decode over the weaker burst in the model (case
       timing_limit, a model run), so that pair never reaches the
       canceller and has no testbench run.
   * - C2
     - The record keeps the first hypothesis that decoded, not the
       nearest, so the residual Doppler can reach 430 to 690 Hz. The
       specification gives neither the estimator's range nor its segment
       length, and segments longer than 58 samples alias at 429 Hz.
     - major
     - Text: specification, Canceller, Residual Doppler. Segments are 32
       samples, the lags 32 and 128 samples, and the range -781.25 to
       +781.06 Hz, which covers 430 to 690 Hz. The record still keeps the
       first hypothesis. The timing estimate, taken before the Doppler
       correction, is biased at large residuals, and a noiseless burst
       690 Hz off keeps 1.9% of its power in the model. The text states
       this as a limit.
     - ``+test=collision`` runs the case doppler_residual: strong bursts
       +200 and +228 Hz from the 0 Hz hypothesis at which both are
       recorded, residual estimates of +200.1 and +228.3 Hz, and the burst
       15 dB weaker beneath each decodes in the second round.
       ``+test=single`` runs the case long_frame, whose channel B carries
       the pair at 0 Hz. ``make review-c2`` runs the case
       residual_neighbour, strong bursts 450 Hz (channel A) and 600 Hz
       (channel B) above the 0 Hz hypothesis, which decodes them ahead of
       the +457 Hz one, so both records keep 0 Hz. The RTL estimates
       +449.8 and +600.8 Hz with timing corrections of -3/24 and -5/24
       sample, and its energies, amplitudes and 1,189 and 1,184 write-backs
       equal the model's. The burst 15 dB weaker beneath each decodes in
       the second round, and the four messages equal the model's. Passed.
       No run has a residual above 600 Hz.
   * - C3
     - Half a grid step is given as 457 Hz. Half of the 457 Hz step is
       228.5 Hz.
     - minor
     - Text: specification, Lanes. Half a grid step is 228.5 Hz, a
       rotation of 8.6 degrees a symbol, and a full step of 457 Hz gives
       17 degrees.
     - Not a test item.
   * - C4
     - A ninth burst recorded in the next round is never cancelled when that
       round reports nothing new, since the channel then ends.
     - minor
     - Text: specification, Rounds and channel alternation. Only new
       messages count as progress, so such a record is not cancelled
       unless FORCE_ROUNDS is 1. The RTL is unchanged.
     - ``+test=record_store`` runs the case late_record, in which eight
       short frames take the eight records of round A1 and a ninth frame
       gets none. Round A2 records the ninth frame and reports nothing
       new, so channel A ends without cancelling it, and SLOT_CYCLES must
       follow the model's schedule within 1%. The case
       late_record_forced runs the same input with FORCE_ROUNDS 1, where
       round A3 follows the ninth frame's cancellation. That cancellation
       runs beside round B2 and does not show in SLOT_CYCLES, so the run
       shows the extra round but not the ninth frame's record itself.
   * - C5
     - A poorly cancelled strong burst decodes again, counts as a duplicate
       and is never recorded again.
     - minor
     - Text: specification, Post-processor. A burst in the table is
       neither reported nor recorded again, so it is cancelled at most once
       in a window. The RTL is unchanged.
     - ``+test=record_store``, cases late_record and late_record_forced.
       Several of the eight short frames decode again in round A2 after
       their cancellation, and each must be reported once. A copy of the
       model that records them again, which once moved SLOT_CYCLES of
       late_record_forced far beyond the run's 1% tolerance, has not been
       run on the present cases. No single strong burst decodes again
       in the bit-exact model: one of amplitude 16,000 to 30,000, recorded
       369 to 429 Hz from its Doppler or up to half a symbol from its
       timing, stays below decoding after one cancellation.
   * - C6
     - The wording of ``safe_index`` allows an implementation in which a
       channelizer output arriving one cycle after the canceller's
       decision lets the write-back corrupt a sample of the next window.
     - minor
     - Text: specification, Snapshot. ``safe_index`` is the write count
       less 2,047, registered, and 0 before the count reaches 2,047. The
       buffered write replaces the sample below it, and the next one comes
       at least 256 cycles later, so no term for buffered writes is needed.
     - RTL assertion in the snapshot that no canceller read or write falls
       below ``safe_index``, active in every run.
   * - C7
     - The 4-cycle read-subtract-write bound has no defined start, the
       general memory latency in the text disagrees with the snapshot's,
       and the order of a read after a write at a record boundary is not
       stated.
     - minor
     - Text: specification, Data flow and Snapshot. The bound runs from
       the edge t at which the macro takes the read to the edge t + 3 at
       which it takes the write. The wrapper's two-cycle read latency is
       distinguished from the snapshot's, which adds the arbiter's
       register. A record's first read always follows the previous
       record's last write-back.
     - RTL assertion of the bound from the macro read to the macro write,
       active in every run.
   * - C8
     - The worst-case slot of 3,026,382 cycles fits only because late
       records lose samples below ``safe_index``. With no sample skipped
       the search takes 3,076,016 to 3,100,592 cycles, beyond the slot.
       The margin should be taken against the 1,333-sample slot.
     - minor
     - Text: specification, Canceller, and interface, Slot grid and
       windows. The worst case fits because the passes of the last rounds
       skip the samples that the ring has overwritten. The canceller's
       skipped samples do not shorten it, since each takes its slot. The
       margin is taken against the 1,333-sample spacing of 3,065,900
       cycles. A search that outlasts the spacing leaves the next window
       unsearched, counted in SKIPPED with LOST_SAMPLES set.
     - ``model/worst_slot.py`` runs the worst case in the model: 3,111,799
       to 3,116,199 cycles, 45,899 to 50,299 beyond the spacing, and with
       no sample skipped 3,169,064 to 3,173,464 cycles. The worst case
       therefore misses the spacing, and its sequence of windows skips
       every second one. The interrupted search of ``+test=collision`` shows a
       window that closes during a search counted in SKIPPED on the RTL.
       ``+test=record_store`` confirms the canceller's timing for one round
       only. ``make review-c8`` runs the case longest_slot, the reset
       search with every round forced at the real input rate and two
       records of 256 bits on each channel. SLOT_CYCLES is 1,546,440
       against the model's 1,546,442, the window-done interrupt comes
       1,546,650 cycles after the closing sample, and LOST is 167 and 205
       as in the model. The RTL's cycles for a record of 256 bits have not
       been measured since the span took in the ramps, and the model gives
       26,501. No RTL run reaches the worst case, which needs eight
       new records of 256 bits in every round of both channels. Each
       channel's two records take about 53,000 cycles, less than the other
       channel's round, so the slot of this case is that of the workload.
   * - C9
     - SLOT_REF in the past is allowed in one place and must be the current
       or a later slot in another, and the outcome for old references, for
       2^31 and for a write at the close is not given.
     - minor
     - Text: interface, Slot grid and windows. Past windows are passed
       over without an event or a count, a window 2^31 or more samples
       back is taken as lying in the future, and a reference may lie up to
       about 2^31 samples either way. The interface's table of concurrent
       events already gives a write at the close.
     - ``+test=regs`` and ``+test=delays`` for references in range.
       ``+test=regs`` writes a reference three slots back: those windows
       raise no event and count in neither SKIPPED nor LOST_SAMPLES, and
       the fourth closes with its last sample. A window that starts 2^31
       samples back does not close within 24 samples. That shows only that
       nothing closes, which a block stepping through the 1.6 million
       slots in between would show as well.
   * - C10
     - A grid correction written near a close loses a slot (backward) or
       gives a false SKIPPED and LOST_SAMPLES (forward).
     - note
     - Text: interface, Slot grid and windows. A move of d samples
       written within d samples of a close passes over a slot (backward)
       or gives a false SKIPPED and LOST_SAMPLES (forward), and software
       writes corrections away from a close.
     - ``+test=regs``: a move back of 10 samples written 5 samples before a
       close passes over that window, and a move forward of 10 samples
       written 2 samples after a close closes the same slot again during
       its search, which counts in SKIPPED and sets LOST_SAMPLES.
   * - C11
     - A SLOT_REF write while disabled or during MBIST, and SAMPLE_COUNT
       across MBIST, are not specified.
     - minor
     - Text: interface, Slot grid and windows. A write while disabled is
       taken but its first window is passed over. A write during MBIST is
       undone at the end of the run. SAMPLE_COUNT holds through the run,
       and windows with indices from before it give undefined messages.
     - ``+test=regs``: a reference written while disabled sets SLOT_VALID,
       its first window is passed over after ENABLE, and the next one
       closes a slot later. ``+test=mbist``: a SLOT_REF write during a run
       sets SLOT_VALID, the end of the run clears it, and SAMPLE_COUNT
       holds through the run. The messages of a window from before a run
       are not checked.
   * - C12
     - WINDOW_PHASE resets to 165, the edge of its range, with no margin for
       the matched filter, the flags or drift.
     - minor
     - Text: specification, Window timing, and interface, Slot grid and
       windows. In the bit-exact model a message decodes only if its end
       flag ends at least 3.75 samples before the window's end, and its
       start flag may begin up to 1.0 sample before the window's start, so
       WINDOW_PHASE must lie from 169 to 267. Release 1.3 resets it to
       218, which leaves 49 samples either way for the slot reference's
       error, the channelizer's delay of 11.1 channel samples and the
       sample clock's drift. The change is made in metal alone on the base
       layers of release 1.2, with spare cells, and the RTL of release 1.2
       stays frozen with 165. The RTL takes WINDOW_PHASE only when
       SLOT_REF is written, while the interface said that a WINDOW_PHASE
       write applies from the second window to close after it. The
       interface now gives the RTL's rule.
     - Closed in release 1.3. ``+test=window_reset`` on the patched RTL
       reads WINDOW_PHASE as 218 in the first access after the core reset
       ends and after a core reset alone in mid-traffic, and prints
       ``FIGURE window_phase_reset 218``. It then runs the case
       window_edge_reset, in which two messages with four stuffed bits at
       delays of 470 and 471 samples decode at the reset phase with no
       WINDOW_PHASE write after the core reset. ``make window-c12-frozen``
       runs the same case on the frozen RTL and fails, as it must, with
       IRQ_STATUS 00000001 against 00000003 and 0 messages of 2. The
       sign-off configuration aisrx-window-eco checks the changed database
       in run signoff-12. The range comes from the bit-exact model's
       decoding at delays of 465.8 to 470.8 and 97.3 to 103.3 samples.
       ``+test=delays`` runs the case window_edge at phase 169, where a
       message with four stuffed bits from the horizon ends 4.2 samples
       before the end of the window and decodes on channel A, and one that
       ends 3.2 samples before it is lost on channel B, as in the model.
       No run covers the upper end of the range. ``+test=regs`` checks
       that a WINDOW_PHASE write moves no window until SLOT_REF is
       written.
   * - C13
     - Bursts at the horizon reach about 3,735 Hz, beyond the grid's
       3,656 Hz.
     - note
     - Text: interface, Hypothesis grid. Such bursts lie up to 308 Hz from
       the outermost grid point. The reset grid is unchanged.
     - ``+test=off_grid`` runs the case horizon_doppler, one burst on each
       channel at +3,735 and -3,735 Hz, searched at the two outermost
       offsets only. Both decode, 33 dB above the input noise, as in the
       bit-exact model. No run measures decoding near the noise there.
   * - C14
     - The differential metric's form, scaling, first strobe and expected
       decoding performance are not given.
     - minor
     - Text: specification, Lanes. The timing start, the first strobe,
       the fixed-point format of every step and the metric's form are
       given. The message error rate against Eb/N0 is specified from the
       bit-exact model, on the grid and at the worst offset from it.
     - ``model/error_rate.py`` measures 100 messages a point: 87%, 20%, 3%
       and 0% message errors at 8, 10, 12 and 14 dB Eb/N0 on the grid, and
       99%, 76%, 11% and 4% in the worst case. ``+test=off_grid`` runs the
       case near_threshold, two bursts at 10 dB, of which the one on
       channel A decodes and the one on channel B does not, as in the
       model.
   * - C15
     - A record with no usable sample (an amplitude estimate over zero
       energy) and frames of more than 256 on-air bits are not specified.
     - minor
     - Text: specification, Canceller and Post-processor. A zero energy
       gives a zero amplitude and the samples are written back unchanged.
       A record keeps the first 256 on-air bits of a longer frame.
     - ``+test=single`` runs the case long_frame, a frame of 257 on-air
       bits whose record keeps 256, with a burst 15 dB weaker beneath it
       that decodes in the second round. ``make review-c15`` runs two
       cases at the shortest input spacing. In zero_energy a short frame
       15 dB below a strong burst decodes only in round A2, whose pass
       starts inside its training, and the ring overwrites it up to its
       last bit before its cancellation. With the safe index at 510 and
       its last interior sample at 504, the RTL gives energy 0, amplitude
       0 and six write-backs, all unchanged, as the model does, and the
       messages, LOST and SLOT_CYCLES (446,401 against 446,406) equal the
       model's. Passed. In safe_index_edge the cancellation of round A1's
       eight records starts at write count 1,928, and the safe index leaves
       0 during it and reaches 93 at its last read. The model's canceller
       takes the safe index at each sample's own read from its cycle
       schedule of the three passes, as the RTL checks it, so the first
       record uses and writes back 326 samples from sample 0 (energy
       80,417,762) in both. The estimates and write-backs of all nine
       records, the messages, LOST and SLOT_CYCLES (446,401 against
       446,406) equal the model's, and ``make review-c15`` passes both
       cases. Closed.
   * - C16
     - The size of the duplicate table and its behaviour when full are not
       given.
     - note
     - Text: specification, Post-processor, and interface, Search. The
       table holds 16 entries per channel and window. A further message is
       reported and recorded each time it decodes.
     - ``+test=fifo_overflow`` runs the case duplicate_table_full, 24 short
       frames on channel A in three streams 6.6 kHz apart. Round A1
       reports 23 messages, seven of them after the table has filled.
       Round A2 reports those seven again and one frame of the middle
       stream for the first time, 31 messages in the model's order.
   * - C17
     - The 2^32 wrap of SAMPLE_COUNT cannot be reached from the ports, and
       the first window after a reset runs with negative indices.
     - note
     - Text: interface, Slot grid and windows. Windows and messages carry
       on across the wrap, since the ring addresses follow the index
       modulo 2,048 and every compare works modulo 2^32. For 2,047 samples
       after the wrap the canceller's safe index is 0, and records that
       lie before the wrap are then skipped in whole or in part. A window
       that starts before index 0 is searched whole with LOST 0, its
       messages are undefined, and the canceller writes none of its
       indices below 0.
     - ``+test=regs`` closes windows that start before index 0 and checks
       LOST and SKIPPED. The wrap takes at least 2^32 x 256 cycles and has
       no run.
   * - C18
     - Eight decoded bursts in one round of one window are physically
       implausible, so the specification should say how the confirming run
       builds them.
     - note
     - Text: specification, Verification. The run uses streams of short
       frames with one-byte payloads, nine at -3,300 Hz and two at
       +3,300 Hz on channel A and nine on channel B.
     - ``+test=record_store``.
   * - C19
     - The rule that channelizer outputs stay at least 256 cycles apart,
       on which the safe index, the write buffer and the window close rely,
       is not stated.
     - note
     - Text: specification, Snapshot. Outputs of a channel stay at least
       256 cycles apart, and the write buffer, ``safe_index`` and the
       window close rely on it.
     - RTL assertion in the scheduler that the write count steps by at most
       one a cycle. No assertion checks the spacing itself.

Review of the floorplan with one logic region
---------------------------------------------

The floorplan with the macros against the north, east and south edges and
the clock root at the sinks' centroid was reviewed from the requirements and
the specification alone, by a reviewer who had no part in it. The review
worked the channels, the trunk and the tree, shift hold between chain
neighbours, the AXI alignment, the pin edges and the power grid through the
plan with the kit's views and hand calculations, and ran no tool.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The channel sizing was stated as about 200 cells a bank. A bank's
       capture, input and collar registers, its write-data and address
       multiplexers, its two 18-bit subtractions, its compare, hold cells
       and buffers come to about 430 cells and 11,100 um2, and two banks
       share each half of a channel, with 26 rows between the halos, so the
       channel would be filled to 50 to 61% if all of it sat there.
     - major
     - Only the collar and the registers on the bank's input pins are moved
       into the channel. The write-back subtraction and the multiplexers
       stay at the channel's mouth, where global placement puts them. Moved
       into the channel as each bank's exclusive fan-in cone (4,338 cells),
       they took setup at placement to -3.65 ns. The specification states
       the channel's cells and fill from the placed database.
     - Run record of the floorplan with one logic region.
   * - F2
     - The orientation rule "pins facing the logic, R0 in the north row, MX
       in the south row" turns the pins of A2, A3, B0 and B1 away from their
       channels when read by half of the die.
     - minor
     - Text: specification, Floorplan, with a table of every macro row's
       orientation. ``make check-floorplan`` checks each bank pair's
       facing.
     - ``make check-floorplan`` in CI.
   * - F3
     - The global-route targets of 2.85 ns insertion and 0.50 ns skew, if
       read without the derate, become 2.99 ns and 0.59 ns with it and
       leave 10 ps against the limits.
     - minor
     - Text: specification, Clock structure. Both targets are stated with
       the 5% late derate, as the clock check measures them.
     - Clock stage's log and the run record.
   * - F4
     - The channels open only to the west, since the macros block Metal4.
       A branch that the tree builder draws across a bank row detours by up
       to 1,230 um, about 0.3 to 0.4 ns.
     - risk
     - Each channel's registers hang on a feed of their own at the
       channel's mouth, with their tree built inside the channel, as the
       review proposed. On the clock stage's global route the channel
       registers had been up to 0.5 ns after the die's mean without it.
     - Clock stage's log, record of the channel feeds.
   * - F5
     - Each channel's mouth takes about 280 wires on 335 Metal3 tracks, 128
       of them the read data of four banks.
     - risk
     - None in the floorplan. The global route's congestion at the mouths
       is read at the clock stage.
     - Run record of the floorplan with one logic region.
   * - F6
     - With 0.6 ns of skew, a chain link between distant branches needs
       about 0.24 ns of hold at slow and 0.13 ns at fast, one delay cell a
       link, and links that turn round the east ends of the channels jump
       about 1,000 um.
     - risk
     - Hold repair covers them within the 8% hold-cell budget, which the
       hold check holds the design to.
     - ``make check-hold`` and the sign-off's shift mode.
   * - F7
     - The AXI tree shares no path with the core tree, so the 5% derate
       applies to each side in full and the crossing can see up to about
       0.7 ns where the root delay is matched only to the core's mean.
     - risk
     - None. The crossing's registers are timed at sign-off in every mode,
       and the clock check holds the AXI tree to the core's mean.
     - ``make check-clock``, the sign-off's crossings and slack.
   * - F8
     - Of each macro's 32 VDD pins on Metal4, 28 span only the 38.8 um at
       the pin edge, so a Metal5 VDD stripe must cross that band or they
       stay unconnected.
     - risk
     - None in the plan. The sign-off's grid check and LVS read every macro
       supply pin.
     - The sign-off's grid and LVS.
   * - F9
     - One delay cell on a macro address pin gives 0.637 ns at slow against
       the 0.63 to 0.71 ns that hold needs once the macro's clock slew
       passes about 0.12 ns.
     - risk
     - Hold repair adds cells as needed, and the sign-off times every macro
       pin.
     - The sign-off's slack at the fast and slow corners.

Review of the window-phase ECO
------------------------------

Release 1.3 changes the reset value of WINDOW_PHASE from 165 to 218 in
metal alone on the base layers of release 1.2 (C12). The register has a
synchronous reset, so each of the seven bits that change takes a spare
gate between its data logic and its D pin, with the timed core reset on
its other input. The ECO script (``eco/window_phase.sh``) makes the change
on release 1.2's final database. Before the layout work, an independent
review of the plan read the requirements, the ECO plan, the specification,
the interface and production test chapters, this chapter, the RTL and the
synthesized netlist of release 1.2. It opened neither the scripts nor the
placed or routed database, so the placed reset tree, the positions of the
spare groups, the routing density and the slack of single paths were left
to the ECO script. Its findings follow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - 165 is 0x0A5 and 218 is 0x0DA. Bits 0, 2 and 5 go from 1 to 0,
       bits 1, 3, 4 and 6 from 0 to 1, bit 7 stays 1 and bits 8 to 10
       stay 0. The synthesized register names agree, and no other part of
       the RTL uses the reset value.
     - note
     - None. The change touches bits 0 to 6.
     - ``+test=window_reset`` reads 218. Equivalence in run signoff-12.
   * - E2
     - Each gate form gives the reset value in reset and the old data
       otherwise, in every write case (low strobe set, only the second
       strobe set, no strobe). A MUX2 with A0 tied low and a NAND2 followed
       by an inverter both give the AND of data and reset, and a NAND2 of
       the inverted data and the reset gives the OR of the data and the
       inverted reset. Each D net of the seven flops has the flop's D pin
       as its only load.
     - note
     - None.
     - Equivalence with the synthesis of the patched RTL in run
       signoff-12.
   * - E3
     - The plan described the register unit's reset as a register output
       that releases two cycles after the rest of the core. It is the
       timed core reset, ``scan_mode ? rst_n : (stage2 | hold2)``, which
       asserts two edges after the synchronizer output and releases with
       it. In shift and capture the reset inputs of the new gates are
       therefore reached from the ``rst_n`` pin.
     - minor
     - The plan and the specification describe the reset so. The paths
       from ``rst_n`` to the new gates are timed in shift and capture with
       the other reset paths.
     - Timing in every mode in run signoff-12.
   * - E4
     - The seven bits cannot change at the release edge, because the
       first access comes a cycle after it, and a reset lasts at least two
       cycles. The path from ``stage2`` or ``hold2`` through the reset
       tree and the new gate to D must still meet setup at slow, and its
       slack was not known.
     - note
     - The ECO script reports the timing and slack of the rewired nets on
       its own extraction (``eco/window_phase_timing.tcl``).
     - The ECO script's report. Setup at slow in run signoff-12.
   * - E5
     - Seven new pins on one leaf of the reset tree, with wires to groups
       up to hundreds of micrometres away, load the other reset paths of
       the register unit on that leaf and can exceed the fanout limit of
       8.
     - minor
     - One spare inverter or buffer, driven from one leaf, drives the
       seven gates, so the leaf gains one load and stays within 8.
     - Fanout, slew and capacitance in run signoff-12.
   * - E6
     - The new reset path has one cell between the leaf and D, where the
       synthesized reset path has 4 to 8, so its hold slack at fast is
       smaller, and whether it covers the clock skew was not known. The
       data paths only gain delay.
     - minor
     - The local reset driver of E5 adds a cell on the reset path. The
       ECO script reports the rewired nets at fast on its own extraction.
     - The ECO script's report. Hold at fast in run signoff-12.
   * - E7
     - In capture both resets are held high, so the reset inputs of the
       new gates never toggle under scan, as the reset branch of the
       original data logic never did. Shift and the chains are unchanged,
       and no spare register joins a chain.
     - note
     - None. Scan patterns do not test the new reset inputs, and the
       testbench covers them.
     - ``+test=window_reset``. ``make check-scan`` on the views of the
       changed database.
   * - E8
     - Synthesis puts the reset value into the register name, so the
       seven flops of the changed database carry release 1.2's values,
       while the synthesis of the patched RTL names them by the new ones.
       A match by name would leave them unmatched. The changed database
       also has scan connections that the reference lacks.
     - minor
     - The instance names are kept, because a rename is a netlist change
       that the frozen compare counts as a cell removed and a cell added.
       In the hand-off netlist the names of the seven flops therefore
       state release 1.2's reset values.
     - Equivalence against the synthesis of the patched RTL in run
       signoff-12.
   * - E9
     - With every other net held and Metal4 and above unchanged, Metal2 is
       the only vertical routing layer left. The register unit and the AXI
       slave in the northwest carry dense Metal2 and Metal3 wiring, and the
       grid's via stacks pass through both layers. The plan had no way to
       finish if the router could not clear a violation.
     - major
     - When the router cannot clear a violation against a held neighbour
       that is wired only on Metal1 to Metal3, the ECO script releases that
       neighbour, routes it again and counts it as rerouted. Metal4 stays
       held, as the ECO's sign-off configuration requires, so the review's
       fallback onto Metal4 is not used and only Metal1 to Metal3, Via1 and
       Via2 change. A spare cell whose pin the router cannot reach is left
       out of the next attempt. Run signoff-12 released one neighbour and
       left out one MUX2.
     - DRC, LVS and the frozen compare in run signoff-12.
   * - E10
     - Every bit runs from its driver to a spare group and back to its
       flop, so a bit in the third group from the register unit can gain
       about 700 um of wire. Two groups would suffice.
     - minor
     - Not taken. The ECO script finds the free groups by query and uses
       four groups next to the register unit, the fourth because one MUX2
       could not be reached by the router. Slew, capacitance and timing of
       the longer wires are checked on the changed database, where the
       rewired paths keep 3.657 ns of setup and 0.187 ns of hold.
     - The ECO script's report. Run signoff-12.
   * - E11
     - The long nets are driven by x1 cells (the old data by a buf_1, the
       new D nets by a NAND2, MUX2 or inverter), and the plan gave no
       transition estimate.
     - minor
     - No length limit is set. Every touched net is held to the slew and
       capacitance limits on the changed database.
     - Slew and capacitance in run signoff-12.
   * - E12
     - Metal2 that reaches a gate before the net's Metal3 joins it to its
       driver can collect charge, and there are no spare diodes.
     - note
     - None. A net that fails is routed again with its long run on Metal3.
     - Antenna check in run signoff-12.
   * - E13
     - A tie cell can be left without a load once its spares are used,
       and the plan's count of new nets left out the net between a NAND2
       and its inverter.
     - minor
     - A tie cell without a load draws only leakage, so it is allowed, and
       no tie cell drives more than eight pins. The rerouted nets are
       counted from those that the ECO script touches, released neighbours
       included.
     - The frozen compare in run signoff-12.
   * - E14
     - The tester description lists each group's unused cells and names
       its database, and both change. The plan named neither it nor the
       hand-off netlist.
     - minor
     - The hand-off build writes the tester description and the netlist
       again from the changed database. Each group lists its used cells
       beside those still unused, and a group left whole lists none as
       used. The chains are unchanged.
     - ``make check-scan`` on the views of the changed database.
   * - E15
     - A criterion of "decodes with no register write" cannot hold, since
       ENABLE is 0 after a core reset, no window opens until SLOT_REF is
       written, and every generated case writes WINDOW_PHASE. At phase 165
       a message with four stuffed bits decodes up to a delay of 468.1
       samples, at 218 up to 521, and the horizon lies at 471.6.
     - minor
     - The criterion is no WINDOW_PHASE write after a core reset. The case
       window_edge_reset places its messages at delays of 470 and 471
       samples.
     - ``+test=window_reset``, and ``make window-c12-frozen``, which fails
       on the frozen RTL.
   * - E16
     - The testbench's register mirror and the model's defaults held 165,
       so the testbench on the changed RTL would fail, and the interface,
       the specification and C12 stated 165.
     - minor
     - The patch in ``eco/`` changes every 165 of the testbench and the
       model with the RTL, on a copy that ``make eco-src`` builds. The
       documents give 218.
     - ``+test=window_reset`` on the patched RTL.
   * - E17
     - After a core reset WINDOW_PHASE reads 218. Software that keeps the
       reset phase sees its windows and WINDOW_DONE 53 samples (1.06 ms)
       later against its slot grid, with 49 samples of margin either way.
       ID and IDCODE do not change, so only a read of WINDOW_PHASE before
       its first write tells the releases apart.
     - note
     - Text: integration chapter, Release 1.3.
     - ``+test=window_reset``.
   * - E18
     - Paths that the plan took as unrelated are not. The other loads of
       the reset leaf gain wire, the neighbours of every new wire gain
       coupling, and the seven D endpoints gain one or two cells and a
       detour from the AXI request registers.
     - minor
     - The ECO script reports the timing and slack of the rewired nets on
       its own extraction, and the sign-off times every path on the
       changed database.
     - The ECO script's report. Setup and hold in run signoff-12.
   * - E19
     - The documents did not show whether release 1.2 is signed off,
       whether the LEF changes, where the free spare groups lie or how the
       reset tree is placed.
     - note
     - Release 1.2 is signed off in run signoff-11. The LEF obstructs
       Metal1 to TopMetal1 over the whole block and no pin moves, so it
       does not change. The ECO script finds the groups and the reset tree
       by query in release 1.2's final database.
     - The frozen compare in run signoff-12.

Review of release 1.4
---------------------

Release 1.4 changes the snapshot's write-back (a copy of the canceller's
model sample for each bank), the floorplan of the snapshot channels, the
clock stage and the ECO stage's exit. Before the layout runs, an
independent review read the requirements, the plan, the specification
(Snapshot, Canceller, Floorplan, Clock structure, Spare cells, Scan), the
RTL of the snapshot, its arbiter, the memory wrapper and the canceller, and
the flow scripts of the channels, the macros, the clock stage, the scan
chains and the ECO stage. It worked four cases through them on the RTL at
commit ac7a8ae, on release 1.2's placed database and on the sign-off
reports of that build. The draft of the model's per-sample safe index was
read as well, and so were the drafts of the clock, floorplan and ECO
changes with their records. Where a draft answers a finding, the row says
so.

The read-subtract-write of one sample, counted from the edge at which the
arbiter's pin registers take the read, is as follows. The bank is the
sample's index modulo 4 within its channel.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Snapshot
     - Canceller
   * - t - 1
     - Pin registers (men, ren, addr) take the read granted in the cycle
       before. ``cx_rd_gnt``, ``cancel_granted`` and ``subtract_valid[0]``
       are set.
     - Sees the grant in the cycle after t - 1 and steps its read index at
       t.
   * - t
     - The macro takes the read. ``cancel_select[0]`` and
       ``subtract_valid[1]`` are set, both from the same grant.
     - Shows the model sample of this read on ``cx_rd_model`` in the cycle
       after t, from the head of its queue.
   * - t + 1
     - The capture register in the memory wrapper takes the macro's output
       (6.27 to 6.69 ns after the clock at slow). The bank's model copy is
       loaded, for the bank of ``cancel_select[0]`` only.
       ``cancel_select[1]`` and ``subtract_valid[2]`` are set.
     -
   * - t + 2
     - The write-back request outranks every other access of the bank. The
       din register takes the saturated difference of the capture register
       and the bank's copy, and addr, men and wen take the write.
     -
   * - t + 3
     - The macro takes the write.
     -

Reads of the canceller are at least three cycles apart, since it keeps one
read outstanding and clears its request on the grant. A second load of the
same bank's copy therefore cannot come before the din register has taken
the first. A channelizer write or a broadcast read of the same bank in the
write-back cycle loses and is retried in the next cycle, and the write
never waits.

At the safe-index edge the canceller's check runs three cycles ahead of
the grant, and the safe index follows ``wr_count`` by one cycle. The
second table follows sample 28 of channel A in the run of S7, with n the
cycle in which the canceller checks it.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Edge or cycle
     - Snapshot
     - Canceller
   * - edge n
     - The macro takes the later channel's write of sample 2,075 into the
       slot of sample 27, and ``wr_count`` becomes 2,076.
     -
   * - cycle n
     - ``safe_index`` is still 28.
     - Checks sample 28 against 28, usable.
   * - edge n + 1
     - ``safe_index`` becomes 29.
     - Registers the need.
   * - edge n + 2
     -
     - Registers the request.
   * - edge n + 3
     - Pin registers take the read, and ``cx_rd_gnt`` is registered.
     -
   * - edge n + 4
     - The macro takes the read (edge t). The assertion, sampling the
       grant's cycle, finds 28 below 29.
     - Sees the grant and steps to sample 29.
   * - edge n + 7
     - A subtracting read would be written back here (t + 3).
     -
   * - edge n + 256 or later
     - The channelizer's next output, sample 2,076, replaces sample 28.
     -

The findings follow.

.. list-table::
   :header-rows: 1
   :widths: 4 9 30 8 27 22

   * - ID
     - Case
     - Finding
     - Severity
     - Fix, or reason for none
     - Shown by
   * - S1
     - Read-subtract-write
     - The copy of the model sample per bank is loaded for exactly the bank
       that is written, and the write lands at t + 3 in every collision
       (back-to-back subtracting reads to the same or other banks, a
       channelizer write or a broadcast read in the write-back cycle). A
       lost channelizer write advances ``wr_count`` and the safe index one
       cycle later, which errs on the safe side.
     - note
     - None.
     - The table above. The bench of the committed RTL passes 17 of 17
       items, with the assertion of the write at t + 3 in all 12 runs.
   * - S2
     - Read-subtract-write
     - The plan's RTL change does not touch the path class that missed
       setup. The failing path of the build on another machine starts at the
       capture register (``u_snap_a3.rdata[1]``), not at the model register.
       In release 1.2's sign-off at slow, the paths after the model
       register's class (+0.084 ns) are of this class, from the capture
       registers of banks 1, 2 and 5 at +0.123 to +0.132 ns, below the aim
       of +0.20 ns. In release 1.2's placed database, every bank's capture,
       addr and din registers are in its channel, while global placement,
       kept out of the channel by its soft blockage, puts the subtraction
       and the arbiter's multiplexers beyond the macro row. For bank 3,
       ``rdata[1]`` sits at (1630, 1276) um and five of its six loads (the
       sixth is the next scan flop) at y 788 to 1007 um, the driver of
       ``din[1]``'s D pin (``_215074_``, sg13g2_o21ai_1) at (1638, 1034) um
       and the register at (1646, 1298) um. The write-back thus crosses the
       A3 row twice. The D-pin drivers of all 256 din registers lie outside
       their channels, 367 to 518 um away on average for a bank and up to
       633 um. Those of the addr registers lie 354 to 708 um away on
       average. The new model copies will also be placed outside the
       channels, so the path from the copy to din still crosses the row
       once.
     - serious
     - With a copy per bank, the write-back has no input that a channel's
       four banks share, so the reason in the specification's Floorplan
       section for leaving the subtraction at the channel's mouth no longer
       holds. Move each bank's exclusive fan-in cone (subtraction,
       saturation, din and addr multiplexers and the model copy) into its
       channel, beside the bank's data pins. Give the subtraction a capture
       register of its own, or buffer the capture register's net to the
       broadcast and the canceller at the channel's mouth, so that its load
       stays local (246 fF at 0.79 ns of slew in the failing path). The
       arbiter's grants return without a register to ``cx_rd_gnt``,
       ``cancel_granted``, ``entry_full``, ``written_flag`` and
       ``fetch_granted`` outside the channel, so its priority decode must
       stay there, or be built twice (beside those registers and beside the
       pin registers). A placement trial that moved the cones whole began
       setup repair at -3.62 ns and ended it at -1.03 ns, with
       ``cx_rd_gnt`` and ``wr_count`` among its worst endpoints. Tried in
       the flow: each bank's exclusive cone moved into its channel, which
       overflowed the channel's routing and was taken out (run record of
       the setup margin of the write-back). The class is left to the setup
       repair's margin of 0.3 ns and the ECO's of 0.25 ns. It is the worst
       class of release 1.4 at +0.256 ns (run signoff-14), over the aim of
       +0.20 ns, and the gates stay outside the channels.
     - OpenROAD query of release 1.2's placed database, the D-pin driver of
       every arbiter register and the fan-in cone of ``din[1]`` of banks 0,
       3 and 5. The signed-off setup report of that build (func, slow). The
       log of the placement trial. The drafts' records show the class again,
       at -0.168 ns extracted in the clock trial (``u_snap_b0.rdata[7]`` to
       bank 4, an sg13g2_o21ai_1 driving 0.11 pF at 1.61 ns of slew) and at
       -1.603 ns after the ECO's buffering in its first trial
       (``u_snap_a1.rdata[17]`` to bank 1 through 50 buffers in series), and
       as the worst class after the ECO at +0.140 ns. After the change, the
       setup class of the write-back at placement and global route, and no
       driver of a bank pin register outside its channel.
   * - S3
     - Arbiter in its channel
     - The planned check, which fails when an arbiter register lies outside
       its channel, passes on a placement with the failing path. Release 1.2
       already has every addr and din register in its channel and the last
       gate of the write-back 264 um from its register across the row. The
       unit map classes cells by instance name, and the arbiter's gates and
       the subtraction lose their names in synthesis, so it sees registers
       only.
     - serious
     - Hold the check to the cells, not only the registers. For each bank
       pin register (men, wen, ren, addr, din), every cell of its
       combinational fan-in cone that serves that bank alone, found by
       tracing the netlist to registers, lies in the channel. Show it
       failing once on release 1.2's placed database. Not done. The
       placement check holds the arbiter's registers and the enable gates,
       and the subtraction stays at the channel's mouth, so its gates are
       outside the channel by design.
     - The same query, 256 of 256 din drivers outside. The draft check of
       the floorplan change counts 352 arbiter cells, which are the 44
       registers of each bank and no gate.
   * - S4
     - Arbiter in its channel
     - The men, wen and ren registers do not reach the macro directly. Each
       drives a functional-enable gate of the memory wrapper (an
       sg13g2_nor2b_1 that blocks the enable in scan and MBIST) and the next
       flop of its scan chain. In release 1.2 the registers and their gates
       lie outside the channels (for bank 0, men at (1424, 970) um, its gate
       at (1421, 992) um, 400 um below the A0 pins across the A2 row).
       flow/channel_cells.tcl moves the registers on a macro's input nets
       and the registers whose every load is the macro's, and neither rule
       takes these gates. Moving only the registers leaves the gate outside,
       and the enable then crosses the row twice. The control pins sit in
       the middle of each macro's pin row (A_ADDR, A_MEN, A_WEN, A_REN and
       A_CLK of A3 at x 1833 to 1863 um), about 700 um from the channel's
       west mouth for the east banks, while each bit's A_DIN and A_DOUT pins
       lie 7 um apart along the row.
     - moderate
     - Move the cells between a pin register and its macro pin with the
       register, found by tracing back from the macro's input pins. The
       draft of the floorplan change does this (a gate whose every load is
       its macro), and its record shows the cost. At placement, setup into
       ``ren`` falls from +0.294 to +0.032 ns and into ``addr`` from +0.484
       to +0.001 ns, since the grant logic now reaches into the channel,
       far below the aim of +0.25 ns at global route. Those classes need
       the remedy of S2 (the decode built twice). The macro's hold at
       A_MEN, A_WEN and A_REN is up to 0.49 ns at fast and 0.94 ns at slow
       at the largest slews of its tables, so registers beside the pins
       will take hold cells in the channel, which the channel's budget must
       allow for. Done: the enable gates and their registers move into the
       channel (run record of the arbiters in their channels).
     - The same query (loads of the men, wen and ren registers of all eight
       banks). The Liberty of the 512x32 macro at both corners. The draft
       record of the floorplan change (timing at placement, where hold from
       the enables to the pins falls from +0.116 to +0.039 ns before
       repair).
   * - S5
     - Arbiter in its channel
     - The channels hold the change. Each channel is 141.3 um high (26 rows
       between the halos) and 934 um long. Channel A holds 904 cells of
       25,218 um2 at placement, 27% of its 92,145 um2 of rows. A bank's
       exclusive cone is 424 to 444 cells of 3,690 to 3,910 um2, and its
       model copy 36 sg13g2_sdfrbpq_1 of 2,286 um2. With all four banks'
       cones and copies a channel holds about 49,600 um2, 54%, before its
       tree and hold cells. Each pair of facing banks shares 417 um of
       channel length, in front of data pins at about 2.6 um pitch.
     - minor
     - Update the specification's Floorplan section (its 60% and its
       reason) and the comment in flow/channel_cells.tcl. Give the CI check
       a limit on the channel's utilization after the clock stage. The
       specification's Floorplan section gives the channel's contents. No
       limit on the channel's utilisation was added to the check.
     - The same query (cells and rows in the channel, and each bank's
       combinational fan-in cone up to registers, less the cells that other
       banks share).
   * - S6
     - Read-subtract-write
     - The simulation assertion of the write-back data takes the model
       sample from the register under test (``model_real[read_bank]``), so
       it cannot see a copy loaded in the wrong cycle or for the wrong bank.
       With the load moved one cycle late, that assertion fired in no run.
       The messages caught it (single, collision and workload read 2 of 4,
       fifo_overflow 30 of 32), and record_store stopped on the safe-index
       assertion of S7.
     - moderate
     - The checker keeps its own copy of ``cx_rd_model``, taken by the age
       of the grant in its history, and compares din against the capture
       register less that copy. Not done, open.
     - Bench run with the load condition changed to ``subtract_valid[2] &&
       cancel_select[1][bank]``, 12 of 17 items.
   * - S7
     - Safe-index edge
     - The canceller can be granted a read one sample below the safe index.
       It checks the index against the safe index three cycles before the
       grant (the check, the registered need, the registered request, the
       registered grant), and more when the bank is taken. When ``wr_count``
       advances in that window, the assertion at the grant fails although
       the data are intact, since the slot of that sample is written again
       only by the channelizer's next output, 256 cycles or more later. In
       the run of S6, record_store stopped at 4,623,658.852 ns with
       "canceller read of sample 28 below the safe index 29". The safe index
       had risen from 28 three cycles before the grant, and the canceller's
       control was the committed one. The same run granted 13 reads within 3
       samples of the safe index, 4 of them at or below it, so the window is
       reached in ordinary operation.
     - moderate
     - State the bound in the specification's Snapshot section (a read or
       write-back may fall one sample below the safe index up to N cycles
       after it rises, with N the check-to-write latency including lost
       arbitration). Let the assertion check the data condition instead,
       that the sample's slot has not been rewritten at the read and at the
       write-back, or the safe index of N cycles earlier. The model's
       per-sample check must take the safe index of the check cycle. Not
       done, open. The committed RTL passes every run with the present
       assertion.
     - The run of S6, with a monitor of the grants near the safe index and
       of the safe index in the cycles before each. The same monitor on the
       committed RTL, where all 12 runs pass and grant 36 reads within 3
       samples of the safe index (24 in collision, 12 in record_store), 9 of
       them at it and none below.
   * - S8
     - Safe-index edge
     - The draft of the model's per-sample safe index takes each read's
       cycle from a schedule fitted to RTL simulation (lead cycles 7, 7 and
       16, 25 cycles a segment plus normalizing steps, 120, 52, 113 and 17
       cycles between passes) and a lag of two cycles. It is exact only
       where that schedule and the model's cancellation start agree with the
       RTL to the cycle. The model's SLOT_CYCLES already differs by 5 cycles
       (446,406 against 446,401 in safe_index_edge), lost arbitration is not
       modelled, and the next round's start still uses the old estimate of
       19 cycles a sample. The run of S7 shows three cycles from the check
       to the registered grant, which the schedule must match at the event
       that it counts. A model that is d cycles off at a boundary sample
       differs from the RTL in about d of 256 input phases at the shortest
       spacing.
     - moderate
     - Sweep safe_index_edge over input phases (for example 32 phases of 8
       cycles over the 256-cycle spacing) in the review bench, and hold
       every record's estimates and write-backs bit-exact. Where a phase
       differs, take the check cycles from the RTL's own schedule rather
       than fitted constants. Not done, open. No sweep over input phases
       was run.
     - Reading of the draft. The sweep has not been run.
   * - S9
     - Read-subtract-write
     - The plan's claim that no register stage fits in the 4-cycle budget
       holds for the cycle after the read, where the macro's access takes
       6.27 to 6.69 ns of the 8.696 ns period at slow, but not for the last
       cycle. Edge t + 2 to t + 3 carries only the din register to the macro
       pin, whose setup at slow is -0.96 to -0.22 ns. A register of the
       19-bit differences at t + 2, with the saturation and the din select
       behind it beside the macro, fits the budget.
     - minor
     - Say in the plan that this was weighed. It breaks the rule that every
       macro pin is driven by a register beside the macro, and S2 mends the
       path's wire, which is the cause. Weighed and not taken, for the
       reason given.
     - Liberty of the 512x32 macro at slow, A_DOUT delay and A_DIN setup.
   * - S10
     - Shift hold
     - Shift hold at fast has little margin on scan connections between
       branches. In release 1.2's sign-off, the five worst shift hold paths
       at fast are scan connections with no cell on them, from lane 1's
       gated tree (clock pins at about 0.85 ns) to ungated registers (1.004
       to 1.053 ns), at +0.062 to +0.070 ns. One of them takes an ECO trim
       buffer (``clkbuf_trim_1_9013``) on its capture clock. 24 scan inputs
       are within 0.1 ns and 167 already have a hold cell. The balance step
       judges the slow corner only and moves branches to other tree nets to
       bring every sink into a window of 0.44 ns (2.38 to 2.82 ns at slow).
       Run after the hold repair, it leaves every scan pair that it
       separates by more than about 0.06 ns at fast unrepaired until the ECO
       stage.
     - moderate
     - Keep hold repair after the last change of the tree, and lock the
       tree (buffers, clock gates, channel feeds, macro clock buffers) in
       every legalization that follows it. These are the one after the
       repair in flow/cts_repair.tcl, those of the draft's trim in the
       clock stage, and the two of each round of flow/groute_repair.tcl,
       where the setup margin of 0.3 ns adds cells. Check at fast in shift,
       before and after the change, the hold of every scan input whose
       launch and capture lie on different domains (lane, canceller and
       channelizer gates, channel feeds, ungated tree), the hold cells on
       scan inputs, and that each lockup latch stays on its launching
       flop's net (both do in release 1.2). The draft of the clock change
       trims the tree in the clock stage before the hold repair, which
       keeps this order, and gives far clock gates and channel feeds
       drivers of their own, which moves the lane gates' branches. Its
       record gives no shift hold figures. The trim runs before the hold
       repair in the clock stage. The tree is not locked in the later
       legalisations, so this stays open, and the sign-off's shift hold at
       fast is the check.
     - OpenSTA on release 1.2's sign-off database and extraction, shift mode
       at fast, every endpoint within 0.25 ns. The signed-off hold report of
       the same build.
   * - S11
     - Shift hold
     - Hold repair cannot move into the ECO stage. The build on another
       machine had 867 hold cells. Each is a new net beside the net that it
       splits, well over the stage's limit of 1,000 nets to route again (FLW
       953). The global route repair leaves hold out, so "hold repair later"
       must mean a step of its own after global route, with its legalization
       and incremental route.
     - moderate
     - Place the hold repair before detailed routing, after the last change
       of the tree. The ECO stage keeps only the hold that the trim and its
       own repair move. The draft of the clock change keeps hold repair in
       the clock stage, and the ECO's first repair still found 150 hold
       endpoints against run signoff-11's 147. Hold repair stays in the
       clock stage, after the tree's trim.
     - flow/eco.tcl (net limit), flow/groute_repair.tcl, the sign-off report
       of the build on another machine.
   * - S12
     - ECO exit
     - The stage keeps a round that is not clean after one that is. Its
       score counts slew and capacitance misses and the setup and hold
       shortfalls but not the skew. With round 0 at setup +0.050, hold
       +0.010 and skew 0.70 ns and round 1 at +0.040, +0.020 and 0.52 ns, it
       prints "round 1 is clean", keeps round 0 and exits 0. With skew 0.70,
       0.66 and 0.61 ns and no other miss it keeps round 0. A test of the
       last round alone, as planned, passes the first case.
     - serious
     - A clean round is the one kept. The score ranks skew above the aim,
       fanout and insertion misses as well. The exit status and the named
       misses come from the kept round's own figures. The draft of the ECO
       change does this. It keeps the clean round and otherwise fails and
       names the misses, and with the same stand-in it keeps round 1 in the
       first case and fails in the second and third. Done: the stage judges
       its last round and fails when it is not clean (run record of the ECO
       stage's exit).
     - flow/eco.sh run with a stand-in for the flow that writes each round's
       figures and database (four cases, including the release 1.3 build on
       another machine, which keeps round 2 and exits 0), before and after
       the draft.
   * - S13
     - ECO exit
     - Fanout is not measured. Neither the extraction session nor the repair
       session counts it, since the count of this OpenROAD version crashes
       on the routed block. A test on fanout misses has no figure to read.
     - moderate
     - Count fanout from the database in the extraction session (each
       signal net's input pins against its driver's Liberty limit of 8),
       write it to the round's figures, and show the stage failing on a net
       with nine loads. The draft of the ECO change does this
       (``flow/fanout_misses.tcl``, one miss read on a net given a ninth
       load), and with the stand-in a round with a fanout miss fails and a
       round without the figure stops the stage. Done:
       flow/fanout_misses.tcl.
     - flow/eco_extract.tcl and flow/eco.tcl.
   * - S14
     - ECO exit
     - The plan tests the skew against ECO_SKEW_AIM at 0.55 ns, but the
       stage has two figures, the trim's aim (ECO_SKEW_AIM, 0.50 ns) and the
       clean test (ECO_SKEW_LIMIT, 0.55 ns). With the aim at the limit, the
       next extraction reads about 20 ps more than the trim's estimate
       (0.489 against 0.509 ns in run signoff-8), and rounds fail by that
       much.
     - minor
     - Keep the aim at 0.50 ns and the limit at 0.55 ns. Show the failing
       exit with the limit set below what the tree reaches. The draft of
       the ECO change keeps them apart (clean test at ECO_SKEW_AIM 0.55 ns,
       trim to ECO_SKEW_MARGIN 0.05 ns under it). Done as proposed.
     - flow/eco.sh, the specification's Clock structure section.
   * - S15
     - ECO exit
     - The clean test leaves out clk insertion (3.0 ns) and the AXI tree's
       alignment at the crossing registers (0.15 ns, 0.136 ns on the build
       on another machine). The trim delays early core sinks and can move
       the core's arrival at the crossing registers.
     - minor
     - Write both to the round's figures and test them with the rest. The
       draft of the ECO change does not. Not done, open. The own clock
       check judges insertion and the AXI alignment on the final database.
     - flow/eco_extract.tcl, flow/clock_trim.tcl.
   * - S16
     - ECO exit
     - A crash or a missing figure does not pass as clean. Each round's
       figures come from its own extraction session and are deleted at the
       stage's start. A crashed session stops the stage, and a missing or
       non-numeric figure stops it too. A failing stage of the draft writes
       no ``5_route.odb``, but the route stage's own ``5_route.odb``, the
       database before the ECO, stays in its place, and only the stamps keep
       the finishing stage from it.
     - minor
     - Remove ``5_route.odb`` at the stage's start. Done: the stage removes
       5_route.odb at its start.
     - The stand-in run with a crashed extraction in round 1 (exit 139
       before the draft, 1 with it), and with a stale ``5_route.odb`` left
       after a failing run of the draft.
