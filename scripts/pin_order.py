#!/usr/bin/env python3
"""Pin order of each edge of the routed block, from its DEF.

usage: pin_order.py DEF OUTDIR
"""

import re
import sys

NEIGHBOURS = {
    "north": "rename",
    "south": "register read and execution",
    "east": "the retire unit",
    "west": "the chip's control bus, test access, clocks and resets",
}


def read_pins(path):
    """Die box and signal pins ({name: (layer, x, y)}, in DEF units) of a DEF."""
    die = None
    units = None
    pins = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("PINS"):
                current = {}
            elif line.startswith("END PINS"):
                break
            elif current is not None:
                words = line.split()
                if words[:1] == ["-"]:
                    current = {"name": words[1], "special": "SPECIAL" in words, "layers": []}
                    pins[words[1]] = current
                if "LAYER" in words:
                    at = words.index("LAYER")
                    box = [int(n) for n in re.findall(r"-?\d+", " ".join(words[at + 2:]))]
                    current["layers"].append((words[at + 1], box))
                for keyword in ("PLACED", "FIXED"):
                    if keyword in words:
                        at = words.index(keyword)
                        current["origin"] = (int(words[at + 2]), int(words[at + 3]))
                        current["orient"] = words[at + 5]
    if die is None or units is None:
        raise SystemExit(f"pin_order: {path} has no DIEAREA or UNITS")
    if not pins:
        raise SystemExit(f"pin_order: {path} has no PINS section")

    signals = {}
    for name, pin in pins.items():
        if pin["special"]:
            continue
        if len(pin["layers"]) != 1 or "origin" not in pin or pin["orient"] != "N":
            raise SystemExit(f"pin_order: pin {name} is not one shape placed unturned")
        layer, (x0, y0, x1, y1) = pin["layers"][0]
        x, y = pin["origin"]
        signals[name] = (layer, (x0 + x1) / 2 + x, (y0 + y1) / 2 + y, x0 + x, y0 + y, x1 + x, y1 + y)
    return die, units, signals


def edge_of(die, shape):
    """Edge that the pin's shape touches."""
    _, _, _, x0, y0, x1, y1 = shape
    touching = [edge for edge, hit in (("west", x0 == die[0]), ("east", x1 == die[2]),
                                       ("south", y0 == die[1]), ("north", y1 == die[3])) if hit]
    return touching[0] if len(touching) == 1 else None


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    die, units, signals = read_pins(sys.argv[1])

    rows = {edge: [] for edge in NEIGHBOURS}
    for name, shape in signals.items():
        edge = edge_of(die, shape)
        if edge is None:
            raise SystemExit(f"pin_order: pin {name} does not touch exactly one edge")
        layer, x, y = shape[:3]
        offset = x - die[0] if edge in ("north", "south") else y - die[1]
        rows[edge].append((offset, layer, name))

    for edge, neighbour in NEIGHBOURS.items():
        along = "west to east" if edge in ("north", "south") else "south to north"
        with open(f"{sys.argv[2]}/{edge}.txt", "w") as out:
            out.write(f"# Pin order of the {edge} edge of bellatrix_iq, facing {neighbour}\n")
            out.write("# Generated from the routed DEF by scripts/pin_order.py (make pins). Do not edit.\n")
            out.write(f"# {len(rows[edge])} pins, {along}. Offset: centre of the pin from the\n")
            out.write("# south-west corner of the block along this edge, in microns.\n")
            out.write(f"{'pin':<24} {'layer':<6} offset_um\n")
            for offset, layer, name in sorted(rows[edge], key=lambda row: (row[0], row[1], row[2])):
                out.write(f"{name:<24} {layer:<6} {offset / units:.3f}\n")


if __name__ == "__main__":
    main()
