#!/usr/bin/env python3
"""Register map of bellatrix_iq: C header and testbench package from one source.

usage: register_map.py MAP.toml [--header FILE.h] [--package FILE.sv] [--interface DOC.rst]

--interface compares the register table of the interface document with the map
and exits 1 on any difference. Seen to fail on a copy of the map with
^MBIST_CYCLES moved
"""

import argparse
import re
import sys
import tomllib


def load(path):
    with open(path, "rb") as handle:
        spec = tomllib.load(handle)
    seen = set()
    for register in spec["register"]:
        if register["address"] in seen:
            raise SystemExit(f"register_map: address {register['address']:#x} is used twice")
        seen.add(register["address"])
        if register["address"] % 4 or register["address"] >= 1 << spec["address_bits"]:
            raise SystemExit(f"register_map: {register['name']} has an address that is not a word in the map")
        for field in register.get("fields", []):
            high, low = field["bits"]
            if not spec["data_bits"] > high >= low >= 0:
                raise SystemExit(f"register_map: {register['name']}.{field['name']} has bits out of range")
    return spec


def macro_count(spec):
    return max(index["first"] + sum((count - 1) * step for _, count, step in index["steps"]) + 1
               for index in spec["macro_index"])


def header(spec, source):
    prefix = spec["prefix"]
    guard = f"{spec['block'].upper()}_REGS_H"
    lines = [
        f"/* Register map of {spec['block']}, byte offsets from the block's AXI4-Lite base.",
        f"   Generated from {source} by scripts/register_map.py (make registers). Do not edit. */",
        f"#ifndef {guard}",
        f"#define {guard}",
        "",
    ]
    for register in spec["register"]:
        name = f"{prefix}_{register['name']}"
        lines.append(f"#define {name}_OFFSET 0x{register['address']:03X}u")
        if "reset" in register:
            lines.append(f"#define {name}_RESET 0x{register['reset']:08X}u")
        for field in register.get("fields", []):
            high, low = field["bits"]
            mask = ((1 << (high - low + 1)) - 1) << low
            lines.append(f"#define {name}_{field['name']}_SHIFT {low}u")
            lines.append(f"#define {name}_{field['name']}_MASK 0x{mask:08X}u")
        lines.append("")

    lines.append(f"#define {prefix}_MBIST_MACROS {macro_count(spec)}u")
    lines.append(f"#define {prefix}_MBIST_SESSION_CYCLES {spec['mbist_session_cycles']}u")
    for index in spec["macro_index"]:
        arguments = ", ".join(step[0].lower() for step in index["steps"])
        terms = " + ".join([f"{index['first']}u"] + [f"{step}u * ({name.lower()})" for name, _, step in index["steps"]])
        lines.append(f"#define {prefix}_MBIST_{index['name']}_BIT({arguments}) ({terms})")
    lines += ["", f"#endif /* {guard} */", ""]
    return "\n".join(lines)


def package(spec, source):
    width = spec["address_bits"]
    data = spec["data_bits"]
    lines = [
        f"// Register map of {spec['block']} for the testbench",
        f"// Generated from {source} by scripts/register_map.py (make registers). Do not edit.",
        "package biq_reg_map_pkg;",
    ]
    for register in spec["register"]:
        name = register["name"]
        lines.append(f"  localparam logic [{width - 1}:0] {name}_ADDRESS = {width}'h{register['address']:03X};")
        if "reset" in register:
            lines.append(f"  localparam logic [{data - 1}:0] {name}_RESET = {data}'h{register['reset']:08X};")
        for field in register.get("fields", []):
            high, low = field["bits"]
            lines.append(f"  localparam int {name}_{field['name']}_LSB = {low};")
            lines.append(f"  localparam int {name}_{field['name']}_WIDTH = {high - low + 1};")
    lines.append(f"  localparam int MBIST_MACROS = {macro_count(spec)};")
    lines.append(f"  localparam int MBIST_SESSION_CYCLES = {spec['mbist_session_cycles']};")
    lines += ["endpackage", ""]
    return "\n".join(lines)


def interface_rows(path):
    """(address, name, type, reset) of each row of the register table."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(0x[0-9A-Fa-f]+)\s+([A-Z_]+)\s+(RO|RW|WO)\s+(0x[0-9A-Fa-f]+|0|see text)\s", line)
            if match:
                address, name, access, reset = match.groups()
                rows[name] = (int(address, 16), access, None if reset == "see text" else int(reset, 16))
    return rows


def compare(spec, path):
    rows = interface_rows(path)
    faults = []
    for register in spec["register"]:
        expected = (register["address"], register["access"], register.get("reset"))
        found = rows.pop(register["name"], None)
        if found is None:
            faults.append(f"{register['name']} is not in the table of {path}")
        elif found != expected:
            faults.append(f"{register['name']}: the table has {found}, the map {expected}")
    faults += [f"{name} is in the table of {path} but not in the map" for name in rows]
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("map")
    parser.add_argument("--header")
    parser.add_argument("--package")
    parser.add_argument("--interface")
    args = parser.parse_args()

    spec = load(args.map)
    if args.header:
        with open(args.header, "w") as out:
            out.write(header(spec, args.map))
    if args.package:
        with open(args.package, "w") as out:
            out.write(package(spec, args.map))
    if args.interface:
        faults = compare(spec, args.interface)
        for fault in faults:
            print(f"register_map: {fault}")
        if faults:
            sys.exit(1)
        print(f"register_map: {len(spec['register'])} registers agree with {args.interface}")


if __name__ == "__main__":
    main()
