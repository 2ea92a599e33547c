# ----------------------------------------------------------------------------
# chain.py : array form of the receive chain for long runs
# ----------------------------------------------------------------------------
"""The partition and profile arithmetic of model/ on NumPy arrays, all 64
transforms of a symbol at once, bit for bit as the model computes them.
check_symbol() compares the two on one frame."""

import numpy as np

from model.fft import ENERGY_MAX, OCTANT, POINTS, HALF, bit_reverse
from model.front import (FRAME, HYPOTHESES, TAPS, chirp_reference, hypothesis_ratio,
                         horner_fraction, lagrange_weights, output_scale, window_offset)
from model.partition import partition_symbol
from model.top import BINS, MAX32, Best, windows

PASSES = 2 * HYPOTHESES


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def twiddle_table():
    table = np.zeros((HALF, 2), dtype=np.int64)
    for e in range(HALF):
        fraction = e & 127
        if fraction > 64:
            sine, cosine = OCTANT[128 - fraction]
        else:
            cosine, sine = OCTANT[fraction]
        table[e] = (-sine, -cosine) if e & 128 else (cosine, -sine)
    return table


TWIDDLE = twiddle_table()
STAGE_TWIDDLE = [TWIDDLE[[bit_reverse(i & ((1 << s) - 1), 8) for i in range(HALF)]]
                 for s in range(9)]
NATURAL = np.array([bit_reverse(k, 9) for k in range(POINTS)])


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------
def rounded(value, shift):
    """Round to nearest, ties toward minus infinity, then shift (any shape)."""
    return (value + (np.int64(1) << (shift - 1)) - 1) >> shift


def check16(values):
    if values.min() < -32768 or values.max() > 32767:
        raise OverflowError("a transform value leaves the 16-bit range")
    return values


def product(a_re, a_im, b_re, b_im):
    return a_re * b_re - a_im * b_im, a_re * b_im + a_im * b_re


# ----------------------------------------------------------------------------
# Resampler
# ----------------------------------------------------------------------------
def resample(samples, ratios, phase, taps=TAPS):
    """samples: (rows, 512, 2) int64; ratios: one per row.  Returns points of
    the same shape."""
    _, weights = lagrange_weights(taps)
    fraction = horner_fraction(taps)
    scale, shift = output_scale(taps)
    total = shift + fraction
    offset = window_offset(taps)

    rows = samples.shape[0]
    n = np.arange(POINTS, dtype=np.int64)
    position = (phase & 0xFFFF) + n[None, :] * np.asarray(ratios, dtype=np.int64)[:, None]
    first = (position >> 16) - offset
    mu = (position & 0xFFFF)[:, :, None]

    padded = np.zeros((rows, FRAME + 2 * taps + 64, 2), dtype=np.int64)
    base = taps + 32
    padded[:, base:base + FRAME] = samples
    row_index = np.arange(rows)[:, None]
    window = []
    for j in range(taps):
        index = np.clip(first + j + base, 0, padded.shape[1] - 1)
        window.append(padded[row_index, index])

    coefficients = [sum(weights[m][j] * window[j] for j in range(taps)) for m in range(taps)]
    acc = coefficients[taps - 1] << fraction
    for m in range(taps - 2, -1, -1):
        acc = (acc * mu + (coefficients[m] << (fraction + 16)) + (1 << 15)) >> 16
    return np.clip((acc * scale + (1 << (total - 1))) >> total, -32768, 32767)


# ----------------------------------------------------------------------------
# Transform and power stage
# ----------------------------------------------------------------------------
def stage_shift(values):
    peak = np.maximum(values.max(axis=(1, 2)), -values.min(axis=(1, 2)) - 1)
    return np.where(peak > 16383, 2, np.where(peak > 8191, 1, 0))


def combine(top, bottom_re, bottom_im, shift):
    shift = shift[:, None]
    upper_re = check16(rounded((top[..., 0] << 15) + bottom_re, shift))
    upper_im = check16(rounded((top[..., 1] << 15) + bottom_im, shift))
    lower_re = check16(rounded((top[..., 0] << 15) - bottom_re, shift))
    lower_im = check16(rounded((top[..., 1] << 15) - bottom_im, shift))
    result = np.empty((top.shape[0], POINTS, 2), dtype=np.int64)
    result[:, 0::2, 0] = upper_re
    result[:, 0::2, 1] = upper_im
    result[:, 1::2, 0] = lower_re
    result[:, 1::2, 1] = lower_im
    return result


def transform(points, chirp):
    """Energies before the power stage's shift: returns (bins, exponents)."""
    rows = points.shape[0]
    c_re, c_im = chirp[:, 0], chirp[:, 1]
    low_re, low_im = product(points[:, :HALF, 0], points[:, :HALF, 1], c_re[:HALF], c_im[:HALF])
    stored = np.stack([check16(rounded(low_re, 16)), check16(rounded(low_im, 16))], axis=-1)
    high_re, high_im = product(points[:, HALF:, 0], points[:, HALF:, 1], c_re[HALF:], c_im[HALF:])
    data = combine(2 * stored, high_re, high_im, np.full(rows, 17))

    exponent = np.full(rows, 2)
    for stage in range(1, 9):
        shift = stage_shift(data)
        exponent += shift
        w = STAGE_TWIDDLE[stage]
        bottom_re, bottom_im = product(data[:, HALF:, 0], data[:, HALF:, 1], w[:, 0], w[:, 1])
        data = combine(data[:, :HALF], bottom_re, bottom_im, 15 + shift)
    if exponent.max() > 15:
        raise OverflowError("block exponent beyond 4 bits")
    return data[:, NATURAL], exponent


