#!/usr/bin/env python3
"""Picture of a placed level with its spare-cell islands marked.

Memories and slices are drawn grey, the design's cells blue and every spare island red, as a
square marker large enough to see at the picture's size. Reads the DEF and the LEF sizes only.
"""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?:SOURCE|WEIGHT)\s+\S+\s+)*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
SIZE = re.compile(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")


def sizes(lefs):
    found = {}
    for lef in lefs:
        with open(lef) as file:
            for match in MACRO.finditer(file.read()):
                size = SIZE.search(match.group(2))
                if size:
                    found[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--marker", type=float, default=4.0, help="side of an island's marker in um")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    with open(args.def_file) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    masters = sizes(args.lef)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "block", "cell", "spare"], 1)}
    top.shapes(layers["die"]).insert(kdb.DBox(die[0], die[1], die[2], die[3]))

    islands = {}
    missing = set()
    for name, master, x, y, orient in COMPONENT.findall(text):
        if master not in masters:
            missing.add(master)
            continue
        width, height = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        island = re.match(r"spare_(\d+)_", name)
        if island:
            islands.setdefault(island.group(1), []).append((left, bottom))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        kind = "cell" if re.search(r"_ASAP7_75t_(R|L|SL)$", master) else "block"
        top.shapes(layers[kind]).insert(kdb.DBox(left, bottom, left + width, bottom + height))
    if missing:
        sys.exit(f"spares picture: no LEF size for {sorted(missing)}")
    if not islands:
        sys.exit("spares picture: the DEF holds no spare cells")

    half = args.marker / 2
    for places in islands.values():
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        top.shapes(layers["spare"]).insert(kdb.DBox(x - half, y - half, x + half, y + half))

    view = klay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
    colors = {"die": 0x000000, "block": 0xb0b0b0, "cell": 0x5080d0, "spare": 0xe02020}
    for number, name in enumerate(["die", "block", "cell", "spare"], 1):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 1 if name == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0])) + 20
    view.save_image(args.png, args.width, height)
    print(f"islands {len(islands)}")


if __name__ == "__main__":
    main()
