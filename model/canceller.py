import math
import sys
from dataclasses import dataclass

BANDWIDTH_TIME = 0.4
SAMPLE_UNITS = 24
SYMBOL_UNITS = 125
PULSE_ENTRIES = 188
PULSE_SCALE = 1 << 16
PHASE_BITS = 18
SINE_AMPLITUDE = 511
SEGMENT_SAMPLES = 32
DOPPLER_LAG = 4
TIMING_SHIFT = 18
TIMING_FRACTION = 15
TIMING_LIMIT = 48
QUOTIENT_BITS = 17
AMPLITUDE_FRACTION = 10
CORDIC_STEPS = 16
ANGLE_BITS = 20
RECORD_WORDS = 10
MAX_BITS = 256
RAMP_BITS = 8
# the span's first sample lies 50 samples before the record's start, 8 before the ramp-up's first bit centre
SPAN_LEAD = 50
RAMP_UNITS = RAMP_BITS * SYMBOL_UNITS
ENVELOPE_BITS = 8
ENVELOPE_ENTRIES = 64
ENVELOPE_STEP = 16


def _cumulative_pulse(time, sigma):
    # phase pulse of the Gaussian-filtered unit rectangle, time in symbols
    def ramp(value):
        scaled = value / sigma
        density = math.exp(-0.5 * scaled * scaled) / math.sqrt(2.0 * math.pi)
        return value * 0.5 * (1.0 + math.erf(scaled / math.sqrt(2.0))) + sigma * density
    return ramp(time + 0.5) - ramp(time - 0.5)


def pulse_table():
    # phase gained during one sample centred m / 24 samples from a symbol centre
    sigma = math.sqrt(math.log(2.0)) / (2.0 * math.pi * BANDWIDTH_TIME)
    half_sample = SAMPLE_UNITS / 2
    table = []
    for offset in range(PULSE_ENTRIES):
        late = _cumulative_pulse((offset + half_sample) / SYMBOL_UNITS, sigma)
        early = _cumulative_pulse((offset - half_sample) / SYMBOL_UNITS, sigma)
        table.append(int(round(PULSE_SCALE * (late - early))))
    return table


def sine_table():
    return [int(round(SINE_AMPLITUDE * math.sin(2.0 * math.pi * index / 256))) for index in range(65)]


