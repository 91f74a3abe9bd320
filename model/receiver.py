import argparse
import bisect
import os
import sys

import canceller
import channelizer
import lane
import postproc
import scheduler

RING_SAMPLES = 2048
WINDOW_SAMPLES = 1536
FIFO_WORDS = 512
MESSAGE_WORDS = 8
SLOT_NUMERATOR = 4000
SLOT_DENOMINATOR = 3

IRQ_WINDOW_DONE = 1
IRQ_FIFO_THRESHOLD = 2
IRQ_FIFO_OVERFLOW = 4
IRQ_LOST_SAMPLES = 8

ADDRESS = {
    0x004: "CTRL",
    0x00C: "IRQ_STATUS",
    0x010: "IRQ_ENABLE",
    0x018: "SLOT_REF",
    0x01C: "WINDOW_PHASE",
    0x020: "SEARCH_CFG",
    0x024: "DOPP_START",
    0x028: "DOPP_STEP",
    0x034: "FIFO_THRESHOLD",
}

RESET = {
    "CTRL": 0,
    "IRQ_STATUS": 0,
    "IRQ_ENABLE": 0,
    "SLOT_REF": 0,
    "WINDOW_PHASE": 218,
    "SEARCH_CFG": 0x00080120,
    "DOPP_START": 0xEE73,
    "DOPP_STEP": 599,
    "FIFO_THRESHOLD": 8,
}

# cycles from the valid input sample that completes a group of four to the
# write of its channel samples (the interface allows up to 300)
CHANNELIZER_LATENCY = 280

# cycles a pass takes beyond eight a sample, and cycles from lane_pass_done
# to pp_pass_done beyond one a sample and some for each new message, matched
# to RTL simulation
LANE_LATENCY = 46
POST_LATENCY = 117
POST_MESSAGE_CYCLES = 275

# canceller cycles a record and a round, a record spanning its bits, its
# ramps and a few samples of pulse tails, matched to one RTL simulation
CANCEL_SPAN_MARGIN = 16
CANCEL_CYCLES_PER_SAMPLE = 19
CANCEL_RECORD_OVERHEAD = 72
CANCEL_ROUND_OVERHEAD = 8


def cancel_span(bits):
    ramp_bits = canceller.last_symbol(bits) - bits + canceller.RAMP_BITS
    return (bits + ramp_bits) * 125 // 24 + CANCEL_SPAN_MARGIN


