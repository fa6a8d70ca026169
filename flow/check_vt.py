#!/usr/bin/env python3
"""Count the cells of a routed level by threshold flavour and hold SLVT to its share."""
import argparse
import os
import re
import sys

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(\w+)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = (("FILLER", "fill"), ("DECAP", "decap"), ("TAPCELL", "tap"))
NETLIST_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class ParseError(Exception):
    pass


def def_masters(path):
    """Master of every component of a DEF."""
    declared = None
    body = []
    inside = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not inside:
            if words[:1] == ["COMPONENTS"]:
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    raise ParseError(f"{path}:{number}: unparsed line: {line.strip()}")
                declared = int(words[1])
                inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        body.append(line)
    else:
        raise ParseError(f"{path}: no COMPONENTS section" if declared is None else f"{path}: no END COMPONENTS")
    masters = []
    for statement in " ".join(body).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{path}: unparsed component: {' '.join(words)[:80]}")
        masters.append(words[2])
    if len(masters) != declared:
        raise ParseError(f"{path}: {len(masters)} components, {declared} declared")
    return masters


def netlist_masters(path):
    """Master of every instance of a structural netlist, one statement at a time."""
    masters = []
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] == "endmodule":
            words = words[1:]
        if not words or words[0] in NETLIST_WORDS:
            continue
        match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", " ".join(words))
        if not match:
            raise ParseError(f"{path}: unparsed statement: {' '.join(words)[:80]}")
        masters.append(match.group(1))
    return masters


def classify(masters):
    counted = {flavour: 0 for flavour in FLAVOURS}
    left_out = {}
    for master in masters:
        match = KIT_CELL.match(master)
        if not match:
            left_out[f"macro {master}"] = left_out.get(f"macro {master}", 0) + 1
            continue
        base, flavour = match.groups()
        if flavour not in FLAVOURS:
            raise ParseError(f"cell {master} has no known threshold flavour")
        kind = next((kind for prefix, kind in PHYSICAL if base.startswith(prefix)), None)
        if kind:
            left_out[kind] = left_out.get(kind, 0) + 1
        else:
            counted[flavour] += 1
    return counted, left_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="final DEF or netlist (.v) of one level")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()
    try:
        if not os.path.isfile(arguments.layout):
            raise ParseError(f"missing {arguments.layout}")
        reader = netlist_masters if arguments.layout.endswith(".v") else def_masters
        counted, left_out = classify(reader(arguments.layout))
    except ParseError as error:
        print(f"FAIL {error}")
        return 1
    total = sum(counted.values())
    print(arguments.layout)
    print("left out: " + (", ".join(f"{kind} {count}" for kind, count in sorted(left_out.items())) or "nothing"))
    for flavour, name in FLAVOURS.items():
        share = 100.0 * counted[flavour] / total if total else 0.0
        print(f"{name:5} _{flavour:3} {counted[flavour]:8} {share:6.1f}%")
    if total == 0:
        print("FAIL no standard cells counted")
        return 1
    share = 100.0 * counted["SL"] / total
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict} SLVT {share:.1f}% of {total} cells, limit {arguments.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
