#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_memory_access.py : working memory accesses of the workload
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from simulation import CheckError, design, simulate, sources

MONITOR = "tests/checks/rx_partition_access.sv"
LINE = re.compile(r"^ACCESS (PASS (\d+) (\d+) (\d+) (\d+) (\d+)|OUTSIDE (\d+)|DONE (\d+))$")

# Reads and writes that one pass needs. The load reads 128 stored words of
# u_work0 for their partners and writes 128 words there and 256 into
# u_work1. Stages 1, 3, 5 and 7 read u_work1 and write u_work0, 256 words
# each, stages 2, 4 and 6 the other way round, and stage 8 reads u_work0
# twice over.
NEEDED = {
    "u_work0": (128 + 3 * 256 + 512, 128 + 4 * 256),
    "u_work1": (4 * 256, 256 + 3 * 256),
}

# The workload runs three symbols, each of 8 hypotheses for two hydrophones.
PASSES = 3 * 8 * 2


def main():
    parser = argparse.ArgumentParser(description="Counts the partition's working memory accesses in every pass "
                                                 "of the workload and holds them to what the transform needs.")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", help="extra source that disturbs the run")
    parser.add_argument("--seconds", type=int, default=600)
    args = parser.parse_args()
    name = "access/rx_partition"

    bench = design("rx_partition")["bench"]
    period = design("rx_partition")["clocks"][0]["period_ns"]
    try:
        files = sources("rx_partition", bench["files"][0]) + [Path(MONITOR)]
        if args.fault:
            files.append(Path(args.fault))
            if not files[-1].is_file():
                raise CheckError(f"missing {args.fault}")
        lines = simulate(args.simulator, bench["top"], files, args.out, args.seconds,
                         ["+test=workload", f"+period_ns={period}"])
    except CheckError as error:
        print(f"FAIL  {name}  cannot run: {error}")
        return 1

    passes, outside, done, unread = [], None, None, []
    for line in lines:
        if not line.startswith("ACCESS"):
            continue
        match = LINE.match(line)
        if not match:
            unread.append(line)
        elif match[2]:
            counts = [int(value) for value in match.groups()[2:6]]
            passes.append((int(match[2]), {"u_work0": tuple(counts[:2]), "u_work1": tuple(counts[2:])}))
        elif match[7]:
            outside = int(match[7])
        else:
            done = int(match[8])

    # Faults
    faults = [f"unread line: {text}" for text in unread[:5]]
    if "BENCH PASS" not in [line.strip() for line in lines]:
        faults.append("the bench did not end with BENCH PASS")
    if done is None or outside is None:
        faults.append("the monitor printed no totals")
    elif done != len(passes):
        faults.append(f"the monitor counted {done} passes and printed {len(passes)}")
    if len(passes) != PASSES:
        faults.append(f"{len(passes)} passes, the workload runs {PASSES}")
    if outside:
        faults.append(f"{outside} cycles with a memory enabled outside a pass")
    for number, counts in passes:
        for memory, (reads, writes) in counts.items():
            if (reads, writes) != NEEDED[memory]:
                faults.append(f"pass {number}: {memory} {reads} reads and {writes} writes, "
                              f"{NEEDED[memory][0]} and {NEEDED[memory][1]} needed")

    needs = ", ".join(f"{memory} {reads} reads and {writes} writes" for memory, (reads, writes) in NEEDED.items())
    print(f"{'FAIL' if faults else 'PASS'}  {name}  {len(passes)} passes against {needs} a pass")
    for fault in faults[:10]:
        print(f"      {fault}")
    if len(faults) > 10:
        print(f"      {len(faults) - 10} more faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
