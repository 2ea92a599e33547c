# ----------------------------------------------------------------------------
# top.py : bit-accurate model of the rx_top logic
# ----------------------------------------------------------------------------
"""Reference model of the top level: framing, combining, profile, decision,
Doppler loop and result beat.

Framing, one event at a time::

    framer = Framer()
    command = framer.beat()          # (wr_en, addr0, addr1) for one accepted beat
    framer.set_ratio(ratio)          # ratio held by the loop from now on
    starts = framer.take_starts()    # [(rbuf, phase, ratio), ...] since last call
    framer.symbol_done()             # the running symbol and its loop have ended
    framer.set_freeze(flag)
    framer.dropped, framer.overruns  # counters (overruns need beat(gap=cycles))

Symbols::

    top = TopModel(step=..., kp=..., ki=..., threshold=..., window=M, ratio=65536)
    result = top.symbol(energies)    # energies[pass][partition][bin], 16 x 4 x 512
    result.beat, result.ratio        # 64-bit result beat and the ratio after it
    top.symbol(energies, dropped=True, overrun=False, lost=False)
                                     # event flags that the beat carries
    top.comb, top.prof               # last hypothesis's memory contents
    top.decide(best)                 # loop rule alone, best[h] = Best(sum, window,
                                     # peak, energy) of hypothesis h

Settings are the attributes step, kp, ki (signed), threshold and window; set
them before the symbol that uses them.

A symbol after construction or after ``top.restart(ratio)`` (an applied
ratio write) does not update the loop. ``framing_arithmetic(ratio, frames)``
lists the frame starts S for a fixed ratio.
"""

from collections import namedtuple

RATIO_MIN = 64226
RATIO_MAX = 66846
STEP_MAX = 327
MAX32 = (1 << 32) - 1
BINS = 512
HYPOTHESES = 8
COMMON = 4
JUMP_REACH = 256
SHARE_MIN = 64
TARGET_ORDER = (4, 3, 5, 2, 6, 1, 0)


# ----------------------------------------------------------------------------
# Common arithmetic
# ----------------------------------------------------------------------------
def sat32(value):
    return min(value, MAX32)


def clamp(value, low, high):
    return max(low, min(high, value))


def framing_arithmetic(ratio, frames, start=0):
    """Frame starts S (UQ.16) of consecutive frames at a fixed ratio."""
    starts = []
    position = start
    for _ in range(frames):
        starts.append(position)
        position += ratio << 9
    return starts


# ----------------------------------------------------------------------------
# Framing and buffers
# ----------------------------------------------------------------------------
FREE, FILL, FULL, BUSY = range(4)


class Frame:
    def __init__(self, buffer, dropped, address=0):
        self.buffer = buffer
        self.dropped = dropped
        self.address = address


