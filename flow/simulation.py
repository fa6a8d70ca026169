"""Cell models, file lists and runs of the simulator for the own checks."""
import glob
import json
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELLS = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
PHYSICAL = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
MEMORIES = [os.path.join(ROOT, "tb", "models", name + ".sv") for name in ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64")]


class CheckError(Exception):
    pass


def cell_models(folder):
    """The kit's RVT models, renamed for LVT and SLVT, and empty fill, tap and decap cells.

    The kit ships RVT models only. The user-defined primitives are kept in the RVT copies alone, since
    their include guards would otherwise hide them from the files read after the first copy.
    """
    os.makedirs(folder, exist_ok=True)
    written = []
    for group in CELL_GROUPS:
        found = glob.glob(os.path.join(CELLS, f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            raise CheckError(f"{len(found)} cell model files for {group} in {CELLS}")
        text = open(found[0]).read()
        for flavour in ("R", "L", "SL"):
            copy = text
            if flavour != "R":
                copy = re.sub(r"^`ifdef _udp_def_.*?^`endif\n", "", copy, flags=re.S | re.M)
                copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", copy)
            path = os.path.join(folder, f"{group}_{flavour}.v")
            with open(path, "w") as out:
                out.write(copy)
            written.append(path)
    path = os.path.join(folder, "physical.v")
    with open(path, "w") as out:
        for flavour in ("R", "L", "SL"):
            for cell in PHYSICAL:
                out.write(f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n")
    written.append(path)
    return written


def rtl_files():
    """The RTL of design.json."""
    design = json.load(open(os.path.join(ROOT, "design.json")))
    files = []
    for pattern in design["files"]:
        matched = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not matched:
            raise CheckError(f"design.json: nothing matches {pattern}")
        files += matched
    return files


def run(folder, files, top, plusargs=()):
    """Writes the file list, runs the testbench and returns its exit code and printed lines."""
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    os.makedirs(folder, exist_ok=True)
    listing = os.path.join(folder, "files.f")
    with open(listing, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    log = os.path.join(folder, "sim.log")
    status = subprocess.run([os.path.join(ROOT, "tools", "simulate.sh"), listing, top, log, *plusargs]).returncode
    lines = open(log).read().splitlines() if os.path.exists(log) else []
    return status, lines, log
