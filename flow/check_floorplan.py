#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan plan."""
import argparse
import glob
import os
import re
import sys

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2).strip("{}").split()
            settings[match.group(1)] = value[0] if len(value) == 1 else value
    return settings


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and words[1] in ("BLOCK", "RING", "PAD"):
                masters[name]["block"] = True
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def sections(path):
    """DEF statements of the sections that the checks read, split at ';'."""
    found = {"COMPONENTS": [], "PINS": [], "NETS": [], "SPECIALNETS": []}
    header = {}
    current = None
    text = open(path).read()
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        while words and words[0] == "END" and len(words) > 1:
            if words[1] in found:
                current = None
            words = words[2:]
        if not words:
            continue
        if words[0] in found and len(words) == 2 and words[1].isdigit():
            current = words[0]
            continue
        if current:
            found[current].append(words)
        elif words[0] in ("DIEAREA", "UNITS"):
            header[words[0]] = words
    return header, found


def placement(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            return float(words[index + 2]), float(words[index + 3]), words[index + 5]
    return None


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, def_path, masters):
        header, found = sections(def_path)
        self.scale = float(header["UNITS"][3])
        numbers = [float(word) for word in header["DIEAREA"] if re.match(r"^-?[0-9.]+$", word)]
        self.die = [value / self.scale for value in numbers[:4]]
        self.components = {}
        for words in found["COMPONENTS"]:
            if words[0] != "-":
                continue
            place = placement(words)
            master = masters.get(words[2])
            if master is None:
                raise SystemExit(f"check_floorplan: no LEF for {words[2]}")
            width, height = master["size"]
            x, y, orientation = (place[0] / self.scale, place[1] / self.scale, place[2]) if place else (None, None, None)
            if orientation in ("W", "E", "FW", "FE"):
                width, height = height, width
            self.components[unescape(words[1])] = {
                "master": words[2], "block": master["block"], "x": x, "y": y, "orientation": orientation,
                "box": (x, y, x + width, y + height) if place else None}
        self.pins = {}
        for words in found["PINS"]:
            if words[0] != "-":
                continue
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            rect = []
            if layer:
                at = words.index("LAYER") + 2
                rect = [float(word) / self.scale for word in words[at:at + 10] if re.match(r"^-?[0-9.]+$", word)][:4]
            place = placement(words)
            self.pins[unescape(words[1])] = {"layer": layer, "rect": rect, "place": place,
                                            "special": "SPECIAL" in words or "POWER" in words or "GROUND" in words}
        self.nets = {}
        for words in found["NETS"]:
            if words[0] != "-":
                continue
            # pins only from ahead of the first '+', since the points of routed wires have the same form
            head = words[:words.index("+")] if "+" in words else words
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head))
            self.nets[unescape(words[1])] = [(unescape(inst), pin) for inst, pin in terms if inst != "*"]
        self.special_layers = set()
        for words in found["SPECIALNETS"]:
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    self.special_layers.add(words[index + 1])
            for index, word in enumerate(words):
                if word == "LAYER":
                    self.special_layers.add(words[index + 1])
        self.special_layers = {layer for layer in self.special_layers if re.match(r"^M\d+$", layer)}

    def pin_box(self, name):
        pin = self.pins[name]
        if not pin["place"] or len(pin["rect"]) < 4:
            return None
        x, y, _ = pin["place"]
        x, y = x / self.scale, y / self.scale
        return (x + pin["rect"][0], y + pin["rect"][1], x + pin["rect"][2], y + pin["rect"][3])


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin - 1e-6 and b[0] - margin < a[2] - 1e-6 and a[1] < b[3] + margin - 1e-6 and b[1] - margin < a[3] - 1e-6


