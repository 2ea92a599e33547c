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

from spares import TableError, read_edits, read_inserted, read_modules, spare_flops, used_spares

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
RESULT_SETUP_NS = 4.2
RESULT_HOLD_NS  = 0.0
RESULT_PORTS    = {"rx_partition": "", "rx_top": "res_valid res_data[*]"}
COPIES          = {"rx_partition": [], "rx_top": ["u_part0", "u_part1", "u_part2", "u_part3"]}
PLURAL          = {"flop": "flops", "memory": "memories"}

# The timer prints four decimals, so two figures of one sink may differ by
# rounding alone.
ROUNDING_NS = 0.0002

# =============================================================================
# Timer session
# =============================================================================


def spare_pins(args):
    """Clock pins of the spare flops, as the timer names them. A level with an
    inserted table knows its spares from the table less the cells that the
    edits use, any other from the island's wiring."""
    modules = read_modules([args.netlist] + ([args.block_netlist] if args.block_netlist else []))
    inserted = read_inserted(args.inserted) if args.inserted else None
    block = read_inserted(args.block_inserted) if args.block_inserted else None
    used = used_spares(read_edits(args.edits)) if args.edits else set()
    pins = [f"{flop}/CLK" for flop in sorted(spare_flops(modules.get(args.level, {}), inserted, used))]
    for copy in COPIES[args.level]:
        pins += [f"{copy}/{flop}/CLK" for flop in sorted(spare_flops(modules.get("rx_partition", {}), block))]
    return pins


def session(args, mode, role, out, spares):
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
                       CHECK_RESULT_PORTS=RESULT_PORTS[args.level], CHECK_RESULT_SETUP=str(RESULT_SETUP_NS),
                       CHECK_RESULT_HOLD=str(RESULT_HOLD_NS), CHECK_OUT=str(out), CHECK_SPARES=str(spares))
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
    return log, ""


# =============================================================================
# Report reading
# =============================================================================


def read_report(log, out):
    """Figures and listed pins from the timer's output, and the sinks it wrote."""
    report = {"figures": {}, "unreached": [], "falling": [], "unclocked": [], "result": {}, "spares": [],
              "launch": {"setup": {}, "hold": {}}, "sinks": {}, "unparsed": [], "unlaunched": []}
    patterns = [
        (r"FIGURE (\w+) (-?[0-9.]+(?:e[-+]?\d+)?)", lambda m: report["figures"].__setitem__(m[1], float(m[2]))),
        (r"UNREACHED (\S+)", lambda m: report["unreached"].append(m[1])),
        (r"FALLING (\S+)", lambda m: report["falling"].append(m[1])),
        (r"UNCLOCKED (\S+)", lambda m: report["unclocked"].append(m[1])),
        (r"RESULT (-?[0-9.]+) (\S+)", lambda m: report["result"].__setitem__(m[2], float(m[1]))),
        (r"SPARE (\S+)", lambda m: report["spares"].append(m[1])),
    ]
    for line in log.splitlines():
        if not re.match(r"(FIGURE|UNREACHED|FALLING|UNCLOCKED|RESULT|SPARE) ", line):
            continue
        for pattern, store in patterns:
            match = re.fullmatch(pattern, line)
            if match:
                store(match)
                break
        else:
            report["unparsed"].append(line)

    path = out / "sinks.txt"
    if not path.is_file():
        report["unparsed"].append(f"no file {path}")
        return report
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(flop|memory) (-?[0-9.]+) (-?[0-9.]+) (\S+)", line)
        if not match:
            report["unparsed"].append(line)
            continue
        report["sinks"][match[4]] = (match[1], float(match[2]), float(match[3]))

    # Launch arrivals
    # A path's first pin that is a sink is its launching clock pin. Its time in
    # the path report counts from the clock edge, not from the clock pin.
    for check, origin in (("setup", "origin_late_ns"), ("hold", "origin_early_ns")):
        path = out / f"result_{check}.rpt"
        if not path.is_file() or origin not in report["figures"]:
            continue
        for text in path.read_text().split("Startpoint:")[1:]:
            for line in text.splitlines():
                match = re.match(r"\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+) \(", line)
                if match and match[2] in report["sinks"]:
                    time = float(match[1]) - report["figures"][origin]
                    report["launch"][check][match[2]] = round(time, 4)
                    break
            else:
                report["unlaunched"].append(f"{check} from {text.splitlines()[0].strip()}")
    return report


# =============================================================================
# Figures and limits
# =============================================================================


