#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prove_mutant.py : unbounded proof that a partition mutant changes no output
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOP = "rx_partition"
SRAM_LIBS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
CLOCK_GATE = "sg13g2_slgcp_1"


# ============================================================================
# Reading the two designs
# ============================================================================
def elaborate(rtl, out, yosys, kit_libs, top):
    files = json.loads((ROOT / "designs" / f"{TOP}.json").read_text())["files"]
    sources = " ".join(str(rtl / Path(name).name) for name in files)
    script = out.with_suffix(".ys")
    script.write_text(
        f"read_liberty -lib {' '.join(kit_libs)}\n"
        f"read_slang --top {top} --ignore-timing --ignore-assertions {sources}\n"
        f"hierarchy -top {top}\n"
        "proc\n"
        "flatten\n"
        "memory_map\n"
        "opt_dff\n"
        "opt_clean\n"
        f"write_json {out}\n")
    run([*yosys.split(), "-q", "-l", str(out.with_suffix(".log")), str(script)])
    return json.loads(out.read_text())["modules"][top]


def run(command, timeout=None):
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    if result.returncode != 0:
        sys.exit(f"FAIL: {' '.join(command[:2])} ended with {result.returncode}\n{result.stdout[-2000:]}"
                 f"{result.stderr[-2000:]}")
    return result.stdout


def number(value):
    return int(value, 2) if isinstance(value, str) else value


def constant(value, width):
    return [str((number(value) >> i) & 1) for i in range(width)]


def lower(module):
    """Clock gates become enables of their registers, and macros become
    ports: their outputs are inputs shared by both designs and their inputs
    are compared."""
    gated = {}
    for name, cell in list(module["cells"].items()):
        if cell["type"] == CLOCK_GATE:
            pins = cell["connections"]
            gated[pins["GCLK"][0]] = pins["GATE"] + pins["SCE"]
            del module["cells"][name]
        elif cell["type"].startswith("RM_IHPSG13"):
            label = re.sub(r"[^A-Za-z0-9_]", "_", name.lstrip("\\"))
            for pin, bits in cell["connections"].items():
                direction = "input" if cell["port_directions"][pin] == "output" else "output"
                module["ports"][f"mem_{label}_{pin}"] = {"direction": direction, "bits": bits}
            del module["cells"][name]
    return gated


def namer(module):
    whole = {}
    single = {}
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        key = tuple(net["bits"])
        if key not in whole or len(name) < len(whole[key]):
            whole[key] = name
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in single or len(name) < len(single[bit][0])):
                single[bit] = (name, index)

    def name_of(bits):
        if tuple(bits) in whole:
            return whole[tuple(bits)]
        if bits[0] not in single:
            return None
        name, first = single[bits[0]]
        if module["netnames"][name]["bits"][first:first + len(bits)] != bits:
            return None
        return f"{name}[{first}+:{len(bits)}]"
    return name_of


def registers(module, gated):
    clock = module["ports"]["clk"]["bits"]
    name_of = namer(module)
    found = {}
    for name, cell in module["cells"].items():
        if cell["type"] not in ("$adff", "$dff"):
            if "ff" in cell["type"] or "latch" in cell["type"]:
                sys.exit(f"FAIL: storage cell {name} of type {cell['type']} is not handled")
            continue
        pins = cell["connections"]
        if number(cell["parameters"]["CLK_POLARITY"]) != 1:
            sys.exit(f"FAIL: {name} is clocked on the falling edge")
        enable = None
        if pins["CLK"] != clock:
            if len(pins["CLK"]) != 1 or pins["CLK"][0] not in gated:
                sys.exit(f"FAIL: {name} has a clock other than clk or a clock gate")
            enable = gated[pins["CLK"][0]]
        label = name_of(pins["Q"])
        if label is None or label in found:
            sys.exit(f"FAIL: register {name} has no name of its own")
        reset = None
        if cell["type"] == "$adff":
            reset = (pins["ARST"], number(cell["parameters"]["ARST_POLARITY"]),
                     constant(cell["parameters"]["ARST_VALUE"], len(pins["Q"])))
        found[label] = {"cell": name, "d": pins["D"], "q": pins["Q"], "enable": enable, "reset": reset}
    return found


