#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sweep.py : Doppler loop acquisition and tracking sweep
# ----------------------------------------------------------------------------
"""Loop runs through the testbench's signal chain, judged by the criteria of
the top specification (loop acquisition and tracking)."""

import argparse
import multiprocessing
import os
import sys
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))
sys.path.insert(0, HERE)

import gen_top as bench  # noqa: E402
import chain  # noqa: E402
from model.top import COMMON, HYPOTHESES, MAX32, STEP_MAX, TopModel, clamp  # noqa: E402
from model.top import result_beat, Result  # noqa: E402

# ----------------------------------------------------------------------------
# Criteria
# ----------------------------------------------------------------------------
SETTLE_SYMBOLS = 16
TRACK_SYMBOLS = 24
RUN_SYMBOLS = 40
SPARE_SYMBOLS = 2
SETTLE_ERROR = 64
LOCK_ERROR = 128

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
START = 65536
STEPS = (40, 160, 327)
OFFSETS = (0, 0.25, -0.25, 0.5, -0.5, 1, -1, 1.5, -1.5, 2, -2, 3, -3)
SEEDS = 5
FADE_AT = 20
FADE_SYMBOLS = 4
REWRITES = ((160, 40), (40, 327), (327, 160))
REWRITE_AT = 20
NOISE_SYMBOLS = 12


class Case:
    def __init__(self, kind, step, offset, seed, new_step=None):
        self.kind = kind
        self.step = step
        self.offset = offset
        self.seed = seed
        self.new_step = new_step
        self.truth = START + round(offset * step)

    @property
    def name(self):
        if self.kind == "rewrite":
            return f"rewrite {self.step:3d}>{self.new_step:<3d} {self.offset:+5.2f} s{self.seed}"
        return f"{self.kind:<7s} {self.step:3d} {self.offset:+5.2f} s{self.seed}"


def all_cases(seeds=SEEDS):
    seeds = range(1, seeds + 1)
    cases = []
    for step in STEPS:
        for offset in OFFSETS:
            for seed in seeds:
                cases.append(Case("settle", step, offset, seed))
    for step in STEPS:
        for seed in seeds:
            cases.append(Case("fade", step, 0.5, seed))
    for step, new_step in REWRITES:
        for seed in seeds:
            cases.append(Case("rewrite", step, 1, seed, new_step))
    for seed in seeds:
        cases.append(Case("noise", 160, 0, seed))
    return cases


# ----------------------------------------------------------------------------
# Loop rules
# ----------------------------------------------------------------------------
class ModelRule(TopModel):
    """The model's own rule, with the profile of a symbol in array form."""

    def symbol(self, energies, **flags):
        best, _, _ = chain.hypothesis_bests(energies, clamp(self.window, 1, 8))
        return self.decide(best, **flags)


class RepeatRule(ModelRule):
    """The earlier rule: a winner's offset is taken when the same hypothesis
    won the previous symbol, neighbours at half a step, and the decision and
    drift from hypothesis 4's best window."""

    def __init__(self, **settings):
        super().__init__(**settings)
        self.previous = COMMON

    def decide(self, best, dropped=False, overrun=False, lost=False):
        hypothesis = 0
        for h in range(1, HYPOTHESES):
            if best[h].sum > best[hypothesis].sum:
                hypothesis = h
        window_sum = best[hypothesis].sum
        peak_bin = best[COMMON].peak
        decision = ((peak_bin + 2) >> 2) & 127
        drift = ((peak_bin + 2) & 3) - 2
        detect = window_sum > self.threshold
        update = detect and not self.first

        offset = 0
        step = min(self.step, STEP_MAX)
        if update and hypothesis == self.previous and hypothesis != COMMON:
            if abs(hypothesis - COMMON) == 1:
                offset = (hypothesis - COMMON) * (step >> 1)
            else:
                offset = (hypothesis - COMMON) * step
        if update:
            low = bench.RATIO_MIN << 4
            high = bench.RATIO_MAX << 4
            sum_i = self.integrator + (offset << 4) + self.ki * drift
            sum_p = sum_i + self.kp * drift
            self.integrator = clamp(sum_i, low, high)
            self.ratio = clamp(sum_p >> 4, bench.RATIO_MIN, bench.RATIO_MAX)

        flags = (int(detect) | int(update) << 1 | int(self.first) << 2 |
                 int(window_sum == MAX32) << 3 | int(dropped) << 4 |
                 int(overrun) << 5 | int(lost) << 6)
        self.first = False
        self.previous = hypothesis
        beat = result_beat(window_sum, peak_bin, hypothesis, decision, drift, flags)
        return Result(beat=beat, ratio=self.ratio, window_sum=window_sum,
                      hypothesis=hypothesis, peak_bin=peak_bin, decision=decision,
                      drift=drift, update=update, offset=offset)


