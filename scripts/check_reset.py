#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_reset.py : no unknown control output after reset
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from simulation import CheckError, simulate, sources

SAMPLE = re.compile(r"^SAMPLE (\d+) (reset|run)((?: \w+=\S+)+)$")


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the shortest reset.")
    parser.add_argument("--level", choices=["rx_partition", "rx_top"], required=True)
    parser.add_argument("--netlist", nargs="*", help="netlists in place of the RTL, the level's own first")
    parser.add_argument("--root", default=".", help="folder that holds the RTL in the repository's layout, "
                                                    "such as a patched copy")
    parser.add_argument("--harness", help="default tests/checks/LEVEL_reset_tb.sv")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=900)
    args = parser.parse_args()
    view = "netlist" if args.netlist else "rtl"
    top = f"{args.level}_reset_tb"

    try:
        files = sources(args.level, args.harness or f"tests/checks/{top}.sv", args.netlist, args.root)
        lines = simulate(args.simulator, top, files, args.out, args.seconds)
    except CheckError as error:
        print(f"FAIL  reset/{args.level}/{view}  {error}")
        return 1

    # Every printed sample must be read, and none may hold an x or a z.
    samples, unknown, unread = 0, [], []
    for line in lines:
        if not line.startswith("SAMPLE"):
            continue
        match = SAMPLE.match(line)
        if not match:
            unread.append(line)
            continue
        samples += 1
        for name, value in (pair.split("=") for pair in match[3].split()):
            if re.search(r"[xXzZ]", value):
                unknown.append(f"{name}={value} at {int(match[1]) / 1000:.3f} ns ({match[2]})")
    done = "RESET DONE" in lines

    failed = bool(unknown or unread or not done or samples == 0)
    print(f"{'FAIL' if failed else 'PASS'}  reset/{args.level}/{view}  {samples} samples, {len(unknown)} unknown")
    for text in unknown[:10]:
        print(f"      unknown {text}")
    for text in unread[:5]:
        print(f"      unread line: {text}")
    if not done:
        print("      the harness did not reach its end")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
