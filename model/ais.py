# packet format, bit stuffing, frame check sequence and NRZI as in ITU-R M.1371
# "Technical characteristics for an automatic identification system using
# time-division multiple access in the VHF maritime mobile band", Annex 2,
# sections 2 and 3, and position reports as in its Annex 8, section 3.1

RAMP_BITS = 8
TRAINING_BITS = 24
FLAG = [0, 1, 1, 1, 1, 1, 1, 0]
FLAG_BITS = 8
MAX_DATA_BITS = 168
CRC_BITS = 16
START_FLAG_BIT = RAMP_BITS + TRAINING_BITS

# x^16 + x^12 + x^5 + 1, reflected
CRC_POLYNOMIAL = 0x8408
CRC_INITIAL = 0xFFFF
CRC_RESIDUE = 0xF0B8


def crc16(bits):
    register = CRC_INITIAL
    for bit in bits:
        feedback = (register ^ bit) & 1
        register >>= 1
        if feedback:
            register ^= CRC_POLYNOMIAL
    return register


def frame_check_bits(data_bits):
    value = crc16(data_bits) ^ 0xFFFF
    return [(value >> position) & 1 for position in range(CRC_BITS)]


def crc_good(bits_with_fcs):
    return crc16(bits_with_fcs) == CRC_RESIDUE


def stuff(bits):
    result = []
    ones = 0
    for bit in bits:
        result.append(bit)
        if bit:
            ones += 1
        else:
            ones = 0
        if ones == 5:
            result.append(0)
            ones = 0
    return result


def destuff(bits):
    result = []
    ones = 0
    skip = False
    for bit in bits:
        if skip:
            skip = False
            ones = 0
            continue
        result.append(bit)
        if bit:
            ones += 1
        else:
            ones = 0
        if ones == 5:
            skip = True
            ones = 0
    return result


def nrzi_encode(bits, level=1):
    # a zero is sent as a change of level
    levels = []
    for bit in bits:
        if bit == 0:
            level ^= 1
        levels.append(level)
    return levels


def nrzi_decode(levels, level=1):
    bits = []
    for current in levels:
        bits.append(1 if current == level else 0)
        level = current
    return bits


def on_air_order(message_bits):
    # each byte goes out least significant bit first
    if len(message_bits) % 8:
        raise ValueError("message length must be whole bytes")
    result = []
    for start in range(0, len(message_bits), 8):
        result.extend(reversed(message_bits[start:start + 8]))
    return result


def message_order(air_bits):
    return on_air_order(air_bits)


def build_frames(payloads):
    # bits before NRZI from the first ramp-up bit to the last flag, frames
    # back to back with one flag between two frames
    bits = [0] * RAMP_BITS + [position % 2 for position in range(TRAINING_BITS)] + FLAG
    flags = []
    stuffed = 0
    for payload in payloads:
        if len(payload) > MAX_DATA_BITS:
            raise ValueError("data longer than one slot")
        flags.append(len(bits) - FLAG_BITS)
        body = stuff(list(payload) + frame_check_bits(payload))
        stuffed += len(body) - len(payload) - CRC_BITS
        bits += body + FLAG
    return {"bits": bits, "flags": flags, "stuffed_bits": stuffed, "end": len(bits)}


def build_frame(air_data_bits):
    frame = build_frames([air_data_bits])
    frame["data"] = list(air_data_bits)
    frame["start_flag"] = frame["flags"][0]
    return frame


def field_bits(value, width):
    value &= (1 << width) - 1
    return [(value >> (width - 1 - position)) & 1 for position in range(width)]


def position_report(mmsi, latitude, longitude, speed=0.0, course=0.0,
                    heading=511, second=60, status=15, turn=-128,
                    accuracy=0, raim=0, state=0, message_id=1, repeat=0):
    # message bits in field order, most significant bit first
    longitude_units = int(round(longitude * 600000))
    latitude_units = int(round(latitude * 600000))
    speed_units = min(int(round(speed * 10)), 1023)
    course_units = int(round(course * 10)) % 3600
    fields = [
        (message_id, 6),
        (repeat, 2),
        (mmsi, 30),
        (status, 4),
        (turn, 8),
        (speed_units, 10),
        (accuracy, 1),
        (longitude_units, 28),
        (latitude_units, 27),
        (course_units, 12),
        (heading, 9),
        (second, 6),
        (0, 2),
        (0, 3),
        (raim, 1),
        (state, 19),
    ]
    bits = []
    for value, width in fields:
        bits.extend(field_bits(value, width))
    return bits


def parse_position_report(message_bits):
    widths = [("message_id", 6), ("repeat", 2), ("mmsi", 30), ("status", 4),
              ("turn", 8), ("speed", 10), ("accuracy", 1), ("longitude", 28),
              ("latitude", 27), ("course", 12), ("heading", 9), ("second", 6),
              ("manoeuvre", 2), ("spare", 3), ("raim", 1), ("state", 19)]
    result = {}
    position = 0
    for name, width in widths:
        value = 0
        for bit in message_bits[position:position + width]:
            value = (value << 1) | bit
        if name in ("turn", "longitude", "latitude") and value >> (width - 1):
            value -= 1 << width
        result[name] = value
        position += width
    result["longitude"] /= 600000
    result["latitude"] /= 600000
    return result


def self_test():
    message = [ord(character) for character in "123456789"]
    bits = []
    for byte in message:
        bits.extend((byte >> position) & 1 for position in range(8))
    assert crc16(bits) ^ 0xFFFF == 0x906E
    assert crc_good(bits + frame_check_bits(bits))
    report = position_report(227006760, 49.475, 0.13138, speed=10.3)
    assert len(report) == MAX_DATA_BITS
    assert parse_position_report(report)["mmsi"] == 227006760
    air = on_air_order(report)
    frame = build_frame(air)
    body = frame["bits"][START_FLAG_BIT + FLAG_BITS:-FLAG_BITS]
    assert destuff(body)[:MAX_DATA_BITS] == air
    assert crc_good(destuff(body))
    assert nrzi_decode(nrzi_encode(frame["bits"])) == frame["bits"]
    frames = build_frames([air[:8], air[8:24]])
    second = frames["bits"][frames["flags"][1] + FLAG_BITS:-FLAG_BITS]
    assert crc_good(destuff(second)) and destuff(second)[:16] == air[8:24]
    return True


if __name__ == "__main__":
    self_test()
    print("ais self test passed")
