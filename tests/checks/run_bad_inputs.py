#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_bad_inputs.py : every own check fails on its bad input
# ----------------------------------------------------------------------------

import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

SIM = os.environ.get("CHECK_SIM")
TIMER = os.environ.get("CHECK_TIMER")
ROUTER = os.environ.get("CHECK_ROUTER")
LAYOUT_PYTHON = os.environ.get("PYTHON_EXE") or sys.executable
OUT = os.environ.get("CHECKS", "build/checks") + "/bad"
BAD = "tests/checks/bad"
FLAT = f"{BAD}/flat"
SPARES = f"{BAD}/spares"
CHAINS = f"{BAD}/chains"
MASKS = f"{OUT}/masks"
METALS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]

# A case that runs past this has missed, since a hung check never fails.
CASE_TIMEOUT_S = 1800


def router(script):
    """Router command on a stage script, run from the repository."""
    return shlex.split((ROUTER or "{script}").format(script=script))


# Stand-ins for the flat check, timed in the functional mode only
FLAT_TOP = ["scripts/check_flat_timing.py", "--level", "rx_top", "--netlist", f"{FLAT}/rx_top.v",
            "--spef", f"{FLAT}/rx_top.spef", "--block-netlist", f"{FLAT}/rx_partition.v",
            "--block-spef", f"{FLAT}/rx_partition.spef", "--modes", "func"]
FLAT_PARTITION = ["scripts/check_flat_timing.py", "--level", "rx_partition", "--netlist", f"{FLAT}/rx_partition.v",
                  "--spef", f"{FLAT}/rx_partition.spef", "--modes", "func"]

def spares(case, table=None):
    """Spare check on one of the small partition layouts."""
    return ["scripts/check_spares.py", "--level", "rx_partition", "--def", f"{SPARES}/{case}.def",
            "--inserted", f"{SPARES}/{table or case}.tsv"]


def eco_spares(case, edits="eco"):
    """Spare check of an ECO on the small partition layout."""
    return spares(case) + ["--edits", f"{SPARES}/{edits}.edits.tsv", "--group", "r00=u_cg"]


def eco_scan(case, out):
    return ["scripts/check_scan_shift.py", "--level", "rx_partition", "--netlist", f"{CHAINS}/{case}.v",
            "--lengths", f"{CHAINS}/lengths.txt", "--inserted", f"{CHAINS}/inserted.tsv",
            "--edits", f"{CHAINS}/netlist_edits.tsv", "--simulator", SIM, "--out", f"{OUT}/{out}"]


def eco_chains(case):
    return ["scripts/check_floorplan.py", "--level", "partition", "--def", f"{CHAINS}/{case}.def", "--only", "chains",
            "--inserted", f"{CHAINS}/inserted.tsv", "--edits", f"{CHAINS}/layout_edits.tsv"]


def masks(case):
    return [LAYOUT_PYTHON, "scripts/check_masks.py", "--before", f"{MASKS}/released.gds",
            "--after", f"{MASKS}/{case}.gds", "--allow", *METALS]

# Layout with two gates on long wires, one driven through Metal4 alone
ANTENNA = f"{OUT}/antenna"
ANTENNA_GDS = f"{ANTENNA}/long_wire.gds"

def strict_antenna(gds, top, out):
    """Stricter antenna deck beside the kit's own on a small layout."""
    return ["scripts/strict_antenna.py", "--gds", gds, "--top", top, "--out", f"{ANTENNA}/{out}", "--kit"]


# Copies of the sources in the repository's layout, as the patched copy of an
# ECO is: folders to copy and a patch to apply
ROOTS = {
    "root_unreset": (["rtl", "tb"], f"{BAD}/reset/result_unreset.patch"),
    "root_novectors": (["rtl", "tb"], None),
}

