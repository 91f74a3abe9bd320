import argparse
import sys

import canceller
import receiver
import scheduler

LANES = 4
SAMPLE_CYCLES = 2300
SLOT_SPACINGS = (1333, 1334)
RECORDS = 8
MESSAGES = 8
FULL_LENGTH_BITS = 228

# cycles of a record by its bits where they were measured on the RTL, in place of the estimate
MEASURED = {}


def record_cycles(bits):
    if bits in MEASURED:
        return MEASURED[bits]
    # every sample of the span takes its slot in each of the three passes, used or skipped
    return receiver.CANCEL_CYCLES_PER_SAMPLE * receiver.cancel_span(bits) + receiver.CANCEL_RECORD_OVERHEAD


def round_cancel_cycles(bits):
    return receiver.CANCEL_ROUND_OVERHEAD + RECORDS * record_cycles(bits)


def search(bits, arrival, message_pass, ring):
    # One window with every round forced and eight records in each round of both channels.
    # arrival is the cycle of the first channel sample after the close, message_pass the pass
    # of each round that decodes the round's eight messages. Without the ring no sample
    # arrives, so every pass reads the whole window.
    config = scheduler.SearchConfig(hyp_count=32, phase_log2=1, rounds=8, force_rounds=True)
    start = 1 << 20
    end = start + scheduler.WINDOW_LENGTH
    passes = -(-config.hyp_count // LANES)

    def wr_count_at(cycle):
        if not ring or cycle < arrival:
            return end
        return end + 1 + (cycle - arrival) // SAMPLE_CYCLES

    def run_pass(record):
        messages = MESSAGES if record.index == message_pass % passes else 0
        lane_cycles = 8 * record.count + receiver.LANE_LATENCY
        post_cycles = record.count + receiver.POST_LATENCY + receiver.POST_MESSAGE_CYCLES * messages
        return lane_cycles, post_cycles, messages

    def cancel_cycles(channel, round_index):
        return round_cancel_cycles(bits)

    return scheduler.schedule(start, LANES, config, run_pass, cancel_cycles, wr_count_at)


def extremes(bits, ring):
    # the shortest and longest search over the input phase and the pass that decodes
    results = []
    for arrival in range(0, SAMPLE_CYCLES, 100):
        for message_pass in (0, 7):
            window = search(bits, arrival, message_pass, ring)
            results.append((window.slot_cycles, window.lost))
    results.sort()
    return results[0], results[-1]


def windows(slot_cycles, count=4):
    # windows closing 1,333 or 1,334 samples apart at the real rate, each searched for slot_cycles
    close = 0
    busy_until = -1
    skipped = 0
    for slot in range(count):
        if close <= busy_until:
            skipped += 1
            text = "closes during the search, not searched, SKIPPED {}, LOST_SAMPLES set".format(skipped)
        else:
            busy_until = close + slot_cycles
            text = "searched, window done at cycle {:,}".format(busy_until)
        print("  slot {} closes at cycle {:,}: {}".format(slot, close, text))
        close += SLOT_SPACINGS[1 if slot % 3 == 2 else 0] * SAMPLE_CYCLES


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--largest-record", type=int, metavar="CYCLES",
                        help="cycles of a record of 256 bits, as measured on the RTL")
    arguments = parser.parse_args()
    if arguments.largest_record:
        MEASURED[canceller.MAX_BITS] = arguments.largest_record

    for bits in (FULL_LENGTH_BITS, canceller.MAX_BITS):
        print("records of {} bits: {:,} cycles each, {:,} cycles for a round of eight".format(
            bits, record_cycles(bits), round_cancel_cycles(bits)))
        for ring, label in ((True, "as the block runs it"), (False, "with no sample skipped")):
            (shortest, lost), (longest, _) = extremes(bits, ring)
            print("  {}: {:,} to {:,} cycles, lost A {} B {}".format(label, shortest, longest, lost[0], lost[1]))
            for samples in SLOT_SPACINGS:
                spacing = samples * SAMPLE_CYCLES
                print("    closes {:,} samples ({:,} cycles) apart: margin {:,} to {:,} cycles".format(
                    samples, spacing, spacing - longest, spacing - shortest))
    (_, _), (longest, _) = extremes(canceller.MAX_BITS, False)
    print("windows at the real rate, each searched for {:,} cycles:".format(longest))
    windows(longest)
    return 0


if __name__ == "__main__":
    sys.exit(main())
