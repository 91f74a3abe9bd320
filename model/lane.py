"""Bit-exact reference of one hypothesis lane pass.

The lane decides the on-air symbol stream, before NRZI decoding. On-air bit 1
means that the carrier phase advances by +90 degrees over the symbol (positive
frequency deviation, I+jQ turning counter-clockwise) and bit 0 means -90
degrees. Decision word k holds, for each state s = 2 u(k+1) + u(k), the bit
u(k-1) of the survivor entering s, so traceback from end_state yields on-air
bit k for every strobe k, and NRZI data bit k is 1 exactly when on-air bits k
and k-1 are equal. Word 0 carries no information and is zero.

Strobe k is the sample n(k) = ceil((125 (k + 1) - a0) / 24) - 1 at which the
timing accumulator wraps for the (k + 1)th time, where a0 is its start value.
Its matched filter spans samples n(k) to n(k) + 9 and is centred on sample
n(k) + 5 - (p(k) + 0.5) / 4, where p(k) is the quarter-sample phase. That centre
lies half a symbol after the centre of the frequency pulse of on-air bit k.

Fixed-point choices, all arithmetic shifts are floor shifts:

- input: the four low bits of I and Q are dropped (12-bit signed).
- NCO: 16-bit phase, phase of sample n is n hyp_freq mod 2^16, the table is
  addressed by its top 8 bits. Table: 64-entry quarter wave of 8-bit
  magnitudes, round(255 sin(2 pi (i + 0.5) / 256)), cos and sin are 9-bit.
- derotation: x = sat12((I cos + Q sin + 128) >> 8), the same for the
  imaginary part with Q cos - I sin.
- timing: accumulator in 1/125 symbol, plus 24 a sample, wraps at 125, starts
  at ((hyp_phase >> 8) 125) >> 8. A wrap opens a window whose quarter-sample
  phase is the wrapped value divided by 6.
- matched filter: ten 8-bit taps a phase from tap_table(), products shifted
  right by 5 before they are summed, 18-bit sums.
- normalisation: both components shifted right by one amount, chosen from the
  leading one of the OR of their one's-complement magnitudes, to 6-bit signed.
- differential product: d = z(k) conj(z(k-1)), 13-bit signed parts.
- branch metric: (Re d Re E +- Im d Im E) >> 8, 8-bit signed, with E the
  4-bit unit vectors of expected_table().
- path metrics: 10 bits modulo 2^10, never normalised. Their spread stays
  below 448, so the sign of a 10-bit difference orders them.
"""

import math
import sys

SAMPLE_RATE = 50000
BAUD = 9600
SAMPLES_PER_SYMBOL = SAMPLE_RATE / BAUD
BT = 0.4
PULSE_SYMBOLS = 4

# timing accumulator counts 1/125 symbol, so 24 per sample is exact
TIMING_MODULUS = 125
TIMING_STEP = 24
PHASE_STEPS = 4
PHASE_DIVISOR = TIMING_STEP // PHASE_STEPS

TAPS = 10
TAP_CENTRE = 5
TAP_SCALE = 255

INPUT_SHIFT = 4
TRIG_SCALE = 255
TRIG_ADDRESS_BITS = 8
DEROTATE_SHIFT = 8
DEROTATED_BITS = 12
PRODUCT_SHIFT = 5

NORMAL_BITS = 6
EXPECTED_SCALE = 7
METRIC_SHIFT = 8
METRIC_BITS = 10


def phase_pulse(t):
    """GMSK phase pulse q(t) of a pulse starting at t = 0 (t in symbols)."""
    a = 2 * math.pi * BT / math.sqrt(math.log(2))

    def tail(x):
        return 0.5 * math.erfc(a * x / math.sqrt(2))

    def integral(x):
        density = math.exp(-0.5 * (a * x) ** 2) / math.sqrt(2 * math.pi)
        return x * tail(x) - density / a

    if t <= 0:
        return 0.0
    if t >= PULSE_SYMBOLS:
        return 0.5
    u = t - PULSE_SYMBOLS / 2
    return 0.5 * (integral(u - 0.5) - integral(u + 0.5) + 1.0)


def laurent_c0(t):
    """Main Laurent pulse C0(t) for h = 0.5 (t in symbols, support 0 to 5)."""

    def s(x):
        x = abs(x)
        if x >= 2 * PULSE_SYMBOLS:
            return 0.0
        if x < PULSE_SYMBOLS:
            return math.sin(math.pi * phase_pulse(x))
        return math.sin(math.pi / 2 - math.pi * phase_pulse(x - PULSE_SYMBOLS))

    if t <= 0 or t >= PULSE_SYMBOLS + 1:
        return 0.0
    product = 1.0
    for i in range(PULSE_SYMBOLS):
        product *= s(t + i)
    return product