# Name, command, lines that the failure must print
CASES = [
    ("reset, unreset valid flop",
     ["scripts/check_reset.py", "--level", "rx_partition", "--netlist", f"{BAD}/rx_partition_unreset.v",
      "--simulator", SIM, "--out", f"{OUT}/reset"],
     [r"^FAIL  reset/rx_partition/netlist", r"unknown bin_valid=x"]),
    ("reset, missing netlist",
     ["scripts/check_reset.py", "--level", "rx_partition", "--netlist", f"{BAD}/absent.v",
      "--simulator", SIM, "--out", f"{OUT}/reset_missing"],
     [r"^FAIL  reset/rx_partition/netlist  missing"]),
    ("reset, copy of the sources with res_valid unreset",
     ["scripts/check_reset.py", "--level", "rx_top", "--root", f"{OUT}/root_unreset",
      "--simulator", SIM, "--out", f"{OUT}/reset_root"],
     [r"^FAIL  reset/rx_top/rtl", r"unknown res_valid=x"]),
    ("scan, chain 3 cut in a netlist with fill, a diode and a tie",
     ["scripts/check_scan_shift.py", "--level", "rx_partition", "--netlist", f"{BAD}/rx_partition_chain_open.v",
      "--simulator", SIM, "--out", f"{OUT}/scan"],
     [r"^FAIL  scan/rx_partition/chain3  broken", r"^PASS  scan/rx_partition/chain2  2 flops"]),
    ("scan, chain lengths of another run",
     ["scripts/check_scan_shift.py", "--level", "rx_partition", "--netlist", f"{BAD}/rx_partition_chain_open.v",
      "--lengths", f"{BAD}/rx_partition_lengths.txt", "--simulator", SIM, "--out", f"{OUT}/scan_lengths"],
     [r"^FAIL  scan/rx_partition/chain2  2 flops, 3 in", r"^PASS  scan/rx_partition/chain1  2 flops"]),
    ("scan, a loose flop beside a spare island",
     ["scripts/check_scan_shift.py", "--level", "rx_partition", "--netlist", f"{BAD}/rx_partition_spare_extra.v",
      "--simulator", SIM, "--out", f"{OUT}/scan_spare_extra"],
     [r"^FAIL  scan/rx_partition/flops  the chains hold 16 flops, the netlist 17",
      r"^PASS  scan/rx_partition/spares  2 spare flops held low"]),
    ("scan, missing netlist",
     ["scripts/check_scan_shift.py", "--level", "rx_partition", "--netlist", f"{BAD}/absent.v",
      "--simulator", SIM, "--out", f"{OUT}/scan_missing"],
     [r"^FAIL  scan/rx_partition  "]),
    ("grade, aging, clock slew limit, uncertainty and budget changed",
     ["scripts/check_grade.py", "--level", "rx_partition", "--netlist", f"{BAD}/rx_partition_chain_open.v",
      "--sdc-dir", f"{BAD}/grade", "--timer", TIMER, "--out", f"{OUT}/grade"],
     [r"derate cell_delay late data rise: 1.05, expected 1.113", r"clock-path max transition 0.8, expected 0.4",
      r"setup uncertainty 0.1, expected 0.25", r"input ctl_start: max delay .*expected 4.0"]),
    ("grade, missing partition views at the top",
     ["scripts/check_grade.py", "--level", "rx_top", "--netlist", f"{BAD}/rx_partition_chain_open.v",
      "--views", f"{BAD}/absent", "--timer", TIMER, "--out", f"{OUT}/grade_missing"],
     [r"^FAIL  grade/rx_top/func/slow  missing"]),
    ("flat timing, clock through a delay line",
     ["scripts/check_flat_timing.py", "--level", "rx_partition", "--netlist", f"{BAD}/rx_partition_skewed.v",
      "--spef", f"{BAD}/rx_partition_skewed.spef", "--timer", TIMER, "--out", f"{OUT}/flat"],
     [r"insertion to flops \S+ ns at last_reg/CLK, limit 5.1",
      r"skew \S+ ns from valid_reg/CLK to last_reg/CLK, limit 0.7", r"hold slack -"]),
    ("flat timing, missing parasitics",
     ["scripts/check_flat_timing.py", "--level", "rx_partition", "--netlist", f"{BAD}/rx_partition_skewed.v",
      "--spef", f"{BAD}/absent.spef", "--timer", TIMER, "--out", f"{OUT}/flat_missing"],
     [r"^FAIL  flat/rx_partition/func/slow  missing"]),
    ("flat timing, whole tree behind a 5.5 ns root",
     FLAT_TOP + ["--sdc-dir", f"{FLAT}/insertion", "--timer", TIMER, "--out", f"{OUT}/flat_insertion"],
     [r"insertion to flops \S+ ns at u_part\d/valid_reg/CLK, limit 5.1",
      r"insertion to memories \S+ ns at u_mem/A_CLK, limit 5.1"]),
    ("flat timing, one partition leaf 1.0 ns late",
     FLAT_TOP + ["--sdc-dir", f"{FLAT}/skew", "--timer", TIMER, "--out", f"{OUT}/flat_skew"],
     [r"^FAIL  flat/rx_top/func/fast  .* skew 1\.\d+",
      r"skew 1\.\d+ ns from result_reg/CLK to u_part2/valid_reg/CLK, limit 0.7"]),
    ("flat timing, balanced tree 3.5 ns late at the result registers",
     FLAT_TOP + ["--sdc-dir", f"{FLAT}/result_setup", "--timer", TIMER, "--out", f"{OUT}/flat_result_setup"],
     [r"^FAIL  flat/rx_top/func/slow  setup \d", r"result port setup slack -\S+ ns against the clock pin"]),
    ("flat timing, result bit reaching its pin with the clock",
     FLAT_TOP + ["--sdc-dir", f"{FLAT}/result_hold", "--timer", TIMER, "--out", f"{OUT}/flat_result_hold"],
     [r"result port hold slack -\S+ ns against the clock pin"]),
    ("flat timing, memory clock held low",
     FLAT_TOP + ["--sdc-dir", f"{FLAT}/memory_held", "--timer", TIMER, "--out", f"{OUT}/flat_memory_held"],
     [r"clock pins without an arrival, first u_mem/A_CLK", r"memory u_mem has no clocked pin",
      r"no memory clock pin found"]),
    ("flat timing, partition without memories",
     FLAT_PARTITION + ["--timer", TIMER, "--out", f"{OUT}/flat_memoryless"],
     [r"^FAIL  flat/rx_partition/func/slow  setup \d", r"no memory clock pin found"]),
    ("flat timing, a loose flop on each partition's spare gated clock",
     ["scripts/check_flat_timing.py", "--level", "rx_top", "--netlist", f"{FLAT}/rx_top.v", "--spef", f"{FLAT}/rx_top.spef",
      "--block-netlist", f"{FLAT}/rx_partition_spares.v", "--block-spef", f"{FLAT}/rx_partition.spef", "--modes", "func",
      "--timer", TIMER, "--out", f"{OUT}/flat_spares"],
     [r"4 clock pins without an arrival, first u_part\d/loose_reg/CLK", r"8 spare flops apart"]),
    ("flat timing, reported maximum below a sink",
     FLAT_PARTITION + ["--timer", f"{sys.executable} {FLAT}/replay_timer.py low_maximum {{script}}",
                       "--out", f"{OUT}/flat_low_maximum"],
     [r"insertion to flops 2.5000 ns is below second_reg/CLK at 2.9000 ns"]),
    ("flat timing, sink line without its early arrival",
     FLAT_PARTITION + ["--timer", f"{sys.executable} {FLAT}/replay_timer.py garbled {{script}}",
                       "--out", f"{OUT}/flat_garbled"],
     [r"unparsed line: flop 2.9000 second_reg/CLK"]),
    ("clock layers, thin and low trunk",
     ["scripts/check_clock_layers.py", "--def", f"{BAD}/clock_thin.def", "--report", f"{OUT}/clock_layers.txt"],
     [r"clk: 0.2 um wide on Metal5", r"clk_trunk: 91.3 um on Metal3"]),
    ("clock layers, unrouted layout without a clock net",
     ["scripts/check_clock_layers.py", "--def", "tests/cases/floorplan/planned.def", "--report", f"{OUT}/clock_planned.txt"],
     [r"^FAIL  clock_layers/planned.def  no net on port clk"]),
    ("pin order, ctl_start moved",
     ["scripts/check_pin_order.py", "--level", "rx_partition", "--pins", f"{BAD}/rx_partition_pin_moved.pins.txt"],
     [r"ctl_start: at \(900.000, 0.360\), expected", r"south edge: order departs at position \d+, ctl_rbuf where ctl_start was meant"]),
    ("interface rules, partition write command to the buffer being read",
     ["scripts/check_rules.py", "--level", "rx_partition", "--simulator", SIM or "", "--out", f"{OUT}/rules_partition",
      "--fault", "5_7_3", "--run", "+test=workload"],
     [r"^FAIL  rules/rx_partition  0 of 1 runs"]),
    ("interface rules, partition bin 511 while the pass sequencer is idle",
     ["scripts/check_rules.py", "--level", "rx_partition", "--simulator", SIM or "", "--out", f"{OUT}/rules_idle",
      "--fault", "idle_bin_end", "--run", "+test=workload"],
     [r"^FAIL  rules/rx_partition  0 of 1 runs"]),
    ("interface rules, top result to a full queue kept",
     ["scripts/check_rules.py", "--level", "rx_top", "--simulator", SIM or "", "--out", f"{OUT}/rules_top",
      "--fault", "5_4_1", "--run", "+test=fullscale +ready_pct=20 +seed=6"],
     [r"^FAIL  rules/rx_top  0 of 1 runs"]),
    ("interface rules, copy of the sources without vectors",
     ["scripts/check_rules.py", "--level", "rx_top", "--simulator", SIM or "", "--out", f"{OUT}/rules_root",
      "--root", f"{OUT}/root_novectors", "--run", "+test=workload"],
     [r"^FAIL  rules/rx_top  0 of 1 runs"]),
    ("memory access, needless reads of u_work1",
     ["scripts/check_memory_access.py", "--simulator", SIM or "", "--out", f"{OUT}/access",
      "--fault", f"{BAD}/access/extra_read.sv"],
     [r"^FAIL  access/rx_partition", r"pass 1: u_work1 10\d\d reads and 1024 writes, 1024 and 1024 needed"]),
    ("crossing, reset runs at 8.0 ns held to the bars of 7.97 ns",
     ["scripts/check_crossing.py", "--simulator", SIM or "", "--out", f"{OUT}/crossing",
      "--period", "8.0", "--judge", "8.0", "--run", "+test=reset_ring +ready_pct=40 +seed=7",
      "--run", "+test=reset_core", "--run", "+test=config +ready_pct=50 +seed=10"],
     [r"^FAIL  crossing/rx_top/bins", r"^PASS  crossing/rx_top/runs  3 of 3",
      r"ring_word: 1 of 16 bins at 8 ns, bar 16"]),
    ("pin order, ctl_start moved against the committed table",
     ["scripts/check_pin_order.py", "--level", "rx_partition", "--pins", f"{BAD}/rx_partition_pin_moved.pins.txt",
      "--reference", "views/rx_partition/rx_partition.pins.txt"],
     [r"^FAIL  pin_order/rx_partition  \d+ pins in .* against views/rx_partition/rx_partition.pins.txt, \d+ differences",
      r"ctl_start: south Metal4 \(900.000, 0.360\) order 159, reference south Metal4 \(834.720, 0.360\) order 48"]),
    ("pin order, missing table",
     ["scripts/check_pin_order.py", "--level", "rx_partition", "--pins", f"{BAD}/absent.pins.txt"],
     [r"^FAIL  pin_order/rx_partition  cannot read"]),
    ("power breakdown, flop without a clock",
     ["scripts/power_breakdown.py", "--netlist", f"{BAD}/power/rx_partition.v", "--top", "rx_partition",
      "--power", f"{BAD}/power/instances.tsv", "--activity", f"{BAD}/power/activity.tcl",
      "--out", f"{OUT}/power.txt"],
     [r"flop second_q has no clock from clk"]),
    ("control tree, repeaters that never move",
     router(f"{BAD}/tree/stalled.tcl"),
     [r"TREE rst_n: round 2 made no progress, groups 1, 64\d\.\d um from the driver"]),
    ("control tree, more rounds than the bound",
     router(f"{BAD}/tree/unbounded.tcl"),
     [r"TREE rst_n: no plan in 16 rounds, groups 1, 6\d\d\.\d um from the driver"]),
    ("DRC markers, one Metal1 spacing marker",
     ["scripts/drc_markers.py", "--run-dir", f"{BAD}/drc/marker"],
     [r"^M1.b +1$", r"^M1.b +rx_partition +\(412.300, 220.810\) \(412.450, 221.200\)$",
      r"^FAIL  drc/marker  1 markers of 1 rules"]),
    ("DRC markers, missing report",
     ["scripts/drc_markers.py", "--run-dir", f"{BAD}/absent"],
     [r"^FAIL  drc/absent  missing"]),
    ("DRC markers, cut report",
     ["scripts/drc_markers.py", "--run-dir", f"{BAD}/drc/cut"],
     [r"^FAIL  drc/cut  cannot read: .*rx_partition_full.lyrdb"]),
    ("DRC markers, part of the deck that crashed",
     ["scripts/drc_markers.py", "--run-dir", f"{BAD}/drc/crashed", "--log", f"{BAD}/drc/crashed/run.log"],
     [r"^FAIL  drc/crashed  incomplete run: .*sg13g2_maximal generated an exception"]),
    ("power breakdown, cut power report",
     ["scripts/power_breakdown.py", "--netlist", f"{BAD}/power/rx_partition.v", "--top", "rx_partition",
      "--power", f"{BAD}/power/instances_short.tsv", "--activity", f"{BAD}/power/activity.tcl",
      "--out", f"{OUT}/power_short.txt"],
     [r"instances_short.tsv:3: cannot parse"]),
    ("power breakdown, a loose flop on a spare island's gated clock",
     ["scripts/power_breakdown.py", "--netlist", f"{BAD}/power/rx_partition_spares.v", "--top", "rx_partition",
      "--power", f"{BAD}/power/instances_spares.tsv", "--activity", f"{BAD}/power/activity.tcl",
      "--out", f"{OUT}/power_spares.txt"],
     [r"flop loose_q has no clock from clk"]),
    ("ECO start, recorded hash one digit off",
     ["scripts/check_eco_start.py", "--recorded", f"{BAD}/eco_start/planned_wrong.sha256",
      "--layout", "tests/cases/floorplan/planned.def"],
     [r"^FAIL  eco_start  tests/cases/floorplan/planned.def is not the layout that the ECO was made on",
      r"recorded f79f6915\w+0 for tests/cases/floorplan/planned.def"]),
    ("ECO start, missing start layout",
     ["scripts/check_eco_start.py", "--recorded", "flow/eco2/start.sha256", "--layout", f"{BAD}/absent.def"],
     [r"^FAIL  eco_start  cannot read: .*absent.def"]),
    ("spares, spare NAND input on VSS",
     spares("supply"),
     [r"^FAIL  spares/rx_partition/inputs ", r"spare_g00_nand2_1/B on supply net VSS"]),
    ("spares, spare buffer driving a register",
     spares("loaded"),
     [r"^FAIL  spares/rx_partition/outputs ", r"spare_g01_buf_0/X loaded on eco_fix: reg_c1/D"]),
    ("spares, register moved 322 um from the nearest island",
     spares("far"),
     [r"^FAIL  spares/rx_partition/island ", r"reg_b1: 322 um of wire", r"^PASS  spares/rx_partition/register_island "]),
    ("spares, band C islands removed, the nearest one across the memory",
     spares("across"),
     [r"reg_c0: 9\d\d um of wire from spare_r00, 148 um straight to spare_g00"]),
    ("spares, spare moved and resized after insertion",
     spares("repaired"),
     [r"spare_g00_inv_1: at \(328.800, 372.000\), inserted at \(328.320, 372.000\)",
      r"spare_r00_flop_1: sg13g2_sdfrbpq_2, inserted as sg13g2_sdfrbpq_1"]),
    ("strict antenna, gate driven through Metal4 alone and a gate without a driver",
     strict_antenna(ANTENNA_GDS, "antenna_bad", "long_wire"),
     [r"^Ant.b_Metal2 +2 +1$", r"^Ant.b_Metal3 +2 +1$", r"^Ant.b_Metal4 +1 +1$",
      r"^kit deck 6 markers of 6 rules$", r"^FAIL  antenna/antenna_bad  8 markers of 6 rules, 31 rules in the report"]),
    ("strict antenna, top cell not in the layout",
     strict_antenna(ANTENNA_GDS, "rx_top", "no_top"),
     [r"^FAIL  antenna/rx_top  strict_antenna.drc exited 1: ERROR: .*Cell name rx_top not found"]),
    ("strict antenna, missing layout",
     strict_antenna(f"{BAD}/absent.gds", "antenna_bad", "missing"),
     [r"^FAIL  antenna/antenna_bad  cannot read: .*absent.gds"]),
    ("spares, layout without spares",
     ["scripts/check_spares.py", "--level", "rx_partition", "--def", "tests/cases/floorplan/planned.def",
      "--inserted", f"{SPARES}/good.tsv"],
     [r"^FAIL  spares/rx_partition  no spare found"]),
    ("spares, missing inserted table",
     spares("good", "absent"),
     [r"^FAIL  spares/rx_partition  cannot read: .*absent.tsv"]),
    ("spares, ECO with a spare NOR on the new state and no edit line",
     eco_spares("eco_unlisted"),
     [r"^FAIL  spares/rx_partition/inputs ", r"spare_g00_nor2_0/A on eco_state, not a tie net of spare_g00",
      r"^PASS  spares/rx_partition/edits  +8 pin moves"]),
    ("spares, ECO register island left behind a foreign clock gate",
     eco_spares("eco_foreign", "eco_foreign"),
     [r"^FAIL  spares/rx_partition/gate_clocks ",
      r"spare_r00_gate_0/CLK on clk_h, behind u_cg_other, not a free-running leaf or the gated clock of u_cg"]),
    ("spares, ECO with a missing edit table",
     spares("eco") + ["--edits", f"{SPARES}/absent.edits.tsv"],
     [r"^FAIL  spares/rx_partition  cannot read: .*absent.edits.tsv"]),
    ("spares, second ECO's table moving a pin from a net that the first table left",
     spares("eco") + ["--edits", f"{SPARES}/eco.edits.tsv", f"{SPARES}/eco_stale.edits.tsv", "--group", "r00=u_cg"],
     [r"^FAIL  spares/rx_partition  cannot read: .*eco_stale.edits.tsv: spare_r00_flop_0/D moves from "
      r"'spare_r00_low_4', the tables before left it on 'eco_next'"]),
    ("scan, ECO chain 5 grown by a spare flop without an edit line",
     eco_scan("eco_unlisted", "scan_eco_unlisted"),
     [r"^FAIL  scan/rx_partition/chain5  3 flops, 2 in .* with 0 joined by the edits",
      r"^PASS  scan/rx_partition/chain2  3 flops, 1 of them joined by the edits",
      r"^FAIL  scan/rx_partition/spares  1 spare flops not held low"]),
    ("scan, ECO chain 4 short of a flop",
     eco_scan("eco_lost", "scan_eco_lost"),
     [r"^FAIL  scan/rx_partition/chain4  1 flops, 2 in ", r"^FAIL  scan/rx_partition/flops  the chains hold 16 flops, "
      r"the netlist 17"]),
    ("floorplan chains, ECO spare flop on chain 5 without an edit line",
     eco_chains("eco_unlisted"),
     [r"^FAIL  floorplan/partition/chains .* 1 spare flops on a chain without an edit, such as spare_r00_flop_1"]),
    ("floorplan chains, ECO scan flop off chain 4",
     eco_chains("eco_lost"),
     [r"^FAIL  floorplan/partition/chains .* 1 scan flops on none, such as scan_flop_4"]),
    ("masks, one cell moved by a site",
     masks("moved"),
     [r"^MASK  Activ.drawing +1/0 +differs yes .* FAIL", r"^MASK  Metal1.drawing +8/0 +differs yes .* allowed",
      r"^MASKS FAIL: .*outside the allowed ones"]),
    ("masks, cut GDS",
     masks("cut"),
     [r"^FAIL  masks  cannot read: .*cut.gds"]),
]