class Timeline:
    def __init__(self, count, segments):
        # segments of (samples, cycles between valid inputs), the last one repeats
        self.arrival = []
        cycle = 0
        remaining = list(segments)
        left, spacing = remaining.pop(0)
        for index in range(count):
            while left == 0 and remaining:
                left, spacing = remaining.pop(0)
            if index:
                cycle += spacing
            left -= 1
            self.arrival.append(cycle)
        self.write = [self.arrival[4 * n + 3] + CHANNELIZER_LATENCY for n in range(count // 4)]

    def written(self, cycle):
        # wr_count in the given cycle
        return bisect.bisect_left(self.write, cycle)


class Result:
    def __init__(self):
        self.messages = []
        self.dropped_messages = []
        self.windows = []
        self.dropped = 0
        self.irq = 0


def window_start(registers, slot):
    start = registers["SLOT_REF"] + (slot * SLOT_NUMERATOR) // SLOT_DENOMINATOR + (registers["WINDOW_PHASE"] & 0x7FF)
    return start & 0xFFFFFFFF


def search_config(registers):
    return scheduler.SearchConfig(
        hyp_count=registers["SEARCH_CFG"] & 0x7F,
        phase_log2=(registers["SEARCH_CFG"] >> 8) & 0x7,
        rounds=(registers["SEARCH_CFG"] >> 16) & 0xF,
        dopp_start=registers["DOPP_START"] & 0xFFFF,
        dopp_step=registers["DOPP_STEP"] & 0xFFFF,
        force_rounds=bool((registers["CTRL"] >> 1) & 1))


class Receiver:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.registers = dict(RESET)
        self.slot_valid = False

    def write(self, address, data):
        name = ADDRESS.get(address)
        if name is None:
            return
        if name == "IRQ_STATUS":
            self.registers[name] &= ~data
            return
        if name == "SLOT_REF":
            self.slot_valid = True
        self.registers[name] = data

    def run(self, samples, segments):
        result = Result()
        if not self.registers["CTRL"] & 1 or not self.slot_valid:
            return result
        timeline = Timeline(len(samples), segments)
        channels = channelizer.channelize(samples)
        snapshots = [list(channels[0]), list(channels[1])]
        fifo = {"level": 0}
        busy_until = -1
        slot = 0
        while True:
            start = window_start(self.registers, slot)
            close = start + WINDOW_SAMPLES - 1
            if close >= len(timeline.write):
                break
            origin = timeline.write[close] + 1 + scheduler.CLOSE_LATENCY
            if origin <= busy_until:
                result.windows.append({"slot": slot, "skipped": True})
                slot += 1
                continue
            window = self.search(timeline, snapshots, start, origin, fifo, result)
            window["slot"] = slot
            busy_until = origin + window["slot_cycles"]
            result.windows.append(window)
            slot += 1
        return result

    def search(self, timeline, snapshots, start, origin, fifo, result):
        config = search_config(self.registers)
        threshold = self.registers["FIFO_THRESHOLD"] & 0x3FF
        table = postproc.new_window()
        pending = {}
        seen = [False, False]
        last_pass = []
        cancel_free = [0]

        def wr_count_at(cycle):
            return timeline.written(origin + cycle)

        def run_pass(record):
            channel = record.channel
            samples = snapshots[channel][record.first:record.first + record.count]

            # no lane reads an overwritten sample
            for position in range(0, record.count, 8):
                index = record.first + position
                if wr_count_at(record.start + 8 * position + 8) > index + RING_SAMPLES:
                    raise AssertionError("pass reads overwritten sample {}".format(index))

            decisions = []
            end_states = []
            last = []
            for lane_index in range(self.lanes):
                if not record.lanes_active[lane_index]:
                    decisions.append([])
                    end_states.append(0)
                    last.append(0)
                    continue
                output = lane.run_pass(samples, record.freq[lane_index], record.phase[lane_index])
                decisions.append(output["decisions"])
                end_states.append(output["end_state"])
                last.append(len(output["decisions"]) - 1)
            words = postproc.pack_survivors(decisions, self.lanes)
            key = (channel, record.round)
            records = pending.setdefault(key, [])
            active = 0
            for lane_index, flag in enumerate(record.lanes_active):
                active |= int(flag) << lane_index
            info = {
                "channel": channel,
                "first": record.first,
                "hyp_base": record.hyp_base,
                "active": active,
                "freq": record.freq,
                "phase": record.phase,
                "last": last,
                "window_start": not seen[channel],
                "fifo_space": FIFO_WORDS - fifo["level"],
                "record_free": postproc.RECORDS_PER_ROUND - len(records),
            }
            seen[channel] = True
            messages, found = postproc.process_pass(words, self.lanes, end_states, info, table)
            records.extend(found)
            lane_cycles = 8 * record.count + LANE_LATENCY
            for message in messages:
                if message.dropped:
                    result.dropped = min(result.dropped + 1, 0xFFFF)
                    result.irq |= IRQ_FIFO_OVERFLOW
                    result.dropped_messages.append(message.words)
                    continue
                fifo["level"] += MESSAGE_WORDS
                if fifo["level"] >= threshold:
                    result.irq |= IRQ_FIFO_THRESHOLD
                result.messages.append({"words": message.words, "round": record.round, "pass": record.index})
            last_pass[:] = [record]
            post_cycles = record.count + POST_LATENCY + POST_MESSAGE_CYCLES * len(messages)
            return lane_cycles, post_cycles, len(messages)

        def cancel_cycles(channel, round_index):
            # the scheduler starts the cancellation the cycle after the round end
            # or after the previous cancellation, whichever is later
            cx_start = max(last_pass[0].post_done + 1, cancel_free[0]) + 1
            records = pending.get((channel, round_index), [])
            cycles = CANCEL_ROUND_OVERHEAD
            for record in records:
                length = cancel_span(len(record.bits))
                cycles += CANCEL_CYCLES_PER_SAMPLE * length + CANCEL_RECORD_OVERHEAD
            # each read takes the safe index of its own cycle, and each record starts where the
            # canceller's schedule of the one before it ends
            begin = cx_start + 1
            for record in records:
                def limits(cycle, begin=begin):
                    count = wr_count_at(begin + cycle)
                    return max(count - RING_SAMPLES + 1, 0), count
                details = {}
                changes = canceller.cancel(snapshots[channel], record, limits, details)
                for index, value in changes.items():
                    snapshots[channel][index] = value
                begin += details["cycles"]
            cancel_free[0] = cx_start + cycles + 1
            return cycles

        window = scheduler.schedule(start, self.lanes, config, run_pass, cancel_cycles, wr_count_at)
        if not window.expired:
            result.irq |= IRQ_WINDOW_DONE
        if window.lost[0] or window.lost[1]:
            result.irq |= IRQ_LOST_SAMPLES
        return {
            "start": start,
            "lost": tuple(window.lost),
            "slot_cycles": window.slot_cycles,
            "rounds": window.rounds,
            "passes": len(window.passes),
            "skipped": False,
            "expired": window.expired,
        }


def read_case(directory):
    case = {"before": [], "after": [], "segments": [], "messages": [], "names": []}
    with open(os.path.join(directory, "case.txt")) as handle:
        for line in handle:
            text, _, comment = line.partition("//")
            fields = text.split()
            if not fields:
                continue
            key = fields[0]
            if key == "write":
                case[fields[1]].append((int(fields[2], 16), int(fields[3], 16)))
            elif key == "spacing":
                case["segments"].append((int(fields[1]), int(fields[2])))
            elif key == "message":
                case["messages"].append([int(word, 16) for word in fields[1:9]])
                case["names"].append(comment.strip())
            elif key == "mask":
                case[key] = [int(word, 16) for word in fields[1:9]]
            elif key == "irq":
                case[key] = (int(fields[1], 16), int(fields[2], 16))
            elif key == "order":
                case[key] = fields[1]
            elif key == "move":
                case.setdefault("moves", []).append((int(fields[1]), int(fields[2])))
            else:
                case[key] = [int(word) for word in fields[1:]]
    samples = []
    with open(os.path.join(directory, "samples.hex")) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            word = int(text, 16)
            real = (word >> 16) & 0xFFFF
            imaginary = word & 0xFFFF
            samples.append((real - 0x10000 if real & 0x8000 else real,
                            imaginary - 0x10000 if imaginary & 0x8000 else imaginary))
    if len(samples) != case["samples"][0]:
        raise ValueError("{} samples, case says {}".format(len(samples), case["samples"][0]))
    case["samples"] = samples
    return case


def run_case(case, lanes=4):
    if "moves" not in case:
        receiver = Receiver(lanes)
        for address, data in case["before"]:
            receiver.write(address, data)
        return receiver.run(case["samples"], case["segments"])

    # software moves SLOT_REF after each window: one run per grid up to the
    # close of the next window, messages merged into a FIFO that is never read
    writes = dict(case["before"])
    phase = writes.get(0x01C, 218)
    references = [writes[0x018]] + [reference for _, reference in sorted(case["moves"])]
    merged = None
    for index, reference in enumerate(references):
        receiver = Receiver(lanes)
        for address, data in case["before"]:
            receiver.write(address, reference if address == 0x018 else data)
        if index + 1 < len(references):
            next_close = (references[index + 1] + phase + WINDOW_SAMPLES - 1) & 0xFFFFFFFF
            count = 4 * next_close + 4
        else:
            count = len(case["samples"])
        result = receiver.run(case["samples"][:count], case["segments"])
        if merged is None:
            merged = result
            continue
        room = FIFO_WORDS // MESSAGE_WORDS - len(merged.messages)
        merged.messages += result.messages[:room]
        merged.dropped += max(len(result.messages) - room, 0)
        merged.windows += result.windows
        merged.irq |= result.irq
    if merged.dropped:
        merged.irq |= 1 << 2
    return merged


def matches(expected, actual, mask, tolerance):
    for word in range(MESSAGE_WORDS):
        want = expected[word] & mask[word]
        got = actual[word] & mask[word]
        if abs(want - got) > tolerance[word]:
            return False
    return True


def compare(case, result):
    errors = []
    actual = [message["words"] for message in result.messages]
    expected = case["messages"]
    mask = case.get("mask", [0xFFFFFFFF] * MESSAGE_WORDS)
    tolerance = case.get("tolerance", [0] * MESSAGE_WORDS)
    if len(actual) != len(expected):
        errors.append("{} messages, expected {}".format(len(actual), len(expected)))
    if case.get("order") == "fifo":
        for position, (want, got) in enumerate(zip(expected, actual)):
            if not matches(want, got, mask, tolerance):
                errors.append("message {} differs".format(position))
    else:
        remaining = list(actual)
        for position, want in enumerate(expected):
            hit = next((got for got in remaining if matches(want, got, mask, tolerance)), None)
            if hit is None:
                errors.append("message {} not found".format(position))
            else:
                remaining.remove(hit)

    windows = [window for window in result.windows if not window["skipped"]]
    if len(windows) != case["windows"][0]:
        errors.append("{} windows searched, expected {}".format(len(windows), case["windows"][0]))
    if windows:
        lost_a, lost_b, lost_tolerance = case["lost"]
        for channel, want in enumerate((lost_a, lost_b)):
            got = windows[-1]["lost"][channel]
            if want >= 0 and abs(got - want) > lost_tolerance:
                errors.append("lost {} on channel {}, expected {}".format(got, "AB"[channel], want))
        cycles, cycles_tolerance = case["slot_cycles"]
        got = windows[-1]["slot_cycles"]
        if cycles and abs(got - cycles) > cycles_tolerance:
            errors.append("slot_cycles {}, expected {}".format(got, cycles))
    if result.dropped != case["dropped"][0]:
        errors.append("dropped {}, expected {}".format(result.dropped, case["dropped"][0]))
    value, irq_mask = case["irq"]
    if (result.irq ^ value) & irq_mask:
        errors.append("irq {:x}, expected {:x}".format(result.irq, value))
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--lanes", type=int, default=4)
    arguments = parser.parse_args()
    failures = 0
    for directory in arguments.cases:
        case = read_case(directory)
        result = run_case(case, arguments.lanes)
        for message in result.messages:
            print(" ".join("{:08x}".format(word) for word in message["words"]))
        for window in result.windows:
            if not window["skipped"]:
                print("window {} lost {} {} slot_cycles {}".format(window["start"], *window["lost"], window["slot_cycles"]))
        errors = compare(case, result)
        name = os.path.basename(os.path.normpath(directory))
        print("{} {}".format(name, "PASS" if not errors else "FAIL " + "; ".join(errors)))
        failures += bool(errors)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
