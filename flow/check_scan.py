#!/usr/bin/env python3
"""Trace the scan chains and the scan enable tree of a routed level."""
import argparse
import glob
import os
import re
import sys

from check_floorplan import PLATFORM, Layout, read_lefs, read_settings, sections, through_buffers, unescape

# first stage of a synchronizer, as the RTL names it
SYNCHRONIZER_FIRST = re.compile(r"stage\[0\]")
BALANCE = 0.10
# the top's chain 9 holds the hclk registers, which a clk chain cannot take in without a crossing, so it
# stays out of the balance
OTHER_CLOCK = {"cfe_top": {9}}


def connections(def_path):
    """Each net's pins, from the part of its statement ahead of the routing."""
    nets = {}
    for words in sections(def_path)[1]["NETS"]:
        if words[0] != "-":
            continue
        head = words[:words.index("+")] if "+" in words else words
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head))
        nets[unescape(words[1])] = [(unescape(inst), pin) for inst, pin in terms if inst != "*"]
    return nets


def drivers_and_loads(layout, masters):
    loads = {}
    driven = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            direction = masters[layout.components[inst]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                driven[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    return driven, loads


def chains(layout, masters, count, faults):
    """Each chain's own flops, the blocks it passes through (instance, chain bit) and its last element."""
    driven, loads = drivers_and_loads(layout, masters)
    port_nets = {pin: net for net, terms in layout.nets.items() for inst, pin in terms if inst == "PIN"}
    found = {}
    for chain in range(count):
        start = port_nets.get(f"scan_in[{chain}]")
        end = port_nets.get(f"scan_out[{chain}]")
        if start is None or end is None:
            faults.append(f"chain {chain}: no scan_in or scan_out net")
            continue
        net, flops, blocks, last, steps = start, 0, [], None, 0
        while net != end and steps < 10 ** 6:
            steps += 1
            following = None
            for inst, pin in loads.get(net, []):
                part = layout.components[inst]
                if pin == "SI":
                    following = driven.get((inst, "QN"))
                    flops += 1
                    last = inst
                    break
                if part["block"] and re.match(r"^scan_in\[\d+\]$", pin):
                    if last and SYNCHRONIZER_FIRST.search(last):
                        faults.append(f"chain {chain}: the flops ahead of {inst} end on {last}, the first stage of a synchronizer")
                    following = driven.get((inst, pin.replace("scan_in", "scan_out")))
                    blocks.append((inst, int(pin[8:-1])))
                    last = inst
                    break
            if following is None:
                following = through_buffers(net, end, loads, driven, layout)
            if following is None:
                break
            net = following
        if net != end:
            faults.append(f"chain {chain}: breaks after {flops} flops")
            continue
        found[chain] = {"flops": flops, "blocks": blocks, "last": last}
        if flops + len(blocks) == 0:
            faults.append(f"chain {chain}: holds no flop")
        if last and SYNCHRONIZER_FIRST.search(last):
            faults.append(f"chain {chain}: ends on {last}, the first stage of a synchronizer")
    return found


def balance(lengths, faults, report, tolerance=BALANCE):
    """Every chain of one clock within the tolerance of their mean, since the longest sets the shift time."""
    if not lengths:
        faults.append("balance: no chain to compare")
        return
    mean = sum(lengths.values()) / len(lengths)
    numbers = " ".join(str(chain) for chain in sorted(lengths))
    report.append(f"balance chains {numbers} mean {mean:.1f} shortest {min(lengths.values())} "
                  f"longest {max(lengths.values())} limit {tolerance:.0%}")
    for chain, length in sorted(lengths.items()):
        off = (length - mean) / mean
        if abs(off) > tolerance:
            faults.append(f"chain {chain}: {length} flops, {off:+.1%} off the mean of {mean:.1f}")


def enable_tree(layout, masters, faults, report, fanout_limit):
    """scan_en must reach every SE pin through buffers, none of which drives more than the limit."""
    driven, loads = drivers_and_loads(layout, masters)
    port_nets = {pin: net for net, terms in layout.nets.items() for inst, pin in terms if inst == "PIN"}
    frontier = [(port_nets.get("scan_en"), 0)]
    reached, inverted, buffers, widest, levels = 0, 0, 0, 0, 0
    while frontier and frontier[0][0] is not None:
        levels += 1
        following = []
        for net, polarity in frontier:
            terms = loads.get(net, [])
            widest = max(widest, len(terms))
            for inst, pin in terms:
                part = layout.components[inst]
                if pin == "SE" or (part["block"] and pin == "scan_en"):
                    reached += 1
                    inverted += polarity
                elif re.match(r"^(BUF|HB|INV|CKINV)", part["master"]) and pin == "A":
                    buffers += 1
                    if (inst, "Y") in driven:
                        following.append((driven[(inst, "Y")], polarity ^ part["master"].startswith(("INV", "CKINV"))))
        frontier = following
    if inverted:
        faults.append(f"scan_en reaches {inverted} pins inverted")
    targets = sum(1 for part in layout.components.values() if part["master"].startswith(("SDFH", "ICG")))
    targets += sum(1 for part in layout.components.values() if part["block"] and "scan_en" in masters[part["master"]]["pins"])
    report.append(f"scan_en buffers {buffers} levels {levels} widest_fanout {widest} pins_reached {reached} of {targets}")
    if reached != targets:
        faults.append(f"scan_en reaches {reached} of {targets} scan and clock gate pins through buffers")
    if buffers == 0 or widest > fanout_limit:
        faults.append(f"scan_en has no buffer tree (widest net drives {widest} pins)")


def masters_of(design):
    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(PLATFORM, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64")]
    if design == "cfe_top":
        lefs.append(os.path.join("build", "cfe_slice", "views", "cfe_slice.lef"))
    return read_lefs(lefs)


def read_layout(def_path, masters):
    layout = Layout(def_path, masters)
    layout.nets = connections(def_path)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", choices=["cfe_slice", "cfe_top"])
    parser.add_argument("build")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--slice", help="the slice's build folder, for the top; the build's neighbour by default")
    parser.add_argument("--fanout", type=int, default=64)
    arguments = parser.parse_args()
    settings = read_settings(os.path.join("flow", "settings", arguments.design + ".tcl"))
    masters = masters_of(arguments.design)
    def_path = arguments.def_path or os.path.join(arguments.build, "final.def")
    layout = read_layout(def_path, masters)
    faults, report = [], []
    found = chains(layout, masters, int(settings["scan_chains"]), faults)

    # a block's chain counts with the length that the block's own layout gives it
    block_chains = {}
    if any(entry["blocks"] for entry in found.values()):
        slice_build = arguments.slice or os.path.join(os.path.dirname(os.path.normpath(arguments.build)), "cfe_slice")
        slice_faults = []
        slice_settings = read_settings(os.path.join("flow", "settings", "cfe_slice.tcl"))
        slice_masters = masters_of("cfe_slice")
        slice_layout = read_layout(os.path.join(slice_build, "final.def"), slice_masters)
        slice_found = chains(slice_layout, slice_masters, int(slice_settings["scan_chains"]), slice_faults)
        faults += [f"slice {fault}" for fault in slice_faults]
        block_chains = {chain: entry["flops"] for chain, entry in slice_found.items()}
    lengths = {}
    for chain, entry in sorted(found.items()):
        try:
            lengths[chain] = entry["flops"] + sum(block_chains[bit] for _, bit in entry["blocks"])
        except KeyError as missing:
            faults.append(f"chain {chain}: the slice has no chain {missing}")
            continue
        blocks = " ".join(f"{inst}/scan_in[{bit}]" for inst, bit in entry["blocks"]) or "-"
        report.append(f"chain {chain} flops {entry['flops']} blocks {blocks} length {lengths[chain]} last {entry['last']}")
    balance({chain: length for chain, length in lengths.items() if chain not in OTHER_CLOCK.get(arguments.design, ())},
            faults, report)
    enable_tree(layout, masters, faults, report, arguments.fanout)
    for line in report:
        print(line)
    for fault in faults:
        print("FAULT", fault)
    print(f"FAIL {len(faults)} faults" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
