#!/usr/bin/env python3
"""Give a new synthesized netlist the scan chains of a routed one.

Every plain flop of the new netlist takes the scan flop of the same name in the routed netlist, with
its scan enable on scan_en and its scan input on the flop or port that feeds it there (through the
buffers and inverters that the layout added). The buffers on scan_out are fed by the last flop of
each chain. The result differs from the routed netlist only where the logic does, so that a netlist
update of the routed database keeps its chains.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN"}
PASSING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFFHQN")
STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+\s|[A-Za-z_]\S*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def statements(text):
    """Instances of the netlist: name -> (master, {pin: net}, start, end)."""
    cells = {}
    start = 0
    for match in re.finditer(";", text):
        body = text[start:match.start()]
        head = body.split(None, 1)[0] if body.strip() else ""
        if head and head not in KEYWORDS and not head.startswith("/*"):
            found = STATEMENT.fullmatch(body)
            if found:
                master, name, pins = found.groups()
                cells[name.strip()] = (master, dict(PIN.findall(pins)), start, match.end())
        start = match.end()
    return cells


def drivers(cells):
    driven = {}
    for name, (master, pins, _, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driven[net] = (name, pin)
    return driven


def trace(net, cells, driven):
    """The flop output or port behind a net, and whether an odd number of inverters lies between."""
    inverted = False
    seen = set()
    while net in driven:
        if net in seen:
            raise ValueError(f"loop at {net}")
        seen.add(net)
        name, pin = driven[net]
        master, pins, _, _ = cells[name]
        if SCAN_FLOP.match(master):
            return ("flop", name, pin), inverted
        if PASSING.match(master):
            net = pins["A"]
        elif INVERTING.match(master):
            net = pins["A"]
            inverted = not inverted
        else:
            raise ValueError(f"{net} is driven by {master} {name}")
    return ("port", net), inverted


def instance_text(master, name, pins):
    joined = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
    label = name + " " if name.startswith("\\") else name
    return f"  {master} {label} (\n    {joined}\n  );"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("routed", help="netlist of the routed database, with scan")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("output")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--clock", default="clk")
    arguments = parser.parse_args()

    routed_text = open(arguments.routed).read()
    new_text = open(arguments.new).read()
    routed = statements(routed_text)
    new = statements(new_text)
    routed_drivers = drivers(routed)
    new_drivers = drivers(new)
    errors = []

    routed_flops = {name for name, cell in routed.items() if SCAN_FLOP.match(cell[0])}
    new_flops = {name for name, cell in new.items() if PLAIN_FLOP.match(cell[0])}
    for name in sorted(new_flops - routed_flops):
        errors.append(f"flop {name} has no scan flop in the routed netlist")
    for name in sorted(routed_flops - new_flops):
        errors.append(f"scan flop {name} is not in the new netlist")

    def source(net):
        """The new netlist's net for the signal behind a routed net, and the inverters to add."""
        (kind, *where), inverted = trace(net, routed, routed_drivers)
        if kind == "port":
            return where[0], inverted
        name, pin = where
        if name not in new:
            raise ValueError(f"{name} feeds a chain but is not in the new netlist")
        return new[name][1][pin], inverted

    replaced = {}
    added = []
    for name in sorted(new_flops & routed_flops):
        master, pins, _, _ = new[name]
        routed_pins = routed[name][1]
        try:
            enable, inverted = source(routed_pins["SE"])
            if enable != arguments.enable or inverted:
                raise ValueError(f"scan enable of {name} comes from {enable}")
            feed, inverted = source(routed_pins["SI"])
        except (KeyError, ValueError) as fault:
            errors.append(str(fault))
            continue
        if inverted:
            inverter = f"eco_scan_{len(added)}"
            added.append((inverter, feed))
            feed = inverter + "_y"
        pins = dict(pins)
        pins["SE"] = arguments.enable
        pins["SI"] = feed
        replaced[name] = instance_text(routed[name][0], name, pins)

    # chain outputs: the buffer on each scan output takes the chain's last flop
    for net, (name, pin) in sorted(routed_drivers.items()):
        if not net.startswith("scan_out"):
            continue
        if net not in new_drivers:
            errors.append(f"{net} has no driver in the new netlist")
            continue
        buffer, _ = new_drivers[net]
        master, pins, _, _ = new[buffer]
        if not PASSING.match(master):
            errors.append(f"{net} is driven by {master} in the new netlist")
            continue
        try:
            feed, inverted = source(net)
        except ValueError as fault:
            errors.append(str(fault))
            continue
        if inverted:
            inverter = f"eco_scan_{len(added)}"
            added.append((inverter, feed))
            feed = inverter + "_y"
        pins = dict(pins)
        pins["A"] = feed
        replaced[buffer] = instance_text(master, buffer, pins)

    if errors:
        for line in errors:
            print("scan_netlist:", line, file=sys.stderr)
        sys.exit(1)

    pieces = []
    position = 0
    for name, (master, pins, start, end) in sorted(new.items(), key=lambda item: item[1][2]):
        if name in replaced:
            pieces.append(new_text[position:start])
            pieces.append("\n" + replaced[name])
            position = end
    pieces.append(new_text[position:])
    text = "".join(pieces)
    extra = "".join(f"  wire {inverter}_y;\n  INVx1_ASAP7_75t_R {inverter} (.A({feed}), .Y({inverter}_y));\n"
                    for inverter, feed in added)

    # spare cells come over from the routed netlist, their flops on the clock port in place of the
    # tree's net, so that the update keeps them where they stand
    spares = sorted(name for name in routed if name.startswith("spare_"))
    for net in sorted({net for name in spares for net in routed[name][1].values() if net.startswith("spare_")}):
        extra += f"  wire {net};\n"
    for name in spares:
        master, pins, _, _ = routed[name]
        pins = {pin: (arguments.clock if pin == "CLK" else net) for pin, net in pins.items()}
        extra += instance_text(master, name, pins) + "\n"
    if extra:
        text = text.replace("\nendmodule", "\n" + extra + "endmodule", 1)
    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"scan flops {len(new_flops)}, scan outputs {len(replaced) - len(new_flops & routed_flops)}, "
          f"inverters added {len(added)}, spare cells {len(spares)}")


if __name__ == "__main__":
    main()