class Framer:
    def __init__(self, ratio=65536):
        self.ratio = ratio
        self.started = False
        self.position = 0
        self.fraction = 0
        self.new = None
        self.old = None
        self.state = [FREE, FREE]
        self.phase = [0, 0]
        self.older = 0
        self.running = None
        self.freeze = False
        self.dropped = 0
        self.overruns = 0
        self.had_beat = False
        self.starts = []

    def next_offset(self):
        return (self.fraction + (self.ratio << 9)) >> 16

    def _complete(self, frame):
        if frame.dropped:
            return
        other = 1 - frame.buffer
        if self.state[other] != FULL:
            self.older = frame.buffer
        self.state[frame.buffer] = FULL

    def beat(self, gap=1000):
        if self.had_beat and gap < 96:
            self.overruns = (self.overruns + 1) & 0xFFFF
        self.had_beat = True

        if not self.started:
            start = True
            fraction = 0
        else:
            start = self.position >= self.next_offset()
            fraction = (self.fraction + (self.ratio << 9)) & 0xFFFF

        writes = []
        if start:
            if self.new is not None and self.position < BINS:
                self.old = self.new
                self.old.address = self.position
            else:
                self.old = None
            if self.state[0] == FREE:
                frame = Frame(0, False)
            elif self.state[1] == FREE:
                frame = Frame(1, False)
            else:
                frame = Frame(0, True)
                self.dropped = (self.dropped + 1) & 0xFFFF
            if not frame.dropped:
                self.state[frame.buffer] = FILL
                self.phase[frame.buffer] = fraction
            self.new = frame
            self.fraction = fraction
            self.started = True
            self.position = 0

        if self.old is not None:
            writes.append((self.old, self.old.address))
        if self.new is not None and self.position < BINS:
            writes.append((self.new, self.position))

        enable = 0
        address = [0, 0]
        for frame, word in writes:
            if not frame.dropped:
                enable |= 1 << frame.buffer
                address[frame.buffer] = word

        if self.old is not None:
            if self.old.address == BINS - 1:
                self._complete(self.old)
                self.old = None
            else:
                self.old.address += 1
        if self.position == BINS - 1:
            self._complete(self.new)
        self.position = min(self.position + 1, 1023)

        self._try_start()
        return enable, address[0], address[1]

    def _try_start(self):
        if self.running is not None or self.freeze:
            return
        full = [b for b in (0, 1) if self.state[b] == FULL]
        if not full:
            return
        buffer = full[0] if len(full) == 1 else self.older
        self.state[buffer] = BUSY
        self.running = buffer
        self.starts.append((buffer, self.phase[buffer], self.ratio))

    def set_ratio(self, ratio):
        self.ratio = ratio

    def set_freeze(self, flag):
        self.freeze = flag
        self._try_start()

    def symbol_done(self):
        self.state[self.running] = FREE
        self.running = None
        self._try_start()

    def take_starts(self):
        starts = self.starts
        self.starts = []
        return starts


# ----------------------------------------------------------------------------
# Combining, profile and decision
# ----------------------------------------------------------------------------
class Result:
    def __init__(self, **fields):
        self.__dict__.update(fields)


# best window of one hypothesis: sum, window index k, peak bin, pass energy
Best = namedtuple("Best", "sum window peak energy")


def result_beat(window_sum, peak_bin, hypothesis, decision, drift, flags,
                reliability=0):
    return ((window_sum << 32) | (peak_bin << 23) | (hypothesis << 20) |
            (decision << 13) | ((drift & 7) << 10) | (reliability << 7) |
            flags)


def reliability_class(share):
    """Class of bits 9:7, min(Q(4) >> 7, 7)."""
    return min(share >> 7, 7)


def windows(total, size):
    """Window sums and peaks of one hypothesis, windows ending at bin k."""
    sums = []
    peaks = []
    for k in range(BINS):
        members = sorted((k - j) % BINS for j in range(size))
        sums.append(sat32(sum(total[b] for b in members)))
        peak = members[0]
        for b in members:
            if total[b] > total[peak]:
                peak = b
        peaks.append(peak)
    return sums, peaks


def concentration(best):
    """Q = floor(W x 2^10 / E), the share of the pass energy in the best
    window, or 0 for a pass without energy."""
    if best.energy == 0:
        return 0
    return (best.sum << 10) // best.energy


def drift_of(peak_bin, last_drift):
    """Drift e and decision D from the peak bin of hypothesis 4."""
    residual = peak_bin & 3
    if residual == 2:
        drift = 2 if last_drift > 0 else -2 if last_drift < 0 else 0
    else:
        drift = residual - 4 if residual == 3 else residual
    tie_up = 2 if residual == 2 and drift == 0 else 0
    decision = ((peak_bin - drift + tie_up) >> 2) & 127
    return drift, decision


