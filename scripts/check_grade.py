#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_grade.py : long-life grade as the timer applied it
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

# Corner role: cell library, memory library, partition view
CORNERS = {
    "slow":    ("slow_1p08V_125C", "slow_1p08V_125C", "slow"),
    "typical": ("typ_1p20V_25C", "typ_1p20V_25C", "typ"),
    "fast":    ("fast_1p32V_m40C", "fast_1p32V_m55C", "fast"),
}
MODES = ("func", "shift")

# ----------------------------------------------------------------------------
# Grade and budgets by level
# ----------------------------------------------------------------------------

# Aging multiplies the late cell derate at the slow corner only.
DERATES = {
    "slow":    {("cell_delay", "late"): 1.113, ("cell_delay", "early"): 0.95,
                ("net_delay", "late"): 1.05, ("net_delay", "early"): 0.95},
    "typical": {("cell_delay", "late"): 1.05, ("cell_delay", "early"): 0.95,
                ("net_delay", "late"): 1.05, ("net_delay", "early"): 0.95},
}
DERATES["fast"] = DERATES["typical"]
MAX_TRANSITION_DATA  = 0.8
MAX_TRANSITION_CLOCK = 0.4

PARTITION = {
    "periods": {"func": {"clk": 8.0}, "shift": {"clk": 40.0}},
    "uncertainty": {"clk": (0.25, 0.05)},
    # port pattern, direction, clock, max, min; None for a port without a budget
    "ports": [
        ("clk", "input", None),
        ("*", "input", ("clk", 4.0, 0.2)),
        ("*", "output", ("clk", 4.0, 0.0)),
    ],
}

TOP = {
    "periods": {"func": {"clk": 8.0, "ring_clk": 40.0}, "shift": {"clk": 40.0, "ring_clk": 40.0}},
    "uncertainty": {"clk": (0.25, 0.05), "ring_clk": (1.0, 0.05)},
    "ports": [
        ("clk", "input", None),
        ("ring_clk", "input", None),
        ("rst_n", "input", None),
        ("ring_rst_n", "input", None),
        ("smp_*", "input", ("clk", 3.3, 0.0)),
        ("res_ready", "input", ("clk", 4.2, 0.0)),
        ("res_*", "output", ("clk", 4.2, 0.0)),
        ("ring_*", "input", ("ring_clk", 18.0, 0.0)),
        ("ring_so", "output", ("ring_clk", 18.0, 0.0)),
        ("scan_in[8]", "input", ("ring_clk", 18.0, 0.0)),
        ("scan_out[8]", "output", ("ring_clk", 18.0, 0.0)),
        ("scan_*", "input", ("clk", 4.0, 0.0)),
        ("scan_out*", "output", ("clk", 4.0, 0.0)),
    ],
}

KNOWN = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
         "set_propagated_clock", "set_case_analysis", "set_timing_derate", "set_max_transition",
         "set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_input_transition",
         "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_max_fanout",
         "set_max_capacitance", "set_clock_latency", "set_clock_transition", "set_disable_timing",
         "set_clock_groups", "set_clock_sense", "set_sense"}

# ----------------------------------------------------------------------------
# Reading the timer's own SDC
# ----------------------------------------------------------------------------

def tokens(line):
    """Words of a Tcl command, with bracketed and braced groups kept whole."""
    words, word, depth = [], "", 0
    for char in line:
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
            continue
        word += char
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
    if depth:
        raise ValueError(f"unbalanced: {line}")
    return words + ([word] if word else [])


def objects(word):
    """Names inside [get_ports {a b}], {a b} or a bare word."""
    inner = re.fullmatch(r"\[\s*(?:get_\w+|all_\w+|current_design)\s*(.*?)\s*\]", word, re.S)
    text = inner[1] if inner else word
    names = []
    for group in re.findall(r"\{([^{}]*)\}|(\S+)", text):
        names += group[0].split() if group[0] else [group[1]]
    return names


def commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            try:
                yield line, tokens(line)
            except ValueError:
                yield line, ["unbalanced"]