def check_keepout(layout, halo, faults):
    macros = [(name, part["box"]) for name, part in layout.components.items() if part["block"] and part["box"]]
    near = 0
    for name, part in layout.components.items():
        if part["block"] or not part["box"]:
            continue
        if any(overlaps(part["box"], box, halo) for _, box in macros):
            near += 1
            if near <= 5:
                faults.append(f"keep-out: {name} lies within {halo} um of a macro")
    if near > 5:
        faults.append(f"keep-out: {near} cells in all lie within {halo} um of a macro")
    for index, (name, box) in enumerate(macros):
        for other, second in macros[index + 1:]:
            if overlaps(box, second):
                faults.append(f"macros {name} and {other} overlap")


def through_buffers(net, end, loads, driven, layout):
    """The net behind repair buffers or inverters that leads to a scan input or to the chain's end."""
    frontier = [net]
    for _ in range(64):
        reached = []
        for current in frontier:
            for inst, pin in loads.get(current, []):
                part = layout.components[inst]
                if part["block"] or not re.match(r"^(BUF|INV|CKINV|HB)", part["master"]) or pin != "A":
                    continue
                after = driven.get((inst, "Y"))
                if after is None:
                    continue
                if after == end or any(term == "SI" or (layout.components[load]["block"] and term.startswith("scan_in["))
                                       for load, term in loads.get(after, [])):
                    return after
                reached.append(after)
        frontier = reached
    return None


def trace_chains(layout, masters, count, faults):
    """Follow each chain from scan_in[k] through SI and QN, buffers and blocks, to scan_out[k]."""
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
    port_nets = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                port_nets[pin] = net
    seen = set()
    for chain in range(count):
        start = port_nets.get(f"scan_in[{chain}]")
        end = port_nets.get(f"scan_out[{chain}]")
        if start is None or end is None:
            faults.append(f"scan: chain {chain} has no scan_in or scan_out net")
            continue
        net, flops, steps = start, 0, 0
        while net != end and steps < 10 ** 6:
            steps += 1
            following = None
            for inst, pin in loads.get(net, []):
                part = layout.components[inst]
                if pin == "SI" and inst not in seen:
                    following = driven.get((inst, "QN"))
                    seen.add(inst)
                elif part["block"] and re.match(r"^scan_in\[\d+\]$", pin):
                    following = driven.get((inst, pin.replace("scan_in", "scan_out")))
                else:
                    continue
                flops += 1
                break
            if following is None:
                following = through_buffers(net, end, loads, driven, layout)
            if following is None:
                break
            net = following
        if net != end:
            faults.append(f"scan: chain {chain} breaks after {flops} stages")
        elif flops == 0:
            faults.append(f"scan: chain {chain} holds no flop")
    scan_flops = {name for name, part in layout.components.items() if part["master"].startswith("SDFH")}
    if scan_flops - seen and not any(part["block"] and "scan_in[0]" in masters[part["master"]]["pins"]
                                     for part in layout.components.values()):
        faults.append(f"scan: {len(scan_flops - seen)} scan flops lie on no chain")
    extra = [name for name in layout.pins if re.match(r"scan_in\[(\d+)\]", name) and int(name[8:-1]) >= count]
    if extra:
        faults.append(f"scan: the design has ports {extra} beyond {count} chains")


