#!/usr/bin/env python3
"""Timing model against the flat block, port by port.

usage: check_timing_model.py wrapper NETLIST TOP.v
       check_timing_model.py compare FLAT.tsv MODEL.tsv LABEL [--tolerance PS]

wrapper writes a chip top that holds one instance of the block. compare reads
the port slacks that scripts/port_slack.tcl wrote for the flat block and for
the model in that top, and fails when a port is timed in one and not in the
other, or when its setup or hold slack differs by more than the tolerance.
Seen to fail on a model written before the timer had read the extraction back
(452 ps off at scan_out[25]), and on the slow model timed as the fast one,
which is what several corners in one session give (hold 296 ps optimistic).
"""

import argparse
import csv
import re
import sys

# Clock ports carry the block's worst internal path, which a model holds as a
# minimum period. The reset bound ignores clock latency, and a model arc
# always counts it, so the model reads the reset pins better by the latency
# of their synchronizer.
NOT_COMPARED = {
    "core_clk": "clock",
    "axi_clk": "clock",
    "core_rst_n": "reset bound without clock latency",
    "axi_rst_n": "reset bound without clock latency",
}


def wrapper(netlist, out):
    ports = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif ports and re.match(r"\s*(wire|assign|\S+_ASAP7)", line):
                break
    if not ports:
        raise SystemExit(f"check_timing_model: no ports in {netlist}")
    with open(out, "w") as top:
        top.write(f"module bellatrix_iq_top ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            top.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        top.write("  bellatrix_iq u_block (")
        top.write(", ".join(f".{name}({name})" for _, _, name in ports))
        top.write(");\nendmodule\n")


def read(path):
    with open(path) as handle:
        rows = {row["port"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        raise SystemExit(f"check_timing_model: {path} lists no port")
    return rows


def slack(text):
    return None if text in ("INF", "-INF", "") else float(text)


def compare(flat_path, model_path, label, tolerance):
    flat = read(flat_path)
    model = read(model_path)
    faults = []
    if set(flat) != set(model):
        faults.append(f"ports differ: {sorted(set(flat) ^ set(model))[:10]}")

    worst = {}
    compared = 0
    for port in sorted(set(flat) & set(model)):
        if port in NOT_COMPARED:
            continue
        for side in ("setup", "hold"):
            a = slack(flat[port][side])
            b = slack(model[port][side])
            if (a is None) != (b is None):
                faults.append(f"{port} {side}: flat {flat[port][side]}, model {model[port][side]}")
                continue
            if a is None:
                continue
            compared += 1
            difference = b - a
            if abs(difference) > tolerance:
                faults.append(f"{port} {side}: flat {a:.2f}, model {b:.2f} ps")
            if side not in worst or abs(difference) > abs(worst[side][0]):
                worst[side] = (difference, port, a, b)

    print(f"{label}: {compared} port slacks compared, tolerance {tolerance} ps")
    for side, (difference, port, a, b) in sorted(worst.items()):
        print(f"{label}: worst {side} difference {difference:+.2f} ps at {port} (flat {a:.2f}, model {b:.2f})")
    for port, reason in NOT_COMPARED.items():
        if port in flat:
            print(f"{label}: not compared {port} ({reason}): flat setup {flat[port]['setup']}, "
                  f"model setup {model.get(port, {}).get('setup')}")
    for fault in faults[:20]:
        print(f"{label}: FAIL {fault}")
    if len(faults) > 20:
        print(f"{label}: FAIL and {len(faults) - 20} more")
    return not faults and compared > 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make_top = commands.add_parser("wrapper")
    make_top.add_argument("netlist")
    make_top.add_argument("out")
    check = commands.add_parser("compare")
    check.add_argument("flat")
    check.add_argument("model")
    check.add_argument("label")
    check.add_argument("--tolerance", type=float, default=2.0)
    args = parser.parse_args()

    if args.command == "wrapper":
        wrapper(args.netlist, args.out)
    elif not compare(args.flat, args.model, args.label, args.tolerance):
        sys.exit(1)


if __name__ == "__main__":
    main()
