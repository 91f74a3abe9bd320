from dataclasses import dataclass, field

import ais
import canceller

LANE_BITS = 4

# positions count 1/24 sample, which is 1/125 symbol, as the lane's timing does
SYMBOL_UNITS = 125
SAMPLE_UNITS = 24

# the start of on-air bit k lies 4 samples after its strobe position (half a
# sample more rounds the time stamp), its centre half a symbol after the start
STAMP_UNITS = 4 * SAMPLE_UNITS + SAMPLE_UNITS // 2
RECORD_UNITS = 4 * SAMPLE_UNITS + SYMBOL_UNITS // 2

TRAINING_BITS = ais.TRAINING_BITS
FLAG_BITS = ais.FLAG_BITS
CRC_BITS = ais.CRC_BITS
MAX_PAYLOAD = ais.MAX_DATA_BITS

# the closing flag's leading zero and five ones pass the destuffer before the
# flag is seen, so every frame count and CRC includes them
FLAG_EXCESS = [0, 1, 1, 1, 1, 1]
COUNT_LIMIT = MAX_PAYLOAD + CRC_BITS + len(FLAG_EXCESS)
COUNT_MINIMUM = 8 + CRC_BITS + len(FLAG_EXCESS)

DUPLICATE_ENTRIES = 16
DUPLICATE_SPAN = 16
START_BITS = 12
MESSAGE_WORDS = 8
RECORD_BITS = canceller.MAX_BITS
RECORDS_PER_ROUND = 8


def crc_step(register, bit):
    feedback = (register ^ bit) & 1
    register >>= 1
    if feedback:
        register ^= ais.CRC_POLYNOMIAL
    return register


def flag_residue():
    register = ais.CRC_RESIDUE
    for bit in FLAG_EXCESS:
        register = crc_step(register, bit)
    return register


FRAME_RESIDUE = flag_residue()


# trellis state 2 u(k+1) + u(k) and decision u(k-1), as in the lane's decision words
def state_bit(state):
    return state & 1


def predecessor(state, decision):
    return 2 * (state & 1) + decision


def traceback(words, lane, last, end_state):
    """On-air bits 0 to last of one lane from packed survivor words."""
    bits = [0] * (last + 1)
    state = end_state
    for k in range(last, -1, -1):
        bits[k] = state_bit(state)
        decision = (words[k] >> (LANE_BITS * lane + state)) & 1
        state = predecessor(state, decision)
    return bits


def pack_survivors(lane_decisions, lanes):
    """Survivor words as the packer leaves them, one word per symbol index."""
    length = max((len(decisions) for decisions in lane_decisions if decisions), default=0)
    words = [0] * length
    for lane, decisions in enumerate(lane_decisions[:lanes]):
        for k, decision in enumerate(decisions or []):
            words[k] |= (decision & 0xF) << (LANE_BITS * lane)
    return words


def timing_start(phase):
    # the lane's timing count at the pass start
    return ((phase & 0xFFFF) * SYMBOL_UNITS) >> 16


def bit_units(k, phase, offset):
    return SYMBOL_UNITS * k - timing_start(phase) + offset