# ============================================================================
# Product with shared state
# ============================================================================
# The mutant reads the design's registers, except the shadowed ones, which
# it keeps itself. Every other register's next state and every output of
# the mutant must equal the design's in every reachable state. By induction
# the mutant then runs exactly as the design does, outputs included.
#
# A group of loose registers keeps only a flag in the mutant. While the flag
# is clear the mutant's values are the design's, and while it is set they are
# free inputs in every cycle. Every run of the mutant is one of these, so a
# proof holds for the mutant, and the invariants that it needs are plain
# clauses over the flag instead of equalities of two words.
class Product:
    def __init__(self, first_bit):
        self.next_bit = first_bit
        self.cells = {}

    def bits(self, width):
        result = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return result

    def add(self, kind, params, pins):
        self.cells[f"$product${len(self.cells)}"] = {
            "hide_name": 1, "type": kind, "attributes": {}, "connections": pins,
            "parameters": {key: format(value, "032b") for key, value in params.items()}}

    def unary(self, kind, a, width):
        y = self.bits(width)
        self.add(kind, {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": width}, {"A": a, "Y": y})
        return y

    def mux(self, a, b, select):
        y = self.bits(len(a))
        self.add("$mux", {"WIDTH": len(a)}, {"A": a, "B": b, "S": select, "Y": y})
        return y

    def differs(self, a, b):
        y = self.bits(1)
        self.add("$ne", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b),
                         "Y_WIDTH": 1}, {"A": a, "B": b, "Y": y})
        return y

    def drive(self, source, target):
        self.add("$pos", {"A_SIGNED": 0, "A_WIDTH": len(source), "Y_WIDTH": len(target)},
                 {"A": source, "Y": target})

    def reset_active(self, entry):
        bits, polarity, _ = entry["reset"]
        return bits if polarity == 1 else self.unary("$not", bits, 1)

    def next_state(self, entry, state):
        d = entry["d"]
        if entry["enable"] is not None:
            d = self.mux(state, d, self.unary("$reduce_or", entry["enable"], 1))
        if entry["reset"] is not None:
            d = self.mux(d, entry["reset"][2], self.reset_active(entry))
        return d

    def visible(self, entry, state):
        if entry["reset"] is None:
            return state
        return self.mux(state, entry["reset"][2], self.reset_active(entry))


def shift_entry(entry, move):
    moved = dict(entry)
    for key in ("d", "q"):
        moved[key] = move(entry[key])
    if entry["enable"] is not None:
        moved["enable"] = move(entry["enable"])
    if entry["reset"] is not None:
        moved["reset"] = (move(entry["reset"][0]),) + entry["reset"][1:]
    return moved


def condition(product, module, terms):
    """A term NET=VALUE holds where the design's net has that value."""
    found = []
    for term in terms:
        name, _, value = term.partition("=")
        if name not in module["netnames"] or not value.isdigit():
            sys.exit(f"FAIL: cannot read the condition {term}")
        bits = module["netnames"][name]["bits"]
        found += product.unary("$logic_not", product.differs(bits, constant(int(value), len(bits))), 1)
    return product.unary("$reduce_and", found, 1)


