#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_masks.py : layer-by-layer difference of two GDS files
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

# Layers that the base masks are made from, which no change in metal may touch
BASE = ["Activ", "GatPoly", "Cont", "nSD", "pSD", "NWell", "nBuLay", "ThickGateOx", "SalBlock", "Substrate",
        "PWell", "Recog", "EXTBlock", "MIM", "Vmim", "Passiv"]


class MaskError(Exception):
    pass


def layer_names(path):
    """{(layer, datatype): name} from the kit's layer properties."""
    text = Path(path).read_text()
    names = {}
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise MaskError(f"{path}: no layer names")
    return names


def read_layout(db, path):
    if not Path(path).is_file():
        raise MaskError(f"{path}: missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise MaskError(f"{path}: {str(error).splitlines()[0]}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskError(f"{path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


# ----------------------------------------------------------------------------
# Shared cells
# ----------------------------------------------------------------------------

class Side:
    """One file: its layout, top cell and layer indexes."""

    def __init__(self, db, path):
        self.layout, self.top = read_layout(db, path)
        self.layers = {(info.layer, info.datatype): index for index, info in
                       ((index, self.layout.get_info(index)) for index in self.layout.layer_indexes())}

    def region(self, db, shapes_of, key):
        return db.Region(shapes_of.shapes(self.layers[key])) if key in self.layers else db.Region()

    def texts(self, db, cell, key, depth=None):
        found = set()
        if key not in self.layers:
            return found
        iterator = cell.begin_shapes_rec(self.layers[key])
        iterator.shape_flags = db.Shapes.STexts
        if depth is not None:
            iterator.max_depth = depth
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            found.add((text.string, text.x, text.y))
            iterator.next()
        return found


def placements(layout, cell):
    """Child placements of a cell, by child name and transformation."""
    found = Counter()
    for instance in cell.each_inst():
        found[placement(layout, instance)] += 1
    return found


def placement(layout, instance):
    return (layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.na, instance.nb,
            str(instance.a), str(instance.b))


def shared_cells(db, before, after, keys):
    """Names of the cells whose shapes and children are equal in both files,
    and of those in both files that differ."""
    same = {}

    def equal(name):
        if name in same:
            return same[name]
        first, second = before.layout.cell(name), after.layout.cell(name)
        result = first is not None and second is not None
        if result:
            children = placements(before.layout, first)
            result = children == placements(after.layout, second) \
                and all(equal(child) for child in {key[0] for key in children})
        for key in keys if result else []:
            one, other = before.region(db, first, key), after.region(db, second, key)
            if not (one == other or (one ^ other).is_empty()) \
                    or before.texts(db, first, key, 0) != after.texts(db, second, key, 0):
                result = False
                break
        same[name] = result
        return result

    for cell in before.layout.each_cell():
        if cell.cell_index() != before.top.cell_index():
            equal(cell.name)
    differing = sorted(name for name, result in same.items()
                       if not result and after.layout.cell(name) is not None)
    return {name for name, result in same.items() if result}, differing


def split_top(db, side, common, shared):
    """Cells under the top holding the placements that both files share, and
    the rest."""
    kept, rest = side.layout.create_cell("MASK_CHECK_SHARED"), side.layout.create_cell("MASK_CHECK_REST")
    left = Counter(common)
    for instance in side.top.each_inst():
        key = placement(side.layout, instance)
        if left[key] > 0 and key[0] in shared:
            left[key] -= 1
            kept.insert(instance.cell_inst)
        else:
            rest.insert(instance.cell_inst)
    return kept, rest


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(db, before, after, keys):
    """{layer: (XOR area in um2, polygons, texts)} of the flat layouts.

    Where a placement of a cell that is equal in both files is common to both
    tops, its shapes are in both flat layouts, so the XOR of the flat layouts
    is the XOR of the rest less those shapes. The rest is the tops' own shapes
    and every other placement, flattened."""
    shared, differing = shared_cells(db, before, after, keys)
    common = placements(before.layout, before.top) & placements(after.layout, after.top)
    common = Counter({key: count for key, count in common.items() if key[0] in shared})
    kept, rest_before = split_top(db, before, common, shared)
    _, rest_after = split_top(db, after, common, shared)

    results = {}
    scale = before.layout.dbu ** 2
    for key in keys:
        sides = []
        for side, rest in ((before, rest_before), (after, rest_after)):
            region = side.region(db, side.top, key)
            if key in side.layers:
                region += db.Region(rest.begin_shapes_rec(side.layers[key]))
            sides.append(region)
        difference = sides[0] ^ sides[1]
        if not difference.is_empty() and key in before.layers:
            difference -= db.Region(db.RecursiveShapeIterator(before.layout, kept, before.layers[key],
                                                              difference.bbox(), True))
        texts = (before.texts(db, before.top, key, 0) | before.texts(db, rest_before, key)) ^ \
            (after.texts(db, after.top, key, 0) | after.texts(db, rest_after, key))
        difference.merge()
        results[key] = (difference.area() * scale, difference.count(), len(texts))
    counts = (sum(common.values()), sum(placements(before.layout, before.top).values()), len(shared), differing)
    return results, counts


def allowed(name, key, allow):
    return any(item == name.split(".")[0] or item == name or item == f"{key[0]}/{key[1]}" for item in allow)


def main():
    parser = argparse.ArgumentParser(description="Compares two GDS files layer by layer: the XOR of each layer's "
                                                 "flat shapes is measured, with the cells that both files hold "
                                                 "equal on the same places left out. Fails where a layer outside "
                                                 "--allow differs or a file cannot be read.")
    parser.add_argument("--before", required=True, help="GDS of the released layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--allow", nargs="*", default=[], help="layers that may differ, by name (Metal1) or "
                                                               "number (8/0); a name covers every datatype")
    parser.add_argument("--layers", default=str(KIT), help="the kit's layer properties, for the layer names")
    parser.add_argument("--report", help="file for the report lines as well")
    args = parser.parse_args()
    started = time.monotonic()

    try:
        try:
            import klayout.db as db
        except ImportError:
            raise MaskError(f"{sys.executable} has no klayout module") from None
        names = layer_names(args.layers)
        unknown = [item for item in args.allow if not re.fullmatch(r"\d+/\d+", item)
                   and not any(item in (name, name.split(".")[0]) for name in names.values())]
        if unknown:
            raise MaskError(f"--allow names no layer of the kit: {', '.join(unknown)}")
        before, after = Side(db, args.before), Side(db, args.after)
        if before.layout.dbu != after.layout.dbu:
            raise MaskError(f"database units {before.layout.dbu} and {after.layout.dbu} differ")
        keys = sorted(set(before.layers) | set(after.layers))
        if not keys:
            raise MaskError(f"{args.before}: no layers")
        results, (common, placed, shared, differing) = compare(db, before, after, keys)
    except MaskError as error:
        print(f"FAIL  masks  cannot read: {error}")
        return 1

    lines, faults, changed, base = [], [], [], []
    for key in keys:
        name = names.get(key, f"{key[0]}/{key[1]}")
        area, polygons, texts = results[key]
        differs = area > 0 or polygons > 0 or texts > 0
        only = "" if key in before.layers and key in after.layers else \
            f", only in {'after' if key in after.layers else 'before'}"
        state = ("allowed" if allowed(name, key, args.allow) else "FAIL") if differs else ""
        lines.append(f"MASK  {name:22} {key[0]:>3}/{key[1]:<3} differs {'yes' if differs else 'no ':3}  "
                     f"xor {area:12.3f} um2 {polygons:7} polygons {texts:5} texts  {state}{only}".rstrip())
        if name.split(".")[0] in BASE:
            base.append((name, differs))
        if differs:
            changed.append(name)
        if state == "FAIL":
            faults.append(name)

    seconds = time.monotonic() - started
    base_changed = [name for name, differs in base if differs]
    lines.append(f"MASKS {'FAIL' if faults else 'PASS'}: {len(changed)} of {len(keys)} layers differ"
                 + (f", {len(faults)} outside the allowed ones ({', '.join(faults)})" if faults else
                    ", all of them allowed")
                 + f"; {len(base_changed)} of {len(base)} base layers differ; {common:,} of {placed:,} top "
                   f"placements shared with {shared:,} equal cells; "
                 + (f"{len(differing)} cells of one name differ ({', '.join(differing[:5])})"
                    if differing else "no cell of one name differs")
                 + f"; {seconds:.0f} s")
    print("\n".join(lines))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
