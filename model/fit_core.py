import math

# FORMATS
PHASE_BITS = 16
PHASE_MASK = (1 << PHASE_BITS) - 1
FRACTION_BITS = 10
TABLE_SIZE = 64
COLUMNS = 8
SAMPLES = 8
ITERATIONS = 4

SUM_BITS = 19           # column sums of v and of s
GRAM_BITS = 25          # centred Gram entries p, q, r, Q20
GRAM_SHIFT = 11         # 8*S - S*S carries 2**31 per unit of T squared
INVERSE_BITS = 17       # mantissas m11, m12, m22
EXPONENT_BITS = 5       # column exponent
ACCUMULATOR_BITS = 31   # sum of x*v and of x*s
RESIDUAL_BITS = 25      # scaled residual correlations
GAIN_BITS = 18          # J and K
STEP_LIMIT = 2048       # largest phase step, phase units
DARK_AMPLITUDE = 32     # 2 LSB in Q12.4
AMPLITUDE_MAX = 0xFFFF

RECIPROCAL_SEGMENTS = 32


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def bit_length(value):
    return abs(value).bit_length()


# RECIPROCAL
# Input is normalized to [2**15, 2**16). The table holds 2**30 / x at the 33 segment ends, rounded,
# and the slope of each segment; the output is the chord, at most about 2**-11 above 2**30 / x.

def _segment_end(index):
    x = (1 << 15) + (index << 10)
    return ((1 << 31) + x) // (2 * x)


RECIPROCAL_BASE = [_segment_end(i) for i in range(RECIPROCAL_SEGMENTS)]
RECIPROCAL_SLOPE = [_segment_end(i) - _segment_end(i + 1) for i in range(RECIPROCAL_SEGMENTS)]


def reciprocal_table(normalized):
    assert (1 << 15) <= normalized < (1 << 16)
    index = (normalized >> 10) & 31
    remainder = normalized & 1023
    return RECIPROCAL_BASE[index] - ((RECIPROCAL_SLOPE[index] * remainder) >> 10)


def reciprocal_exact(normalized):
    assert (1 << 15) <= normalized < (1 << 16)
    return (1 << 30) // normalized


def normalize16(value):
    """Left-justify a positive value to 16 bits; returns (mantissa, bit length)."""
    length = value.bit_length()
    if length >= 16:
        return value >> (length - 16), length
    return value << (16 - length), length


# COMMIT PASS
# The commit pass divides exactly (restoring division, one quotient bit a cycle); only the
# amplitude's reciprocal, which sits in the loop, comes from the table.

class Column:
    __slots__ = ("sum_value", "sum_slope", "p", "q", "r", "m11", "m12", "m22", "exponent", "degenerate")


def column_constants(values, slopes, column):
    entries = [column + 8 * m for m in range(8)]
    v = [values[j] for j in entries]
    s = [slopes[j] for j in entries]
    sum_value = sum(v)
    sum_slope = sum(s)
    sum_vv = sum(a * a for a in v)
    sum_vs = sum(a * b for a, b in zip(v, s))
    sum_ss = sum(b * b for b in s)

    col = Column()
    col.sum_value = sum_value
    col.sum_slope = sum_slope
    col.p = wrap((8 * sum_vv - sum_value * sum_value) >> GRAM_SHIFT, GRAM_BITS)
    col.q = wrap((8 * sum_vs - sum_value * sum_slope) >> GRAM_SHIFT, GRAM_BITS)
    col.r = wrap((8 * sum_ss - sum_slope * sum_slope) >> GRAM_SHIFT, GRAM_BITS)

    determinant = col.p * col.r - col.q * col.q
    size = max(bit_length(col.p), bit_length(col.q), bit_length(col.r))
    exponent = determinant.bit_length() - size - 5 if determinant > 0 else 0
    col.degenerate = determinant <= 0 or exponent < 1
    if col.degenerate:
        col.m11 = col.m12 = col.m22 = 0
        col.exponent = 0
        return col

    mantissa, _ = normalize16(determinant)
    inverse = reciprocal_exact(mantissa)
    col.m11 = ((col.r << (24 - size)) * inverse) >> 23
    col.m12 = ((col.q << (24 - size)) * inverse) >> 23
    col.m22 = ((col.p << (24 - size)) * inverse) >> 23
    col.exponent = exponent
    return col


def commit(values, slopes):
    assert len(values) == TABLE_SIZE and len(slopes) == TABLE_SIZE
    return [column_constants(values, slopes, c) for c in range(COLUMNS)]


# EVALUATORS
# Slot cycle t, evaluator e reads column entry m = e*(8/E) + t and the sample that lands on it.
# Samples enter less floor(sum/8), which keeps the products at 13 x 16 bits and leaves only
# (sum mod 8) times the column sums to the model sums.

def evaluator_order(evaluators):
    cycles = SAMPLES // evaluators
    return [[e * cycles + t for e in range(evaluators)] for t in range(cycles)]


def sample_for_entry(entry, index_high):
    return (entry - index_high) & 7


def evaluate(values, slopes, samples, phase, evaluators=2):
    column = (phase >> FRACTION_BITS) & 7
    index_high = phase >> 13
    mean = sum(samples) >> 3
    sum_xv = 0
    sum_xs = 0
    for entries in evaluator_order(evaluators):
        for m in entries:
            x = samples[sample_for_entry(m, index_high)] - mean
            j = column + 8 * m
            sum_xv += x * values[j]
            sum_xs += x * slopes[j]
    return sum_xv, sum_xs


