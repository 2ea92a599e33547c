#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan_shift.py : shift simulation through every scan chain
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from simulation import CheckError, simulate, sources
from spares import TableError, joined_flops, read_edits, read_inserted, read_modules, spare_flops, used_spares

CHAINS = {"rx_partition": 8, "rx_top": 9}
SHIFT = re.compile(r"^SHIFT (\d+) ([01xXzZ]+) ([01xXzZ]+)$")
SPARES = re.compile(r"^SPARES (\d+) ([01xXzZ]+)$")
JOINED = re.compile(r"^JOINED (\d+) ([01xXzZ]+)$")


def scan_flops(netlists, top, tables=None, used=()):
    """Scan flops under the top module, each hardened copy counted, and the
    paths of the spare flops, which are counted apart."""
    modules = read_modules(netlists)
    if top not in modules:
        raise CheckError(f"no module {top} in {', '.join(netlists)}")
    tables = tables or {}

    # A spare flop is held in reset on no chain, so it is left out of the
    # chained count. A module with an inserted table knows its spares from the
    # table less the cells that the edits use, any other from the island's
    # wiring.
    def count(name, path):
        instances = modules[name]
        spares = spare_flops(instances, tables.get(name), used if name == top else ())
        flops = sum(1 for instance, (cell, _) in instances.items()
                    if cell.startswith("sg13g2_sdf") and instance not in spares)
        paths = [f"{path}.{instance}" for instance in sorted(spares)]
        unwired = [f"{path}.{instance}" for instance, (cell, _) in sorted(instances.items())
                   if cell.startswith("sg13g2_sdf") and instance.startswith("spare_") and instance not in spares
                   and not (name == top and instance in used)]
        for instance, (cell, _) in instances.items():
            if cell in modules:
                inner, inner_paths, inner_unwired = count(cell, f"{path}.{instance}")
                flops += inner
                paths += inner_paths
                unwired += inner_unwired
        return flops, paths, unwired

    return count(top, "dut")


def spare_watch(paths, joined, harness, out):
    """Module shift_spares, whose q holds a leading zero and the Q of every
    spare flop, and whose joined does the same for the flops that the edits
    join to a chain."""
    bits = ["1'b0"] + [f"{harness}.{path}.Q" for path in paths]
    joined_bits = ["1'b0"] + [f"{harness}.{path}.Q" for path in joined]
    text = ["module shift_spares;", f"  wire [{len(paths)}:0] q;", f"  wire [{len(joined)}:0] joined;",
            "  assign q = {" + ",\n               ".join(bits) + "};",
            "  assign joined = {" + ",\n                    ".join(joined_bits) + "};",
            "endmodule", ""]
    target = Path(out, "shift_spares.sv")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join(text))
    return target


def chain_length(inputs, outputs, least_overlap=32):
    """Length L such that every known output equals the input of L edges earlier."""
    for delay in range(max(1, outputs.rfind("x") + 1), len(outputs) - least_overlap):
        if outputs[delay:] == inputs[:len(outputs) - delay]:
            return delay
    return None