def time_stamp(first, k, phase):
    return (first + bit_units(k, phase, STAMP_UNITS) // SAMPLE_UNITS) & 0xFFFFFFFF


def record_start(first, k, phase):
    # sample index and 16-bit fraction of the centre of bit k
    units = bit_units(k, phase, RECORD_UNITS)
    whole = first + units // SAMPLE_UNITS
    fraction = ((units % SAMPLE_UNITS) << 16) // SAMPLE_UNITS
    return ((whole << 16) | fraction) & 0xFFFFFFFF


@dataclass
class Frame:
    start: int
    end: int
    payload: list
    fcs: int


def scan(levels):
    """Good frames of one lane, with the symbol index of each flag's last bit."""
    frames = []
    framing = False
    opening = True
    ones = 0
    emitted = []
    register = ais.CRC_INITIAL
    start = 0

    # Level 0 has no differential product of its own, so no data bit is taken
    # from it, and a flag whose leading zero lies before level 0 shows only four
    # ones, so until the first zero four or five ones make a flag as well as six.
    for k in range(2, len(levels)):
        data = 1 if levels[k] == levels[k - 1] else 0
        emit = False
        flag = False
        if data == 0:
            if ones == 6 or (opening and ones in (4, 5)):
                flag = True
            elif ones < 5:
                emit = True
            ones = 0
            opening = False
        elif ones < 5:
            emit = True
            ones += 1
        elif ones == 5:
            ones = 6
        else:
            framing = False
            ones = 7

        if emit and framing:
            if len(emitted) == COUNT_LIMIT:
                framing = False
            else:
                emitted.append(data)
                register = crc_step(register, data)

        if flag:
            count = len(emitted)
            good = (framing and count >= COUNT_MINIMUM and count % 8 == COUNT_LIMIT % 8
                    and register == FRAME_RESIDUE)
            if good:
                length = count - CRC_BITS - len(FLAG_EXCESS)
                fcs = 0
                for bit in emitted[length:length + CRC_BITS]:
                    fcs = (fcs << 1) | bit
                frames.append(Frame(start=start, end=k, payload=emitted[:length], fcs=fcs))
            framing = True
            start = k
            emitted = []
            register = ais.CRC_INITIAL
    return frames


def message_words(channel, hypothesis, freq, stamp, payload):
    words = [0] * MESSAGE_WORDS
    words[0] = (channel & 1) << 31 | (hypothesis & 0x7F) << 24 | len(payload) << 16 | (freq & 0xFFFF)
    words[1] = stamp & 0xFFFFFFFF
    for position, bit in enumerate(payload):
        words[2 + position // 32] |= bit << (31 - position % 32)
    return words


@dataclass
class Entry:
    fcs: int
    start: int
    recorded: bool


@dataclass
class DuplicateTable:
    entries: dict = field(default_factory=lambda: {0: [], 1: []})

    def clear(self, channel):
        self.entries[channel] = []

    def find(self, channel, fcs, stamp):
        start = stamp & ((1 << START_BITS) - 1)
        for entry in self.entries[channel]:
            distance = (start - entry.start) & ((1 << START_BITS) - 1)
            near = distance <= DUPLICATE_SPAN or distance >= (1 << START_BITS) - DUPLICATE_SPAN
            if entry.fcs == fcs and near:
                return entry
        return None

    def insert(self, channel, fcs, stamp, recorded):
        if len(self.entries[channel]) < DUPLICATE_ENTRIES:
            start = stamp & ((1 << START_BITS) - 1)
            self.entries[channel].append(Entry(fcs, start, recorded))


@dataclass
class Message:
    words: list
    dropped: bool


def make_record(channel, first, phase, freq, levels, frame):
    first_bit = max(frame.start - FLAG_BITS + 1 - TRAINING_BITS, 0)
    last_bit = min(frame.end, first_bit + RECORD_BITS - 1)
    return canceller.Record(channel=channel, bits=list(levels[first_bit:last_bit + 1]),
                            start=record_start(first, first_bit, phase), freq=freq & 0xFFFF)


def decode_lanes(table, channel, first, hypotheses, lane_levels, fifo_space, record_free):
    """Decode the active lanes in order; hypotheses are (index, freq, phase)."""
    messages = []
    records = []
    for (index, freq, phase), levels in zip(hypotheses, lane_levels):
        for frame in scan(levels):
            stamp = time_stamp(first, frame.start - FLAG_BITS + 1, phase)
            entry = table.find(channel, frame.fcs, stamp)
            if entry is None:
                words = message_words(channel, index, freq, stamp, frame.payload)
                dropped = fifo_space < MESSAGE_WORDS
                if not dropped:
                    fifo_space -= MESSAGE_WORDS
                messages.append(Message(words, dropped))
                recorded = record_free > 0
                if recorded:
                    records.append(make_record(channel, first, phase, freq, levels, frame))
                    record_free -= 1
                table.insert(channel, frame.fcs, stamp, recorded)
            elif not entry.recorded and record_free > 0:
                records.append(make_record(channel, first, phase, freq, levels, frame))
                record_free -= 1
                entry.recorded = True
    return messages, records


def process_pass(words, lanes, end_states, pass_info, dup_table):
    """Post-process one pass from its packed survivor words.

    pass_info holds channel, first, hyp_base, active (lane mask), freq, phase
    and last (per lane), window_start, fifo_space and record_free. Messages
    come back with their FIFO words and whether they were dropped, records as
    canceller records (canceller.record_words gives their words).
    """
    channel = pass_info["channel"]
    if pass_info.get("window_start"):
        dup_table.clear(channel)
    hypotheses = []
    lane_levels = []
    for lane in range(lanes):
        if not (pass_info["active"] >> lane) & 1:
            continue
        index = (pass_info["hyp_base"] + lane) & 0x7F
        hypotheses.append((index, pass_info["freq"][lane], pass_info["phase"][lane]))
        lane_levels.append(traceback(words, lane, pass_info["last"][lane], end_states[lane]))
    return decode_lanes(dup_table, channel, pass_info["first"], hypotheses, lane_levels,
                        pass_info.get("fifo_space", 512), pass_info.get("record_free", RECORDS_PER_ROUND))


def new_window():
    return DuplicateTable()


def decode_levels(table, channel, first, hypotheses, lane_levels, round_records):
    """Post-process one pass from traced-back on-air bits; drops are left to the caller."""
    messages, records = decode_lanes(table, channel, first, hypotheses, lane_levels,
                                     1 << 16, RECORDS_PER_ROUND - round_records)
    return [message.words for message in messages], records
