#!/usr/bin/env python3
"""Register map of bellatrix_iq: C header and testbench package from one source.

usage: register_map.py MAP.toml [--header FILE.h] [--package FILE.sv] [--interface DOC.rst]

--interface holds the map to the register table of the interface document:
every register by name, address, access and reset, and every field that the
table gives by bits and access, and by name and value where the table gives
them. Fields that the table only describes are listed as skipped. Exits 1 on a
difference or on a table it cannot read. Seen to fail on a copy of the map with
CONTROL.DEFER_DISABLE moved to bit 2, and on copies of the document with the
ID code changed and with MBIST_CONTROL bit 2 renamed.
"""

import argparse
import os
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
            if field.get("access", register["access"]) not in ("RO", "RW", "WO"):
                raise SystemExit(f"register_map: {register['name']}.{field['name']} has an unknown access")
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


def table_columns(border):
    return [(match.start(), match.end()) for match in re.finditer(r"=+", border)]


def interface_rows(path):
    """Register table of the interface document: name -> address, type, reset, bits text."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    heading = [number for number, line in enumerate(lines) if re.match(r"^Address\s+Register\s+Type\s+Reset\s+Bits\s*$", line)]
    if len(heading) != 1:
        raise SystemExit(f"register_map: {path} has {len(heading)} register tables, not one")
    columns = table_columns(lines[heading[0] - 1])
    rows = []
    for line in lines[heading[0] + 2:]:
        if re.match(r"^=+(\s+=+)*\s*$", line):
            break
        if not line.strip():
            raise SystemExit(f"register_map: blank line inside the register table of {path}")
        cells = [line[begin:end if number < len(columns) - 1 else None].strip()
                 for number, (begin, end) in enumerate(columns)]
        if cells[0]:
            rows.append(cells)
        elif rows and not any(cells[:4]):
            rows[-1][4] += " " + cells[4]
        else:
            raise SystemExit(f"register_map: cannot read this line of the register table: {line.strip()}")

    table = {}
    for address, name, access, reset, bits in rows:
        if not (re.fullmatch(r"0x[0-9A-Fa-f]+", address) and re.fullmatch(r"[A-Z_]+", name)
                and access in ("RO", "RW", "WO") and re.fullmatch(r"0x[0-9A-Fa-f]+|0|see text", reset)):
            raise SystemExit(f"register_map: cannot read the register table row of {name or address}")
        table[name] = {"address": int(address, 16), "access": access,
                       "reset": None if reset == "see text" else int(reset, 16), "bits": bits}
    return table


def document_constants(path):
    """Values that the document gives for this build, as in ``ENTRIES`` is ..., 16 in this build."""
    constants = {}
    for name, value in re.findall(r"``(\w+)`` is [^.]*?\b(\d+) in this build", open(path).read()):
        if constants.setdefault(name, int(value)) != int(value):
            raise SystemExit(f"register_map: FAIL {path} gives {name} two values")
    return constants


def document_fields(bits, access):
    """Fields in a Bits cell: bits, access, and a name or value where the cell gives one."""
    fields = []
    for sentence in re.split(r"\.\s+", bits):
        words = sentence.split()
        verb = words[0].lower() if words else ""
        mode = {"write": "WO", "writes": "WO", "read": "RO", "reads": "RO"}.get(verb, access)
        marks = list(re.finditer(r"\[(\d+)(?::(\d+))?\]", sentence))
        for number, mark in enumerate(marks):
            end = marks[number + 1].start() if number + 1 < len(marks) else len(sentence)
            label = sentence[mark.end():end].split(",")[0].strip()
            high = int(mark.group(1))
            low = int(mark.group(2)) if mark.group(2) else high
            field = {"bits": (high, low), "access": mode, "label": label, "name": None, "value": None}
            if re.fullmatch(r"``\w+``", label):
                field["name"] = label.strip("`")
                field["value"] = label
            elif re.fullmatch(r"[a-z][a-z0-9_]*", label):
                field["name"] = label
            elif re.fullmatch(r"0x[0-9A-Fa-f]+|\d+", label):
                field["value"] = int(label, 0)
            fields.append(field)
    return fields


def compare(spec, path):
    """Faults, and the counts and skips of the field comparison."""
    rows = interface_rows(path)
    constants = document_constants(path)
    faults = []
    tally = {"fields": 0, "names": 0, "resets": 0}
    skips = []
    whole = []
    for register in spec["register"]:
        name = register["name"]
        expected = (register["address"], register["access"], register.get("reset"))
        row = rows.pop(name, None)
        if row is None:
            faults.append(f"{name} is not in the table of {path}")
            continue
        found = (row["address"], row["access"], row["reset"])
        if found != expected:
            faults.append(f"{name}: the table has {found}, the map {expected}")

        # fields
        mapped = [dict(field, access=field.get("access", register["access"])) for field in register.get("fields", [])]
        described = document_fields(row["bits"], row["access"])
        if not described:
            if re.search(r"\bbit [a-z]\b", row["bits"]):
                skips.append(f"{name}: all bits, given as \"{row['bits']}\" rather than as fields")
            elif mapped:
                faults.append(f"{name}: the map has fields {[field['name'] for field in mapped]}, the table none")
            else:
                whole.append(name)
            continue
        for field in described:
            high, low = field["bits"]
            place = f"{name}[{high}:{low}]" if high != low else f"{name}[{high}]"
            candidates = [entry for entry in mapped if tuple(entry["bits"]) == field["bits"]]
            match = next((entry for entry in candidates if entry["access"] == field["access"]), None)
            if match is None:
                if candidates:
                    faults.append(f"{place}: the table has access {field['access']}, the map "
                                  f"{', '.join(entry['name'] + ' ' + entry['access'] for entry in candidates)}")
                else:
                    faults.append(f"{place} ({field['label']}) is in the table but no field of the map has these bits")
                continue
            mapped.remove(match)
            tally["fields"] += 1
            if field["name"] is None:
                skips.append(f"{place} {match['name']}: name not given, the table says \"{field['label']}\"")
            elif field["name"].upper() != match["name"]:
                faults.append(f"{place}: the table names it {field['name']}, the map {match['name']}")
            else:
                tally["names"] += 1
            if field["value"] is None:
                continue
            value = constants.get(field["value"].strip("`")) if isinstance(field["value"], str) else field["value"]
            if value is None:
                skips.append(f"{place} {match['name']}: value {field['value']} is not defined in the document")
            elif register.get("reset") is None:
                faults.append(f"{place}: the table gives the value {value:#x}, the map no reset")
            elif (register["reset"] >> low) & ((1 << (high - low + 1)) - 1) != value:
                faults.append(f"{place}: the table gives the value {value:#x}, the map's reset "
                              f"{(register['reset'] >> low) & ((1 << (high - low + 1)) - 1):#x}")
            else:
                tally["resets"] += 1
        faults += [f"{name}.{field['name']} ({field['bits']}, {field['access']}) is in the map but not in the table"
                   for field in mapped]
    faults += [f"{name} is in the table of {path} but not in the map" for name in rows]
    return faults, tally, skips, whole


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
        if not os.path.isfile(args.interface):
            raise SystemExit(f"register_map: FAIL {args.interface} is missing")
        faults, tally, skips, whole = compare(spec, args.interface)
        for fault in faults:
            print(f"register_map: FAIL {fault}")
        if faults:
            sys.exit(1)
        fields = sum(len(register.get("fields", [])) for register in spec["register"])
        print(f"register_map: {len(spec['register'])} registers agree with {args.interface} "
              f"by name, address, access and reset")
        print(f"register_map: {tally['fields']} of the map's {fields} fields agree by bits and access, "
              f"{tally['names']} by name, {tally['resets']} by reset value")
        print(f"register_map: {len(whole)} registers without fields in the table or the map: {', '.join(whole)}")
        print(f"register_map: {len(skips)} skipped, not given in a form to compare:")
        for skip in skips:
            print(f"register_map:   {skip}")

if __name__ == "__main__":
    main()