def split_flags(words):
    flags, values, rest = set(), {}, []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("-clock", "-reference_pin", "-lib_cell", "-pin", "-from", "-to", "-through",
                    "-name", "-period", "-waveform", "-setup", "-hold", "-input_transition_rise",
                    "-input_transition_fall", "-pin_load", "-wire_load"):
            values[word] = words[index + 1]
            index += 2
            continue
        if word.startswith("-") and not re.fullmatch(r"-?[0-9.]+(e-?\d+)?", word):
            flags.add(word)
        else:
            rest.append(word)
        index += 1
    return flags, values, rest


def held_constraints(path):
    held = {"periods": {}, "uncertainty": {}, "derates": {}, "transition": [], "clock_transition": {},
            "delays": {}, "object_derates": [], "unparsed": []}
    for line, words in commands(path):
        name = words[0]
        if name not in KNOWN:
            held["unparsed"].append(line)
            continue
        flags, values, rest = split_flags(words[1:])
        try:
            if name == "create_clock":
                held["periods"][values["-name"]] = float(values["-period"])
            elif name == "set_clock_uncertainty":
                for clock in objects(rest[-1]):
                    for side in ("-setup", "-hold"):
                        if side in values:
                            held["uncertainty"][(clock, side[1:])] = float(values[side])
            elif name == "set_timing_derate":
                flags = {word for word in words[1:] if word.startswith("-") and not word[1].isdigit()}
                value, *targets = [word for word in words[1:] if word not in flags]
                if targets:
                    held["object_derates"].append(line)
                    continue
                kinds = [kind for kind in ("cell_delay", "net_delay", "cell_check") if f"-{kind}" in flags]
                for kind in kinds or ["cell_delay", "net_delay"]:
                    for timing in [side for side in ("early", "late") if f"-{side}" in flags] or ["early", "late"]:
                        for part in [part for part in ("clock", "data") if f"-{part}" in flags] or ["clock", "data"]:
                            for edge in [edge for edge in ("rise", "fall") if f"-{edge}" in flags] or ["rise", "fall"]:
                                held["derates"][(kind, timing, part, edge)] = float(value)
            elif name == "set_max_transition":
                value = float(rest[0])
                if "-clock_path" in flags:
                    for clock in objects(rest[1]):
                        held["clock_transition"][clock] = value
                else:
                    held["transition"].append((" ".join(rest[1:]), value))
            elif name in ("set_input_delay", "set_output_delay"):
                clock = objects(values["-clock"])[0] if "-clock" in values else None
                sides = [side for side in ("max", "min") if f"-{side}" in flags] or ["max", "min"]
                for port in objects(rest[1]):
                    for side in sides:
                        held["delays"].setdefault((port, side), set()).add((clock, float(rest[0])))
        except (IndexError, KeyError, ValueError):
            held["unparsed"].append(line)
    return held


# ----------------------------------------------------------------------------
# Judging one mode and corner
# ----------------------------------------------------------------------------

def budget(target, port, direction):
    for pattern, side, expected in target["ports"]:
        if side == direction and re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port):
            return expected
    return None


