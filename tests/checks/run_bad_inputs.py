#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_bad_inputs.py : every own check fails on its bad input
# ----------------------------------------------------------------------------

import os
import re
import subprocess
import sys

SIM = os.environ.get("CHECK_SIM")
TIMER = os.environ.get("CHECK_TIMER")
OUT = os.environ.get("CHECKS", "build/checks") + "/bad"
BAD = "tests/checks/bad"

# Name, command, lines that the failure must print
CASES = [
    ("reset, unreset valid flop",
     ["scripts/check_reset.py", "--level", "rx_partition", "--netlist", f"{BAD}/rx_partition_unreset.v",
      "--simulator", SIM, "--out", f"{OUT}/reset"],
     [r"^FAIL  reset/rx_partition/netlist", r"unknown bin_valid=x"]),
    ("reset, missing netlist",
     ["scripts/check_reset.py", "--level", "rx_partition", "--netlist", f"{BAD}/absent.v",
      "--simulator", SIM, "--out", f"{OUT}/reset_missing"],
     [r"^FAIL  reset/rx_partition/netlist  missing"]),
    ("scan, chain 3 cut",
     ["scripts/check_scan_shift.py", "--level", "rx_partition", "--netlist", f"{BAD}/rx_partition_chain_open.v",
      "--simulator", SIM, "--out", f"{OUT}/scan"],
     [r"^FAIL  scan/rx_partition/chain3  broken", r"^PASS  scan/rx_partition/chain2  2 flops"]),
    ("scan, missing netlist",
     ["scripts/check_scan_shift.py", "--level", "rx_partition", "--netlist", f"{BAD}/absent.v",
      "--simulator", SIM, "--out", f"{OUT}/scan_missing"],
     [r"^FAIL  scan/rx_partition  "]),
    ("grade, aging, clock slew limit, uncertainty and budget changed",
     ["scripts/check_grade.py", "--level", "rx_partition", "--netlist", f"{BAD}/rx_partition_chain_open.v",
      "--sdc-dir", f"{BAD}/grade", "--timer", TIMER, "--out", f"{OUT}/grade"],
     [r"derate cell_delay late data rise: 1.05, expected 1.113", r"clock-path max transition 0.8, expected 0.4",
      r"setup uncertainty 0.1, expected 0.25", r"input ctl_start: max delay .*expected 4.0"]),
    ("grade, missing partition views at the top",
     ["scripts/check_grade.py", "--level", "rx_top", "--netlist", f"{BAD}/rx_partition_chain_open.v",
      "--views", f"{BAD}/absent", "--timer", TIMER, "--out", f"{OUT}/grade_missing"],
     [r"^FAIL  grade/rx_top/func/slow  missing"]),
    ("flat timing, clock through a delay line",
     ["scripts/check_flat_timing.py", "--level", "rx_partition", "--netlist", f"{BAD}/rx_partition_skewed.v",
      "--spef", f"{BAD}/rx_partition_skewed.spef", "--timer", TIMER, "--out", f"{OUT}/flat"],
     [r"insertion \S+ ns at last_reg/CLK, limit 5.1", r"skew \S+ ns from valid_reg/CLK, limit 0.7",
      r"hold slack -"]),
    ("flat timing, missing parasitics",
     ["scripts/check_flat_timing.py", "--level", "rx_partition", "--netlist", f"{BAD}/rx_partition_skewed.v",
      "--spef", f"{BAD}/absent.spef", "--timer", TIMER, "--out", f"{OUT}/flat_missing"],
     [r"^FAIL  flat/rx_partition/func/slow  missing"]),
    ("clock layers, thin and low trunk",
     ["scripts/check_clock_layers.py", "--def", f"{BAD}/clock_thin.def", "--report", f"{OUT}/clock_layers.txt"],
     [r"clk: 0.2 um wide on Metal5", r"clk_trunk: 91.3 um on Metal3"]),
    ("clock layers, unrouted layout without a clock net",
     ["scripts/check_clock_layers.py", "--def", "tests/cases/floorplan/planned.def", "--report", f"{OUT}/clock_planned.txt"],
     [r"^FAIL  clock_layers/planned.def  no net on port clk"]),
]


def main():
    if not SIM or not TIMER:
        print("FAIL  bad inputs  CHECK_SIM and CHECK_TIMER must name the simulator and the timer")
        return 1
    os.makedirs(OUT, exist_ok=True)
    missed = 0
    for name, words, expected in CASES:
        run = subprocess.run([sys.executable] + words, capture_output=True, text=True)
        text = run.stdout + run.stderr
        absent = [pattern for pattern in expected if not re.search(pattern, text, re.M)]
        seen = run.returncode == 1 and not absent and "Traceback" not in text
        missed += not seen
        print(f"{'SEEN' if seen else 'MISS'}  {name}: exit {run.returncode}" +
              (f", without {absent}" if absent else ""))
        if not seen:
            print("\n".join("      " + line for line in text.splitlines()[-10:]))
    print(f"BAD INPUTS {'FAIL' if missed else 'PASS'}: {len(CASES) - missed} of {len(CASES)} failures seen")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
