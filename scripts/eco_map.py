#!/usr/bin/env python3
"""Find the nets of a routed netlist that carry given logic functions.

Each target is a Python expression over register states and ports, written
in eco/*.targets. The netlist's logic is simulated on random register states
and inputs, and every net whose value equals a target, or its complement,
is listed with its driver and place.
"""

import argparse
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Per cell: output pin -> function, and the sequential flag."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        direction = None
        with open_text(path) as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"outputs": {}, "inputs": [], "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                if re.match(r"\s*(ff|latch|ff_bank)\s*\(", line):
                    cell["sequential"] = True
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin and direction == "output":
                    cell["outputs"][pin] = match.group(1)
    return cells


def to_python(function):
    """Liberty boolean expression to a Python expression on ints."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "ZERO", expression)
    return expression.strip()


def read_netlist(path):
    """Instances as (cell, name, {pin: net}), and the port names."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    ports = []
    for match in re.finditer(r"\b(input|output)\s+(\[\d+:\d+\]\s+)?([\w\\\[\]\.$]+)\s*;", text):
        ports.append((match.group(1), match.group(2), match.group(3)))
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        instances.append((cell, name.strip(), pins))
    return instances, ports


def read_places(path):
    places = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(4)) / 1000.0, int(match.group(5)) / 1000.0)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    random.seed(args.seed)
    cells = read_liberty(args.liberty)
    instances, ports = read_netlist(args.netlist)
    places = read_places(args.def_path)

    value = {}
    state = {}
    driver = {}
    combinational = []
    unknown = set()
    for cell, name, pins in instances:
        library = cells.get(cell)
        if library is None:
            unknown.add(cell)
            continue
        if library["sequential"] or not library["outputs"]:
            stored = random.getrandbits(WIDTH)
            state[name] = stored
            for pin, function in library["outputs"].items():
                if pin in pins:
                    value[pins[pin]] = stored if function.strip() == "IQ" else (~stored & MASK)
                    driver[pins[pin]] = (name, cell)
            continue
        combinational.append((cell, name, pins))
        for pin in library["outputs"]:
            if pin in pins:
                driver[pins[pin]] = (name, cell)
    # macros: every output pin free
    for cell in unknown:
        if not cell.startswith("fake"):
            sys.exit(f"eco_map: no Liberty function for cell {cell}")
    for cell, name, pins in instances:
        if cell in unknown:
            for pin, net in pins.items():
                if net not in value and net not in driver:
                    pass
    for direction, bus, port in ports:
        if direction != "input":
            continue
        if bus:
            high, low = [int(x) for x in re.findall(r"\d+", bus)]
            for bit in range(min(high, low), max(high, low) + 1):
                value[f"{port}[{bit}]"] = random.getrandbits(WIDTH)
        else:
            value[port] = random.getrandbits(WIDTH)

    # Rare functions (an address decode, say) read 0 on random states, so the
    # targets file may list scenarios: each holds some registers and ports at
    # given values in its own share of the patterns.
    setup = {}
    exec(open(args.targets).read().split("# targets", 1)[0], setup)
    scenarios = setup.get("scenarios", [])
    for index, scenario in enumerate(scenarios):
        share = 0
        for bit in range(WIDTH):
            if bit % (len(scenarios) + 1) == index + 1:
                share |= 1 << bit
        for pattern, level in scenario.items():
            names = [name for name in state if re.fullmatch(pattern, name.replace("\\", ""))]
            names += [name for name in value if name not in driver and re.fullmatch(pattern, name)]
            if not names:
                sys.exit(f"eco_map: scenario pattern {pattern} matches nothing")
            for name in names:
                table = state if name in state else value
                table[name] = (table[name] | share) if level else (table[name] & ~share & MASK)
                if name in state:
                    library = cells[next(cell for cell, instance, pins in instances if instance == name)]
                    pins = next(pins for cell, instance, pins in instances if instance == name)
                    for pin, function in library["outputs"].items():
                        if pin in pins:
                            value[pins[pin]] = state[name] if function.strip() == "IQ" else (~state[name] & MASK)

    # settle the logic in order of its inputs
    compiled = {}
    pending = combinational
    rounds = 0
    while pending:
        rounds += 1
        left = []
        for cell, name, pins in pending:
            library = cells[cell]
            inputs = {}
            ready = True
            for pin in library["inputs"]:
                net = pins.get(pin)
                if net is None:
                    continue
                if net not in value:
                    if net in driver:
                        ready = False
                        break
                    value[net] = random.getrandbits(WIDTH)   # macro output or undriven
                inputs[pin] = value[net]
            if not ready:
                left.append((cell, name, pins))
                continue
            for pin, function in library["outputs"].items():
                if pin not in pins:
                    continue
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = compile(to_python(function), cell, "eval")
                value[pins[pin]] = eval(compiled[key], {"MASK": MASK, "ZERO": 0}, inputs) & MASK
        if len(left) == len(pending):
            sys.exit(f"eco_map: {len(left)} cells form a loop or read undriven nets")
        pending = left

    # targets
    def reg(pattern):
        hits = [name for name in state if re.fullmatch(pattern, name.replace("\\", ""))]
        if len(hits) != 1:
            sys.exit(f"eco_map: register pattern {pattern} matches {len(hits)} registers")
        return state[hits[0]]

    def net(name):
        if name not in value:
            sys.exit(f"eco_map: no net {name}")
        return value[name]

    def pin_net(instance, pin):
        for cell, name, pins in instances:
            if re.fullmatch(instance, name.replace("\\", "")) and pin in pins:
                return value[pins[pin]]
        sys.exit(f"eco_map: no pin {instance}/{pin}")

    def port(name):
        return net(name)

    def bits_equal(registers, constant):
        result = MASK
        for bit, bits in enumerate(registers):
            result &= bits if (constant >> bit) & 1 else (~bits & MASK)
        return result

    namespace = {"reg": reg, "net": net, "port": port, "pin_net": pin_net, "bits_equal": bits_equal,
                 "MASK": MASK, "ZERO": 0, "n": lambda bits: ~bits & MASK}
    exec(open(args.targets).read(), namespace)
    targets = [(label, bits & MASK) for label, bits in namespace["targets"].items()]

    print(f"eco_map: {len(instances)} instances, {len(value)} nets, {rounds} rounds, {WIDTH} random patterns")
    index = {}
    for name, bits in value.items():
        index.setdefault(bits, []).append(name)
    status = 0
    for label, bits in targets:
        found = [(name, "true") for name in index.get(bits, [])]
        found += [(name, "complement") for name in index.get(~bits & MASK, [])]
        print(f"target {label}: {len(found)} nets, 1 in {bin(bits).count('1')} of {WIDTH} patterns")
        if not found:
            status = 1
        for name, polarity in found:
            owner, cell = driver.get(name, ("port", ""))
            x, y = places.get(owner.replace("\\", ""), (float("nan"), float("nan")))
            print(f"  {polarity:10s} {name:30s} {owner} {cell} ({x:.1f}, {y:.1f})")
    sys.exit(status)


if __name__ == "__main__":
    main()
