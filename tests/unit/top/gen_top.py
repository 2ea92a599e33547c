# ----------------------------------------------------------------------------
# gen_top.py : bin energies and expected results for top_tb
# ----------------------------------------------------------------------------
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))
from model.top import TopModel  # noqa: E402

BINS = 512


def noise(rng, high):
    return [[[rng.randrange(high) for _ in range(BINS)] for _ in range(4)]
            for _ in range(16)]


def plant(energies, hypothesis, peak, level, spread=3):
    for side in (0, 1):
        for p in range(4):
            for d in range(-spread, spread + 1):
                k = (peak + d) % BINS
                energies[2 * hypothesis + side][p][k] += level >> (2 * abs(d))


def flat(value):
    return [[[value] * BINS for _ in range(4)] for _ in range(16)]


def run_tracking(rng):
    base = dict(window=5, step=100, kp=3000, ki=800, threshold=20000, ratio=-1)
    symbols = []
    for s, (h, peak) in enumerate([(4, 100), (5, 257), (3, 510), (6, 1), (2, 300)]):
        energies = noise(rng, 1000)
        plant(energies, h, peak, 40000)
        config = dict(base)
        if s == 2:
            config["window"] = 3
            config["kp"] = (-1500) & 0xFFFF
        if s == 3:
            config["ratio"] = 66000
        symbols.append((config, energies))
    return symbols


def run_wrap_saturate(rng):
    base = dict(window=8, step=327, kp=5000, ki=2000, threshold=0, ratio=-1)
    symbols = []
    energies = noise(rng, 1 << 26)
    plant(energies, 7, 0, 1 << 25, spread=6)
    symbols.append((dict(base), energies))
    energies = flat(0x7FFFFFFF)
    energies[9][2][509] = 0xFFFFFFFF
    symbols.append((dict(base), energies))
    symbols.append((dict(base), flat(7)))
    energies = noise(rng, 1 << 26)
    plant(energies, 0, 508, 1 << 25, spread=5)
    symbols.append((dict(base, window=15), energies))
    energies = noise(rng, 50)
    plant(energies, 1, 2, 4000, spread=1)
    symbols.append((dict(base, step=500), energies))
    return symbols


def run_quiet(rng):
    base = dict(window=1, step=50, kp=20000, ki=9000, threshold=1 << 30, ratio=-1)
    symbols = []
    for h, peak in [(0, 0), (7, 511), (3, 200)]:
        energies = noise(rng, 1 << 12)
        plant(energies, h, peak, 1 << 16, spread=0)
        symbols.append((dict(base), energies))
    symbols.append((dict(base, threshold=0), flat(0)))
    return symbols


def run_backpressure(rng):
    base = dict(window=4, step=200, kp=2500, ki=700, threshold=1000, ratio=-1)
    symbols = []
    for h, peak in [(1, 40), (2, 90), (3, 140), (4, 190), (5, 240), (6, 290), (7, 340)]:
        energies = noise(rng, 2000)
        plant(energies, h, peak, 30000)
        symbols.append((dict(base), energies))
    return symbols


def run_reset(rng):
    base = dict(window=6, step=150, kp=4000, ki=1200, threshold=5000, ratio=-1)
    symbols = []
    for h, peak in [(2, 60), (6, 444), (4, 3), (1, 509)]:
        energies = noise(rng, 1500)
        plant(energies, h, peak, 25000)
        symbols.append((dict(base), energies))
    return symbols


def run_share(rng):
    """Jumps, tracking with both early-late sizes, drift ties of both signs,
    a fade and passes without energy. The other hypotheses spread their
    energy or gather it into one bin."""
    base = dict(window=2, step=327, kp=(-1024) & 0xFFFF, ki=(-256) & 0xFFFF,
                threshold=1 << 16, ratio=-1)
    symbols = []

    def symbol(peak, gathered, spread_level, config):
        energies = noise(rng, 64)
        plant(energies, 4, peak, 1 << 18, spread=2)
        for h, level in gathered:
            plant(energies, h, 300, level, spread=0)
        for h in spread_level:
            for side in (0, 1):
                for p in range(4):
                    for k in range(BINS):
                        energies[2 * h + side][p][k] += spread_level[h]
        symbols.append((config, energies))

    # first symbol, a jump to hypothesis 6, then a drift of +1
    symbol(100, [], {}, dict(base, ratio=65536))
    symbol(100, [(6, 1 << 21)], {4: 2000}, dict(base))
    symbol(101, [], {}, dict(base, step=160))

    # tracking with both sizes of the early-late term and both tie signs
    symbol(102, [(5, 1 << 18)], {}, dict(base, step=160))
    symbol(103, [(3, 1 << 16)], {5: 40}, dict(base, step=160))
    symbol(102, [], {5: 40}, dict(base, step=160))
    plant(symbols[-1][1], 5, 102, 1 << 18, spread=2)

    # a fade returns the ratio to the integrator
    energies = noise(rng, 64)
    symbols.append((dict(base), energies))

    # passes without energy, and a far target too weak to jump
    energies = flat(0)
    plant(energies, 4, 202, 1 << 18, spread=1)
    plant(energies, 0, 10, (1 << 18) + (1 << 14), spread=1)
    symbols.append((dict(base, step=100), energies))
    return symbols