RULES = {"model": ModelRule, "repeat": RepeatRule}


# ----------------------------------------------------------------------------
# One run through the bench's receiver
# ----------------------------------------------------------------------------
class Receiver(bench.Receiver):
    """The bench's receiver with beat numbers in the buffers in place of beat
    words, so that a frame is cut from the sample array."""

    def __init__(self, samples, rule, check):
        super().__init__()
        self.samples = samples
        self.top = rule(ratio=bench.UNITY)
        self.check = check

    def _energies(self, buffer, phase, ratio):
        shadow = dict(self.registers)
        frame = self.samples[np.array(self.buffers[buffer])]
        arguments = (frame, ratio, phase, shadow["step"], bench.signed(shadow["chirp_freq"], 24),
                     bench.signed(shadow["chirp_rate"], 18), shadow["shift"] & 31)
        if self.check:
            self.check = False
            energies = chain.check_symbol(*arguments, clamp(shadow["window"] & 15, 1, 8))
        else:
            energies = chain.partition_energies(*arguments)
        return shadow, energies


def stimulus(case):
    """Data symbols, hydrophone samples and the beat of the step rewrite."""
    rng = np.random.default_rng([case.seed, case.step, int(round(case.offset * 4)) & 0xFF,
                                 ["settle", "fade", "rewrite", "noise"].index(case.kind)])
    # spare symbols at the end keep the last judged frames filled after a slip
    count = RUN_SYMBOLS + SPARE_SYMBOLS
    if case.kind == "noise":
        count = NOISE_SYMBOLS
    data = rng.integers(0, 128, count).tolist()
    symbols = list(data)
    if case.kind == "fade":
        for k in range(FADE_AT, FADE_AT + FADE_SYMBOLS):
            symbols[k] = None
    if case.kind == "noise":
        symbols = [None] * count

    scale = case.truth / bench.UNITY
    parts = bench.transmit(symbols, bench.CHIRP_FREQ, bench.CHIRP_RATE)
    first = bench.second_frame(START) / scale
    starts = [0.0] + [first + bench.BINS * (k - 1) for k in range(1, count)]
    beats = int(np.ceil((starts[-1] + bench.BINS) * scale)) + 32
    samples = chain.receive(parts, starts, beats, scale, bench.PATHS, 5000, 800, rng,
                            bench.interpolate)
    rewrite = None
    if case.kind == "rewrite":
        rewrite = int(round((starts[REWRITE_AT] + bench.BINS / 2) * scale))
    return symbols, samples, rewrite


def run_case(case, rule, check=False):
    symbols, samples, rewrite = stimulus(case)
    receiver = Receiver(samples, RULES[rule], check)
    registers = dict(bench.DEFAULTS, ratio=START, step=case.step)
    for name in bench.CONFIG_NAMES:
        receiver.write(name, registers[name])

    for index in range(len(samples)):
        if receiver.newer_frame_near_end():
            receiver.finish_symbol()
        if index == rewrite:
            receiver.write("step", case.new_step)
        receiver.beat(index, gap=bench.MIN_GAP)
    while receiver.running is not None:
        receiver.finish_symbol()
    return symbols, receiver.results


# ----------------------------------------------------------------------------
# Criteria applied to one run
# ----------------------------------------------------------------------------
def slips_from(start, symbols, results):
    """Symbols from start on at which the decision minus the data changes."""
    slips = []
    difference = None
    for k in range(start, len(results)):
        if symbols[k] is None:
            continue
        now = (results[k].decision - symbols[k]) % 128
        if difference is not None and now != difference:
            slips.append(k)
        difference = now
    return slips, difference


