#!/usr/bin/env python3
"""The block's LEF abstract against its routed DEF and the pin order files.

usage: check_abstract.py LEF DEF PINDIR

Pins: the same signal pins as the DEF, each with its one shape, layer and
direction, on the edge and at the offset that the pin order files give.
Obstructions: M1 to M7 over the whole block, M8 exactly the block's own M8
straps, nothing on M9. Supply pins: VDD and VSS on M9 alone, equal to the
DEF's. Seen to fail on the abstract as the router writes it (M8 and M9 blocked
over the whole block), and on a copy with one pin moved by one track.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from pin_order import edge_of, read_pins  # noqa: E402

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
EDGES = ("north", "south", "east", "west")


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "shapes": [], "direction": None, "use": None}
                pins[words[1]] = pin
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "END" and pin is not None and words[1:] == [pin["name"]]:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                if in_obs:
                    obstructions.setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
    if size is None or not pins:
        raise SystemExit(f"check_abstract: {path} has no SIZE or no PIN")
    return size, pins, obstructions


def read_def_supply(path):
    """Supply pin shapes and M8 strap rectangles of the DEF, in DEF units."""
    supply = {}
    straps = set()
    pin = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS"):
                section = "pins"
            elif line.startswith("SPECIALNETS"):
                section = "specialnets"
            elif line.startswith("END SPECIALNETS"):
                break
            elif line.startswith("END PINS") or line.startswith("NETS"):
                section = None
            elif section == "pins":
                words = line.split()
                if words[:1] == ["-"]:
                    pin = words[1] if "SPECIAL" in words else None
                    if pin:
                        supply[pin] = {"shapes": [], "origin": None}
                elif pin and "LAYER" in words:
                    at = words.index("LAYER")
                    numbers = [int(n) for n in re.findall(r"-?\d+", " ".join(words[at + 2:]))]
                    supply[pin]["shapes"].append((words[at + 1], numbers[:4]))
                elif pin and ("FIXED" in words or "PLACED" in words):
                    at = words.index("FIXED" if "FIXED" in words else "PLACED")
                    supply[pin]["origin"] = [int(words[at + 2]), int(words[at + 3])]
            elif section == "specialnets":
                match = re.search(r"(?:ROUTED|NEW) M8 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)\s*$", line)
                if match:
                    width = int(match.group(1))
                    x0, y0 = int(match.group(2)), int(match.group(3))
                    x1 = x0 if match.group(4) == "*" else int(match.group(4))
                    y1 = y0 if match.group(5) == "*" else int(match.group(5))
                    if y0 == y1:
                        straps.add((min(x0, x1), y0 - width // 2, max(x0, x1), y0 + width // 2))
                    else:
                        straps.add((x0 - width // 2, min(y0, y1), x0 + width // 2, max(y0, y1)))
    placed = {}
    for name, pin in supply.items():
        x, y = pin["origin"]
        placed[name] = sorted((layer, (x0 + x, y0 + y, x1 + x, y1 + y)) for layer, (x0, y0, x1, y1) in pin["shapes"])
    return placed, straps


def def_directions(path):
    directions = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("END PINS"):
                break
            match = re.match(r"\s*- (\S+) .*\+ DIRECTION (\w+)", line)
            if match:
                directions[match.group(1)] = match.group(2)
    return directions


def read_pin_files(folder):
    rows = {}
    for edge in EDGES:
        path = os.path.join(folder, f"{edge}.txt")
        with open(path) as handle:
            lines = [line.split() for line in handle if not line.startswith("#")]
        if not lines or lines[0] != ["pin", "layer", "offset_um"]:
            raise SystemExit(f"check_abstract: {path} has no header row")
        for name, layer, offset in lines[1:]:
            rows[name] = (edge, layer, round(float(offset) * 1000))
    return rows


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    lef_path, def_path, pin_folder = sys.argv[1:]
    size, lef_pins, obstructions = read_lef(lef_path)
    die, units, def_pins = read_pins(def_path)
    def_supply, def_straps = read_def_supply(def_path)
    order = read_pin_files(pin_folder)
    directions = def_directions(def_path)
    if units != 1000:
        raise SystemExit(f"check_abstract: the DEF has {units} units a micron, not 1000")
    faults = []

    # outline
    if (round(size[0] * 1000), round(size[1] * 1000)) != (die[2] - die[0], die[3] - die[1]) or die[:2] != [0, 0]:
        faults.append(f"SIZE {size} is not the DEF's die {die}")

    # signal pins
    lef_signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(lef_signals) ^ set(def_pins)):
        faults.append(f"pin {name} is in {'the LEF' if name in lef_signals else 'the DEF'} alone")
    for name in sorted(set(order) ^ set(def_pins)):
        faults.append(f"pin {name} is in {'the pin order files' if name in order else 'the DEF'} alone")
    sides = {edge: 0 for edge in EDGES}
    for name in sorted(set(lef_signals) & set(def_pins)):
        shapes = lef_signals[name]["shapes"]
        layer, x, y, x0, y0, x1, y1 = def_pins[name]
        if len(shapes) != 1:
            faults.append(f"pin {name} has {len(shapes)} shapes in the LEF")
            continue
        lef_layer, box = shapes[0]
        if lef_layer != layer or box != (x0, y0, x1, y1):
            faults.append(f"pin {name}: LEF {lef_layer} {box}, DEF {layer} {(x0, y0, x1, y1)}")
        if lef_signals[name]["direction"] != directions.get(name):
            faults.append(f"pin {name} is {lef_signals[name]['direction']} in the LEF, {directions.get(name)} in the DEF")
        if lef_layer not in SIGNAL_LAYERS:
            faults.append(f"pin {name} is on {lef_layer}, outside M1 to M7")
        edge = edge_of(die, (lef_layer, 0, 0) + box)
        if edge is None:
            faults.append(f"pin {name} does not touch exactly one edge in the LEF")
            continue
        sides[edge] += 1
        offset = (box[0] + box[2]) // 2 if edge in ("north", "south") else (box[1] + box[3]) // 2
        if name in order and order[name] != (edge, lef_layer, offset):
            faults.append(f"pin {name}: LEF {edge} {lef_layer} {offset / 1000:.3f}, pin order file {order[name]}")

    # obstructions
    whole = (0, 0, die[2], die[3])
    for layer in SIGNAL_LAYERS:
        if whole not in obstructions.get(layer, []):
            faults.append(f"{layer} is not blocked over the whole block")
    lef_straps = set(obstructions.get("M8", []))
    if not def_straps or lef_straps != def_straps:
        faults.append(f"M8 obstructions ({len(lef_straps)}) are not the DEF's M8 straps ({len(def_straps)})")
    for layer in obstructions:
        if re.fullmatch(r"M\d+", layer) and int(layer[1:]) > 8:
            faults.append(f"{layer} is blocked")

    # supply pins
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(net)
        if pin is None or pin["use"] != use:
            faults.append(f"{net} is not a {use} pin")
            continue
        lef_shapes = sorted(pin["shapes"])
        if {layer for layer, _ in lef_shapes} != {"M9"}:
            faults.append(f"{net} has shapes off M9")
        if lef_shapes != [(layer, tuple(box)) for layer, box in def_supply.get(net, [])]:
            faults.append(f"{net}: the LEF's {len(lef_shapes)} shapes are not the DEF's {len(def_supply.get(net, []))}")

    print(f"check_abstract: {len(lef_signals)} signal pins, "
          + ", ".join(f"{edge} {count}" for edge, count in sides.items())
          + f"; obstructions on {', '.join(sorted(obstructions))}; M8 straps {len(lef_straps)}; "
          + f"VDD {len(lef_pins.get('VDD', {}).get('shapes', []))} and VSS {len(lef_pins.get('VSS', {}).get('shapes', []))} M9 shapes")
    for fault in faults[:30]:
        print(f"check_abstract: FAIL {fault}")
    if faults:
        print(f"check_abstract: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("check_abstract: PASS")


if __name__ == "__main__":
    main()