def check_slice(layout, settings, report, masters, faults):
    halo = float(settings["macro_halo"])
    if abs(float(settings["utilization"]) - 0.52) > 1e-9:
        faults.append(f"settings: utilization {settings['utilization']}, planned 0.52")
    if abs(float(report["utilization"]) - 0.52) > 0.01:
        faults.append(f"utilization at the floorplan is {float(report['utilization']):.3f}, planned 0.52")
    if halo < 2.0:
        faults.append(f"settings: macro keep-out {halo} um, planned 2")
    if settings.get("max_layer") != "M6" or settings.get("supply_pin_layer") != "M6":
        faults.append("settings: the slice routes and takes its supply pins on M6 at most")
    if int(settings.get("scan_chains", 0)) != 4:
        faults.append(f"settings: {settings.get('scan_chains')} scan chains, planned 4")
    above = sorted(layer for layer in layout.special_layers if int(layer[1:]) > 6)
    if above:
        faults.append(f"power grid uses {above} above M6")
    check_keepout(layout, halo, faults)

    # ports on the south edge, inputs west of the clock and outputs east of it
    clock = layout.pin_box("clk")
    for name, pin in layout.pins.items():
        if pin["special"] or name in ("VDD", "VSS"):
            continue
        box = layout.pin_box(name)
        if box is None or box[1] > layout.die[1] + 1e-6:
            faults.append(f"pin {name} is not on the south edge")
        elif clock and name != "clk":
            west = re.match(r"^(cin_data|cin_valid|cin_last|tbl_addr|tbl_data|tbl_valid)", name)
            east = re.match(r"^(rec_data|rec_valid|rec_last|bnd_data|bnd_valid|bnd_last)", name)
            if west and box[0] > clock[0]:
                faults.append(f"input {name} lies east of the clock pin")
            if east and box[2] < clock[2]:
                faults.append(f"output {name} lies west of the clock pin")

    # memories: noise and accumulator at the ends, neighbor memories outside the banks, pins facing inward
    def role(name, master):
        if master == "fakeregfile_128x64":
            return "accumulator"
        if master == "fakeram7_256x32":
            return "bank"
        return "noise" if "noise" in name.lower() else "neighbor"
    memories = [(name, part) for name, part in layout.components.items() if part["block"]]
    width = layout.die[2] - layout.die[0]
    middle = (layout.die[0] + layout.die[2]) / 2
    low = float(settings["strip_height"]) + halo
    columns = {}
    for name, part in memories:
        kind = role(name, part["master"])
        side = "west" if (part["box"][0] + part["box"][2]) / 2 < middle else "east"
        orientation = ORIENTATIONS.get(part["orientation"], part["orientation"])
        wanted = "MY" if side == "west" else "R0"
        if orientation != wanted:
            faults.append(f"macro {name} ({kind}, {side}) is {orientation}; its pins must face inward ({wanted})")
        if part["box"][1] < low - 1e-6:
            faults.append(f"macro {name} reaches into the south strip ({part['box'][1]:.2f} < {low:.2f} um)")
        columns.setdefault((kind, side), []).append(part)
    expected = {("noise", "west"): 1, ("accumulator", "east"): 1, ("neighbor", "west"): 2, ("neighbor", "east"): 2,
                ("bank", "west"): 2, ("bank", "east"): 2}
    for key, number in expected.items():
        found = columns.get(key, [])
        if len(found) != number:
            faults.append(f"{number} {key[0]} memories planned on the {key[1]} side, {len(found)} found")
        elif number == 2 and abs(found[0]["x"] - found[1]["x"]) > 1e-6:
            faults.append(f"the {key[0]} memories on the {key[1]} side are not stacked")
    if not faults:
        noise = columns[("noise", "west")][0]["box"]
        accumulator = columns[("accumulator", "east")][0]["box"]
        if noise[0] > layout.die[0] + 1e-6 or accumulator[2] < layout.die[2] - 0.5:
            faults.append("noise and accumulator memories must stand at the west and east ends")
        for side, outward in (("west", -1), ("east", 1)):
            bank = columns[("bank", side)][0]["box"]
            neighbor = columns[("neighbor", side)][0]["box"]
            if outward * (neighbor[0] - bank[0]) <= 0:
                faults.append(f"the {side} neighbor memories must stand outside the banks")
    if width <= 0:
        faults.append("the die has no width")