def build_product(design, mutant, shadow, free, never, groups, quiet):
    design_regs = registers(design, lower(design))
    mutant_regs = registers(mutant, lower(mutant))
    if set(design_regs) != set(mutant_regs):
        sys.exit(f"FAIL: registers differ: {sorted(set(design_regs) ^ set(mutant_regs))}")
    loose = {label: index for index, group in enumerate(groups) for label in group}
    for label in shadow | set(loose):
        if label not in design_regs:
            sys.exit(f"FAIL: no register {label}")

    highest = 0
    for module in (design, mutant):
        for bits in [c["connections"][p] for c in module["cells"].values() for p in c["connections"]] + \
                    [p["bits"] for p in module["ports"].values()]:
            highest = max([highest] + [bit for bit in bits if isinstance(bit, int)])
    offset = highest + 1
    copies = 2 ** len(groups)
    product = Product((copies + 1) * offset + 2)

    alias = {}
    for name, port in mutant["ports"].items():
        if port["direction"] == "input":
            alias.update(zip(port["bits"], design["ports"][name]["bits"]))

    # Copy c of the mutant's logic sees the loose registers of group g as
    # free values where bit g of c is set, and as the design's elsewhere.
    # Each copy where a group is clear is then built like the design, so
    # the solver never has to prove two arithmetic cones equal.
    def mover(copy):
        def move(bits):
            return [alias.get(bit, bit + (copy + 1) * offset) if isinstance(bit, int) else bit for bit in bits]
        return move
    moves = [mover(copy) for copy in range(copies)]

    cells = {}
    dropped = {entry["cell"] for entry in design_regs.values()}
    for name, cell in design["cells"].items():
        if name not in dropped:
            cells["design:" + name] = cell
    dropped = {entry["cell"] for entry in mutant_regs.values()}
    for copy, move in enumerate(moves):
        for name, cell in mutant["cells"].items():
            if name not in dropped:
                moved = dict(cell)
                moved["connections"] = {pin: move(bits) for pin, bits in cell["connections"].items()}
                cells[f"mutant{copy}:" + name] = moved

    ports = {name: port for name, port in design["ports"].items() if port["direction"] == "input"}
    in_reset = product.unary("$not", design["ports"]["rst_n"]["bits"], 1)
    compared = []
    flags = [product.bits(1) for _ in groups]
    flag_terms = [[] for _ in groups]

    def select(values):
        for flag in flags:
            values = [product.mux(values[index], values[index + 1], flag) for index in range(0, len(values), 2)]
        return values[0]

    for label, entry in design_regs.items():
        others = [shift_entry(mutant_regs[label], move) for move in moves]
        width = len(entry["q"])
        state = product.bits(width)
        design_next = product.next_state(entry, state)
        product.add("$ff", {"WIDTH": width}, {"D": design_next, "Q": state})
        product.drive(product.visible(entry, state), entry["q"])
        if label in loose:
            group = loose[label]
            value = product.bits(width)
            ports["any_" + re.sub(r"[^A-Za-z0-9_]", "_", label)] = {"direction": "input", "bits": value}
            nexts = []
            for copy, other in enumerate(others):
                seen = value if copy >> group & 1 else state
                nexts.append(product.next_state(other, seen))
                product.drive(product.visible(other, seen), other["q"])
            flag_terms[group] += product.differs(select(nexts), design_next)
            if label in free:
                flag_terms[group] += in_reset
        elif label in shadow:
            own = product.bits(width)
            mutant_next = select([product.next_state(other, own) for other in others])
            if label in free:
                # Any reset may leave it at any value, as a reset that ends
                # before the next edge leaves the old one.
                value = product.bits(width)
                ports["free_" + re.sub(r"[^A-Za-z0-9_]", "_", label)] = {"direction": "input", "bits": value}
                mutant_next = product.mux(mutant_next, value, in_reset)
            product.add("$ff", {"WIDTH": width}, {"D": mutant_next, "Q": own})
            for other in others:
                product.drive(product.visible(other, own), other["q"])
        else:
            compared += product.differs(design_next, select([product.next_state(other, state) for other in others]))
            for other in others:
                product.drive(product.visible(other, state), other["q"])

    for flag, terms in zip(flags, flag_terms):
        product.add("$ff", {"WIDTH": 1}, {"D": product.unary("$reduce_or", terms, 1), "Q": flag})

    for name, port in design["ports"].items():
        if port["direction"] == "output":
            compared += product.differs(port["bits"], select([move(mutant["ports"][name]["bits"]) for move in moves]))

    # Each lemma is proved together with the outputs, so it is no assumption.
    for label, nets in quiet:
        if label not in loose:
            sys.exit(f"FAIL: {label} is not a loose register")
        for net in nets:
            if net not in design["netnames"]:
                sys.exit(f"FAIL: no net {net}")
            bits = design["netnames"][net]["bits"]
            busy = product.unary("$reduce_or", bits, 1)
            compared += product.unary("$reduce_and", flags[loose[label]] + busy, 1)

    bad = product.unary("$reduce_or", compared, 1)
    if never:
        # An assumed environment never shows any of these conditions. A
        # difference counts only while none has been seen, this cycle included.
        seen_now = product.unary("$reduce_or", [condition(product, design, terms)[0] for terms in never], 1)
        seen_before = product.bits(1)
        seen = product.unary("$reduce_or", seen_now + seen_before, 1)
        product.add("$ff", {"WIDTH": 1}, {"D": seen, "Q": seen_before})
        bad = product.unary("$reduce_and", bad + product.unary("$not", seen, 1), 1)
    ports["bad"] = {"direction": "output", "bits": bad}
    cells.update(product.cells)
    top = {"attributes": {"top": format(1, "032b")}, "ports": ports, "cells": cells, "netnames": {}}
    return {"creator": "prove_mutant.py", "modules": {"product": top}}, len(design_regs), len(compared)


