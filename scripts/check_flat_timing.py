#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_flat_timing.py : flat timing, insertion and skew across the hierarchy
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"

# Corner role: sign-off's corner name, memory library
CORNERS = {
    "slow":    ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typical": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast":    ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MODES = ("func", "shift")

INSERTION_NS    = 5.1
SKEW_NS         = 0.7
RESULT_DELAY_NS = 4.2
RESULT_PORTS    = {"rx_partition": "", "rx_top": "res_valid res_data[*]"}
COPIES          = {"rx_partition": [], "rx_top": ["u_part0", "u_part1", "u_part2", "u_part3"]}


def session(args, mode, role, out):
    corner, memory_corner = CORNERS[role]
    macros = [name for name in json.loads(Path(f"designs/{args.level}.json").read_text())["macros"] if name.startswith("RM_")]
    libraries = [PLATFORM / f"sg13g2_stdcell_{corner}.lib"]
    libraries += [KIT / f"sg13g2_sram/lib/{name}_{memory_corner}.lib" for name in macros]
    netlists = [Path(args.netlist)] + ([Path(args.block_netlist)] if args.block_netlist else [])
    spef = Path(args.spef.format(corner=corner))
    block_spef = Path(args.block_spef.format(corner=corner)) if args.block_spef else None
    sdc = Path(args.sdc_dir) / f"{args.level}.{mode}.sdc"
    inputs = libraries + netlists + [spef, sdc] + ([block_spef] if COPIES[args.level] else [])
    missing = [str(name) for name in inputs if name is None or not name.is_file()]
    if missing:
        return None, f"missing {', '.join(missing)}"

    environment = dict(os.environ, SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner, SIGNOFF_ROLE=role,
                       CHECK_LIBS=" ".join(map(str, libraries)), CHECK_NETLISTS=" ".join(map(str, netlists)),
                       CHECK_TOP=args.level, CHECK_SPEF=str(spef), CHECK_BLOCK_SPEF=str(block_spef or ""),
                       CHECK_COPIES=" ".join(COPIES[args.level]), CHECK_SDC=str(sdc), CHECK_CLOCK="clk",
                       CHECK_RESULT_PORTS=RESULT_PORTS[args.level], CHECK_RESULT_DELAY=str(RESULT_DELAY_NS),
                       CHECK_OUT=str(out))
    words = [word.format(script="scripts/flat_timing.tcl") for word in shlex.split(args.timer)]
    try:
        run = subprocess.run(words, env=environment, capture_output=True, text=True, timeout=args.seconds)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"the timer session failed: {error}"
    log = run.stdout + run.stderr
    (out / "timer.log").write_text(log)
    errors = [line for line in log.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    errors += [line for line in log.splitlines() if re.match(r"Warning.*\.spef", line)]
    if run.returncode or errors or f"FLAT DONE {mode} {corner}" not in log:
        return None, f"the timer session failed: {(errors or log.splitlines()[-1:] or ['no output'])[0]}"
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", log, re.M)}
    figures["unreached"] = len(re.findall(r"^UNREACHED ", log, re.M))
    return figures, ""


def arrivals(path, copies):
    """Late arrival by sink, and the spread of each partition copy and of the rest."""
    sinks = [(float(time), name) for time, name in (line.split(None, 1) for line in path.read_text().splitlines())]
    groups = {}
    for time, name in sinks:
        head = re.split(r"[/.]", name, 1)[0]
        groups.setdefault(head if head in copies else "own", []).append(time)
    return sinks, groups


def main():
    parser = argparse.ArgumentParser(description="Times the levels flat in every mode and corner.")
    parser.add_argument("--level", choices=list(COPIES), required=True)
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--spef", required=True, help="the level's parasitics, {corner} for the corner's name")
    parser.add_argument("--block-netlist", help="the partition's final netlist, at the top")
    parser.add_argument("--block-spef", help="the partition's parasitics, {corner} for the corner's name")
    parser.add_argument("--sdc-dir", default="constraints", help="folder of LEVEL.MODE.sdc")
    parser.add_argument("--timer", required=True, help="command with {script}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=1800)
    args = parser.parse_args()

    failed = False
    for mode in MODES:
        for role in CORNERS:
            item = f"flat/{args.level}/{mode}/{role}"
            out = Path(args.out) / mode / role
            out.mkdir(parents=True, exist_ok=True)
            figures, error = session(args, mode, role, out)
            if figures is None:
                print(f"FAIL  {item}  {error}")
                failed = True
                continue

            faults = []
            for name in ("setup_wns_ns", "hold_wns_ns", "sinks"):
                if name not in figures:
                    faults.append(f"no figure {name}")
            try:
                sinks, groups = arrivals(out / "sinks.txt", COPIES[args.level])
            except (OSError, ValueError) as error:
                sinks, groups = [], {}
                faults.append(f"no clock arrivals read: {error}")
            if not sinks:
                faults.append("no flop or memory clock pin reached")
            if figures["unreached"]:
                faults.append(f"{figures['unreached']} clock pins without a clock arrival")
            if figures.get("setup_wns_ns", -1) < 0:
                faults.append(f"setup slack {figures.get('setup_wns_ns')} ns")
            if figures.get("hold_wns_ns", -1) < 0:
                faults.append(f"hold slack {figures.get('hold_wns_ns')} ns")
            insertion = max((time for time, _ in sinks), default=0.0)
            skew = insertion - min((time for time, _ in sinks), default=0.0)
            if insertion > INSERTION_NS:
                latest = max(sinks)[1]
                faults.append(f"insertion {insertion:.3f} ns at {latest}, limit {INSERTION_NS}")
            if skew > SKEW_NS:
                earliest = min(sinks)[1]
                faults.append(f"skew {skew:.3f} ns from {earliest}, limit {SKEW_NS}")
            if RESULT_PORTS[args.level]:
                if "result_slack_ns" not in figures:
                    faults.append("no result path timed")
                elif figures["result_slack_ns"] < 0:
                    faults.append(f"result port slack {figures['result_slack_ns']} ns against the clock pin")

            result = (f", result slack {figures['result_slack_ns']:.3f} with registers at "
                      f"{figures['result_clock_ns']:.3f}" if "result_slack_ns" in figures else "")
            print(f"{'FAIL' if faults else 'PASS'}  {item}  setup {figures.get('setup_wns_ns')} "
                  f"(TNS {figures.get('setup_tns_ns')}), hold {figures.get('hold_wns_ns')}, "
                  f"{len(sinks)} sinks, insertion {insertion:.3f}, skew {skew:.3f}{result}")
            for group, times in sorted(groups.items()):
                print(f"      {group:8} {len(times):6} sinks  {min(times):.3f} to {max(times):.3f} ns")
            for fault in faults:
                print(f"      {fault}")
            failed |= bool(faults)

    print(f"FLAT {'FAIL' if failed else 'PASS'} {args.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