def run_rule(rng):
    """Written ratios beyond both ends of the range, a residual of 2 after a
    drift of 0, a tie of concentrations and detected symbols of low
    concentration."""
    base = dict(window=2, step=327, kp=(-1024) & 0xFFFF, ki=(-256) & 0xFFFF,
                threshold=1 << 16, ratio=-1)
    symbols = []

    def common(peak, config):
        energies = noise(rng, 64)
        plant(energies, 4, peak, 1 << 18, spread=1)
        symbols.append((config, energies))
        return energies

    # drifts +1 and 0, then a residual of 2 that the drift of 0 leaves unsigned
    common(100, dict(base, ratio=70000, step=100))
    common(101, dict(base, step=100))
    common(100, dict(base, step=100))
    common(102, dict(base, step=100))

    # hypotheses 1 and 6 equally concentrated, above hypothesis 4
    energies = common(102, dict(base))
    for side in (0, 1):
        for p in range(4):
            for k in range(BINS):
                energies[8 + side][p][k] += 600
    for h in (1, 6):
        for side in (0, 1):
            for p in range(4):
                energies[2 * h + side][p] = [0] * BINS
    plant(energies, 1, 300, 1 << 18, spread=1)
    plant(energies, 6, 300, 1 << 18, spread=1)

    # detected noise, with hypothesis 2 (a jump) or 3 (the early-late term)
    # ahead of hypothesis 4 but below the least concentration
    for step, h in ((327, 2), (160, 3)):
        energies = noise(rng, 1 << 20)
        for side in (0, 1):
            for p in range(4):
                for k in range(0, BINS, 16):
                    energies[2 * h + side][p][k] += 1 << 22
        symbols.append((dict(base, step=step), energies))

    common(103, dict(base, ratio=1000))
    return symbols


def run_decision(rng):
    """RATIO write taken in the cycle of the start decision of symbol 2."""
    base = dict(window=3, step=160, kp=(-1024) & 0xFFFF, ki=(-256) & 0xFFFF,
                threshold=1 << 16, ratio=-1)
    symbols = []
    for s, peak in enumerate((100, 101, 103, 102)):
        energies = noise(rng, 64)
        plant(energies, 4, peak, 1 << 18, spread=1)
        config = dict(base)
        if s == 0:
            config["ratio"] = 65536
        if s == 2:
            config["ratio"] = 65700
        symbols.append((config, energies))
    return symbols


def expect(model, config, energies, lost=False):
    model.step = config["step"]
    model.kp = config["kp"] - (1 << 16) if config["kp"] & 0x8000 else config["kp"]
    model.ki = config["ki"] - (1 << 16) if config["ki"] & 0x8000 else config["ki"]
    model.threshold = config["threshold"]
    model.window = config["window"]
    if config["ratio"] >= 0:
        model.restart(config["ratio"])
    return model.symbol(energies, lost=lost)


def write(directory, symbols, held=0, reset_after=0, decision=-1):
    os.makedirs(directory, exist_ok=True)
    model = TopModel()
    with open(os.path.join(directory, "energies.hex"), "w") as handle:
        for _, energies in symbols:
            for pass_ in energies:
                for part in pass_:
                    handle.write("".join(f"{e:08x}\n" for e in part))
    lines = ["# generated by tests/unit/top/gen_top.py"]
    lines += ["C {window} {step} {kp} {ki} {threshold} {ratio}".format(**config)
              for config, _ in symbols]

    # a core reset during symbol reset_after starts the sequence again
    for config, energies in symbols[:reset_after]:
        result = expect(model, config, energies)
        lines.append(f"E {result.beat:016x} {result.ratio} 1")
    if reset_after:
        model = TopModel()

    for s, (config, energies) in enumerate(symbols):
        # with the port held, four results wait and the rest are lost
        lost = held > 0 and 4 <= s < held
        result = expect(model, config, energies, lost=(held > 0 and s == held))
        lines.append(f"E {result.beat:016x} {result.ratio} {0 if lost else 1}")
    lines += [f"M {value:08x}" for value in model.comb]
    lines += [f"M {value:08x}" for value in model.prof]
    lines.append(f"H {held}")
    lines.append(f"T {reset_after}")
    lines.append(f"W {decision}")
    with open(os.path.join(directory, "expect.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    out = sys.argv[1]
    rng = random.Random(7)
    write(os.path.join(out, "tracking"), run_tracking(rng))
    write(os.path.join(out, "wrap"), run_wrap_saturate(rng))
    write(os.path.join(out, "quiet"), run_quiet(rng))
    write(os.path.join(out, "backpressure"), run_backpressure(rng), held=6)
    write(os.path.join(out, "reset"), run_reset(rng), reset_after=2)
    write(os.path.join(out, "share"), run_share(rng))
    write(os.path.join(out, "rule"), run_rule(rng))
    write(os.path.join(out, "decision"), run_decision(rng), decision=2)


if __name__ == "__main__":
    main()
