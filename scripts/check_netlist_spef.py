#!/usr/bin/env python3
"""Hand-off netlist and parasitics against the checks that passed on the layout.

usage: check_netlist_spef.py NETLIST DEF SPEF... --proved FILE --simulated FOLDER

The netlist must have the content of the one that equivalence proved (FILE
holds its SHA-256, written only when the proof passed) and of the one that the
four-state netlist simulation passed. Every net of the DEF must have a D_NET
in each SPEF, except a net with one connection and no wire (a driver without
a load), which has nothing to extract and is listed instead. Seen to fail on a
netlist written from the clock-tree DEF, on a SPEF with one D_NET taken out,
and on one without the D_NET of a routed clock net that has a single load.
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


def def_nets(path):
    """Nets of the DEF, each with its number of connections and whether it has wires."""
    connection = re.compile(r"\( \S+ \S+ \)")
    nets = {}
    name = None
    listing = False
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1].replace("\\", "")
                nets[name] = {"connections": 0, "wired": False}
                listing = True
            if listing:
                text = line.rstrip()
                head = re.split(r" \+ |;", text)[0]
                nets[name]["connections"] += len(connection.findall(head))
                listing = head == text
            if name is not None and re.search(r"\+ (ROUTED|FIXED|COVER) ", line):
                nets[name]["wired"] = True
    return nets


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

    # parasitics
    nets = def_nets(args.def_file)
    if not nets:
        faults.append(f"{args.def_file} has no NETS")
    bare = {name for name, net in nets.items() if net["connections"] == 1 and not net["wired"]}
    for spef in args.spef:
        design, annotated = spef_nets(spef)
        missing = sorted(set(nets) - set(annotated) - bare)
        unextracted = sorted(bare - set(annotated))
        empty = sum(1 for net in set(nets) & set(annotated) if annotated[net] <= 0)
        print(f"check_netlist_spef: {spef}: {len(annotated)} nets for the DEF's {len(nets)}, "
              f"{len(missing)} missing, {empty} without capacitance")
        if unextracted:
            print(f"check_netlist_spef: {spef}: no D_NET for {len(unextracted)} of the DEF's {len(bare)} nets with one "
                  f"connection and no wire, which hold nothing to extract: {', '.join(unextracted[:6])}")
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
