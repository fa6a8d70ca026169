#!/usr/bin/env python3
"""Run a level from X through its shortest resets and hold its control outputs to 0 or 1 after them."""
import argparse
import os
import re
import sys

from simulation import MEMORIES, ROOT, CheckError, cell_models, rtl_files, run

UNKNOWN_LINE = re.compile(r"^\w+: \d+ unknown samples from .*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", choices=["cfe_slice", "cfe_top"])
    parser.add_argument("view", choices=["rtl", "netlist"])
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--out")
    parser.add_argument("--force-x", metavar="PORT", help="put X on this control output after reset")
    arguments = parser.parse_args()
    name = f"reset_{arguments.view}" + (f"_x_{arguments.force_x}" if arguments.force_x else "")
    out = arguments.out or os.path.join(arguments.build, "own_checks", arguments.design, name)

    if arguments.view == "rtl":
        files = rtl_files() + MEMORIES + [os.path.join(ROOT, "tb", "models", "ICGx1_ASAP7_75t_R.sv")]
    else:
        files = cell_models(os.path.join(arguments.build, "own_checks", "models")) + MEMORIES
        files.append(os.path.join(arguments.build, "cfe_slice", "final.v"))
        if arguments.design == "cfe_top":
            files.append(os.path.join(arguments.build, "cfe_top", "final.v"))
    tb = "xcheck_slice_tb" if arguments.design == "cfe_slice" else "xcheck_top_tb"
    files.append(os.path.join(ROOT, "tb", "xcheck", tb + ".sv"))
    plusargs = [f"+force_x={arguments.force_x}"] if arguments.force_x else []
    status, lines, log = run(out, files, tb, plusargs)

    for line in lines:
        if UNKNOWN_LINE.match(line) or line.startswith(("XCHECK ", "X forced")):
            print(line)
        elif "XCHECK FAIL" in line:
            print(line[line.index("XCHECK FAIL"):])
    passed = status == 0 and any(line.startswith(f"XCHECK PASS {arguments.design}") for line in lines)
    if status != 0 and not any("XCHECK FAIL" in line for line in lines):
        print(f"FAULT the simulation ended with {status}; see {log}")
        for line in lines[-5:]:
            print("  " + line)
    print(f"{'PASS' if passed else 'FAIL'} {arguments.design} {arguments.view} control outputs after reset")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
