#!/usr/bin/env python3
"""Hand-off netlist and parasitics against the checks that passed on the layout.

usage: check_netlist_spef.py NETLIST DEF SPEF... --proved FILE --simulated FOLDER --lef LEF...

The netlist must have the content of the one that equivalence proved (FILE
holds its SHA-256, written only when the proof passed) and of the one that the
four-state netlist simulation passed. Every net of the DEF must have a D_NET
in each SPEF. A net with one connection and no wire has nothing to extract and
is accepted only as an unused input port or an unloaded output of a cell that
is neither a clock gate nor a buffer whose inputs are all on clock nets, with
pin directions from the LEF. Any other such net fails, as does a clock net.
Seen to fail on a netlist written from the clock-tree DEF, on a SPEF with one
D_NET taken out, on one without the D_NET of a routed clock net that has a
single load, and on DEF and SPEF copies with an added clock buffer, clock gate
or AND2 whose output or input is alone on its net.
"""

import argparse
import hashlib
import os
import re
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def def_layout(path):
    """Nets of the DEF with their connections, use and wiring, the master of each
    instance and the direction of each pin."""
    masters = {}
    pins = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "PINS", "NETS"):
                section = word
                continue
            if word == "END":
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement).replace("\\", "")
            statement = []
            if not text.startswith("- "):
                raise SystemExit(f"check_netlist_spef: FAIL cannot read this {section} statement of {path}: {text[:80]}")
            fields = text.split()
            if section == "COMPONENTS":
                masters[fields[1]] = fields[2]
            elif section == "PINS":
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                pins[fields[1]] = direction.group(1) if direction else None
            else:
                head = text.split(" + ")[0].rstrip(" ;")
                connections = re.findall(r"\( (\S+) (\S+) \)", head)
                if head.count("(") != len(connections):
                    raise SystemExit(f"check_netlist_spef: FAIL cannot read the connections of net {fields[1]}")
                nets[fields[1]] = {
                    "connections": connections,
                    "clock": "+ USE CLOCK" in text,
                    "wired": bool(re.search(r"\+ (ROUTED|FIXED|COVER) ", text)),
                }
    return masters, pins, nets


def lef_pins(paths):
    """Direction of every pin of every macro in the LEF files."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    macros[macro] = {}
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin:
                    macros[macro][pin] = fields[1]
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = pin = None
    return macros


def bare_kind(net, masters, pins, cells, inputs_of):
    """Kind of a net with one connection and no wire, and whether it is accepted."""
    instance, pin = net["connections"][0]
    if net["clock"]:
        return "clock net", False
    if instance == "PIN":
        if pins.get(pin) == "INPUT":
            return "unused input port", True
        return f"port {pins.get(pin)} without a driver", False
    master = masters.get(instance)
    direction = cells.get(master, {}).get(pin)
    if direction is None:
        return f"pin {master} {pin} not in the LEF", False
    if direction != "OUTPUT":
        return "input without a driver", False
    if re.match(r"ICG", master):
        return "clock gate output", False
    signal_inputs = inputs_of.get(instance, [])
    if signal_inputs and all(clock for clock in signal_inputs):
        return "clock buffer output", False
    return "unloaded output of a non-clock cell", True


def spef_nets(path):
    names = {}
    nets = {}
    design = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                nets[names.get(name, name).replace("\\", "")] = float(total)
            elif line.startswith("*") and line[1:2].isdigit():
                index, name = line.split()[:2]
                names[index] = name
    return design, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("spef", nargs="+")
    parser.add_argument("--proved", required=True)
    parser.add_argument("--simulated", required=True)
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files of the kit's cells and macros")
    args = parser.parse_args()
    faults = []

    # netlist
    handed = digest(args.netlist)
    proved = open(args.proved).read().split()[0] if os.path.exists(args.proved) else None
    if proved != handed:
        faults.append(f"{args.netlist} is not the netlist that equivalence proved ({args.proved}: {proved})")
    simulated = os.path.join(args.simulated, "netlist.v")
    log = os.path.join(args.simulated, "run.log")
    if not os.path.exists(simulated) or digest(simulated) != handed:
        faults.append(f"{args.netlist} is not the netlist of the four-state simulation ({simulated})")
    elif not os.path.exists(log) or not re.search(r"^XPROP PASS", open(log).read(), re.MULTILINE):
        faults.append(f"the four-state simulation of {simulated} did not pass ({log})")
    print(f"check_netlist_spef: netlist sha256 {handed[:16]}, proved {str(proved)[:16]}")

    # nets with one connection and no wire
    masters, pins, nets = def_layout(args.def_file)
    if not nets:
        faults.append(f"{args.def_file} has no NETS")
    missing_lef = [path for path in args.lef if not os.path.isfile(path)]
    if missing_lef or not args.lef:
        faults.append(f"LEF files missing: {missing_lef or 'none given'}")
    cells = lef_pins([path for path in args.lef if os.path.isfile(path)])
    bare = {name: net for name, net in nets.items() if len(net["connections"]) == 1 and not net["wired"]}
    inputs_of = {}
    watched = {net["connections"][0][0] for net in bare.values()}
    for net in nets.values():
        for instance, pin in net["connections"]:
            if instance in watched and cells.get(masters.get(instance), {}).get(pin) == "INPUT":
                inputs_of.setdefault(instance, []).append(net["clock"])
    kinds = {}
    accepted = set()
    for name, net in sorted(bare.items()):
        kind, good = bare_kind(net, masters, pins, cells, inputs_of)
        kinds.setdefault((kind, good), []).append(name)
        if good:
            accepted.add(name)
    for kind in ("unused input port", "unloaded output of a non-clock cell"):
        kinds.setdefault((kind, True), [])
    for (kind, good), names in sorted(kinds.items(), key=lambda item: (not item[0][1], item[0][0])):
        buses = {}
        for name in names:
            bus = name.split("[")[0]
            buses[bus] = buses.get(bus, 0) + 1
        listing = ", ".join(f"{bus} {count}" for bus, count in buses.items())
        verdict = "accepted" if good else "FAIL"
        print(f"check_netlist_spef: {verdict} {len(names)} nets with one connection and no wire, {kind}"
              f"{' (' + listing + ')' if listing else ''}")
        if not good:
            faults.append(f"{len(names)} nets with one connection and no wire, {kind}, such as {names[:3]}")

    # parasitics
    for spef in args.spef:
        design, annotated = spef_nets(spef)
        missing = sorted(set(nets) - set(annotated) - set(bare))
        unextracted = sorted(accepted - set(annotated))
        empty = sum(1 for net in set(nets) & set(annotated) if annotated[net] <= 0)
        print(f"check_netlist_spef: {spef}: {len(annotated)} nets for the DEF's {len(nets)}, "
              f"{len(missing)} missing, {empty} without capacitance")
        if unextracted:
            print(f"check_netlist_spef: {spef}: no D_NET for {len(unextracted)} of the {len(accepted)} accepted nets "
                  f"with one connection and no wire, which hold nothing to extract")
        if design != "bellatrix_iq":
            faults.append(f"{spef} is of design {design}")
        if missing:
            faults.append(f"{spef} lacks {len(missing)} nets, such as {missing[:3]}")

    for fault in faults:
        print(f"check_netlist_spef: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_netlist_spef: PASS")


if __name__ == "__main__":
    main()
