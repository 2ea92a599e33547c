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
# Recognition
# ----------------------------------------------------------------------------

def spare_cells(instances):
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


def spare_flops(instances):
    return {name for name, function in spare_cells(instances).items() if function == "flop"}