def envelope_table():
    # raised-cosine ramp sampled at the centres of 16-unit steps, 256 standing for full power
    table = []
    for entry in range(ENVELOPE_ENTRIES):
        position = min(ENVELOPE_STEP * entry + ENVELOPE_STEP // 2, RAMP_UNITS)
        table.append(int(round((1 << ENVELOPE_BITS) * (0.5 - 0.5 * math.cos(math.pi * position / RAMP_UNITS)))))
    return table


PULSE = pulse_table()
SINE = sine_table()
ENVELOPE = envelope_table()
ATAN = [int(round(math.atan(2.0 ** -step) / (2.0 * math.pi) * (1 << ANGLE_BITS))) for step in range(CORDIC_STEPS)]


@dataclass
class Record:
    channel: int
    bits: list
    start: int
    freq: int


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def record_words(record):
    count = len(record.bits)
    if not 1 <= count <= MAX_BITS:
        raise ValueError("record holds 1 to 256 bits")
    words = [0] * RECORD_WORDS
    words[0] = (record.channel & 1) << 31 | (count - 1) << 16 | (record.freq & 0xFFFF)
    words[1] = record.start & 0xFFFFFFFF
    for position, bit in enumerate(record.bits):
        words[2 + position // 32] |= (bit & 1) << (31 - position % 32)
    return words


def parse_record(words, write_count=None):
    count = ((words[0] >> 16) & 0xFF) + 1
    bits = [(words[2 + position // 32] >> (31 - position % 32)) & 1 for position in range(count)]
    start = words[1] & 0xFFFFFFFF
    if write_count is not None:
        # the burst lies behind the write pointer and within 2^16 samples of it
        whole = start >> 16
        behind = (write_count - whole) & 0xFFFF
        start = ((write_count - behind) << 16) | (start & 0xFFFF)
    return Record(channel=words[0] >> 31, bits=bits, start=start, freq=signed(words[0], 16))


def sine_cosine(phase):
    index = ((phase + (1 << (PHASE_BITS - 9))) >> (PHASE_BITS - 8)) & 255
    quadrant = index >> 6
    position = index & 63
    low = SINE[position]
    high = SINE[64 - position]
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


def pulse_value(offset):
    return PULSE[abs(offset)]


def has_ramp_down(count):
    # a record of 256 bits may have lost the end of its frame, so its ramp-down is not placed
    return count < MAX_BITS


def last_symbol(count):
    return count + (RAMP_BITS if has_ramp_down(count) else 0)


def envelope(rise, count):
    # rise is twice the distance in 1/24 sample from the start of the ramp-up
    entry = rise >> 5
    if has_ramp_down(count):
        entry = min(entry, (SYMBOL_UNITS * 2 * count + 4 * RAMP_UNITS - rise) >> 5)
    if entry < 0:
        return 0
    return ENVELOPE[min(entry, ENVELOPE_ENTRIES - 1)]


def regenerate(bits, first, fraction, freq):
    # (index, cosine, sine, phase increment, interior) of every sample of the span
    count = len(bits)

    # the ramps carry zeros before NRZI, so their levels alternate away from the record's end bits
    def level(symbol):
        if 0 <= symbol < count:
            return 1 if bits[symbol] else -1
        if -RAMP_BITS <= symbol < 0:
            return -level(0) if symbol & 1 else level(0)
        if has_ramp_down(count) and count <= symbol < count + RAMP_BITS:
            return level(count - 1) if (symbol - count) & 1 else -level(count - 1)
        return 0

    # The phase step of sample n covers (n - 1, n], so the offset to the nearest symbol centre is
    # taken at n - 1/2, in 1/24 sample. The span starts 8 samples before the first ramp bit's centre.
    symbol = -2 - RAMP_BITS
    offset = 38 - fraction
    rise = -275 - 2 * fraction
    phase = 0
    index = first
    while symbol <= last_symbol(count):
        delta = level(symbol - 1) * pulse_value(offset + SYMBOL_UNITS)
        delta += level(symbol) * pulse_value(offset)
        delta += level(symbol + 1) * pulse_value(offset - SYMBOL_UNITS)
        phase = (phase + freq + delta) & ((1 << PHASE_BITS) - 1)
        cosine, sine = sine_cosine(phase)
        scale = envelope(rise, count)
        cosine = (cosine * scale + (1 << (ENVELOPE_BITS - 1))) >> ENVELOPE_BITS
        sine = (sine * scale + (1 << (ENVELOPE_BITS - 1))) >> ENVELOPE_BITS
        yield index, cosine, sine, delta, 1 <= symbol <= count - 2
        index += 1
        rise += 2 * SAMPLE_UNITS
        offset += SAMPLE_UNITS
        if offset > 62:
            offset -= SYMBOL_UNITS
            symbol += 1


def divide(dividend, divisor):
    # rounded unsigned quotient, saturated to 17 bits, zero for a zero divisor
    if divisor == 0:
        return 0
    quotient = (dividend + (divisor >> 1)) // divisor
    return min(quotient, (1 << QUOTIENT_BITS) - 1)


def signed_divide(dividend, divisor):
    magnitude = divide(abs(dividend), divisor)
    return -magnitude if dividend < 0 else magnitude


def cordic_angle(real, imaginary):
    # angle in 2^-20 cycles, signed, of the vector scaled to 16 bits
    if real == 0 and imaginary == 0:
        return 0
    while outside(real, 16) or outside(imaginary, 16):
        real >>= 1
        imaginary >>= 1
    angle = 0
    if real < 0:
        real = -real
        imaginary = -imaginary
        angle = 1 << (ANGLE_BITS - 1)
    for step in range(CORDIC_STEPS):
        if imaginary >= 0:
            real, imaginary = real + (imaginary >> step), imaginary - (real >> step)
            angle += ATAN[step]
        else:
            real, imaginary = real - (imaginary >> step), imaginary + (real >> step)
            angle -= ATAN[step]
    return signed(angle, ANGLE_BITS)


def outside(value, bits):
    return value >= (1 << (bits - 1)) or value < -(1 << (bits - 1))


def normalize(correlation, timing):
    # common right shift until the correlation fits 10 bits and the timing sum 18 bits, one step a cycle
    steps = 0
    while any(outside(value, 10) for value in correlation) or any(outside(value, 18) for value in timing):
        large = any(outside(value, 14) for value in correlation) or any(outside(value, 22) for value in timing)
        step = 4 if large else 1
        correlation = [value >> step for value in correlation]
        timing = [value >> step for value in timing]
        steps += 1
    return correlation, timing, steps


def start_units(record):
    # start as a whole sample and a 1/24 sample fraction
    whole = record.start >> 16
    fraction = ((record.start & 0xFFFF) * SAMPLE_UNITS + (1 << 15)) >> 16
    return whole, fraction


def shift_start(whole, fraction, correction):
    fraction += correction
    while fraction < 0:
        fraction += SAMPLE_UNITS
        whole -= 1
    while fraction >= SAMPLE_UNITS:
        fraction -= SAMPLE_UNITS
        whole += 1
    return whole, fraction


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# cycles of a record's passes from its first cycle, matched to RTL simulation. The estimation passes
# read four samples ahead of their slots, and the subtraction pass reads behind its slots. A full
# segment of the first pass adds 25 cycles and one for each normalizing step, any other segment 6.
HEADER_CYCLES = 9
SLOT_CYCLES = (8, 6, 4)
READ_AHEAD = 4
READ_LEAD = (7, 7, 16)
SEGMENT_CYCLES = 25
SHORT_SEGMENT_CYCLES = 6
ESTIMATE_CYCLES = 120
ZERO_DOPPLER_CYCLES = 52
AMPLITUDE_CYCLES = 113
SUBTRACT_CYCLES = 17
# the canceller decides a read from safe_index and wr_count registered two cycles before it
DECISION_LAG = 2


def read_cycle(stage, start, position, segments=()):
    # cycle of the read of a pass's sample, after the given segment overheads of the first pass
    if stage < 2 and position < READ_AHEAD:
        return start + 2 + position
    if stage < 2:
        slot = position - READ_AHEAD
        return start + READ_LEAD[stage] + SLOT_CYCLES[stage] * slot + sum(segments[:slot // SEGMENT_SAMPLES])
    return start + READ_LEAD[stage] + SLOT_CYCLES[stage] * position


class Reads:
    # the safe index and the write count at each read, from the record's cycle schedule
    def __init__(self, limits):
        self.limits = limits
        self.safe = [[], [], []]

    def usable(self, stage, cycle, index):
        safe_index, write_count = self.limits(cycle - DECISION_LAG)
        self.safe[stage].append(safe_index)
        # distances modulo 2^16, as the ring is far shorter, and the sample at the safe index is not used,
        # since the safe index can advance before the read
        if (index - safe_index - 1) & (1 << 15):
            return False
        if (write_count - 1 - index) & (1 << 15):
            return False
        return True


def estimate(snapshot, record, reads):
    whole, fraction = start_units(record)
    freq = (record.freq << 2) & ((1 << PHASE_BITS) - 1)

    # doppler and timing pass
    start = HEADER_CYCLES
    doppler = [0, 0]
    doppler_far = [0, 0]
    history = [None] * DOPPLER_LAG
    timing_sum = 0
    spread_sum = 0
    segment = None
    segments = []
    count = 0
    for position, (index, cosine, sine, delta, interior) in enumerate(regenerate(record.bits, whole - SPAN_LEAD, fraction, freq)):
        count += 1
        if position % SEGMENT_SAMPLES == 0:
            segment = {"count": 0, "c": [0, 0], "t": [0, 0], "w1": 0, "w2": 0}
        if interior and reads.usable(0, read_cycle(0, start, position, segments), index):
            i, q = snapshot[index]
            real = i * cosine + q * sine
            imaginary = q * cosine - i * sine
            weight = delta >> 6
            segment["count"] += 1
            segment["c"][0] += real
            segment["c"][1] += imaginary
            segment["t"][0] += ((real + 256) >> 9) * weight
            segment["t"][1] += ((imaginary + 256) >> 9) * weight
            segment["w1"] += weight
            segment["w2"] += weight * weight
        if position % SEGMENT_SAMPLES != SEGMENT_SAMPLES - 1:
            continue
        if segment["count"] != SEGMENT_SAMPLES:
            segments.append(SHORT_SEGMENT_CYCLES)
            history = [None] + history[:-1]
            continue
        correlation, timing, steps = normalize(segment["c"], segment["t"])
        segments.append(SEGMENT_CYCLES + steps)
        previous = history[0]
        if previous is not None:
            doppler[0] += correlation[0] * previous[0] + correlation[1] * previous[1]
            doppler[1] += correlation[1] * previous[0] - correlation[0] * previous[1]
        previous = history[-1]
        if previous is not None:
            doppler_far[0] += correlation[0] * previous[0] + correlation[1] * previous[1]
            doppler_far[1] += correlation[1] * previous[0] - correlation[0] * previous[1]
        history = [correlation] + history[:-1]
        numerator = timing[1] * correlation[0] - timing[0] * correlation[1]
        energy = correlation[0] * correlation[0] + correlation[1] * correlation[1]
        timing_sum += signed_divide(numerator << TIMING_FRACTION, energy)
        spread_sum += SEGMENT_SAMPLES * segment["w2"] - segment["w1"] * segment["w1"]

    # the far lag refines the near one, which resolves its ambiguity
    angle = cordic_angle(doppler[0], doppler[1])
    far_angle = cordic_angle(doppler_far[0], doppler_far[1])
    if doppler_far == [0, 0]:
        offset = (angle + 64) >> 7
    else:
        turns = (DOPPLER_LAG * angle - far_angle + (1 << (ANGLE_BITS - 1))) >> ANGLE_BITS
        offset = (far_angle + (turns << ANGLE_BITS) + (DOPPLER_LAG << 6)) // (DOPPLER_LAG << 7)
    magnitude = divide(abs(timing_sum) << TIMING_SHIFT, spread_sum)
    correction = max(-TIMING_LIMIT, min(TIMING_LIMIT, magnitude))
    if timing_sum < 0:
        correction = -correction
    whole, fraction = shift_start(whole, fraction, -correction)
    freq = (freq + offset) & ((1 << PHASE_BITS) - 1)

    # the cordic passes over a zero vector at once
    start += SLOT_CYCLES[0] * count + sum(segments[:(count - 1) // SEGMENT_SAMPLES]) + ESTIMATE_CYCLES
    if doppler == [0, 0] and doppler_far == [0, 0]:
        start -= ZERO_DOPPLER_CYCLES

    # amplitude pass
    product = [0, 0]
    energy = 0
    count = 0
    for position, (index, cosine, sine, delta, interior) in enumerate(regenerate(record.bits, whole - SPAN_LEAD, fraction, freq)):
        count += 1
        if interior and reads.usable(1, read_cycle(1, start, position), index):
            i, q = snapshot[index]
            product[0] += i * cosine + q * sine
            product[1] += q * cosine - i * sine
            energy += cosine * cosine + sine * sine
    amplitude = [signed_divide(value << AMPLITUDE_FRACTION, energy) for value in product]
    start += SLOT_CYCLES[1] * count + AMPLITUDE_CYCLES
    return {
        "doppler": doppler, "angle": angle, "offset": offset,
        "timing_sum": timing_sum, "spread_sum": spread_sum, "correction": correction,
        "whole": whole, "fraction": fraction, "freq": freq,
        "product": product, "energy": energy, "amplitude": amplitude,
        "subtract_start": start,
    }


def cancel(snapshot, record, limits, details=None):
    # new values of the samples that the burst record covers, limits giving the safe index and the
    # write count at a cycle counted from the record's first cycle
    reads = Reads(limits)
    state = estimate(snapshot, record, reads)
    amplitude = state["amplitude"]
    start = state["subtract_start"]
    result = {}
    count = 0
    for position, (index, cosine, sine, delta, interior) in enumerate(
            regenerate(record.bits, state["whole"] - SPAN_LEAD, state["fraction"], state["freq"])):
        count += 1
        if not reads.usable(2, read_cycle(2, start, position), index):
            continue
        real = (amplitude[0] * cosine - amplitude[1] * sine + 512) >> AMPLITUDE_FRACTION
        imaginary = (amplitude[0] * sine + amplitude[1] * cosine + 512) >> AMPLITUDE_FRACTION
        i, q = snapshot[index]
        result[index] = (saturate(i - real, 16), saturate(q - imaginary, 16))
    state["cycles"] = start + SLOT_CYCLES[2] * count + SUBTRACT_CYCLES
    state["safe_index"] = reads.safe
    if details is not None:
        details.update(state)
    return result


def write_tables(folder):
    generator = "generated by model/canceller.py from its pulse and sine formulas"
    with open(f"{folder}/canceller_pulse_table.sv", "w") as handle:
        handle.write(f"// {generator}\n")
        handle.write("module canceller_pulse_table (\n")
        handle.write("    input  logic [7:0]  entry,\n")
        handle.write("    output logic [13:0] value\n")
        handle.write(");\n\n")
        handle.write("    always_comb begin\n")
        handle.write("        case (entry)\n")
        for entry, value in enumerate(PULSE):
            handle.write(f"            8'd{entry}: value = 14'd{value};\n")
        handle.write("            default: value = 14'd0;\n")
        handle.write("        endcase\n")
        handle.write("    end\n\n")
        handle.write("endmodule\n")
    with open(f"{folder}/canceller_sine_table.sv", "w") as handle:
        handle.write(f"// {generator}\n")
        handle.write("module canceller_sine_table (\n")
        handle.write("    input  logic [6:0] entry,\n")
        handle.write("    output logic [8:0] value\n")
        handle.write(");\n\n")
        handle.write("    always_comb begin\n")
        handle.write("        case (entry)\n")
        for entry, value in enumerate(SINE):
            handle.write(f"            7'd{entry}: value = 9'd{value};\n")
        handle.write("            default: value = 9'd0;\n")
        handle.write("        endcase\n")
        handle.write("    end\n\n")
        handle.write("endmodule\n")
    with open(f"{folder}/canceller_envelope_table.sv", "w") as handle:
        handle.write("// generated by model/canceller.py from its envelope formula\n")
        handle.write("module canceller_envelope_table (\n")
        handle.write("    input  logic [5:0] entry,\n")
        handle.write("    output logic [8:0] value\n")
        handle.write(");\n\n")
        handle.write("    always_comb begin\n")
        handle.write("        case (entry)\n")
        for entry, value in enumerate(ENVELOPE):
            handle.write(f"            6'd{entry}: value = 9'd{value};\n")
        handle.write("        endcase\n")
        handle.write("    end\n\n")
        handle.write("endmodule\n")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--tables":
        write_tables(sys.argv[2])
    else:
        print("usage: canceller.py --tables FOLDER")
