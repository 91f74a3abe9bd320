import math
from dataclasses import dataclass
from fractions import Fraction

import numpy

import ais

INPUT_RATE = 200000
CHANNEL_RATE = 50000
DECIMATION = INPUT_RATE // CHANNEL_RATE
BAUD = 9600
BANDWIDTH_TIME = 0.4
CHANNEL_OFFSET = (-25000.0, 25000.0)

SLOT_CHANNEL_SAMPLES = Fraction(4000, 3)
INPUT_PER_SYMBOL = Fraction(INPUT_RATE, BAUD)
CHANNEL_PER_SYMBOL = Fraction(CHANNEL_RATE, BAUD)

# channel sample n is computed after input sample 4 n + 3 by a 96-tap
# prototype whose group delay is 47.5 input samples, so it describes input
# time 4 n - 44.5 and a burst placed with this lag appears at its channel index
CHANNEL_LAG = 44.5

FULL_SCALE = 32767
RAMP_DOWN_BITS = 8


@dataclass
class Burst:
    channel: int
    slot: int
    delay: float
    doppler: float = 0.0
    amplitude: float = 4000.0
    phase: float = 0.0
    message: list = None
    air_bits: list = None
    name: str = ""
    payloads: list = None

    def data_bits(self):
        if self.air_bits is not None:
            return list(self.air_bits)
        return ais.on_air_order(self.message)

    def frame_payloads(self):
        # on-air payloads of the frames that the burst carries back to back
        if self.payloads is not None:
            return [list(payload) for payload in self.payloads]
        return [self.data_bits()]

    def frame(self):
        return ais.build_frames(self.frame_payloads())


def slot_start(slot_ref, slot):
    # exact channel time of a slot start
    return slot_ref + slot * SLOT_CHANNEL_SAMPLES


def burst_channel_time(slot_ref, burst):
    return float(slot_start(slot_ref, burst.slot)) + burst.delay


def start_flag_time(slot_ref, burst, frame=0):
    flag = burst.frame()["flags"][frame]
    return burst_channel_time(slot_ref, burst) + flag * float(CHANNEL_PER_SYMBOL)


def channel_to_input_time(channel_time):
    return channel_time * DECIMATION - CHANNEL_LAG


def _normal_cdf(value):
    return 0.5 * (1.0 + math.erf(value / math.sqrt(2.0)))


def _pulse_integral(time, sigma):
    # integral of the Gaussian-filtered unit rectangle, time in symbols
    def ramp(value):
        scaled = value / sigma
        density = math.exp(-0.5 * scaled * scaled) / math.sqrt(2.0 * math.pi)
        return value * _normal_cdf(scaled) + sigma * density
    return ramp(time + 0.5) - ramp(time - 0.5)


def gmsk_phase(levels, symbol_times, bandwidth_time=BANDWIDTH_TIME):
    # phase in radians at the given times (symbols from the first bit start),
    # level 1 turning it by a quarter turn counter-clockwise
    sigma = math.sqrt(math.log(2.0)) / (2.0 * math.pi * bandwidth_time)
    signs = [1.0 if level else -1.0 for level in levels]
    prefix = [0.0]
    for sign in signs:
        prefix.append(prefix[-1] + sign)
    span = 4
    phases = numpy.zeros(len(symbol_times))
    for position, time in enumerate(symbol_times):
        centre = int(math.floor(time))
        first = max(0, centre - span)
        last = min(len(signs), centre + span + 1)
        total = prefix[first]
        for symbol in range(first, last):
            total += signs[symbol] * _pulse_integral(time - symbol - 0.5, sigma)
        phases[position] = total * math.pi / 2.0
    return phases


def _envelope(symbol_time, ramp_end, fall_start):
    if symbol_time <= 0.0:
        return 0.0
    if symbol_time < ramp_end:
        return 0.5 - 0.5 * math.cos(math.pi * symbol_time / ramp_end)
    if symbol_time <= fall_start:
        return 1.0
    fall = symbol_time - fall_start
    if fall >= RAMP_DOWN_BITS:
        return 0.0
    return 0.5 + 0.5 * math.cos(math.pi * fall / RAMP_DOWN_BITS)


def modulate_burst(burst, slot_ref):
    # complex baseband of one burst as (first input index, numpy array)
    frame = burst.frame()
    bits = frame["bits"] + [0] * RAMP_DOWN_BITS
    levels = ais.nrzi_encode(bits)
    start = channel_to_input_time(burst_channel_time(slot_ref, burst))
    input_per_symbol = float(INPUT_PER_SYMBOL)
    first = int(math.ceil(start))
    last = int(math.floor(start + len(bits) * input_per_symbol))
    indices = numpy.arange(first, last + 1)
    elapsed = indices - start
    symbol_times = elapsed / input_per_symbol
    phases = gmsk_phase(levels, symbol_times)
    envelope = numpy.array([_envelope(time, ais.RAMP_BITS, frame["end"]) for time in symbol_times])
    frequency = CHANNEL_OFFSET[burst.channel] + burst.doppler
    carrier = 2.0 * math.pi * frequency * elapsed / INPUT_RATE + burst.phase
    return first, burst.amplitude * envelope * numpy.exp(1j * (carrier + phases))


def make_samples(bursts, slot_ref, count, noise_sigma=0.0, seed=1):
    # input samples as a list of (I, Q) integers
    rng = numpy.random.default_rng(seed)
    signal = numpy.zeros(count, dtype=complex)
    for burst in bursts:
        first, values = modulate_burst(burst, slot_ref)
        low = max(first, 0)
        high = min(first + len(values), count)
        if high > low:
            signal[low:high] += values[low - first:high - first]
    if noise_sigma > 0.0:
        signal += noise_sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    real = numpy.clip(numpy.rint(signal.real), -FULL_SCALE - 1, FULL_SCALE).astype(int)
    imaginary = numpy.clip(numpy.rint(signal.imag), -FULL_SCALE - 1, FULL_SCALE).astype(int)
    return list(zip(real.tolist(), imaginary.tolist()))


def sample_word(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def sample_from_word(word):
    real = (word >> 16) & 0xFFFF
    imaginary = word & 0xFFFF
    if real & 0x8000:
        real -= 0x10000
    if imaginary & 0x8000:
        imaginary -= 0x10000
    return real, imaginary


def burst_end_time(slot_ref, burst):
    # channel time just after the end flag
    return burst_channel_time(slot_ref, burst) + burst.frame()["end"] * float(CHANNEL_PER_SYMBOL)
