# ----------------------------------------------------------------------------
# spares.py : spare-cell island contract and spare recognition
# ----------------------------------------------------------------------------

import re
from pathlib import Path

# ----------------------------------------------------------------------------
# Island contract
# ----------------------------------------------------------------------------

# Function: cell, count in the island
GATE_MIX = {
    "mux2":  ("sg13g2_mux2_1", 4),
    "nand2": ("sg13g2_nand2_1", 2),
    "nor2":  ("sg13g2_nor2_1", 2),
    "inv":   ("sg13g2_inv_1", 2),
    "xor2":  ("sg13g2_xor2_1", 1),
    "a21oi": ("sg13g2_a21oi_1", 1),
    "o21ai": ("sg13g2_o21ai_1", 1),
    "and2":  ("sg13g2_and2_1", 1),
    "or2":   ("sg13g2_or2_1", 1),
    "buf":   ("sg13g2_buf_2", 2),
    "tie":   ("sg13g2_tielo", 5),
}

# A tie net holds at most eight inputs: 36 in a gate island, 46 in a
# register island.
REGISTER_MIX = dict(GATE_MIX, flop=("sg13g2_sdfrbpq_1", 2), gate=("sg13g2_slgcp_1", 1), tie=("sg13g2_tielo", 6))
MIXES = {"g": GATE_MIX, "r": REGISTER_MIX}
KINDS = {"g": "gate", "r": "register"}
TIE_FANOUT = 8

SPARE = re.compile(r"spare_([gr])(\d\d)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"spare_([gr]\d\d)_low_(\d+)$")

# Output pins of the kit's cells
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI"}

MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)(.*?)^\s*endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name


def read_modules(paths):
    """{module: {instance: (cell, {pin: net})}} of structural netlists."""
    modules = {}
    for path in paths:
        for name, body in MODULE.findall(Path(path).read_text(errors="replace")):
            instances = {}
            for cell, instance, connections in INSTANCE.findall(body):
                if cell not in KEYWORDS:
                    instances[unescape(instance)] = (cell, {pin: unescape(net)
                                                            for pin, net in CONNECTION.findall(connections)})
            modules[unescape(name)] = instances
    return modules


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

class TableError(Exception):
    pass


# The database's orientation names and DEF's
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MYR90": "FE", "MXR90": "FW"}

# Names that the inserted table's header may give each column
COLUMNS = {
    "instance": ("instance", "inst", "name"),
    "cell": ("cell", "master"),
    "x": ("x", "x_dbu"),
    "y": ("y", "y_dbu"),
    "orientation": ("orientation", "orient"),
    "island": ("island",),
    "kind": ("kind",),
}
EDIT_COLUMNS = ("instance", "pin", "before", "after")


def read_inserted(path):
    """{instance: (cell, x, y, orientation, island, kind)} from the insertion stage's TSV."""
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise TableError(f"{path}: empty")
    header = [word.strip().lower() for word in lines[0].split("\t")]
    where = {}
    for key, names in COLUMNS.items():
        found = [index for index, word in enumerate(header) if word in names]
        if len(found) != 1:
            raise TableError(f"{path}: header {header} has no single {key} column")
        where[key] = found[0]
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            row = {key: fields[index].strip() for key, index in where.items()}
            x, y = int(row["x"]), int(row["y"])
        except ValueError:
            raise TableError(f"{path}:{number}: unread line: {line[:100]}") from None
        if row["instance"] in rows:
            raise TableError(f"{path}:{number}: {row['instance']} listed twice")
        orientation = ORIENTATIONS.get(row["orientation"], row["orientation"])
        rows[row["instance"]] = (row["cell"], x, y, orientation, row["island"], row["kind"])
    if not rows:
        raise TableError(f"{path}: no spare listed")
    return rows


def read_edit_table(path):
    """Pin moves of one edit table, [(instance, pin, before, after)], an open
    pin as an empty net."""
    edits, header = [], None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if header is None:
            header = [field.lower() for field in fields]
            if tuple(header[:4]) != EDIT_COLUMNS:
                raise TableError(f"{path}:{number}: header {header}, expected {' '.join(EDIT_COLUMNS)} first")
            continue
        if len(fields) < 4 or len(fields) > len(header) or not fields[0] or not fields[1]:
            raise TableError(f"{path}:{number}: unread line: {line[:100]}")
        edit = tuple(fields[:4])
        if any(edit[:2] == other[:2] for other in edits):
            raise TableError(f"{path}:{number}: {edit[0]}/{edit[1]} moved twice")
        edits.append(edit)
    if not edits:
        raise TableError(f"{path}: no edit listed")
    return edits


