# ----------------------------------------------------------------------------
# partition.py : bit-accurate model of one partition symbol
# ----------------------------------------------------------------------------
"""Sixteen passes of one partition, in pass order (hypothesis 0 A, 0 B,
1 A, ... 7 B), each a list of 512 bin energies in natural order.

    energies = partition_symbol(samples_a, samples_b, ratio, phase, step,
                                chirp_freq, chirp_rate, shift, taps=TAPS)
"""

from model.fft import fft_pass, power
from model.front import HYPOTHESES, TAPS, chirp_reference, hypothesis_ratio, resample


def partition_symbol(samples_a, samples_b, ratio, phase, step, chirp_freq,
                     chirp_rate, shift, taps=TAPS):
    chirp = chirp_reference(chirp_freq, chirp_rate)
    passes = []
    for h in range(HYPOTHESES):
        pass_ratio = hypothesis_ratio(ratio, step, h)
        for samples in (samples_a, samples_b):
            points = resample(samples, pass_ratio, phase, taps)
            bins, exponent = fft_pass(points, chirp)
            passes.append(power(bins, exponent, shift))
    return passes
