#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_rules.py : bench runs with the interface rules bound in
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from simulation import CheckError, design, simulate, sources

RULES = {"rx_partition": ["tb/rx_partition_rules.sv"],
         "rx_top": ["tb/rx_top_rules.sv", "tb/rx_partition_rules.sv"]}
FAULTS = {"rx_partition": "tests/checks/bad/rules/faults_partition.sv",
          "rx_top": "tests/checks/bad/rules/faults_top.sv"}


def main():
    parser = argparse.ArgumentParser(description="Runs a level's bench with its rule checkers bound into the RTL.")
    parser.add_argument("--level", required=True, choices=sorted(RULES))
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", default=".", help="folder that holds the RTL, bench, rule checkers and "
                                                    "vectors in the repository's layout, such as a patched copy")
    parser.add_argument("--fault", help="drive this rule into violation in the run given by --run")
    parser.add_argument("--run", help="plusargs of one run in place of the bench's list, needed with --fault")
    args = parser.parse_args()
    name = f"rules/{args.level}"
    if args.fault and not args.run:
        parser.error("--fault needs --run")

    bench = design(args.level)["bench"]
    runs = [args.run] if args.run else bench["plusargs"]
    period = design(args.level)["clocks"][0]["period_ns"]
    root = Path(args.root)
    faults = []
    try:
        if not root.is_dir():
            raise CheckError(f"no folder {root}")
        files = sources(args.level, root / bench["files"][0], root=root) + [root / path for path in RULES[args.level]]
        missing = [str(path) for path in files if not path.is_file()]
        if missing:
            raise CheckError(f"missing {', '.join(missing)}")
        if args.fault:
            files.append(Path(FAULTS[args.level]))
        for index, plusargs in enumerate(runs):
            words = plusargs.split() + [f"+period_ns={period}"]
            if args.fault:
                words.append(f"+fault={args.fault}")
            log = Path(args.out, f"run{index}", "sim.log")
            log.unlink(missing_ok=True)

            # Each run starts in the root, since the benches read their vectors
            # by relative path.
            try:
                lines = simulate(args.simulator, bench["top"], files, f"{args.out}/run{index}", 600, words,
                                 folder=root)
            except CheckError as error:
                first = next((line.strip() for line in log.read_text(errors="replace").splitlines()
                              if line.startswith("ERROR")), "") if log.is_file() else ""
                faults.append(f"{plusargs}: {str(error).splitlines()[0]}" + (f" {first}" if first else ""))
                continue
            # The rule checkers print their counts after the bench's verdict.
            if "BENCH PASS" not in [line.strip() for line in lines] or \
                    any(re.search(r"BENCH FAIL|ERROR|[Aa]ssertion failed", line) for line in lines):
                faults.append(f"{plusargs}: no clean BENCH PASS")
    except CheckError as error:
        print(f"FAIL  {name}  cannot run: {error}")
        return 1

    print(f"{'FAIL' if faults else 'PASS'}  {name}  {len(runs) - len(faults)} of {len(runs)} runs passed with the rules bound")
    for fault in faults:
        print(f"      {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
