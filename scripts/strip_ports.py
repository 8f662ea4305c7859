#!/usr/bin/env python3
"""Turn output ports of a flat gate-level netlist into internal wires.

usage: strip_ports.py NETLIST OUT PORT...

The equivalence check compares the functional ports only, so the scan outputs
come off a copy of the netlist. Each named port must be an output of the top
module, or the copy is not written (seen to fail on a port name that the
netlist does not have).
"""

import re
import sys


def main(source, target, ports):
    text = open(source).read()
    header = re.search(r"\bmodule\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        print(f"strip_ports: no module header in {source}")
        return 1
    names = [name.strip() for name in header[2].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        print(f"strip_ports: {', '.join(missing)} not among the ports of {source}")
        return 1
    kept = ", ".join(name for name in names if name not in ports)
    body = text[header.end():]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if not count:
            print(f"strip_ports: no output declaration of {port} in {source}")
            return 1
    with open(target, "w") as out:
        out.write(text[:header.start()] + f"module {header[1].strip()} ({kept});" + body)
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