# ============================================================================
# Proof
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--shadow", default="", help="registers the mutant keeps, comma-separated")
    parser.add_argument("--free", default="", help="shadowed or loose registers without reset")
    parser.add_argument("--loose", action="append", default=[],
                        help="group of registers of which the mutant keeps only a flag, comma-separated")
    parser.add_argument("--quiet", action="append", default=[],
                        help="lemma LOOSE=NET,NET: the nets are zero while the loose register differs")
    parser.add_argument("--top", default=TOP, help="unit to prove, the partition by default")
    parser.add_argument("--never", action="append", default=[],
                        help="condition NET=VALUE,NET=VALUE that the unit's environment never shows")
    parser.add_argument("--expect", choices=["proof", "counterexample"], default="proof")
    parser.add_argument("--out", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--seconds", type=int, default=600)
    args = parser.parse_args()

    free = {name for name in args.free.split(",") if name}
    groups = [[name for name in text.split(",") if name] for text in args.loose]
    loose = {name for group in groups for name in group}
    shadow = ({name for name in args.shadow.split(",") if name} | free) - loose
    out = Path(args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    (out / "mutant").mkdir(parents=True)

    for source in (ROOT / "rtl").glob("*.sv"):
        shutil.copy(source, out / "mutant" / source.name)
    run(["patch", "-s", "-p2", "-d", str(out / "mutant"), "-i", str(Path(args.patch).resolve())])

    if "PDK_ROOT" not in os.environ:
        sys.exit("FAIL: PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"])
    kit_libs = [str(kit / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")] + \
               [str(kit / f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_slow_1p08V_125C.lib") for name in SRAM_LIBS]
    for lib in kit_libs:
        if not Path(lib).exists():
            sys.exit(f"FAIL: no library {lib}")

    never = [[term for term in text.split(",") if term] for text in args.never]
    design = elaborate(ROOT / "rtl", out / "design.json", args.yosys, kit_libs, args.top)
    mutant = elaborate(out / "mutant", out / "mutant.json", args.yosys, kit_libs, args.top)
    quiet = []
    for text in args.quiet:
        label, _, nets = text.partition("=")
        quiet.append((label, [net for net in nets.split(",") if net]))
    netlist, count, compared = build_product(design, mutant, shadow, free, never, groups, quiet)
    (out / "product.json").write_text(json.dumps(netlist))

    # x constants read as 0 in both designs, and every register starts at 0
    (out / "product.ys").write_text(
        "read_json product.json\n"
        "hierarchy -top product\n"
        "check -assert\n"
        "techmap\n"
        "opt -fast\n"
        "setundef -undriven -zero\n"
        "setundef -zero\n"
        "setundef -init -zero\n"
        "aigmap\n"
        "write_aiger -zinit product.aig\n")
    subprocess.run([*args.yosys.split(), "-q", "-l", "product.log", "product.ys"], cwd=out, check=False)
    if not (out / "product.aig").exists():
        sys.exit("FAIL: no AIG written, see product.log")

    command = [*args.abc.split(), "-c", f"read_aiger product.aig; strash; scleanup; pdr -T {args.seconds}"]
    result = subprocess.run(command, cwd=out, capture_output=True, text=True, timeout=args.seconds + 120)
    (out / "pdr.log").write_text(result.stdout + result.stderr)
    if "Property proved" in result.stdout:
        outcome = "proof"
    elif "was asserted in frame" in result.stdout:
        outcome = "counterexample"
    else:
        outcome = "undecided"
    print(f"{Path(args.patch).name}: {args.top}, {count} registers, shadow {sorted(shadow)}, "
          f"loose {args.loose}, free after reset {sorted(free)}, never {args.never}, quiet {args.quiet}, "
          f"{compared} words compared: {outcome}")
    if outcome != args.expect:
        sys.exit(f"FAIL: {args.expect} expected")
    print("PASS")


if __name__ == "__main__":
    main()