def judge(report, level):
    """Faults of one session: limits, figures that could not be computed, and disagreement."""
    figures, sinks = report["figures"], report["sinks"]
    faults = [f"unparsed line: {line}" for line in report["unparsed"][:5]]
    faults += [f"{len(report['unparsed']) - 5} more unparsed lines"] if len(report["unparsed"]) > 5 else []
    faults += [f"{len(report['unreached'])} clock pins without an arrival, first {report['unreached'][0]}"] \
        if report["unreached"] else []
    faults += [f"{len(report['falling'])} sinks on the falling edge, not measured, first {report['falling'][0]}"] \
        if report["falling"] else []
    faults += [f"memory {name} has no clocked pin" for name in report["unclocked"]]
    faults += [f"result {path} starts at no flop or memory clock pin" for path in report["unlaunched"][:5]]

    needed = ["setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns", "origin_late_ns", "origin_early_ns",
              "sinks", "flops", "memories", "insertion_flop_ns", "insertion_memory_ns", "insertion_min_ns",
              "earliest_late_ns", "skew_ns"]
    if RESULT_PORTS[level]:
        needed += ["result_clock_ns", "result_setup_ns", "result_hold_ns"]
    faults += [f"no figure {name}" for name in needed if name not in figures]
    if not any(kind == "flop" for kind, _, _ in sinks.values()):
        faults.append("no flop clock pin found")
    if not any(kind == "memory" for kind, _, _ in sinks.values()):
        faults.append("no memory clock pin found")

    # Limits
    for name, text in (("insertion_flop_ns", "insertion to flops"), ("insertion_memory_ns", "insertion to memories")):
        if figures.get(name, 0.0) > INSERTION_NS:
            kind = name.split("_")[1]
            latest = max((late, pin) for pin, (sort, late, _) in sinks.items() if sort == kind)[1] \
                if any(sort == kind for sort, _, _ in sinks.values()) else "?"
            faults.append(f"{text} {figures[name]:.3f} ns at {latest}, limit {INSERTION_NS}")
    if figures.get("skew_ns", 0.0) > SKEW_NS:
        earliest = min((late, pin) for pin, (_, late, _) in sinks.items())[1] if sinks else "?"
        latest = max((late, pin) for pin, (_, late, _) in sinks.items())[1] if sinks else "?"
        faults.append(f"skew {figures['skew_ns']:.3f} ns from {earliest} to {latest}, limit {SKEW_NS}")
    for name in ("setup", "hold"):
        if figures.get(f"{name}_wns_ns", 0.0) < 0:
            faults.append(f"{name} slack {figures[f'{name}_wns_ns']} ns")
        if figures.get(f"result_{name}_ns", 0.0) < 0:
            faults.append(f"result port {name} slack {figures[f'result_{name}_ns']} ns against the clock pin")

    # Agreement
    # Every figure is held against the sinks that it was taken from, and each
    # result path's launch arrival against the same pin's sink arrival.
    count = {"flop": 0, "memory": 0}
    for kind, _, _ in sinks.values():
        count[kind] += 1
    if figures.get("sinks") is not None and figures["sinks"] != len(sinks):
        faults.append(f"{len(sinks)} sinks listed, {figures['sinks']:.0f} counted")
    for kind, name in PLURAL.items():
        if figures.get(name) is not None and figures[name] != count[kind]:
            faults.append(f"{count[kind]} {name} listed, {figures[name]:.0f} counted")
    for pin, (kind, late, early) in sinks.items():
        maximum = figures.get(f"insertion_{kind}_ns")
        if maximum is not None and late > maximum + ROUNDING_NS:
            faults.append(f"insertion to {PLURAL[kind]} {maximum:.4f} ns is below {pin} at {late:.4f} ns")
        if "insertion_min_ns" in figures and early < figures["insertion_min_ns"] - ROUNDING_NS:
            faults.append(f"insertion minimum {figures['insertion_min_ns']:.4f} ns is above {pin} "
                          f"at {early:.4f} ns")
        if "earliest_late_ns" in figures and late < figures["earliest_late_ns"] - ROUNDING_NS:
            faults.append(f"earliest late arrival {figures['earliest_late_ns']:.4f} ns is above {pin} "
                          f"at {late:.4f} ns")
        if early > late + ROUNDING_NS:
            faults.append(f"{pin} arrives early at {early:.4f} ns, after its late arrival {late:.4f} ns")
    for kind in ("flop", "memory"):
        times = [late for sort, late, _ in sinks.values() if sort == kind]
        maximum = figures.get(f"insertion_{kind}_ns")
        if times and maximum is not None and abs(max(times) - maximum) > ROUNDING_NS:
            faults.append(f"insertion to {PLURAL[kind]} {maximum:.4f} ns, but the latest sink is at "
                          f"{max(times):.4f} ns")
    if sinks and {"insertion_flop_ns", "insertion_memory_ns", "earliest_late_ns", "skew_ns"} <= figures.keys():
        skew = max(figures["insertion_flop_ns"], figures["insertion_memory_ns"]) - figures["earliest_late_ns"]
        if abs(skew - figures["skew_ns"]) > 2 * ROUNDING_NS:
            faults.append(f"skew {figures['skew_ns']:.4f} ns, but the arrivals give {skew:.4f} ns")

    if RESULT_PORTS[level]:
        if not report["result"]:
            faults.append("no result register found")
        for pin, late in report["result"].items():
            if pin not in sinks or abs(sinks[pin][1] - late) > ROUNDING_NS:
                faults.append(f"result register {pin} at {late:.4f} ns is not a sink with that arrival")
        if report["result"] and "result_clock_ns" in figures \
                and abs(max(report["result"].values()) - figures["result_clock_ns"]) > ROUNDING_NS:
            faults.append(f"result registers at {figures['result_clock_ns']:.4f} ns, "
                          f"but the latest is at {max(report['result'].values()):.4f} ns")
        for check, column in (("setup", 1), ("hold", 2)):
            if not report["launch"][check]:
                faults.append(f"no launch arrival on the result {check} paths")
            for pin, time in report["launch"][check].items():
                if pin not in sinks or abs(sinks[pin][column] - time) > ROUNDING_NS:
                    listed = f"{sinks[pin][column]:.4f} ns" if pin in sinks else "no sink"
                    faults.append(f"result {check} path launches at {pin} at {time:.4f} ns, against {listed}")
    return faults