def check_top(layout, settings, masters, faults, notes):
    halo = float(settings["macro_halo"])
    if settings.get("max_layer") != "M7":
        faults.append("settings: the top routes signals up to M7")
    if sorted(settings.get("grid_layers", [])) != ["M8", "M9"]:
        faults.append("settings: the top grid lies on M8 and M9")
    for layer in ("M8", "M9"):
        if layer not in layout.special_layers:
            faults.append(f"power grid has no straps on {layer}")
    if int(settings.get("scan_chains", 0)) != 10:
        faults.append(f"settings: {settings.get('scan_chains')} scan chains, planned 10")
    check_keepout(layout, halo, faults)
    slices = {name: part for name, part in layout.components.items() if part["master"] == "cfe_slice"}
    if len(slices) != 8:
        faults.append(f"{len(slices)} slices placed, 8 planned")
        return
    for index in range(8):
        part = slices.get(f"u_slice_{index}")
        if part is None:
            faults.append(f"u_slice_{index} is missing")
            continue
        wanted = "R0" if index < 4 else "MX"
        if ORIENTATIONS.get(part["orientation"]) != wanted:
            faults.append(f"u_slice_{index} is {ORIENTATIONS.get(part['orientation'])}, planned {wanted}")
    for row in (range(0, 4), range(4, 8)):
        boxes = [slices[f"u_slice_{index}"]["box"] for index in row]
        for index, (left, right) in enumerate(zip(boxes, boxes[1:])):
            channel = right[0] - left[2]
            notes.append(f"channel u_slice_{row[index]} u_slice_{row[index + 1]} {channel:.3f} um")
            if channel > 12.0 + 1e-6 or channel < 2 * halo:
                faults.append(f"channel of {channel:.2f} um between slices, planned 10 (at most 12)")
        if any(abs(box[1] - boxes[0][1]) > 1e-6 for box in boxes):
            faults.append("slices of one row do not line up")
    band = slices["u_slice_0"]["box"][1] - slices["u_slice_4"]["box"][3]
    if abs(band - float(settings["band_height"])) > 6.0:
        faults.append(f"band of {band:.2f} um, planned about {settings['band_height']}")
    edges = {"ing_": "west", "out_": "east", "clk": "south"}
    for name in layout.pins:
        pin = layout.pins[name]
        if pin["special"] or name in ("VDD", "VSS"):
            continue
        box = layout.pin_box(name)
        side = next((edge for prefix, edge in edges.items() if name == prefix or (prefix.endswith("_") and name.startswith(prefix))), "north")
        if box is None:
            faults.append(f"pin {name} is not placed")
            continue
        at = {"west": box[0] <= layout.die[0] + 1e-6, "east": box[2] >= layout.die[2] - 1e-6,
              "south": box[1] <= layout.die[1] + 1e-6, "north": box[3] >= layout.die[3] - 1e-6}
        if not at[side]:
            faults.append(f"pin {name} is not on the {side} edge")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", choices=["cfe_slice", "cfe_top"])
    parser.add_argument("build")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--settings")
    parser.add_argument("--report")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--slice-lef", default=os.path.join("build", "cfe_slice", "views", "cfe_slice.lef"))
    arguments = parser.parse_args()
    def_path = arguments.def_path or os.path.join(arguments.build, "place.def")
    settings = read_settings(arguments.settings or os.path.join("flow", "settings", arguments.design + ".tcl"))
    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(PLATFORM, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64")]
    if arguments.design == "cfe_top":
        lefs.append(arguments.slice_lef)
    masters = read_lefs(lefs + arguments.lef)
    layout = Layout(def_path, masters)
    faults = []
    notes = []
    if arguments.design == "cfe_slice":
        report_path = arguments.report or os.path.join(arguments.build, "reports", "floorplan.txt")
        report = dict(line.split(None, 1) for line in open(report_path) if line.strip())
        check_slice(layout, settings, report, masters, faults)
    else:
        check_top(layout, settings, masters, faults, notes)
    trace_chains(layout, masters, int(settings.get("scan_chains", 0)), faults)
    for line in notes:
        print(line)
    for fault in faults:
        print("FAULT", fault)
    print(f"FAIL {len(faults)} faults" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
