#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_markers.py : DRC markers by rule, with locations
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")
SHAPE = re.compile(r"^(polygon|box|edge|edge-pair|path|point): ")

# The deck logs a part that crashed or a report that it could not merge, and
# carries on without it.
LOG_FAULTS = re.compile(r"generated an exception|Error parsing|did not generate|Traceback|Killed")
LOG_END = "Total DRC Run time"


class ReadError(Exception):
    pass


def category_names(parent, prefix=""):
    """Full names of the categories, nested ones joined by dots."""
    names = set()
    for category in parent.findall("category"):
        name = prefix + (category.findtext("name") or "").strip().strip("'")
        names.add(name)
        children = category.find("categories")
        if children is not None:
            names |= category_names(children, name + ".")
    return names


def bounds(value, path):
    """Bounding box in microns of the shape in one marker value."""
    points = [(float(x), float(y)) for x, y in POINT.findall(value)]
    if not points:
        raise ReadError(f"{path}: marker without coordinates: {value[:80]}")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_report(path):
    """Markers of one report database as (rule, cell, box, multiplicity)."""
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise ReadError(f"{path}: {error}") from None
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise ReadError(f"{path}: not a report database")

    rules = category_names(root.find("categories"))
    markers = []
    for item in root.find("items").findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        if rule not in rules:
            raise ReadError(f"{path}: marker of unknown rule '{rule}'")
        cell = (item.findtext("cell") or "").strip()
        values = item.find("values")
        texts = [value.text.strip() for value in values.findall("value")] if values is not None else []
        shapes = [text for text in texts if SHAPE.match(text)]
        if not shapes:
            raise ReadError(f"{path}: marker of {rule} without a shape")
        box = bounds(shapes[0], path)
        multiplicity = int(item.findtext("multiplicity") or 1)
        markers.append((rule, cell, box, multiplicity))
    return rules, markers


def main():
    parser = argparse.ArgumentParser(description="Lists every DRC marker by rule and count, with its location.")
    parser.add_argument("--run-dir", required=True, help="folder of the deck's report databases")
    parser.add_argument("--log", help="the deck's own log, held to a complete run")
    parser.add_argument("--report", help="listing to write as well")
    args = parser.parse_args()
    name = Path(args.run_dir).name

    if args.log:
        try:
            log = Path(args.log).read_text(errors="replace")
        except OSError as error:
            print(f"FAIL  drc/{name}  cannot read: {error}")
            return 1
        fault = LOG_FAULTS.search(log)
        if fault:
            line = log[log.rfind("\n", 0, fault.start()) + 1:].split("\n")[0]
            print(f"FAIL  drc/{name}  incomplete run: {line.strip()}")
            return 1
        if LOG_END not in log:
            print(f"FAIL  drc/{name}  incomplete run: no closing time in {args.log}")
            return 1

    reports = sorted(Path(args.run_dir).glob("*.lyrdb"))
    if not reports:
        print(f"FAIL  drc/{name}  missing: no report database in {args.run_dir}")
        return 1
    rules, markers = set(), []
    try:
        for path in reports:
            found, listed = read_report(path)
            rules |= found
            markers += listed
    except (OSError, ReadError) as error:
        print(f"FAIL  drc/{name}  cannot read: {error}")
        return 1

    # Counts by rule
    counts = defaultdict(int)
    for rule, _, _, multiplicity in markers:
        counts[rule] += multiplicity
    lines = [f"{'Rule':<24} {'Markers':>8}"]
    lines += [f"{rule:<24} {count:>8}" for rule, count in sorted(counts.items())]
    lines.append("")

    # Every marker, in microns of its cell
    lines.append(f"{'Rule':<24} {'Cell':<36} Box um")
    for rule, cell, (x1, y1, x2, y2), multiplicity in sorted(markers):
        repeat = f"  x{multiplicity}" if multiplicity > 1 else ""
        lines.append(f"{rule:<24} {cell:<36} ({x1:.3f}, {y1:.3f}) ({x2:.3f}, {y2:.3f}){repeat}")

    total = sum(counts.values())
    verdict = "PASS" if total == 0 else "FAIL"
    lines.append("")
    lines.append(f"{verdict}  drc/{name}  {total} markers of {len(counts)} rules, "
                 f"{len(rules)} rules in {len(reports)} reports")
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    print(text, end="")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
