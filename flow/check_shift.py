#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a routed netlist and compare the lengths with the stitching report."""
import argparse
import os
import re
import sys

from simulation import MEMORIES, ROOT, CheckError, cell_models, run

CHAIN_LINE = re.compile(r"^chain (\d+) flops (\d+)(?: band (\d+) slices (\d+))? first (\S+) last (\S+)$")
RESULT_LINE = re.compile(r"^chain (\d+): .* (PASS|FAIL)$")


def read_chains(path):
    """Chain number to flops and first flop, from a scan_chains.txt of the layout."""
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    chains = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line.strip())
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
        chain = int(match.group(1))
        if chain in chains:
            raise CheckError(f"{path}: chain {chain} twice")
        flops = int(match.group(2))
        band = int(match.group(3)) if match.group(3) else flops
        slices = int(match.group(4)) if match.group(4) else 0
        if band + slices != flops:
            raise CheckError(f"{path}:{number}: {band} band and {slices} slice flops do not make {flops}")
        chains[chain] = {"flops": flops, "band": band, "slices": slices, "first": match.group(5).replace("\\", "")}
    return chains


def expected_lengths(design, slice_chains, top_chains=None):
    """Top chains 0 to 7 run through their band segment and then chain k % 4 of four slices; 8 and 9 hold band flops alone."""
    if sorted(slice_chains) != [0, 1, 2, 3]:
        raise CheckError(f"the slice reports chains {sorted(slice_chains)}, 4 planned")
    if design == "cfe_slice":
        return {chain: entry["flops"] for chain, entry in slice_chains.items()}
    if sorted(top_chains) != list(range(10)):
        raise CheckError(f"the top reports chains {sorted(top_chains)}, 0 to 9 planned")
    lengths = {}
    for chain, entry in top_chains.items():
        slices = 4 * slice_chains[chain % 4]["flops"] if chain < 8 else 0
        if entry["slices"] != slices:
            raise CheckError(f"the top counts {entry['slices']} slice flops on chain {chain}, the slices hold {slices}")
        lengths[chain] = entry["band"] + slices
    return lengths


def cut_link(netlist, flop, copy):
    """Copy of a netlist with the scan input of one flop left open."""
    text = open(netlist).read()
    pattern = re.compile(r"(SDFHx\d+_ASAP7_75t_(?:R|L|SL)\s+" + re.escape("\\" + flop) + r"\s+\([^;]*?\.SI\()[^)]*(\))")
    text, count = pattern.subn(r"\1\2", text)
    if count != 1:
        raise CheckError(f"cut: {count} scan flops named {flop} in {netlist}")
    with open(copy, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", choices=["cfe_slice", "cfe_top"])
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--out")
    parser.add_argument("--slice-netlist", help="slice netlist in place of the routed one")
    parser.add_argument("--slice-chains", help="slice scan_chains.txt in place of the routed one")
    parser.add_argument("--cut-chain", type=int, help="leave the scan input of this chain's first flop open")
    arguments = parser.parse_args()
    out = arguments.out or os.path.join(arguments.build, "own_checks", arguments.design,
                                        "shift" if arguments.cut_chain is None else f"shift_cut{arguments.cut_chain}")
    slice_netlist = arguments.slice_netlist or os.path.join(arguments.build, "cfe_slice", "final.v")
    slice_chains = read_chains(arguments.slice_chains or os.path.join(arguments.build, "cfe_slice", "reports", "scan_chains.txt"))
    top_netlist = os.path.join(arguments.build, "cfe_top", "final.v")
    top_chains = None
    if arguments.design == "cfe_top":
        top_chains = read_chains(os.path.join(arguments.build, "cfe_top", "reports", "scan_chains.txt"))
    lengths = expected_lengths(arguments.design, slice_chains, top_chains)

    # at the top the cut falls on the chain's first band flop, behind its slices on chains 0 to 7
    if arguments.cut_chain is not None:
        chains, netlist = (slice_chains, slice_netlist) if arguments.design == "cfe_slice" else (top_chains, top_netlist)
        if arguments.cut_chain not in chains:
            raise CheckError(f"cut: the {arguments.design} has no chain {arguments.cut_chain}")
        first = chains[arguments.cut_chain]["first"]
        os.makedirs(out, exist_ok=True)
        copy = os.path.join(out, f"{arguments.design}_cut.v")
        cut_link(netlist, first, copy)
        print(f"scan input of {first} ({arguments.design} chain {arguments.cut_chain}) left open")
        if arguments.design == "cfe_slice":
            slice_netlist = copy
        else:
            top_netlist = copy

    files = cell_models(os.path.join(arguments.build, "own_checks", "models")) + MEMORIES + [slice_netlist]
    if arguments.design == "cfe_top":
        files.append(top_netlist)
    tb = "scan_slice_tb" if arguments.design == "cfe_slice" else "scan_top_tb"
    files += [os.path.join(ROOT, "tb", "scan", "scan_chain.sv"), os.path.join(ROOT, "tb", "scan", tb + ".sv")]

    # 256 shifts beyond the longest chain leave at least 64 bits to compare on a chain up to 192 flops too long
    plusargs = [f"+shifts={max(lengths.values()) + 256}"] + [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    status, lines, log = run(out, files, tb, plusargs)

    results = {}
    for line in lines:
        match = RESULT_LINE.match(line)
        if match:
            results[int(match.group(1))] = match.group(2)
            print(line)
    passed = (status == 0 and any(line.startswith(f"SCAN PASS {arguments.design}") for line in lines)
              and sorted(results) == sorted(lengths) and all(verdict == "PASS" for verdict in results.values()))
    if not passed:
        missing = sorted(set(lengths) - set(results))
        if missing:
            print(f"FAULT no result for chains {missing}")
        if status != 0:
            print(f"FAULT the simulation ended with {status}; see {log}")
        if status != 0 and missing:
            for line in lines[-5:]:
                print("  " + line)
    print(f"{'PASS' if passed else 'FAIL'} {arguments.design} scan shift, {len(results)} of {len(lengths)} chains reported")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