def read_edits(paths):
    """Pin moves of one or more ECOs' edit tables, each made on the layout that
    the tables before it give, as moves from the first table's start. A pin
    that a later table moves must be on the net that the earlier one left it
    on, and a pin moved back to its first net is no move."""
    if isinstance(paths, (str, Path)):
        paths = [paths]
    moves = {}
    for path in paths:
        for instance, pin, before, after in read_edit_table(path):
            key = (instance, pin)
            if key in moves:
                if moves[key][1] != before:
                    raise TableError(f"{path}: {instance}/{pin} moves from '{before}', the tables before "
                                     f"left it on '{moves[key][1]}'")
                moves[key] = (moves[key][0], after)
            else:
                moves[key] = (before, after)
    edits = [(instance, pin, before, after) for (instance, pin), (before, after) in moves.items()
             if before != after]
    if not edits:
        raise TableError(f"{' '.join(map(str, paths))}: the tables move no pin")
    return edits


def used_spares(edits):
    """Spares that an edit table takes into the design."""
    return {instance for instance, _, _, _ in edits if SPARE.match(instance)}


def joined_flops(edits):
    """Spare flops whose scan input an edit table joins to a chain."""
    joined = []
    for instance, pin, _, after in edits:
        match = SPARE.match(instance)
        if match and match[3] == "flop" and pin == "SCD" and after and not TIE_NET.match(after):
            joined.append(instance)
    return joined


# ----------------------------------------------------------------------------
# Recognition
# ----------------------------------------------------------------------------

def spare_cells(instances, inserted=None, used=()):
    """Spare cells among instances, {instance: function}.

    With an inserted table, a spare is a cell that the table lists under its
    own name and cell, less those that an edit table uses. Without one, it is
    a cell wired as the contract has it (wired_spares)."""
    if inserted is None:
        return wired_spares(instances)
    found = {}
    for name, (cell, _) in instances.items():
        match = SPARE.match(name)
        if match and name in inserted and inserted[name][0] == cell and name not in used:
            found[name] = match[3]
    return found


def wired_spares(instances):
    """Island cells wired as the contract has them, {instance: function}.

    instances maps a name to (cell, {pin: net}), with an unconnected pin left
    out or on an empty net. A cell counts only with its own island's name,
    cell and nets: inputs on the island's tie nets, no output loaded but the
    ties' and the clock gate's own nets, and a flop only beside its island's
    clock gate. Anything else is design logic to the caller's count."""
    ties = {}
    for name, (cell, pins) in instances.items():
        match = SPARE.match(name)
        if match and match[3] == "tie" and cell == GATE_MIX["tie"][0] \
                and pins.get("L_LO") == f"spare_{match[1]}{match[2]}_low_{match[4]}":
            ties.setdefault(match[1] + match[2], set()).add(pins["L_LO"])

    found = {}
    for name, (cell, pins) in instances.items():
        match = SPARE.match(name)
        if not match:
            continue
        island, function = match[1] + match[2], match[3]
        mix = MIXES[match[1]]
        if function not in mix or cell != mix[function][0] or int(match[4]) >= mix[function][1]:
            continue
        low = ties.get(island, set())
        gclk = f"spare_{island}_gclk"
        inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUTS}
        outputs = {pin: net for pin, net in pins.items() if pin in OUTPUTS and net}
        if function == "tie":
            wired = name.replace("_tie_", "_low_") in low
        elif function == "gate":
            wired = inputs.get("CLK") and all(net in low for pin, net in inputs.items() if pin != "CLK") \
                and outputs == {"GCLK": gclk}
        elif function == "flop":
            wired = inputs.get("CLK") == gclk and all(net in low for pin, net in inputs.items() if pin != "CLK") \
                and not outputs
        else:
            wired = all(net in low for net in inputs.values()) and not outputs
        if wired:
            found[name] = function

    # A flop counts only with the gate that its own gclk comes from.
    return {name: function for name, function in found.items()
            if function != "flop" or found.get(f"{name[:9]}_gate_0") == "gate"}


def spare_flops(instances, inserted=None, used=()):
    return {name for name, function in spare_cells(instances, inserted, used).items() if function == "flop"}
