# ----------------------------------------------------------------------------
# front.py : bit-accurate model of the partition front end
# ----------------------------------------------------------------------------
"""Hypothesis ratios, Farrow resampler and chirp reference of one partition.

All values are Python integers in the formats of the RTL.  A sample is an
(I, Q) tuple of signed 16-bit integers.

    ratio = hypothesis_ratio(common, step, h)
    points = resample(samples, ratio, phase, taps=TAPS)
    chirp = chirp_reference(freq, rate)
    cycles = load_cycles(ratio, phase, taps=TAPS)
"""

# Interpolator taps, as the partition RTL's default
TAPS = 2

RATIO_MIN = 64226
RATIO_MAX = 66846
STEP_MAX = 327
POINTS = 512
FRAME = 512
HYPOTHESES = 8
TAPS_MIN = 2
TAPS_MAX = 6
SINE_AMPLITUDE = 32767
SINE_ENTRIES = 256
PI_SCALED = 3373259426
TAYLOR_SCALE = 1 << 30


# ----------------------------------------------------------------------------
# Common arithmetic
# ----------------------------------------------------------------------------
def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate16(value):
    return max(-32768, min(32767, value))


def clog2(value):
    bits = 0
    while (1 << bits) < value:
        bits += 1
    return bits


# ----------------------------------------------------------------------------
# Hypothesis ratios
# ----------------------------------------------------------------------------
def clamp_step(step):
    return min(wrap(step, 9), STEP_MAX)


def hypothesis_ratio(common, step, h):
    ratio = wrap(common, 18) + (h - 4) * clamp_step(step)
    return max(RATIO_MIN, min(RATIO_MAX, ratio))


# ----------------------------------------------------------------------------
# Lagrange weights
# ----------------------------------------------------------------------------
def window_offset(taps):
    """Distance from floor(P) down to the first tap of the window."""
    return (taps - 1) // 2


def lagrange_weights(taps):
    """Return (D, N) with N[m][j] the integer weight of tap j in the
    coefficient of mu**m, scaled by the common denominator D."""
    if not TAPS_MIN <= taps <= TAPS_MAX:
        raise ValueError("taps must be 2 to 6")
    nodes = [j - window_offset(taps) for j in range(taps)]

    numerators = []
    denominators = []
    for j in range(taps):
        poly = [1]
        denominator = 1
        for i in range(taps):
            if i == j:
                continue
            poly = [0] + poly
            for m in range(len(poly) - 1):
                poly[m] -= nodes[i] * poly[m + 1]
            denominator *= nodes[j] - nodes[i]
        numerators.append(poly)
        denominators.append(denominator)

    common = 1
    for denominator in denominators:
        size = abs(denominator)
        a, b = common, size
        while b:
            a, b = b, a % b
        common = common * size // a

    weights = [[numerators[j][m] * (common // denominators[j])
                for j in range(taps)] for m in range(taps)]
    return common, weights


def horner_fraction(taps):
    """Extra fraction bits carried through the Horner steps."""
    denominator, _ = lagrange_weights(taps)
    return 0 if denominator >= 6 else 2


def output_scale(taps):
    """Return (K, shift): the output is acc * K >> shift, rounded."""
    denominator, _ = lagrange_weights(taps)
    shift = 16 + clog2(denominator)
    scale = ((1 << (shift + 1)) // denominator + 1) // 2
    return scale, shift


# ----------------------------------------------------------------------------
# Resampler
# ----------------------------------------------------------------------------
def interpolate(window, mu, taps):
    """One rail: window holds the taps' samples, oldest first."""
    _, weights = lagrange_weights(taps)
    fraction = horner_fraction(taps)
    scale, shift = output_scale(taps)
    coefficients = [sum(weights[m][j] * window[j] for j in range(taps))
                    for m in range(taps)]
    acc = coefficients[taps - 1] << fraction
    for m in range(taps - 2, -1, -1):
        acc = (acc * mu + (coefficients[m] << (fraction + 16)) + (1 << 15)) >> 16
    total = shift + fraction
    return saturate16((acc * scale + (1 << (total - 1))) >> total)


def position(phase, ratio, n):
    return wrap(phase, 16) + n * ratio


def resample(samples, ratio, phase, taps=TAPS):
    """Return 512 resampled (I, Q) points of one hydrophone."""
    offset = window_offset(taps)

    def sample(index):
        if 0 <= index < FRAME:
            return samples[index]
        return (0, 0)

    points = []
    for n in range(POINTS):
        pos = position(phase, ratio, n)
        first = (pos >> 16) - offset
        mu = pos & 0xFFFF
        window = [sample(first + j) for j in range(taps)]
        points.append(tuple(interpolate([w[rail] for w in window], mu, taps)
                            for rail in (0, 1)))
    return points


def load_cycles(ratio, phase, taps=TAPS):
    """Cycles in which the resampler's position logic is busy for one pass.

    The window starts as zeros with sample 0 next.  In each cycle the logic
    either shifts the next sample into the window, giving point n when that
    sample completes its window, or gives point n from the window as it is.
    """
    reach = taps - 1 - window_offset(taps)
    fill = 0
    cycles = 0
    n = 0
    while n < POINTS:
        top = (position(phase, ratio, n) >> 16) + reach
        if fill <= top:
            if fill == top:
                n += 1
            fill += 1
        else:
            n += 1
        cycles += 1
    return cycles


# ----------------------------------------------------------------------------
# Chirp reference
# ----------------------------------------------------------------------------
def sine_entry(index):
    """round(32767 sin(pi (2 index + 1) / 1024)) in integer arithmetic."""
    x = (2 * index + 1) * PI_SCALED // 1024
    total = x
    term = x
    for k in range(1, 8):
        term = term * x // TAYLOR_SCALE
        term = term * x // TAYLOR_SCALE // ((2 * k) * (2 * k + 1))
        if k % 2:
            total -= term
        else:
            total += term
    return (SINE_AMPLITUDE * total + TAYLOR_SCALE // 2) // TAYLOR_SCALE


SINE_TABLE = [sine_entry(i) for i in range(SINE_ENTRIES)]


def conjugate_exp(phase):
    """conj(exp(j 2 pi phase / 2**24)) from the quarter-wave table."""
    index = wrap(phase, 24) >> 14
    quadrant = index >> 8
    low = index & 0xFF
    a = SINE_TABLE[low]
    b = SINE_TABLE[255 - low]
    if quadrant == 0:
        return (b, -a)
    if quadrant == 1:
        return (-a, -b)
    if quadrant == 2:
        return (-b, a)
    return (a, b)


def chirp_phases(freq, rate, count=POINTS):
    phase = 0
    step = wrap(freq, 24)
    phases = []
    for _ in range(count):
        phases.append(phase)
        phase = wrap(phase + step, 24)
        step = wrap(step + signed(rate, 18), 24)
    return phases


def chirp_reference(freq, rate, count=POINTS):
    """Conjugate chirp samples for points 0 to count - 1."""
    return [conjugate_exp(p) for p in chirp_phases(freq, rate, count)]