def sine_table():
    """Quarter wave, entry i = round(255 sin(2 pi (i + 0.5) / 256)), 64 entries."""
    size = 1 << (TRIG_ADDRESS_BITS - 2)
    full = 1 << TRIG_ADDRESS_BITS
    return [round(TRIG_SCALE * math.sin(2 * math.pi * (i + 0.5) / full)) for i in range(size)]


def tap_table():
    """Matched filter taps h[p][i] = round(255 C0(2.5 + t) / C0(2.5)), t = (i - 5 + (p + 0.5) / 4) / 5.2083."""
    centre = (PULSE_SYMBOLS + 1) / 2
    peak = laurent_c0(centre)
    table = []
    for p in range(PHASE_STEPS):
        offset = (p + 0.5) / PHASE_STEPS
        row = []
        for i in range(TAPS):
            t = centre + (i - TAP_CENTRE + offset) / SAMPLES_PER_SYMBOL
            row.append(round(TAP_SCALE * laurent_c0(t) / peak))
        table.append(row)
    return table


def symbol_correlation(lag, points=4000):
    """Autocorrelation of C0 at a lag of whole symbols (Simpson rule)."""
    span = PULSE_SYMBOLS + 1
    step = span / points
    total = 0.0
    for i in range(points + 1):
        weight = 1 if i in (0, points) else (4 if i % 2 else 2)
        t = i * step
        total += weight * laurent_c0(t) * laurent_c0(t + lag)
    return total * step / 3


def expected_table():
    """Unit expected differential products for the branches with u(k) = 1.

    Entry j = 2 u(k+1) + u(k-1) holds round(7 E / |E|) as (real, imaginary),
    where E is the noiseless z(k) conj(z(k-1)) from the C0 symbol correlation at
    lags 0 to 2, averaged over the three outer bits. The branch with every bit
    inverted has the conjugate product.
    """
    rho = [symbol_correlation(m) for m in range(3)]
    table = []
    for j in range(4):
        before = j & 1
        after = j >> 1
        total = complex(0.0, 0.0)
        for outer in range(8):
            bits = [outer & 1, (outer >> 1) & 1, before, 1, after, (outer >> 2) & 1]
            pseudo = [complex(1.0, 0.0)]
            for bit in bits[1:]:
                pseudo.append(pseudo[-1] * complex(0.0, 1.0 if bit else -1.0))

            def filtered(k):
                value = complex(0.0, 0.0)
                for m, symbol in enumerate(pseudo):
                    if abs(k - m) < 3:
                        value += symbol * rho[abs(k - m)] / rho[0]
                return value

            total += filtered(3) * filtered(2).conjugate()
        unit = total / abs(total)
        table.append((round(EXPECTED_SCALE * unit.real), round(EXPECTED_SCALE * unit.imag)))
    return table


SINE = sine_table()
TAP = tap_table()
EXPECTED = expected_table()


def trig(index):
    """cos and sin of 2 pi (index + 0.5) / 256 from the quarter-wave table."""
    quarter = 1 << (TRIG_ADDRESS_BITS - 2)

    def sine(k):
        k &= (1 << TRIG_ADDRESS_BITS) - 1
        position = k & (quarter - 1)
        region = k >> (TRIG_ADDRESS_BITS - 2)
        value = SINE[position] if region in (0, 2) else SINE[quarter - 1 - position]
        return -value if region >= 2 else value

    return sine(index + quarter), sine(index)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def normalise(real, imag):
    """Leading-one normalisation to NORMAL_BITS signed components, one shift for both."""
    magnitude = (real ^ (real >> 40)) | (imag ^ (imag >> 40))
    shift = max(0, magnitude.bit_length() + 1 - NORMAL_BITS)
    return real >> shift, imag >> shift, shift


def branch_metrics(d_real, d_imag):
    """Eight branch metrics indexed 4 u(k+1) + 2 u(k) + u(k-1)."""
    metric = [0] * 8
    for j, (e_real, e_imag) in enumerate(EXPECTED):
        branch = 4 * (j >> 1) + 2 + (j & 1)
        real_part = d_real * e_real
        imag_part = d_imag * e_imag
        metric[branch] = (real_part + imag_part) >> METRIC_SHIFT
        metric[7 - branch] = (real_part - imag_part) >> METRIC_SHIFT
    return metric


def add_compare_select(path, metric):
    """One trellis step with modulo path metrics; a tie keeps u(k-1) = 0."""
    new_path = [0] * 4
    decision = 0
    for state in range(4):
        candidate = []
        for x in range(2):
            previous = 2 * (state & 1) + x
            candidate.append((path[previous] + metric[(state << 1) | x]) & ((1 << METRIC_BITS) - 1))
        choose = 1 if signed(candidate[0] - candidate[1], METRIC_BITS) < 0 else 0
        new_path[state] = candidate[choose]
        decision |= choose << state
    return new_path, decision


