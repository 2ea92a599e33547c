# ----------------------------------------------------------------------------
# fft.py : bit-accurate model of the transform and power stage
# ----------------------------------------------------------------------------
"""Dechirp, 512-point block-floating-point transform and bin energies.

Points, chirp samples and bins are (I, Q) tuples of signed 16-bit integers.

    bins, exponent = fft_pass(points, chirp)
    energies = power(bins, exponent, shift)
"""

import math

POINTS = 512
HALF = 256
TWIDDLE_ONE = 32767
ENERGY_MAX = (1 << 26) - 1


# ----------------------------------------------------------------------------
# Common arithmetic
# ----------------------------------------------------------------------------
def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def check16(value):
    if not -32768 <= value <= 32767:
        raise OverflowError(f"{value} leaves the 16-bit range")
    return value


# ----------------------------------------------------------------------------
# Twiddle table
# ----------------------------------------------------------------------------
def octant_entry(g):
    """Cosine and sine of pi * g / 256 for g = 0..64, unsigned 15 bits."""
    cosine = math.floor(32768 * math.cos(math.pi * g / 256) + 0.5)
    sine = math.floor(32768 * math.sin(math.pi * g / 256) + 0.5)
    return min(cosine, TWIDDLE_ONE), sine


OCTANT = [octant_entry(g) for g in range(65)]


def twiddle(e):
    """W^e = exp(-j 2 pi e / 512) for e = 0..255 as signed Q1.15."""
    fraction = e & 127
    if fraction > 64:
        sine, cosine = OCTANT[128 - fraction]
    else:
        cosine, sine = OCTANT[fraction]
    if e & 128:
        return -sine, -cosine
    return cosine, -sine


# ----------------------------------------------------------------------------
# Butterfly arithmetic
# ----------------------------------------------------------------------------
def complex_product(b, w):
    return b[0] * w[0] - b[1] * w[1], b[0] * w[1] + b[1] * w[0]


def scale(value, shift):
    """Round to nearest with ties toward minus infinity, then shift."""
    return (value + (1 << (shift - 1)) - 1) >> shift


def combine(a, product, shift):
    """Both outputs (a * 2^15 + product, a * 2^15 - product) >> shift."""
    upper = tuple(check16(scale((x << 15) + p, shift)) for x, p in zip(a, product))
    lower = tuple(check16(scale((x << 15) - p, shift)) for x, p in zip(a, product))
    return upper, lower


def stage_shift(values):
    """Shift of the next stage from the largest component of these outputs."""
    wide = any(not -16384 <= c <= 16383 for z in values for c in z)
    if wide:
        return 2
    medium = any(not -8192 <= c <= 8191 for z in values for c in z)
    return 1 if medium else 0


# ----------------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------------
def stored_points(points, chirp):
    """Points 0 to 255 after the dechirp, at half gain, as held for the load."""
    stored = []
    for n in range(HALF):
        product = complex_product(points[n], chirp[n])
        stored.append(tuple(check16(scale(p, 16)) for p in product))
    return stored


def load_stage(points, chirp):
    """Dechirp with the unit-twiddle first stage merged in."""
    stored = stored_points(points, chirp)
    data = [None] * POINTS
    for i in range(HALF):
        product = complex_product(points[i + HALF], chirp[i + HALF])
        doubled = tuple(2 * c for c in stored[i])
        data[2 * i], data[2 * i + 1] = combine(doubled, product, 17)
    return data


def butterfly_stage(data, stage, shift):
    """Constant-geometry stage: pairs i and i + 256, outputs to 2i and 2i + 1."""
    result = [None] * POINTS
    mask = (1 << stage) - 1
    for i in range(HALF):
        w = twiddle(bit_reverse(i & mask, 8))
        product = complex_product(data[i + HALF], w)
        result[2 * i], result[2 * i + 1] = combine(data[i], product, 15 + shift)
    return result


def fft_pass(points, chirp):
    """Return the 512 bins in natural order and the block exponent."""
    data = load_stage(points, chirp)
    exponent = 2
    for stage in range(1, 9):
        shift = stage_shift(data)
        exponent += shift
        data = butterfly_stage(data, stage, shift)
    if exponent > 15:
        raise OverflowError("block exponent beyond 4 bits")
    bins = [data[bit_reverse(k, 9)] for k in range(POINTS)]
    return bins, exponent


def stage_images(points, chirp):
    """Inputs of stages 1 to 8 with their shifts."""
    data = load_stage(points, chirp)
    images = []
    for stage in range(1, 9):
        shift = stage_shift(data)
        images.append((data, shift))
        data = butterfly_stage(data, stage, shift)
    return images


# ----------------------------------------------------------------------------
# Power stage
# ----------------------------------------------------------------------------
def power(bins, exponent, shift):
    energies = []
    for i, q in bins:
        value = ((i * i + q * q) << (2 * exponent)) >> shift
        energies.append(min(value, ENERGY_MAX))
    return energies
