#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_crossing.py : top bench runs with crossing phase coverage
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from simulation import CheckError, design, simulate, sources

LEVEL = "rx_top"
MONITOR = "tests/unit/crossing/rx_top_crossing_monitor.sv"
PHASE_BINS = 16
OFFSET_PERIOD = 7.97

# Bins of the capturing clock's period that the runs at the judged period
# must hit, taken together. The derivation is in the run record crossing-01.
BARS = {
    "ring_req":           16,
    "ring_word":          16,
    "core_ack":           16,
    "core_in_reset":      16,
    "core_rdata":         8,
    "rst_n_release":      16,
    "ring_rst_n_release": 14,
}

LINE = re.compile(r"^CROSSING (\w+) (\w+) (\d+) (\S+) (\S+)((?: \d+){%d})$" % PHASE_BINS)
PERIODS = re.compile(r"^CROSSING PERIODS clk (\S+) ring_clk (\S+)$")


def run_one(simulator, bench, files, out, plusargs, period):
    """One bench run with the monitor bound in. Returns the fault, or None,
    and the monitor's counts by crossing."""
    words = plusargs.split() + [f"+period_ns={period}"]
    try:
        lines = simulate(simulator, bench["top"], files, out, 600, words)
    except CheckError as error:
        return f"{plusargs} at {period} ns: {str(error).splitlines()[0]}", {}

    stripped = [line.strip() for line in lines]
    counts = {}
    clock = None
    for line in stripped:
        match = PERIODS.match(line)
        if match:
            clock = float(match.group(1))
            continue
        match = LINE.match(line)
        if match:
            name, capture, events, since_edge, to_edge, bins = match.groups()
            counts[name] = {"capture": capture, "events": int(events), "since": float(since_edge),
                            "to": float(to_edge), "bins": [int(word) for word in bins.split()]}
        elif line.startswith("CROSSING"):
            return f"{plusargs} at {period} ns: unparsed line: {line}", {}

    if "BENCH PASS" not in stripped or any(re.search(r"BENCH FAIL|ERROR", line) for line in stripped):
        return f"{plusargs} at {period} ns: no clean BENCH PASS", counts
    if clock is None or abs(clock - period) > 0.001:
        return f"{plusargs} at {period} ns: the monitor saw a clk period of {clock}", counts
    absent = sorted(set(BARS) - set(counts))
    if absent:
        return f"{plusargs} at {period} ns: no monitor lines for {', '.join(absent)}", counts
    return None, counts


def merge(results):
    """Counts of every run at one period, added bin by bin."""
    total = {}
    for counts in results:
        for name, item in counts.items():
            entry = total.setdefault(name, {"capture": item["capture"], "events": 0, "since": 1.0e6,
                                            "to": 1.0e6, "bins": [0] * PHASE_BINS})
            entry["events"] += item["events"]
            entry["since"] = min(entry["since"], item["since"])
            entry["to"] = min(entry["to"], item["to"])
            entry["bins"] = [left + right for left, right in zip(entry["bins"], item["bins"])]
    return total


def hit(item):
    return sum(1 for count in item["bins"] if count)


def bin_map(item):
    return "".join("x" if count else "." for count in item["bins"])


def main():
    parser = argparse.ArgumentParser(description="Runs the top bench at several clk periods with the "
                                                 "crossing monitor bound in and judges its phase coverage.")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", type=float, action="append",
                        help="clk period in ns, repeatable (the design's period and 7.97 by default)")
    parser.add_argument("--judge", type=float, default=OFFSET_PERIOD,
                        help="period whose runs are held to the bars")
    parser.add_argument("--run", action="append", help="plusargs of one run in place of the bench's list")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    name = f"crossing/{LEVEL}"

    bench = design(LEVEL)["bench"]
    periods = args.period or [design(LEVEL)["clocks"][0]["period_ns"], OFFSET_PERIOD]
    runs = args.run or bench["plusargs"]
    if args.judge not in periods:
        parser.error(f"--judge {args.judge} is not among the periods {periods}")
    try:
        files = sources(LEVEL, bench["files"][0]) + [Path(MONITOR)]
        if not Path(MONITOR).is_file():
            raise CheckError(f"missing {MONITOR}")
    except CheckError as error:
        print(f"FAIL  {name}  cannot run: {error}")
        return 1

    jobs = [(period, index, plusargs) for period in periods for index, plusargs in enumerate(runs)]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_one, args.simulator, bench, files,
                               Path(args.out, f"{period:g}ns", f"run{index}"), plusargs, period)
                   for period, index, plusargs in jobs]
        results = [future.result() for future in futures]

    faults = [fault for fault, _ in results if fault]
    by_period = {period: merge([counts for (job_period, _, _), (_, counts) in zip(jobs, results)
                                if job_period == period]) for period in periods}

    # Table by crossing, and the bin maps of every run
    report = [f"{'crossing':<20} {'capture':<9} {'bar':>4}" +
              "".join(f" {f'{period:g} ns':>9}" for period in periods) +
              "".join(f" {f'nearest {period:g}':>16}" for period in periods)]
    misses = []
    for crossing, bar in BARS.items():
        capture = by_period[args.judge].get(crossing, {}).get("capture", "?")
        row = f"{crossing:<20} {capture:<9} {bar:>4}"
        for period in periods:
            item = by_period[period].get(crossing)
            row += f" {hit(item) if item else 0:>9}"
        for period in periods:
            item = by_period[period].get(crossing)
            nearest = f"{item['since']:.3f}/{item['to']:.3f}" if item and item["events"] else "-"
            row += f" {nearest:>16}"
        report.append(row)
        judged = by_period[args.judge].get(crossing)
        if not judged or hit(judged) < bar:
            misses.append(f"{crossing}: {hit(judged) if judged else 0} of {PHASE_BINS} bins at {args.judge:g} ns, "
                          f"bar {bar}")
    report.append("")
    for (period, index, plusargs), (_, counts) in zip(jobs, results):
        for crossing in BARS:
            item = counts.get(crossing)
            if item:
                report.append(f"{period:>5g} ns  run{index:<3} {crossing:<20} {item['events']:>6} events  "
                              f"{bin_map(item)}  {plusargs}")
    Path(args.out).mkdir(parents=True, exist_ok=True)
    Path(args.out, "report.txt").write_text("\n".join(report) + "\n")

    print("\n".join(report[:len(BARS) + 1]))
    passed = len(jobs) - len(faults)
    print(f"{'FAIL' if faults else 'PASS'}  {name}/runs  {passed} of {len(jobs)} runs ended BENCH PASS")
    for fault in faults:
        print(f"      {fault}")
    print(f"{'FAIL' if misses else 'PASS'}  {name}/bins  {len(BARS) - len(misses)} of {len(BARS)} crossings "
          f"at their bar at {args.judge:g} ns")
    for miss in misses:
        print(f"      {miss}")
    return 1 if faults or misses else 0


if __name__ == "__main__":
    sys.exit(main())
