import functools
import sys

import ais
import canceller
import channelizer
import make_cases
import waveform

CHANNEL = 0
DELAY = 100.0
AMPLITUDE = 4000.0
CARRIER_PHASE = 0.7
RECORD_BITS = 228
TAIL_SAMPLES = 200
SYMBOL_SAMPLES = float(waveform.CHANNEL_PER_SYMBOL)


def message(doppler):
    # the first position report from this MMSI on whose frame carries four stuffed bits
    return make_cases.stuffed_burst(4, CHANNEL, 0, DELAY, doppler, AMPLITUDE, CARRIER_PHASE, 235000000,
                                    52.0, 2.0, 7.0, 40.0, 30, "full_length")


@functools.lru_cache(maxsize=None)
def snapshot(doppler):
    burst = message(doppler)
    count = 4 * int(DELAY + (burst.frame()["end"] + ais.RAMP_BITS) * SYMBOL_SAMPLES + TAIL_SAMPLES)
    return tuple(channelizer.channelize(waveform.make_samples([burst], 0, count))[CHANNEL])


def power(samples, indices):
    return sum(samples[n][0] ** 2 + samples[n][1] ** 2 for n in indices)


def cancel(doppler, late=0, timing=True, doppler_correction=True):
    # a noiseless burst recorded at 0 Hz and late/24 sample before its true start
    frame = message(doppler).frame()
    bits = ais.nrzi_encode(frame["bits"])[ais.RAMP_BITS:frame["end"]]
    if len(bits) != RECORD_BITS:
        raise RuntimeError("the record holds {} bits, not {}".format(len(bits), RECORD_BITS))
    before = snapshot(doppler)
    training = DELAY + ais.RAMP_BITS * SYMBOL_SAMPLES
    recorded = training + 0.5 * SYMBOL_SAMPLES - late / canceller.SAMPLE_UNITS
    record = canceller.Record(CHANNEL, bits, int(round(recorded * 65536)), 0)

    # hold a correction at zero through the constants and the cordic that the estimate reads
    held = (canceller.TIMING_LIMIT, canceller.cordic_angle)
    if not timing:
        canceller.TIMING_LIMIT = 0
    if not doppler_correction:
        canceller.cordic_angle = lambda real, imaginary: 0
    details = {}
    try:
        changes = canceller.cancel(list(before), record, lambda cycle: (0, len(before)), details)
    finally:
        canceller.TIMING_LIMIT, canceller.cordic_angle = held

    span = sum(1 for _ in canceller.regenerate(bits, 0, details["fraction"], 0))
    if len(changes) != span:
        raise RuntimeError("{} of the span's {} samples written".format(len(changes), span))
    after = list(before)
    for index, value in changes.items():
        after[index] = value

    # inner bits run from the end of the record's first bit to the start of its last
    transmission = range(len(before))
    inner = [n for n in transmission
             if training + SYMBOL_SAMPLES <= n < training + (RECORD_BITS - 1) * SYMBOL_SAMPLES]
    return (details["offset"] * waveform.CHANNEL_RATE / 2 ** canceller.PHASE_BITS, details["correction"],
            100.0 * power(after, transmission) / power(before, transmission),
            100.0 * power(after, inner) / power(before, inner))


ROWS = [("residual {} Hz".format(doppler), (doppler,), {}) for doppler in (200, 430, 600, 690, 800)]
ROWS += [("residual {} Hz, timing held".format(doppler), (doppler,), {"timing": False})
         for doppler in (200, 430, 600, 690)]
ROWS += [("{}/24 sample late".format(late), (0, late), {}) for late in (31, 56)]
ROWS += [("{}/24 sample late, timing held".format(late), (0, late), {"timing": False}) for late in (31, 56)]
ROWS += [("residual {} Hz, doppler held".format(doppler), (doppler,), {"doppler_correction": False})
         for doppler in (116, 3)]


def main():
    print("{:34s} {:>10s} {:>10s} {:>13s} {:>11s}".format(
        "burst", "estimate", "correction", "transmission", "inner bits"))
    for name, arguments, options in ROWS:
        estimate, correction, transmission, inner = cancel(*arguments, **options)
        print("{:34s} {:>7.1f} Hz {:>7d}/24 {:>12.3f}% {:>10.3f}%".format(
            name, estimate, correction, transmission, inner))
    return 0


if __name__ == "__main__":
    sys.exit(main())