def judge(target, role, mode, held, ports):
    faults = []

    def close(value, expected):
        return value is not None and abs(value - expected) < 5e-4

    for clock, period in target["periods"][mode].items():
        if not close(held["periods"].get(clock), period):
            faults.append(f"clock {clock}: period {held['periods'].get(clock)}, expected {period}")
        for side, expected in zip(("setup", "hold"), target["uncertainty"][clock]):
            value = held["uncertainty"].get((clock, side))
            if not close(value, expected):
                faults.append(f"clock {clock}: {side} uncertainty {value}, expected {expected}")
        value = held["clock_transition"].get(clock)
        if not close(value, MAX_TRANSITION_CLOCK):
            faults.append(f"clock {clock}: clock-path max transition {value}, expected {MAX_TRANSITION_CLOCK}")

    for (kind, timing), expected in DERATES[role].items():
        for part in ("clock", "data"):
            for edge in ("rise", "fall"):
                value = held["derates"].get((kind, timing, part, edge))
                if not close(value, expected):
                    faults.append(f"derate {kind} {timing} {part} {edge}: {value}, expected {expected}")
    for line in held["object_derates"]:
        faults.append(f"derate on single objects: {line}")

    design = [value for where, value in held["transition"] if where == "[current_design]"]
    if len(design) != 1 or not close(design[0], MAX_TRANSITION_DATA):
        faults.append(f"design max transition {design or None}, expected {MAX_TRANSITION_DATA}")
    looser = [f"{where} {value}" for where, value in held["transition"] if value > MAX_TRANSITION_DATA + 5e-4]
    if looser:
        faults.append(f"looser max transition on {', '.join(looser[:3])}")

    for direction, port in ports:
        expected = budget(target, port, direction)
        for side in ("max", "min"):
            value = held["delays"].get((port, side))
            if expected is None:
                if value:
                    faults.append(f"{direction} {port}: {side} delay {sorted(value)}, expected none")
                continue
            clock, delay = expected[0], expected[1 if side == "max" else 2]
            if not value or len(value) != 1 or next(iter(value))[0] != clock or not close(next(iter(value))[1], delay):
                faults.append(f"{direction} {port}: {side} delay {sorted(value) if value else None}, expected {delay} on {clock}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Reads back each mode's and corner's constraints from the timer.")
    parser.add_argument("--level", choices=["rx_partition", "rx_top"], required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--views", help="folder of the partition's timing views, for the top")
    parser.add_argument("--sdc-dir", default="constraints", help="folder of LEVEL.MODE.sdc")
    parser.add_argument("--timer", required=True, help="command with {script}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=900)
    args = parser.parse_args()
    target = PARTITION if args.level == "rx_partition" else TOP
    macros = [name for name in json.loads(Path(f"designs/{args.level}.json").read_text())["macros"] if name.startswith("RM_")]

    failed = False
    for mode in MODES:
        for role, (cell_corner, memory_corner, view) in CORNERS.items():
            item = f"grade/{args.level}/{mode}/{role}"
            out = Path(args.out) / mode / role
            out.mkdir(parents=True, exist_ok=True)
            libraries = [PLATFORM / f"sg13g2_stdcell_{cell_corner}.lib"]
            libraries += [KIT / f"sg13g2_sram/lib/{name}_{memory_corner}.lib" for name in macros]
            if args.level == "rx_top":
                libraries.append(Path(args.views or "missing") / f"rx_partition_{view}.lib")
            inputs = libraries + [Path(name) for name in args.netlist] + [Path(args.sdc_dir) / f"{args.level}.{mode}.sdc"]
            missing = [str(name) for name in inputs if not name.is_file()]
            if missing:
                print(f"FAIL  {item}  missing {', '.join(missing)}")
                failed = True
                continue

            environment = dict(os.environ, SIGNOFF_MODE=mode, SIGNOFF_CORNER=cell_corner, SIGNOFF_ROLE=role,
                               CHECK_LIBS=" ".join(map(str, libraries)), CHECK_NETLISTS=" ".join(args.netlist),
                               CHECK_TOP=args.level, CHECK_SDC=str(inputs[-1]), CHECK_OUT=str(out))
            words = [word.format(script="scripts/read_constraints.tcl") for word in shlex.split(args.timer)]
            (out / "held.sdc").unlink(missing_ok=True)
            try:
                run = subprocess.run(words, env=environment, capture_output=True, text=True, timeout=args.seconds)
                log = run.stdout + run.stderr
            except (OSError, subprocess.TimeoutExpired) as error:
                run, log = None, str(error)
            (out / "timer.log").write_text(log)
            errors = [line for line in log.splitlines() if re.match(r"(Error|\[ERROR)", line)]
            if run is None or run.returncode or errors or f"READ BACK {mode} {cell_corner}" not in log:
                print(f"FAIL  {item}  the timer session failed: {(errors or log.splitlines()[-1:] or ['no output'])[0]}")
                failed = True
                continue

            try:
                held = held_constraints(out / "held.sdc")
                ports = [tuple(line.split()) for line in (out / "ports.txt").read_text().splitlines()]
            except OSError as error:
                print(f"FAIL  {item}  the timer wrote no constraints: {error}")
                failed = True
                continue
            faults = [f"unparsed: {line}" for line in held["unparsed"]] + judge(target, role, mode, held, ports)
            slow_late = held["derates"].get(("cell_delay", "late", "data", "rise"))
            print(f"{'FAIL' if faults else 'PASS'}  {item}  late cell derate {slow_late}, "
                  f"{len(held['delays'])} port delays, {len(faults)} faults")
            for fault in faults[:12]:
                print(f"      {fault}")
            failed |= bool(faults)

    print(f"GRADE {'FAIL' if failed else 'PASS'} {args.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
