#!/usr/bin/env python3
"""Rename instances in a copy of a flat gate-level netlist.

usage: rename_instances.py NETLIST OUT MAP

MAP has one 'OLD NEW' pair a line ('#' starts a comment). The equivalence
check pairs registers by name, so an ECO that puts RTL registers into spare
flops names them as the resynthesized RTL does, in the copy that the check
reads; the layout keeps its names. Each OLD must name exactly one instance,
and NEW none, or nothing is written.
"""

import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def main(source, target, mapping):
    pairs = []
    for line in open(mapping):
        line = line.split("#", 1)[0].strip()
        if line:
            old, new = line.split()
            pairs.append((old, new))
    if not pairs:
        print(f"rename_instances: {mapping} holds no pair")
        return 1
    text = open(source).read()
    for old, new in pairs:
        pattern = re.compile(r"(^\s*\w+\s+)" + re.escape(escaped(old)).replace("\\ ", r"\s") + r"(?=\s*\()", re.M)
        taken = re.compile(r"^\s*\w+\s+" + re.escape(escaped(new)).replace("\\ ", r"\s") + r"\s*\(", re.M)
        if taken.search(text):
            print(f"rename_instances: {new} already names an instance of {source}")
            return 1
        text, count = pattern.subn(lambda match: match.group(1) + escaped(new), text)
        if count != 1:
            print(f"rename_instances: {old} names {count} instances of {source}, not 1")
            return 1
        print(f"rename_instances: {old} -> {new}")
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