def best_state(path):
    """Pairwise modulo comparison, the lower state wins a tie."""

    def better(a, b):
        return b if signed(path[a] - path[b], METRIC_BITS) < 0 else a

    return better(better(0, 1), better(2, 3))


def run_pass(samples, hyp_freq, hyp_phase):
    """Run one pass over a list of (i, q) 16-bit samples.

    Returns decisions (one 4-bit word a strobe, bit s for state s), end_state,
    strobes (sample index of each strobe), fractions (timing accumulator after
    each wrap, in 1/125 symbol), sums (matched filter sums of each strobe) and
    path (final path metrics).
    """
    hyp_freq &= 0xFFFF
    hyp_phase &= 0xFFFF
    nco = 0
    timing = ((hyp_phase >> 8) * TIMING_MODULUS) >> 8
    windows = []
    strobes = []
    fractions = []
    decisions = []
    sums = []
    path = [0, 0, 0, 0]
    previous = None

    for n, (i, q) in enumerate(samples):
        cosine, sine = trig(nco >> (16 - TRIG_ADDRESS_BITS))
        i >>= INPUT_SHIFT
        q >>= INPUT_SHIFT
        rounding = 1 << (DEROTATE_SHIFT - 1)
        x_real = saturate((i * cosine + q * sine + rounding) >> DEROTATE_SHIFT, DEROTATED_BITS)
        x_imag = saturate((q * cosine - i * sine + rounding) >> DEROTATE_SHIFT, DEROTATED_BITS)
        nco = (nco + hyp_freq) & 0xFFFF

        timing += TIMING_STEP
        if timing >= TIMING_MODULUS:
            timing -= TIMING_MODULUS
            windows.append([n, timing // PHASE_DIVISOR, 0, 0])
            strobes.append(n)
            fractions.append(timing)

        finished = []
        for window in windows:
            tap = TAP[window[1]][n - window[0]]
            window[2] += (x_real * tap) >> PRODUCT_SHIFT
            window[3] += (x_imag * tap) >> PRODUCT_SHIFT
            if n - window[0] == TAPS - 1:
                finished.append(window)

        for window in finished:
            windows.remove(window)
            z_real, z_imag, _ = normalise(window[2], window[3])
            sums.append((window[2], window[3]))
            if previous is None:
                decisions.append(0)
            else:
                d_real = z_real * previous[0] + z_imag * previous[1]
                d_imag = z_imag * previous[0] - z_real * previous[1]
                path, decision = add_compare_select(path, branch_metrics(d_real, d_imag))
                decisions.append(decision)
            previous = (z_real, z_imag)

    count = len(decisions)
    return {
        'decisions': decisions,
        'end_state': best_state(path),
        'strobes': strobes[:count],
        'fractions': fractions[:count],
        'sums': sums,
        'path': path,
    }


def traceback(decisions, end_state):
    """On-air bits, one for every decision word, traced back from end_state."""
    bits = [0] * len(decisions)
    state = end_state
    for k in range(len(decisions) - 1, -1, -1):
        bits[k] = state & 1
        state = 2 * (state & 1) + ((decisions[k] >> state) & 1)
    return bits


def rom_module(name, address_bits, data_bits, values, formula):
    lines = [
        '// generated by model/lane.py, do not edit',
        f'// {formula}',
        f'module {name} (',
        f'    input  logic [{address_bits - 1}:0] address,',
        f'    output logic [{data_bits - 1}:0] data',
        ');',
        '',
        '    always_comb begin',
        '        case (address)',
    ]
    for address, value in enumerate(values):
        lines.append(f"            {address_bits}'d{address}: data = {data_bits}'d{value & ((1 << data_bits) - 1)};")
    lines += [
        f"            default: data = {data_bits}'d0;",
        '        endcase',
        '    end',
        '',
        'endmodule',
        '',
    ]
    return '\n'.join(lines)


def write_tables(folder):
    taps = []
    for p in range(PHASE_STEPS):
        taps += TAP[p] + [0] * (16 - TAPS)
    expected = []
    for e_real, e_imag in EXPECTED:
        expected.append(((e_real & 0xF) << 4) | (e_imag & 0xF))
    modules = {
        'lane_sine_table': (6, 8, SINE, 'entry i = round(255 sin(2 pi (i + 0.5) / 256))'),
        'lane_tap_table': (6, 8, taps, 'address 16 p + i, taps of the laurent c0 matched filter, see tap_table()'),
        'lane_expected_table': (2, 8, expected, 'address 2 u(k+1) + u(k-1), {real, imaginary} 4-bit signed, see expected_table()'),
    }
    for name, (address_bits, data_bits, values, formula) in modules.items():
        with open(f'{folder}/{name}.sv', 'w') as handle:
            handle.write(rom_module(name, address_bits, data_bits, values, formula))


if __name__ == '__main__':
    write_tables(sys.argv[1] if len(sys.argv) > 1 else 'rtl')
