#!/usr/bin/env python3
"""Hold design.json to the sources: every RTL, bench and model file listed, in dependency order.

A bad input that this was seen to fail on: a copy of the project under build/
with one rtl/*.sv file dropped from design.json, and a second copy with the
package moved after its first user (run with --root on each copy).
"""

import argparse
import json
import re
import sys
from pathlib import Path

KEYWORDS = {
    "module", "if", "else", "for", "foreach", "while", "case", "assign", "always", "always_ff", "always_comb",
    "always_latch", "initial", "begin", "end", "return", "function", "task", "logic", "wire", "reg", "input",
    "output", "inout", "localparam", "parameter", "typedef", "generate", "genvar", "assert", "property",
    "import", "int", "integer", "bit", "byte", "struct", "enum", "package", "interface", "class", "new",
}


def code_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r'"(?:\\.|[^"\\\n])*"', '""', text)


def defined(code):
    return set(re.findall(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", code, re.M))


def used(code, known):
    """Packages and modules of the design that this file refers to."""
    packages = set(re.findall(r"\b(\w+)\s*::", code))
    cells = set(re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*(?:\[[^\]]*\]\s*)?\()", code, re.M)) - KEYWORDS
    return (packages | cells) & known


def check_order(label, files, root, errors):
    """Each file comes after every file whose package or module it uses."""
    owner = {}
    codes = {}
    for name in files:
        path = root / name
        if not path.is_file():
            errors.append(f"{label}: {name} is listed but does not exist")
            continue
        codes[name] = code_of(path.read_text(errors="replace"))
        for unit in defined(codes[name]):
            if unit in owner:
                errors.append(f"{label}: {unit} is defined in both {owner[unit]} and {name}")
            owner[unit] = name
    position = {name: index for index, name in enumerate(files)}
    for name, code in codes.items():
        for unit in sorted(used(code, set(owner)) - defined(code)):
            if position[owner[unit]] > position[name]:
                errors.append(f"{label}: {name} uses {unit}, which {owner[unit]} defines later in the list")
    return owner


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--root", default=".", help="project folder (default: the current one)")
    args = parser.parse_args()
    root = Path(args.root)
    errors = []

    try:
        design = json.loads((root / "design.json").read_text())
    except (OSError, ValueError) as error:
        print(f"check-design: FAIL, design.json can't be read ({error})")
        return 1

    # RTL
    files = design.get("files") or []
    on_disk = sorted(str(path.relative_to(root)) for path in (root / "rtl").glob("*.sv"))
    for name in on_disk:
        if name not in files:
            errors.append(f"files: {name} is missing from design.json")
    if len(set(files)) != len(files):
        errors.append("files: a file is listed twice")
    owner = check_order("files", files, root, errors)
    top = design.get("top")
    if top not in owner:
        errors.append(f"files: no listed file defines the top module {top}")

    # bench and reference model
    bench = design.get("bench") or {}
    bench_files = bench.get("files") or []
    for folder in ("tb", "model"):
        for path in sorted((root / folder).glob("*.sv")):
            name = str(path.relative_to(root))
            if name not in bench_files:
                errors.append(f"bench: {name} is missing from the bench's files")
    for name in sim_files(design):
        if not (root / name).is_file():
            errors.append(f"{name} is named in design.json but does not exist")
    bench_owner = check_order("bench", bench_files, root, errors)
    if bench.get("top") not in bench_owner:
        errors.append(f"bench: no bench file defines its top {bench.get('top')}")

    for line in errors:
        print(f"check-design: {line}")
    if any(line.startswith("files:") for line in errors):
        print("check-design: an order of rtl/ that would pass:")
        print(json.dumps(dependency_order(root, on_disk), indent=2))
    print(f"check-design: {'FAIL' if errors else 'PASS'}, {len(files)} RTL files and {len(bench_files)} bench files listed")
    return 1 if errors else 0


def dependency_order(root, names):
    """The files with every package and module ahead of its users."""
    codes = {name: code_of((root / name).read_text(errors="replace")) for name in names}
    owner = {unit: name for name, code in codes.items() for unit in defined(code)}
    needs = {name: {owner[unit] for unit in used(code, set(owner)) - defined(code)} for name, code in codes.items()}
    order = []
    while len(order) < len(names):
        ready = [name for name in names if name not in order and needs[name] <= set(order)]
        if not ready:
            return order + [name for name in names if name not in order]
        # packages first, then by name
        ready.sort(key=lambda name: (not re.search(r"^\s*package\b", codes[name], re.M), name))
        order.append(ready[0])
    return order


def sim_files(design):
    flow = design.get("flow") or {}
    named = [design.get("spec"), design.get("model"), flow.get("config"), flow.get("sdc")]
    flat = [item for name in named for item in (name if isinstance(name, list) else [name])]
    return [name for name in flat if isinstance(name, str)]


if __name__ == "__main__":
    sys.exit(main())
