import channelizer_coefficients as coefficients

DECIMATION = 4
OUTPUT_BITS = 16


def saturate(value):
    high = (1 << (OUTPUT_BITS - 1)) - 1
    low = -(1 << (OUTPUT_BITS - 1))
    return max(low, min(high, value))


ROUNDING = 1 << (coefficients.COEFFICIENT_SHIFT - 1)


def round_output(accumulator):
    # round half up, then saturate
    return saturate((accumulator + ROUNDING) >> coefficients.COEFFICIENT_SHIFT)


def channelize(samples):
    words = coefficients.rom()
    limit = 1 << (coefficients.accumulator_bits() - 1)
    peak = 1 << (coefficients.SAMPLE_BITS - 1)
    history = [(0, 0)] * coefficients.TAPS
    list_a = []
    list_b = []
    output_index = 0

    for count, (sample_i, sample_q) in enumerate(samples):
        assert -peak <= sample_i < peak and -peak <= sample_q < peak
        history = [(sample_i, sample_q)] + history[:-1]
        if count % DECIMATION != DECIMATION - 1:
            continue

        # oversampled bank, channel centres alternate in sign at 50 ksps
        sign = -1 if output_index % 2 else 1

        a_real = 0
        a_imaginary = 0
        b_real = 0
        b_imaginary = 0
        for tap in reversed(range(coefficients.TAPS)):
            history_i, history_q = history[tap]
            product_i = words[tap] * history_i
            product_q = words[tap] * history_q
            real, imaginary = coefficients.twiddle(tap)
            real *= sign
            imaginary *= sign
            a_real += real * product_i + imaginary * product_q
            a_imaginary += real * product_q - imaginary * product_i
            b_real += real * product_i - imaginary * product_q
            b_imaginary += real * product_q + imaginary * product_i

        for accumulator in (a_real, a_imaginary, b_real, b_imaginary):
            assert -limit <= accumulator + ROUNDING < limit
        list_a.append((round_output(a_real), round_output(a_imaginary)))
        list_b.append((round_output(b_real), round_output(b_imaginary)))
        output_index += 1

    return list_a, list_b