# SOLVE AND UPDATE

class Step:
    __slots__ = ("sum_xv", "sum_xs", "h1", "h2", "w1", "w2", "rho0", "rho2", "j1", "j2",
                 "inverse_amplitude", "k1", "k2", "z_phase", "z_amplitude",
                 "phase_shift", "amplitude_shift", "phase_step", "amplitude_step", "phase", "amplitude")


def solve(columns, values, slopes, samples, sample_sum, phase, amplitude,
          reciprocal=reciprocal_table, evaluators=2):
    col = columns[(phase >> FRACTION_BITS) & 7]
    fraction = phase & ((1 << FRACTION_BITS) - 1)
    st = Step()

    st.sum_xv, st.sum_xs = evaluate(values, slopes, samples, phase, evaluators)

    # template-only terms
    st.h1 = col.p + ((fraction * col.q) >> 10)
    st.h2 = col.q + ((fraction * col.r) >> 10)
    st.j1 = col.m22 + ((fraction * col.m12) >> 10)
    st.j2 = col.m12 + ((fraction * col.m11) >> 10)

    effective = max(amplitude, DARK_AMPLITUDE)
    normalized, length = normalize16(effective)
    st.inverse_amplitude = reciprocal(normalized)
    scale = max(0, length - 8)
    half = (1 << scale) >> 1

    remainder = sample_sum & 7
    st.w1 = ((remainder * col.sum_value) >> 3) + ((amplitude * st.h1) >> 10) - half
    st.w2 = ((remainder * col.sum_slope) >> 3) + ((amplitude * st.h2) >> 10) - half
    st.k1 = (st.j1 * st.inverse_amplitude) >> 15
    st.k2 = (st.j2 * st.inverse_amplitude) >> 15

    # residual correlations, scaled by the amplitude's size
    st.rho0 = saturate((st.sum_xv - st.w1) >> scale, RESIDUAL_BITS)
    st.rho2 = saturate((st.sum_xs - st.w2) >> scale, RESIDUAL_BITS)

    # 2x2 solve
    st.z_phase = st.k1 * st.rho2 - st.k2 * st.rho0
    st.z_amplitude = col.m11 * st.rho0 - col.m12 * st.rho2
    st.phase_shift = col.exponent + length - scale - 1
    st.amplitude_shift = col.exponent + 10 - scale

    step = ((st.z_phase >> (st.phase_shift - 1)) + 1) >> 1
    step = max(-STEP_LIMIT, min(STEP_LIMIT, step))
    if amplitude < DARK_AMPLITUDE:
        step = 0
    st.phase_step = step
    st.amplitude_step = ((st.z_amplitude >> (st.amplitude_shift - 1)) + 1) >> 1

    st.phase = (phase + st.phase_step) & PHASE_MASK
    st.amplitude = max(0, min(AMPLITUDE_MAX, amplitude + st.amplitude_step))
    return st


def fit(columns, values, slopes, samples, phase, amplitude, reciprocal=reciprocal_table, evaluators=2):
    """Four iterations from a starting estimate; returns the list of steps."""
    sample_sum = sum(samples)
    steps = []
    for _ in range(ITERATIONS):
        st = solve(columns, values, slopes, samples, sample_sum, phase, amplitude, reciprocal, evaluators)
        steps.append(st)
        phase, amplitude = st.phase, st.amplitude
    return steps


# FLOATING-POINT REFERENCE

def template_float(values, slopes, phase):
    """Piecewise-linear template and its slope per table step at a real phase (in turns)."""
    position = (phase % 1.0) * TABLE_SIZE
    index = int(math.floor(position)) % TABLE_SIZE
    fraction = position - math.floor(position)
    return (values[index] + slopes[index] * fraction) / 16384.0, slopes[index] / 16384.0


def fit_float(values, slopes, samples, phase, amplitude, iterations=60):
    """Gauss-Newton on x = B + A*T(phase + k/8) in floating point; phase in turns, amplitude in LSB."""
    x = [float(v) for v in samples]
    mean_x = sum(x) / 8.0
    for _ in range(iterations):
        t = []
        s = []
        for k in range(SAMPLES):
            value, slope = template_float(values, slopes, phase + k / 8.0)
            t.append(value)
            s.append(slope)
        mean_t = sum(t) / 8.0
        mean_s = sum(s) / 8.0
        tc = [a - mean_t for a in t]
        sc = [b - mean_s for b in s]
        residual = [(x[k] - mean_x) - amplitude * tc[k] for k in range(SAMPLES)]
        g11 = sum(a * a for a in tc)
        g12 = sum(a * b for a, b in zip(tc, sc))
        g22 = sum(b * b for b in sc)
        r1 = sum(a * b for a, b in zip(residual, tc))
        r2 = sum(a * b for a, b in zip(residual, sc))
        determinant = g11 * g22 - g12 * g12
        if determinant <= 0.0 or amplitude <= 1e-9:
            break
        delta = (g22 * r1 - g12 * r2) / determinant
        c = (g11 * r2 - g12 * r1) / determinant
        step = c / amplitude / TABLE_SIZE
        step = max(-STEP_LIMIT / 65536.0, min(STEP_LIMIT / 65536.0, step))
        amplitude += delta
        phase = (phase + step) % 1.0
        if abs(step) < 1e-12 and abs(delta) < 1e-9:
            break
    t = [template_float(values, slopes, phase + k / 8.0)[0] for k in range(SAMPLES)]
    offset = mean_x - amplitude * sum(t) / 8.0
    return phase, amplitude, offset