def judge(case, symbols, results):
    """Returns (passed, settle symbol, largest error from it on, text)."""
    errors = [abs(result.ratio - case.truth) for result in results]

    if case.kind == "noise":
        moved = [k for k, result in enumerate(results) if result.ratio != START]
        if moved:
            return False, None, max(errors), f"ratio moved on noise at symbol {moved[0]}"
        return True, None, 0, "ratio held"

    symbols = symbols[:RUN_SYMBOLS]
    results = results[:RUN_SYMBOLS]
    for settle in range(SETTLE_SYMBOLS + 1):
        if len(results) - settle < TRACK_SYMBOLS or errors[settle] > SETTLE_ERROR:
            continue
        worst = max(errors[settle:len(results)])
        slips, difference = slips_from(settle, symbols, results)
        if worst <= LOCK_ERROR and not slips:
            return True, settle, worst, f"slip {difference:+d}" if difference else "no slip"

    # the reason, from the first symbol within the settling error
    if len(results) - SETTLE_SYMBOLS < TRACK_SYMBOLS:
        return False, None, None, f"only {len(results)} results"
    near = [k for k in range(SETTLE_SYMBOLS + 1) if errors[k] <= SETTLE_ERROR]
    if not near:
        return False, None, min(errors[:SETTLE_SYMBOLS + 1]), "does not settle"
    start = near[0]
    worst = max(errors[start:len(results)])
    lost = [k for k in range(start, len(results)) if errors[k] > LOCK_ERROR]
    slips, _ = slips_from(start, symbols, results)
    reasons = []
    if lost:
        reasons.append(f"lock lost at {lost[0]} ({len(lost)} symbols)")
    if slips:
        reasons.append(f"slips at {','.join(str(k) for k in slips[:4])}")
    return False, start, worst, ", ".join(reasons)


def run_and_judge(arguments):
    case, rule, trace, check = arguments
    begin = time.time()
    symbols, results = run_case(case, rule, check)
    passed, settle, worst, text = judge(case, symbols, results)
    lines = []
    if trace:
        for k, result in enumerate(results):
            value = symbols[k] if k < len(symbols) else None
            line = (f"    {k:3d} data {str(value):>4s} dec {result.decision:3d} "
                    f"h {result.hypothesis} P {result.peak_bin:3d} e {result.drift:+d} "
                    f"upd {int(result.update)} off {result.offset:+5d} "
                    f"ratio {result.ratio} err {result.ratio - case.truth:+5d}")
            if hasattr(result, "integrator"):
                line += f" int {(result.integrator >> 4) - case.truth:+5d}"
            lines.append(line)
    return case, passed, settle, worst, text, time.time() - begin, lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Doppler loop sweep")
    parser.add_argument("--rule", choices=sorted(RULES), default="model")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seeds", type=int, default=SEEDS, help="seeds a point (at least 5)")
    parser.add_argument("--only", default="", help="run the cases whose name holds this text")
    parser.add_argument("--trace", action="store_true", help="print every symbol")
    parser.add_argument("--check", type=int, default=0, metavar="N",
                        help="compare the first symbol of every Nth case with the model")
    options = parser.parse_args()

    cases = [case for case in all_cases(options.seeds) if options.only in case.name]
    if not cases:
        print("sweep: no case matches")
        return 1
    jobs = [(case, options.rule, options.trace,
             options.check > 0 and index % options.check == 0)
            for index, case in enumerate(cases)]
    begin = time.time()
    failed = 0
    with multiprocessing.Pool(options.jobs) as pool:
        for case, passed, settle, worst, text, seconds, lines in pool.imap(run_and_judge, jobs):
            failed += not passed
            settle_text = "-" if settle is None else str(settle)
            worst_text = "-" if worst is None else str(worst)
            print(f"{'PASS' if passed else 'FAIL'}  {case.name:<28s} settle {settle_text:>2s}  "
                  f"worst {worst_text:>4s}  {text}  ({seconds:.1f} s)", flush=True)
            for line in lines:
                print(line)
    print(f"sweep: rule {options.rule}, {len(cases)} cases, {len(cases) - failed} passed, "
          f"{failed} failed, {time.time() - begin:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