def power(bins, exponent, shift):
    magnitude = bins[..., 0] * bins[..., 0] + bins[..., 1] * bins[..., 1]
    return np.minimum((magnitude << (2 * exponent[:, None])) >> shift, ENERGY_MAX)


# ----------------------------------------------------------------------------
# One symbol of the four partitions
# ----------------------------------------------------------------------------
def partition_energies(frame, ratio, phase, step, chirp_freq, chirp_rate, shift, taps=TAPS):
    """frame: (512, 8, 2) int64 samples of all hydrophones.  Returns energies
    (16, 4, 512) in pass order, as model.partition gives per partition."""
    chirp = np.array(chirp_reference(chirp_freq, chirp_rate), dtype=np.int64)
    ratios = [hypothesis_ratio(ratio, step, h) for h in range(HYPOTHESES)]
    # rows: hypothesis, then partition, then hydrophone A and B
    lanes = frame.transpose(1, 0, 2)
    samples = np.tile(lanes, (HYPOTHESES, 1, 1))
    row_ratios = np.repeat(ratios, 8)
    points = resample(samples, row_ratios, phase, taps)
    bins, exponent = transform(points, chirp)
    energies = power(bins, exponent, shift).reshape(HYPOTHESES, 4, 2, BINS)
    return energies.transpose(0, 2, 1, 3).reshape(PASSES, 4, BINS)


def hypothesis_bests(energies, size):
    """The best window of each hypothesis, as model.top.TopModel finds it."""
    energies = np.asarray(energies, dtype=np.int64)
    sums = np.minimum(energies.sum(axis=1), MAX32)
    total = np.minimum(sums[0::2] + sums[1::2], MAX32)
    members = [np.roll(total, j, axis=1) for j in range(size)]
    window = np.minimum(sum(members), MAX32)
    bins = np.arange(BINS)
    keys = [member * 1024 + (BINS - 1 - (bins - j) % BINS) for j, member in enumerate(members)]
    strongest = np.max(keys, axis=0)
    peak = BINS - 1 - (strongest & 1023)
    best = []
    for h in range(HYPOTHESES):
        k = int(np.argmax(window[h]))
        best.append(Best(int(window[h, k]), k, int(peak[h, k]), int(total[h].sum())))
    return best, total, window


# ----------------------------------------------------------------------------
# Agreement with the model
# ----------------------------------------------------------------------------
def check_symbol(frame, ratio, phase, step, chirp_freq, chirp_rate, shift, size):
    """Raises AssertionError unless both forms agree on this frame."""
    fast = partition_energies(frame, ratio, phase, step, chirp_freq, chirp_rate, shift)
    for part in range(4):
        lane_a = [tuple(int(v) for v in frame[n, 2 * part]) for n in range(FRAME)]
        lane_b = [tuple(int(v) for v in frame[n, 2 * part + 1]) for n in range(FRAME)]
        slow = partition_symbol(lane_a, lane_b, ratio, phase, step, chirp_freq, chirp_rate,
                                shift)
        for index in range(PASSES):
            if fast[index, part].tolist() != slow[index]:
                raise AssertionError(f"energies differ in pass {index}, partition {part}")
    best, total, window = hypothesis_bests(fast, size)
    for h in range(HYPOTHESES):
        sums, peaks = windows(total[h].tolist(), size)
        k = max(range(BINS), key=lambda b: (sums[b], -b))
        expected = Best(sums[k], k, peaks[k], sum(total[h].tolist()))
        if best[h] != expected or window[h].tolist() != sums:
            raise AssertionError(f"best window of hypothesis {h} differs")
    return fast


# ----------------------------------------------------------------------------
# Hydrophone samples
# ----------------------------------------------------------------------------
def receive(parts, starts, beats, scale, paths, amplitude, noise, rng, interpolate,
            hydrophones=8):
    """The bench's receive() with each path's interpolation made once for all
    hydrophones.  It draws the same random numbers in the same order, so it
    gives the same samples.  Returns (beats, hydrophones, 2) int64."""
    times = np.arange(beats) / scale
    shapes = []
    for delay, _ in paths:
        pieces = []
        for part, start in zip(parts, starts):
            local = times - delay - start
            near = (local > -40) & (local < BINS + 40)
            pieces.append((near, interpolate(part, local[near])))
        shapes.append(pieces)

    samples = np.empty((beats, hydrophones, 2), dtype=np.int64)
    for h in range(hydrophones):
        lane = np.zeros(beats, dtype=complex)
        for (_, gain), pieces in zip(paths, shapes):
            rotation = np.exp(2j * np.pi * rng.random())
            for near, value in pieces:
                lane[near] += gain * rotation * value
        lane *= amplitude
        lane += noise * (rng.standard_normal(beats) + 1j * rng.standard_normal(beats))
        samples[:, h, 0] = np.clip(np.round(lane.real), -32768, 32767)
        samples[:, h, 1] = np.clip(np.round(lane.imag), -32768, 32767)
    return samples
