"""Round and pass sequencing of the scheduler, cycle by cycle as the RTL runs it.

Cycle 0 is the first cycle after the scheduler takes the window close, two cycles
after the first cycle in which wr_count equals the window end.
"""

from dataclasses import dataclass, field
from math import inf

WINDOW_LENGTH = 1536
RING_SAMPLES = 2048
ARRIVALS_PER_PASS = 48
WRITE_BUFFER = 2
RING_SLACK = RING_SAMPLES - ARRIVALS_PER_PASS - WRITE_BUFFER
MAX_ROUNDS = 8

# wr_count to window close, and decision to pass_start beyond one cycle per lane
CLOSE_LATENCY = 2
ISSUE_LATENCY = 5


@dataclass
class SearchConfig:
    hyp_count: int = 32
    phase_log2: int = 2
    rounds: int = 8
    dopp_start: int = 0xEF9C
    dopp_step: int = 1199
    force_rounds: bool = False


@dataclass
class Pass:
    channel: int
    round: int
    index: int
    hyp_base: int
    lanes_active: list
    freq: list
    phase: list
    first: int
    count: int
    lost: int
    start: int
    lane_done: int = 0
    post_done: int = 0
    new_messages: int = 0


@dataclass
class Window:
    passes: list = field(default_factory=list)
    rounds: list = field(default_factory=list)
    lost: list = field(default_factory=lambda: [0, 0])
    cancels: list = field(default_factory=list)
    slot_cycles: int = 0
    expired: bool = False


def hypothesis(config, h):
    """NCO word and timing phase of hypothesis h."""
    doppler = h >> config.phase_log2
    timing = h & ((1 << config.phase_log2) - 1)
    freq = (config.dopp_start + doppler * config.dopp_step) & 0xFFFF
    phase = (timing << (16 - config.phase_log2)) & 0xFFFF
    return freq, phase


def schedule(window_start, lanes, config, run_pass, cancel_cycles, wr_count_at):
    """Sequence one window.

    window_start   absolute index of the window's first sample
    run_pass(p)    returns (lane_cycles, post_cycles, new_messages) for Pass p:
                   lane_pass_done comes lane_cycles after pass_start, and
                   pp_pass_done post_cycles after both the pass's lane_pass_done
                   and the previous pp_pass_done
    cancel_cycles(channel, round)
                   cycles from cx_start to cx_done
    wr_count_at(t) the snapshot's wr_count in cycle t
    """
    window = Window()
    rounds = min(config.rounds, MAX_ROUNDS)
    hyp_count = config.hyp_count
    setup = ISSUE_LATENCY + lanes

    finished_at = [inf, inf]
    ready_at = [0, 0]
    if hyp_count == 0 or rounds == 0:
        finished_at = [0, 0]
    round_count = [0, 0]
    current = 1
    cancel_free = 0
    round_messages = 0
    next_hyp = hyp_count
    select = 0
    drain = None

    while drain is None:
        lanes_idle = window.passes[-1].lane_done + 1 if window.passes else 0
        post_ok = window.passes[-2].post_done + 1 if len(window.passes) > 1 else 0
        decide = max(select, lanes_idle, post_ok)

        if next_hyp < hyp_count:
            channel = current
            new_round = False
        else:
            channel = None
            other = 1 - current
            events = sorted({decide} | {t for t in finished_at + ready_at if t != inf and t > decide})
            for t in events:
                if finished_at[other] > t:
                    if ready_at[other] <= t:
                        channel = other
                        decide = t
                        break
                elif finished_at[current] > t:
                    if ready_at[current] <= t:
                        channel = current
                        decide = t
                        break
                else:
                    drain = t + 1
                    break
            if drain is not None:
                break
            if channel is None:
                raise RuntimeError("scheduler deadlock")
            new_round = True
            current = channel
            next_hyp = 0
            round_messages = 0

        # first sample of the pass
        oldest = (wr_count_at(decide + 1) - RING_SLACK) & 0xFFFFFFFF
        difference = (oldest - window_start) & 0xFFFFFFFF
        if difference >= 1 << 31:
            first = window_start
            lost = 0
        elif difference >= WINDOW_LENGTH:
            for c in (0, 1):
                if finished_at[c] > decide + 3:
                    window.lost[c] = WINDOW_LENGTH
            window.expired = True
            window.cancels = [x for x in window.cancels if x[2] <= decide + 3]
            cancel_free = window.cancels[-1][3] + 1 if window.cancels else 0
            drain = decide + 4
            break
        else:
            first = oldest
            lost = difference
        window.lost[channel] = max(window.lost[channel], lost)

        if new_round:
            round_index = round_count[channel]
            round_count[channel] += 1
            window.rounds.append((channel, round_index))
            finished_at[channel] = inf
            ready_at[channel] = inf
        round_index = round_count[channel] - 1

        active = []
        freq = []
        phase = []
        for lane in range(lanes):
            h = next_hyp + lane
            active.append(h < hyp_count)
            f, p = hypothesis(config, h)
            freq.append(f)
            phase.append(p)
        index = next_hyp // lanes
        start = decide + setup
        record = Pass(channel, round_index, index, next_hyp, active, freq, phase,
                      first, WINDOW_LENGTH - lost, lost, start)
        lane_cycles, post_cycles, new_messages = run_pass(record)
        record.lane_done = start + lane_cycles
        previous = window.passes[-1].post_done if window.passes else 0
        record.post_done = max(record.lane_done, previous) + post_cycles
        record.new_messages = new_messages
        round_messages += new_messages
        window.passes.append(record)
        next_hyp += lanes
        select = start

        # round end, seen the cycle after its last pp_pass_done
        if next_hyp >= hyp_count:
            end = record.post_done + 1
            if (round_messages == 0 and not config.force_rounds) or round_count[channel] == rounds:
                finished_at[channel] = end
            else:
                cx_start = max(end, cancel_free) + 1
                cx_done = cx_start + cancel_cycles(channel, round_index)
                window.cancels.append((channel, round_index, cx_start, cx_done))
                cancel_free = cx_done + 1
                ready_at[channel] = cancel_free

    last = window.passes[-1] if window.passes else None
    drained = drain
    if last is not None:
        drained = max(drained, last.lane_done + 1, last.post_done + 1)
    drained = max(drained, cancel_free)
    window.slot_cycles = drained + 1
    return window


def full_load_cycles(lanes=4, lane_latency=16, post_cycles=400, cancel=20000, spacing=2300, config=None):
    """Cycles from window close to window done with every round forced.

    lane_latency  cycles from the pass's last broadcast sample to lane_pass_done
    post_cycles   cycles from lane_pass_done to pp_pass_done
    spacing       cycles between channel samples (four input samples)
    """
    if config is None:
        config = SearchConfig(force_rounds=True)
    window_start = 1_000_000
    window_end = window_start + WINDOW_LENGTH

    def wr_count_at(t):
        return window_end + (t + CLOSE_LATENCY) // spacing

    window = schedule(window_start, lanes, config,
                      lambda p: (8 * p.count + lane_latency, post_cycles, 1),
                      lambda channel, round_index: cancel,
                      wr_count_at)
    return window


if __name__ == "__main__":
    window = full_load_cycles()
    print(f"passes {len(window.passes)} rounds {len(window.rounds)}")
    print(f"lost A {window.lost[0]} B {window.lost[1]}")
    print(f"slot_cycles {window.slot_cycles}")
