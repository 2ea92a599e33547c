# ----------------------------------------------------------------------------
# simulation.py : source lists and runs for the simulation checks
# ----------------------------------------------------------------------------

import json
import os
import shlex
import subprocess
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
GATE_MODEL = Path("tb/models/sg13g2_slgcp_1.v")
MEMORY_CORES = {
    "1P": KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "2P": KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}


class CheckError(Exception):
    pass


def design(level):
    return json.loads(Path(f"designs/{level}.json").read_text())


def memory_models(level):
    names = [name for name in design(level)["macros"] if name.startswith("RM_")]
    files = [KIT / f"sg13g2_sram/verilog/{name}.v" for name in names]
    files += sorted({MEMORY_CORES[name.split("_")[2]] for name in names})
    return files


def sources(level, harness, netlists=None, root="."):
    """RTL with the clock gate's own model, or netlists with the kit's cells.
    The RTL and the gate model are read under root, which may be a copy of the
    repository's sources in the same layout."""
    if netlists:
        files = CELL_MODELS + memory_models(level) + [Path(name) for name in netlists]
    else:
        root = Path(root)
        files = [root / GATE_MODEL] + memory_models(level) + [root / name for name in design(level)["files"]]
    files.append(Path(harness))
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    return files


def simulate(command, top, files, out, seconds, plusargs=(), folder=None):
    """Runs the simulator's command template and returns its printed lines.
    The run starts in folder, where a bench finds its vectors by relative path."""
    out = Path(out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    listing = out / "sources.f"
    listing.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    words = [word.format(top=top, files=listing, out=out) for word in shlex.split(command)]
    words += list(plusargs)
    (out / "command.txt").write_text(shlex.join(words) + "\n")
    try:
        run = subprocess.run(words, capture_output=True, text=True, timeout=seconds, cwd=folder)
    except FileNotFoundError:
        raise CheckError(f"no simulator: {words[0]}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {seconds} s")
    (out / "sim.log").write_text(run.stdout + run.stderr)
    if run.returncode:
        tail = "\n".join((run.stdout + run.stderr).splitlines()[-8:])
        raise CheckError(f"the simulation ended with exit {run.returncode}:\n{tail}")
    return run.stdout.splitlines()