def read_lengths(path, chains):
    """Length of each chain from a chains.txt that this check wrote."""
    lengths = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"chain(\d+) (\d+)", line.strip())
        if not match or int(match[1]) >= chains:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        lengths[int(match[1])] = int(match[2])
    if sorted(lengths) != list(range(chains)):
        raise CheckError(f"{path} lists {len(lengths)} of {chains} chains")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Shifts random bits through each scan chain of a stitched netlist.")
    parser.add_argument("--level", choices=list(CHAINS), required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist first, then its blocks'")
    parser.add_argument("--harness", help="default tests/checks/LEVEL_shift_tb.sv")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lengths", help="chains.txt of an earlier run, whose chain lengths this one must equal")
    parser.add_argument("--edits", nargs="+", help="edit tables of the ECOs in their order: each spare flop whose SCD they move adds one flop to "
                                        "the chain in which the flop is seen to shift (needs --lengths and --inserted)")
    parser.add_argument("--inserted", help="the level's inserted spare table")
    parser.add_argument("--block-inserted", help="the inserted spare table of the hardened partition")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seconds", type=int, default=1800)
    args = parser.parse_args()
    chains = CHAINS[args.level]
    top = f"{args.level}_shift_tb"
    table = Path(args.out, "chains.txt")
    table.unlink(missing_ok=True)

    try:
        if args.edits and not (args.lengths and args.inserted):
            raise CheckError("--edits needs --lengths and --inserted")
        expected = read_lengths(args.lengths, chains) if args.lengths else None
        edits = read_edits(args.edits) if args.edits else []
        tables = {args.level: read_inserted(args.inserted)} if args.inserted else {}
        if args.block_inserted:
            tables["rx_partition"] = read_inserted(args.block_inserted)
        flops, spares, unwired = scan_flops(args.netlist, args.level, tables, used_spares(edits))
        if flops == 0:
            raise CheckError("the netlist holds no scan flop")
        joined = [f"dut.{name}" for name in joined_flops(edits)]
        cycles = flops + 64
        files = sources(args.level, args.harness or f"tests/checks/{top}.sv", args.netlist)
        files.insert(-1, spare_watch(spares, joined, top, args.out))
        lines = simulate(args.simulator, top, files, args.out, args.seconds,
                         [f"+cycles={cycles}", f"+seed={args.seed}"])
    except (CheckError, OSError, TableError) as error:
        print(f"FAIL  scan/{args.level}  {error}")
        return 1

    # Bit i of each printed vector is chain i, the leftmost bit the highest.
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    unread = []
    watched, released = 0, set()
    joined_q = [[] for _ in joined]
    for line in lines:
        if line.startswith("JOINED"):
            match = JOINED.match(line)
            if not match or len(match[2]) != len(joined) + 1:
                unread.append(line)
                continue
            for index in range(len(joined)):
                joined_q[index].append(match[2][index + 1].lower().replace("z", "x"))
            continue
        if line.startswith("SPARES"):
            match = SPARES.match(line)
            if not match or len(match[2]) != len(spares) + 1:
                unread.append(line)
                continue
            watched += 1
            released |= {spares[index - 1] for index, bit in enumerate(match[2]) if index and bit != "0"}
            continue
        if not line.startswith("SHIFT") or line == "SHIFT DONE":
            continue
        match = SHIFT.match(line)
        if not match or len(match[2]) != chains or len(match[3]) != chains:
            unread.append(line)
            continue
        for chain in range(chains):
            inputs[chain].append(match[2][chains - 1 - chain].lower())
            outputs[chain].append(match[3][chains - 1 - chain].lower().replace("z", "x"))
    done = "SHIFT DONE" in lines

    failed = bool(unread) or not done or len(inputs[0]) != cycles

    # A joined flop belongs to the chain whose input its Q repeats, at its
    # place in the chain.
    grown = [0] * chains
    for path, stream in zip(joined, joined_q):
        places = [(chain, chain_length("".join(inputs[chain]), "".join(stream))) for chain in range(chains)]
        places = [(chain, place) for chain, place in places if place]
        if len(places) == 1 and len(stream) == cycles:
            grown[places[0][0]] += 1
            print(f"PASS  scan/{args.level}/joined  {path} is flop {places[0][1]} of chain{places[0][0]}")
        else:
            failed = True
            print(f"FAIL  scan/{args.level}/joined  {path}, which the edits join, shifts in "
                  f"{'no chain' if not places else ', '.join(f'chain{chain}' for chain, _ in places)}")
    if expected:
        expected = {chain: length + grown[chain] for chain, length in expected.items()}
    lengths = []
    for chain in range(chains):
        length = chain_length("".join(inputs[chain]), "".join(outputs[chain]))
        lengths.append(length)
        if length is None:
            failed = True
            known = len(outputs[chain]) - outputs[chain].count("x")
            print(f"FAIL  scan/{args.level}/chain{chain}  broken: no delay up to {cycles - 32} edges "
                  f"carries scan_in[{chain}] to scan_out[{chain}] ({known} of {cycles} outputs known)")
        elif expected and length != expected[chain]:
            failed = True
            print(f"FAIL  scan/{args.level}/chain{chain}  {length} flops, {expected[chain]} in {args.lengths}"
                  + (f" with {grown[chain]} joined by the edits" if args.edits else ""))
        else:
            print(f"PASS  scan/{args.level}/chain{chain}  {length} flops"
                  + (f", {grown[chain]} of them joined by the edits" if grown[chain] else ""))
    if all(lengths):
        table.write_text("".join(f"chain{chain} {length}\n" for chain, length in enumerate(lengths)))
    chained = sum(length for length in lengths if length)
    if all(lengths) and chained != flops:
        failed = True
        print(f"FAIL  scan/{args.level}/flops  the chains hold {chained} flops, the netlist {flops}")
        if unwired:
            print(f"      {len(unwired)} of them named as spares but not wired as their island has them, "
                  f"such as {', '.join(unwired[:2])}")
    if spares or watched != cycles:
        held = watched == cycles and not released
        failed |= not held
        print(f"{'PASS' if held else 'FAIL'}  scan/{args.level}/spares  {len(spares)} spare flops "
              f"{'held low' if held else 'not held low'} in {watched} of {cycles} cycles" +
              (f", such as {', '.join(sorted(released)[:3])}" if released else ""))
    for text in unread[:5]:
        print(f"      unread line: {text}")
    if not done or len(inputs[0]) != cycles:
        print(f"      the harness printed {len(inputs[0])} of {cycles} cycles")
    print(f"SCAN {'FAIL' if failed else 'PASS'} {args.level}: {chains} chains, {flops} scan flops, "
          f"{len(spares)} spare flops apart, " + (f"{sum(grown)} joined by the edits, " if args.edits else "")
          + f"{cycles} shift cycles")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
