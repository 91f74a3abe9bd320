import argparse
import multiprocessing
import sys

import make_cases
import waveform

# one burst on each channel, searched at its own Doppler hypothesis and the reset grid's
# two timing phases (on the grid), or 228.5 Hz and 0.25 symbol from both of its nearest
# hypotheses (worst), with two Doppler offsets 457 Hz apart
GRIDS = {
    "on the grid": (make_cases.THRESHOLD, 0.0, 0.0),
    "worst": (make_cases.Search(4, 1, 1, 0, 599), 228.5, 0.25),
}


def trial(arguments):
    grid, eb_n0_db, index = arguments
    search, doppler, timing = GRIDS[grid]
    level = make_cases.eb_n0_amplitude(eb_n0_db)
    # the reset grid's timing phases fall on delays 304.396 + 2.604 k in this window
    delay = 304.396 + timing * float(waveform.CHANNEL_PER_SYMBOL)
    bursts = [
        make_cases.burst(channel, 0, delay + 5 * float(waveform.CHANNEL_PER_SYMBOL) * channel, doppler, level, 0.37 * index + 1.9 * channel,
                         240000000 + 2 * index + channel, 40.0 + 0.01 * index, 3.0 - 0.01 * channel, 5.0, 30.0,
                         (index + channel) % 60, "ab"[channel])
        for channel in (0, 1)]
    case = make_cases.Case("error_rate", "", bursts, search, seed=1000 + index)
    samples = waveform.make_samples(case.bursts, make_cases.SLOT_REF, case.sample_count(), case.noise, case.seed)
    result = make_cases.run_model(case, samples, make_cases.LANES)
    frames = make_cases.frame_messages(case)
    errors = 0
    for _, words in frames:
        if not any(message["words"][2:] == words[2:] for message in result.messages):
            errors += 1
    return grid, eb_n0_db, errors, len(frames)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", type=float, nargs="+", default=[6.0, 8.0, 10.0, 12.0, 14.0])
    parser.add_argument("--trials", type=int, default=50)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    work = [(grid, point, index) for grid in GRIDS for point in arguments.points for index in range(arguments.trials)]
    totals = {}
    with multiprocessing.Pool(arguments.jobs) as pool:
        for grid, point, errors, messages in pool.imap_unordered(trial, work):
            count = totals.setdefault((grid, point), [0, 0])
            count[0] += errors
            count[1] += messages
    print("{:>8s} {:>10s} {:>14s} {:>10s}".format("Eb/N0", "amplitude", "grid", "MER"))
    for grid in GRIDS:
        for point in arguments.points:
            errors, messages = totals[(grid, point)]
            print("{:6.1f} dB {:10.1f} {:>14s} {:4d}/{:<4d} {:6.1%}".format(
                point, make_cases.eb_n0_amplitude(point), grid, errors, messages, errors / messages))
    return 0


if __name__ == "__main__":
    sys.exit(main())
