#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strict_antenna.py : stricter copy of the kit's antenna deck
# ----------------------------------------------------------------------------

import argparse
import os
import re
import resource
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

from drc_markers import ReadError, read_report

KIT_DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
KIT_DECK = KIT_DECKS / "rule_decks/antenna.drc"
KIT_RULES = KIT_DECKS / "rule_decks/sg13g2_tech_default.json"
KIT_TECH_RULES = KIT_DECKS.parents[1] / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
         + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"])

# ----------------------------------------------------------------------------
# Deck edits
# ----------------------------------------------------------------------------
#
# The kit's deck evaluates the diode flag once, after the layer loop has
# connected every layer up to TopMetal2, and its Ant.b/e and Ant.d/f steps
# all read that one flag. Its diode layer is every source and drain
# diffusion, so a driver counts as protection at Metal2 even when only a
# Metal5 wire joins it to the gate. The copy drops that flag and, in each
# step of the layer loop, sums the diffusion on the gate's net as it is
# connected up to that layer. Each Ant.b/e and Ant.d/f step then reads the
# flag of its own layer, so a diode or driver protects a gate only from the
# layer that joins it on. The diode layer, the 0.16 um2 threshold, the ratios
# and every other rule are the kit's.

RATIO_CALL = """    { var => eval(layer.to_s) },
    "put('#{ratio_name}', area(#{var}) / area)\""""
DIODE_CALL = re.compile(
    r"^diode_presence = evaluate_nets\(gate, \{ 'd' => diode \}, "
    r"\"put\('has_diode', area\(d\) > (?P<threshold>[0-9.]+) \? 1 : 0\)\"\)\n", re.M)
BASE_LAYER = "ar_all_layers = (antenna_ratios.values.reduce(:+) + diode_presence).merged_props"
FORGET = "diode_presence.forget\n"
FLAG = "value('has_diode')"
FLAG_READS = 4


class DeckError(Exception):
    pass


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise DeckError(f"expected one '{old.splitlines()[0].strip()}' in the kit's deck, "
                        f"found {text.count(old)}")
    return text.replace(old, new)


def strict_deck(kit_text):
    match = DIODE_CALL.search(kit_text)
    if not match or len(DIODE_CALL.findall(kit_text)) != 1:
        raise DeckError("expected one diode_presence evaluation in the kit's deck")
    threshold = match.group("threshold")
    text = kit_text[:match.start()] + kit_text[match.end():]

    text = replace_once(text, RATIO_CALL,
                        "    { var => eval(layer.to_s), 'd' => diode },\n"
                        "    \"put('#{ratio_name}', area(#{var}) / area); "
                        f"put('has_diode_#{{ratio_name}}', area(d) > {threshold} ? 1 : 0)\"")
    text = replace_once(text, BASE_LAYER, "ar_all_layers = antenna_ratios.values.reduce(:+).merged_props")
    text = replace_once(text, FORGET, "")

    if text.count(FLAG) != FLAG_READS:
        raise DeckError(f"expected {FLAG_READS} reads of {FLAG} in the kit's deck, found {text.count(FLAG)}")
    text = text.replace(FLAG, "value('has_diode_#{step[:add] || ratio}')")
    if "diode_presence" in text or "'has_diode'" in text:
        raise DeckError("the kit's deck reads the diode flag in a place that the copy does not change")

    return f"# Stricter copy of {KIT_DECK}, written by scripts/strict_antenna.py\n" + text


# ----------------------------------------------------------------------------
# Run and markers
# ----------------------------------------------------------------------------

def run_deck(deck, gds, top, folder, threads, timeout):
    """Runs one deck in batch mode. Returns the report, or raises DeckError."""
    folder.mkdir(parents=True, exist_ok=True)
    report = folder / "antenna.lyrdb"
    log = folder / "run.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck),
               "-rd", f"input={gds}", "-rd", f"topcell={top}", "-rd", f"report={report}",
               "-rd", f"threads={threads}", "-rd", "run_mode=deep", "-rd", f"log={folder / 'deck.log'}",
               "-rd", f"drc_json_default={KIT_RULES}", "-rd", f"drc_json={KIT_TECH_RULES}"]
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise DeckError(f"{deck.name} stopped after {timeout} s, see {log}") from None
        except OSError as error:
            raise DeckError(f"cannot start klayout: {error}") from None
    if code != 0:
        lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
        errors = [line for line in lines if line.startswith("ERROR")] or lines[-1:] or ["no output"]
        raise DeckError(f"{deck.name} exited {code}: {errors[0]}")
    if not report.is_file():
        raise DeckError(f"{deck.name} wrote no report {report}")
    return report