class TopModel:
    def __init__(self, step=0, kp=0, ki=0, threshold=0, window=1,
                 ratio=65536):
        self.step = step
        self.kp = kp
        self.ki = ki
        self.threshold = threshold
        self.window = window
        self.ratio = ratio
        self.integrator = ratio << 4
        self.first = True
        self.last_drift = 0
        self.comb = [0] * BINS
        self.prof = [0] * BINS

    def restart(self, ratio=None):
        if ratio is not None:
            self.ratio = clamp(ratio, RATIO_MIN, RATIO_MAX)
            self.integrator = self.ratio << 4
        self.first = True

    def filter(self, offset, drift):
        low = RATIO_MIN << 4
        high = RATIO_MAX << 4
        sum_i = self.integrator + (offset << 4) + self.ki * drift
        sum_p = sum_i + self.kp * drift
        self.integrator = clamp(sum_i, low, high)
        self.ratio = clamp(sum_p >> 4, RATIO_MIN, RATIO_MAX)

    def symbol(self, energies, dropped=False, overrun=False, lost=False):
        size = clamp(self.window, 1, 8)
        best = []
        for h in range(HYPOTHESES):
            part_a = energies[2 * h]
            part_b = energies[2 * h + 1]
            total = []
            for k in range(BINS):
                sum_a = sat32(sum(part_a[p][k] for p in range(4)))
                sum_b = sat32(sum(part_b[p][k] for p in range(4)))
                total.append(sat32(sum_a + sum_b))
            sums, peaks = windows(total, size)
            top = 0
            for k in range(1, BINS):
                if sums[k] > sums[top]:
                    top = k
            best.append(Best(sums[top], top, peaks[top], sum(total)))
            self.comb = total
            self.prof = sums
        return self.decide(best, dropped=dropped, overrun=overrun, lost=lost)

    def decide(self, best, dropped=False, overrun=False, lost=False):
        """Decision and loop update from the best window of each hypothesis."""
        step = min(self.step, STEP_MAX)
        if self.first:
            self.last_drift = 0

        # best hypothesis, soft metric and detection
        hypothesis = 0
        for h in range(1, HYPOTHESES):
            if best[h].sum > best[hypothesis].sum:
                hypothesis = h
        window_sum = best[hypothesis].sum
        detect = window_sum > self.threshold
        common = best[COMMON].sum > self.threshold

        # decision and drift from hypothesis 4
        peak_bin = best[COMMON].peak
        drift, decision = drift_of(peak_bin, self.last_drift)

        # jump to the most concentrated of hypotheses 0 to 6, ties nearest 4
        share = [concentration(b) for b in best]
        target = COMMON
        for h in TARGET_ORDER:
            if share[h] > share[target]:
                target = h
        distance = target - COMMON
        concentrated = share[target] >= SHARE_MIN
        jump = (detect and not self.first and concentrated and
                abs(distance) * step >= JUMP_REACH and
                share[target] > share[COMMON] + (share[COMMON] >> 3))
        track = common and not self.first and not jump

        # early-late term from the neighbours of hypothesis 4
        early = 0
        if track and concentrated:
            lower = share[COMMON - 1]
            upper = share[COMMON + 1]
            gap = abs(upper - lower)
            if gap > share[COMMON] >> 4 and max(lower, upper) > share[COMMON]:
                early = step >> 3
            elif gap > share[COMMON] >> 3:
                early = step >> 4
            if lower > upper:
                early = -early

        offset = distance * step if jump else 0
        update = jump or track
        if update:
            self.filter(offset + early, drift if track else 0)
        else:
            self.ratio = self.integrator >> 4
        if track:
            self.last_drift = drift

        flags = (int(detect) | int(update) << 1 | int(self.first) << 2 |
                 int(window_sum == MAX32) << 3 | int(dropped) << 4 |
                 int(overrun) << 5 | int(lost) << 6)
        self.first = False
        reliability = reliability_class(share[COMMON])
        beat = result_beat(window_sum, peak_bin, hypothesis, decision, drift,
                           flags, reliability)
        return Result(beat=beat, ratio=self.ratio, window_sum=window_sum,
                      hypothesis=hypothesis, peak_bin=peak_bin,
                      decision=decision, drift=drift, update=update,
                      reliability=reliability, share=share[COMMON],
                      offset=offset + early, jump=jump, target=target,
                      integrator=self.integrator)