def summary(report, level):
    figures = report["figures"]

    def value(name):
        return f"{figures[name]:.3f}" if name in figures else "none"

    line = (f"setup {value('setup_wns_ns')} (TNS {value('setup_tns_ns')}), hold {value('hold_wns_ns')}, "
            f"{len(report['sinks'])} sinks, insertion to flops {value('insertion_flop_ns')}, "
            f"to memories {value('insertion_memory_ns')}, minimum {value('insertion_min_ns')}, "
            f"skew {value('skew_ns')}")
    if RESULT_PORTS[level]:
        line += (f", result registers at {value('result_clock_ns')}, result port setup "
                 f"{value('result_setup_ns')} and hold {value('result_hold_ns')}")
    return line


def groups(sinks, copies):
    """Late arrivals of each partition copy and of the rest, by kind."""
    found = {}
    for pin, (kind, late, _) in sinks.items():
        head = re.split(r"[/.]", pin, 1)[0]
        found.setdefault((head if head in copies else "own", kind), []).append(late)
    return found


# =============================================================================
# Main
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description="Times the levels flat in every mode and corner.")
    parser.add_argument("--level", choices=list(COPIES), required=True)
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--spef", required=True, help="the level's parasitics, {corner} for the corner's name")
    parser.add_argument("--block-netlist", help="the partition's final netlist, at the top")
    parser.add_argument("--block-spef", help="the partition's parasitics, {corner} for the corner's name")
    parser.add_argument("--sdc-dir", default="constraints", help="folder of LEVEL.MODE.sdc")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--timer", required=True, help="command with {script}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=1800)
    parser.add_argument("--inserted", help="the level's inserted spare table")
    parser.add_argument("--block-inserted", help="the inserted spare table of the hardened partition")
    parser.add_argument("--edits", nargs="+", help="edit tables of the ECOs in their order, whose spares are design cells (needs --inserted)")
    args = parser.parse_args()

    try:
        if args.edits and not args.inserted:
            raise TableError("--edits needs --inserted")
        spares = spare_pins(args)
    except (OSError, TableError) as error:
        print(f"FAIL  flat/{args.level}  cannot read: {error}")
        return 1
    listing = Path(args.out) / "spares.txt"
    listing.parent.mkdir(parents=True, exist_ok=True)
    listing.write_text("".join(f"{pin}\n" for pin in spares))

    failed = False
    for mode in args.modes:
        for role in CORNERS:
            item = f"flat/{args.level}/{mode}/{role}"
            out = Path(args.out) / mode / role
            out.mkdir(parents=True, exist_ok=True)
            (out / "sinks.txt").unlink(missing_ok=True)
            log, error = session(args, mode, role, out, listing)
            if log is None:
                print(f"FAIL  {item}  {error}")
                failed = True
                continue

            report = read_report(log, out)
            faults = judge(report, args.level)
            print(f"{'FAIL' if faults else 'PASS'}  {item}  {summary(report, args.level)}")
            for (group, kind), times in sorted(groups(report["sinks"], COPIES[args.level]).items()):
                print(f"      {group:8} {len(times):6} {PLURAL[kind]:9} {min(times):.3f} to {max(times):.3f} ns")
            if spares:
                print(f"      {len(spares)} spare flops apart, {len(report['spares'])} of them among the timer's registers")
            for fault in faults:
                print(f"      {fault}")
            failed |= bool(faults)

    print(f"FLAT {'FAIL' if failed else 'PASS'} {args.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