def count_markers(report):
    """Markers by rule of one report, every rule of the deck present."""
    try:
        rules, markers = read_report(report)
    except (OSError, ReadError) as error:
        raise DeckError(f"cannot read: {error}") from None
    missing = sorted(set(RULES) - rules)
    if missing:
        raise DeckError(f"{report} lacks {len(missing)} rules, first {missing[0]}")
    counts = dict.fromkeys(RULES, 0)
    for rule, _, _, multiplicity in markers:
        counts[rule] = counts.get(rule, 0) + multiplicity
    return counts


def group(rule):
    """Ant.b and Ant.e of one metal, or Ant.d and Ant.f of one via, form one group."""
    return re.sub(r"^Ant\.[be]_", "Ant.b/e_", re.sub(r"^Ant\.[df]_", "Ant.d/f_", rule))


def main():
    parser = argparse.ArgumentParser(description="Writes a stricter copy of the kit's antenna deck, runs it "
                                                 "on a layout and lists its markers by rule.")
    parser.add_argument("--gds", required=True, help="layout to check")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="folder for the deck, its log and report")
    parser.add_argument("--kit", action="store_true",
                        help="run the kit's own deck as well, and fail where the copy finds fewer markers")
    parser.add_argument("--threads", type=int, default=1, help="threads of each deck run")
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds before a run is stopped")
    args = parser.parse_args()
    name = f"antenna/{args.top}"
    out = Path(args.out).resolve()
    gds = Path(args.gds).resolve()

    start = time.monotonic()
    try:
        if not gds.is_file():
            raise DeckError(f"cannot read: {args.gds}")
        try:
            kit_text = KIT_DECK.read_text()
        except OSError as error:
            raise DeckError(f"cannot read the kit's deck: {error}") from None
        deck = out / "strict_antenna.drc"
        out.mkdir(parents=True, exist_ok=True)
        deck.write_text(strict_deck(kit_text))

        counts = count_markers(run_deck(deck, gds, args.top, out / "strict", args.threads, args.timeout))
        kit_counts = None
        if args.kit:
            kit_counts = count_markers(run_deck(KIT_DECK, gds, args.top, out / "kit", args.threads, args.timeout))
    except DeckError as error:
        print(f"FAIL  {name}  {error}")
        return 1
    elapsed = time.monotonic() - start
    peak_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 ** 2

    # Counts by rule
    header = f"{'Rule':<20} {'Markers':>8}" + (f" {'Kit':>8}" if kit_counts else "")
    lines = [header]
    for rule in sorted(set(counts) | set(kit_counts or {})):
        line = f"{rule:<20} {counts.get(rule, 0):>8}"
        if kit_counts:
            line += f" {kit_counts.get(rule, 0):>8}"
        if counts.get(rule) or (kit_counts and kit_counts.get(rule)):
            lines.append(line)
    lines.append("")

    # Copy against the kit, group by group
    fewer = []
    if kit_counts:
        strict_groups, kit_groups = defaultdict(int), defaultdict(int)
        for rule, count in counts.items():
            strict_groups[group(rule)] += count
        for rule, count in kit_counts.items():
            kit_groups[group(rule)] += count
        fewer = [f"{rule} {strict_groups[rule]} against the kit's {count}"
                 for rule, count in sorted(kit_groups.items()) if strict_groups[rule] < count]
        for line in fewer:
            lines.append(f"FEWER  {line}")
        lines.append(f"kit deck {sum(kit_counts.values())} markers of "
                     f"{sum(1 for count in kit_counts.values() if count)} rules")

    total = sum(counts.values())
    verdict = "PASS" if total == 0 and not fewer else "FAIL"
    lines.append(f"{verdict}  {name}  {total} markers of {sum(1 for count in counts.values() if count)} rules, "
                 f"{len(counts)} rules in the report, {elapsed:.0f} s, peak {peak_gb:.2f} GB")
    text = "\n".join(lines) + "\n"
    (out / "markers.txt").write_text(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
