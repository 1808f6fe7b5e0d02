import math

CORDIC_ITERATIONS = 14
CORDIC_MAGNITUDE_ITERATION = 11
ANGLE_BITS = 18
ANGLE_MASK = (1 << ANGLE_BITS) - 1
RECIPROCAL_BITS = 14


def _round_half_up(value):
    return math.floor(value + 0.5)


def _signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def _fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# TABLES

def build_sine_table():
    return [_round_half_up(16384 * math.sin(2 * math.pi * n / 64)) for n in range(64)]


def build_atan_table():
    scale = (1 << ANGLE_BITS) / (2 * math.pi)
    return [_round_half_up(math.atan(2.0 ** -i) * scale) for i in range(CORDIC_ITERATIONS)]


SINE = build_sine_table()
ATAN = build_atan_table()


def sine(index):
    return SINE[index & 63]


def cosine(index):
    return SINE[(index + 16) & 63]


# CORDIC

def cordic_vector(x, y, angle):
    """Vectoring CORDIC as built: returns (x after eleven iterations, final 18-bit angle)."""
    assert _fits(x, 20) and _fits(y, 20)
    if x < 0:
        x = ~x
        y = ~y
        angle ^= 1 << (ANGLE_BITS - 1)
    magnitude = None
    for i in range(CORDIC_ITERATIONS):
        dx = y >> i
        dy = x >> i
        if y >= 0:
            x, y, angle = x + dx, y - dy, angle + ATAN[i]
        else:
            x, y, angle = x - dx, y + dy, angle - ATAN[i]
        angle &= ANGLE_MASK
        assert _fits(x, 20) and _fits(y, 20)
        if i == CORDIC_MAGNITUDE_ITERATION - 1:
            magnitude = x
    return magnitude, angle


# TEMPLATE FIRST HARMONIC

def template_accumulate(values):
    """Raw first-harmonic sums of the commit pass: (real, imaginary)."""
    assert len(values) == 64
    real = 0
    imaginary = 0
    for j, value in enumerate(values):
        real += value * cosine(j)
        imaginary -= value * sine(j)
    return real, imaginary


def template_normalize(real, imaginary):
    """Shift both parts until the larger fits 18 bits but not 17; returns (real, imaginary, right shift)."""
    shift = 0
    while not (_fits(real, 18) and _fits(imaginary, 18)):
        real >>= 1
        imaginary >>= 1
        shift += 1
    while _fits(real, 17) and _fits(imaginary, 17):
        real <<= 1
        imaginary <<= 1
        shift -= 1
    return real, imaginary, shift


def reciprocal(divisor):
    """floor(2**30 / divisor) by restoring division, 14 quotient bits (divisor above 2**16)."""
    remainder = 1 << 16
    quotient = 0
    for _ in range(RECIPROCAL_BITS):
        remainder <<= 1
        quotient <<= 1
        if remainder >= divisor:
            remainder -= divisor
            quotient |= 1
    return quotient


def gain_code(magnitude, shift):
    """Pack 2**(31 - shift) / magnitude as {right shift + 1, mantissa fraction}."""
    quotient = reciprocal(magnitude)
    if quotient >= 1 << 13:
        mantissa, extra = quotient >> 2, 2
    elif quotient >= 1 << 12:
        mantissa, extra = quotient >> 1, 1
    else:
        mantissa, extra = quotient, 0
    right = shift - extra - 1
    if right < 0:
        return (1 << 11) | 0x7FF
    return ((right + 1) << 11) | (mantissa & 0x7FF)


def template_harmonic(values):
    """Commit pass: returns (tpl_phase, tpl_gain) from the 64 signed template values."""
    real, imaginary = template_accumulate(values)
    if real == 0 and imaginary == 0:
        return 0, 0
    real, imaginary, shift = template_normalize(real, imaginary)
    magnitude, angle = cordic_vector(real, imaginary, 2)
    return angle >> 2, gain_code(magnitude, shift)


def template_harmonic_cycles(values):
    """Cycles from the commit of entry 0 to the first cycle with the new results, for an unbroken stream."""
    real, imaginary = template_accumulate(values)
    if real == 0 and imaginary == 0:
        return 66
    return 93 + abs(template_normalize(real, imaginary)[2])


# INTAKE

def first_harmonic(samples):
    """Eight-point first harmonic in 1/16 sample LSB: (real, imaginary)."""
    x = samples
    even_real = x[0] - x[4]
    even_imaginary = x[2] - x[6]
    odd_real = x[1] - x[3] - x[5] + x[7]
    odd_imaginary = x[1] + x[3] - x[5] - x[7]
    real = (256 * even_real + 181 * odd_real) >> 4
    imaginary = (-256 * even_imaginary - 181 * odd_imaginary) >> 4
    return real, imaginary


def apply_gain(magnitude, tpl_gain):
    code = tpl_gain >> 11
    mantissa = ((1 << 11) if code else 0) | (tpl_gain & 0x7FF)
    amplitude = (2 * magnitude * mantissa) >> code
    return min(amplitude, 0xFFFF)


def start_estimate(samples, tpl_phase, tpl_gain):
    """Starting estimate of one job: returns (sum, phase0, amp0)."""
    assert len(samples) == 8 and all(0 <= x < 4096 for x in samples)
    total = sum(samples)
    real, imaginary = first_harmonic(samples)
    start_angle = (((-tpl_phase) & 0xFFFF) << 2) | 2
    magnitude, angle = cordic_vector(real, imaginary, start_angle)
    return total, angle >> 2, apply_gain(magnitude, tpl_gain)


def unpack_samples(word):
    return [(word >> (12 * k)) & 0xFFF for k in range(8)]


# FINISH

def finish(phase4, amp4, cal):
    """Calibration of one result: returns (phase_out, amp_out)."""
    offset = cal & 0xFFFF
    gain = (cal >> 16) & 0xFFFF
    c8 = _signed(cal >> 32, 16)
    s8 = _signed(cal >> 48, 16)
    index = (phase4 >> 7) & 63
    correction = (c8 * cosine(index) + s8 * sine(index)) >> 14
    phase = (phase4 + offset + correction) & 0xFFFF
    amplitude = min((amp4 * gain) >> 14, 0xFFFF)
    return phase, amplitude