def main():
    if not SIM or not TIMER or not ROUTER:
        print("FAIL  bad inputs  CHECK_SIM, CHECK_TIMER and CHECK_ROUTER must name the simulator, "
              "the timer and the router")
        return 1
    os.makedirs(OUT, exist_ok=True)
    for name, (folders, patch) in ROOTS.items():
        root = Path(OUT) / name
        shutil.rmtree(root, ignore_errors=True)
        for folder in folders:
            shutil.copytree(folder, root / folder)
        if patch and subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", str(root),
                                     "-i", str(Path(patch).resolve())]).returncode:
            print(f"FAIL  bad inputs  {patch} does not apply to the sources")
            return 1
    if subprocess.run([LAYOUT_PYTHON, "tests/checks/bad/masks/make_layouts.py", "--out", MASKS]).returncode:
        print(f"FAIL  bad inputs  the mask cases were not written to {MASKS}")
        return 1
    os.makedirs(ANTENNA, exist_ok=True)
    if subprocess.run([LAYOUT_PYTHON, f"{BAD}/antenna/long_wire.py", "--out", ANTENNA_GDS]).returncode:
        print(f"FAIL  bad inputs  {BAD}/antenna/long_wire.py wrote no layout")
        return 1
    missed = 0
    for name, words, expected in CASES:
        command = [sys.executable] + words if words[0].endswith(".py") else words
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=CASE_TIMEOUT_S)
            text, code = run.stdout + run.stderr, run.returncode
        except subprocess.TimeoutExpired:
            text, code = f"stopped after {CASE_TIMEOUT_S} s", "none"
        absent = [pattern for pattern in expected if not re.search(pattern, text, re.M)]
        seen = code == 1 and not absent and "Traceback" not in text
        missed += not seen
        print(f"{'SEEN' if seen else 'MISS'}  {name}: exit {code}" +
              (f", without {absent}" if absent else ""))
        if not seen:
            print("\n".join("      " + line for line in text.splitlines()[-10:]))
    print(f"BAD INPUTS {'FAIL' if missed else 'PASS'}: {len(CASES) - missed} of {len(CASES)} failures seen")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
