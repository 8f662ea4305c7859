#!/usr/bin/env python3
"""Scan chains of the layout: structure from the trace, then a shift simulation.

Reads FOLDER/chains.tsv, flops.tsv and netlist.v from scripts/scan_trace.tcl.
Every chain must end on its own scan output, hold at most 500 flops of one
clock, and shift in the simulation by exactly its traced length. Spare flops
(spare_*) are counted apart, and every other scan flop must be on a chain.
The slot checkpoint bits are counted apart among the plain flops. The netlist
runs in Verilator with cell models that Yosys builds from the kit's Liberty.

Seen to fail on a corrupted copy of the trace (one length changed by one in
build/scan/chains.tsv), where the simulated shift no longer matched, and on
one in which a spare flop was counted as an ordinary scan flop (flops.tsv),
which then lay on no chain.
"""

import argparse
import csv
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

CHAINS = 32
LONGEST = 500
CHECKPOINT_BITS = 4 * 256
SLOT_CHECKPOINT = re.compile(r"u_bank_pair\.slot_checkpoint\\?\[\d+\\?\]")
RESET_STAGE = re.compile(r"reset_sync\.stage[12]\b")
VTS = ("L", "R", "SL")
LIB_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
GROUPS = ("SEQ_{vt}_SS_nldm_220123.lib", "INVBUF_{vt}_SS_nldm_220122.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
          "AO_{vt}_SS_nldm_211120.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz")

# Yosys leaves the integrated clock gates out, so they get this model.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def structure(folder, chains_expected, errors):
    with open(folder / "chains.tsv") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    counts = dict(line.rstrip("\n").split("\t", 1) for line in open(folder / "flops.tsv"))
    if len(rows) != chains_expected:
        errors.append(f"{len(rows)} chains, not {chains_expected}")
    for row in rows:
        chain, length = row["chain"], int(row["length"])
        clocks = [clock for clock in row["clocks"].split(",") if clock]
        if row["end"] != f"scan_out[{chain}]":
            errors.append(f"chain {chain} ends at {row['end']}, not scan_out[{chain}]")
        if not 0 < length <= LONGEST:
            errors.append(f"chain {chain} holds {length} flops, outside 1 to {LONGEST}")
        if len(clocks) != 1 or clocks[0] not in ("core_clk", "axi_clk"):
            errors.append(f"chain {chain} mixes or loses its clocks: {row['clocks'] or 'none'}")
        print(f"chain {chain:>2}: {length:>4} flops, clock {row['clocks'] or '-'}, inverted {row['inverted']}")
    if int(counts["chained_flops"]) != int(counts["scan_flops"]):
        errors.append(f"{int(counts['scan_flops']) - int(counts['chained_flops'])} scan flops are on no chain")
    # The bank pairs' slot checkpoint bits are plain flops on purpose: the
    # core_clk chains have no room for them. They are counted apart, and every
    # other plain flop must be a reset synchronizer stage.
    names = [name for name in counts.get("plain_flop_names", "").split(",") if name]
    checkpoint_bits = [name for name in names if SLOT_CHECKPOINT.search(name)]
    others = [name for name in names if not SLOT_CHECKPOINT.search(name) and not RESET_STAGE.search(name)]
    if len(checkpoint_bits) != CHECKPOINT_BITS:
        errors.append(f"{len(checkpoint_bits)} slot checkpoint bits, not {CHECKPOINT_BITS}")
    if others:
        errors.append(f"{len(others)} plain flops are neither reset stages nor slot checkpoint bits, such as {others[0]}")
    print(f"scan flops {counts['scan_flops']}, on chains {counts['chained_flops']}, spare flops {counts['spare_flops']},"
          f" slot checkpoint bits {len(checkpoint_bits)},"
          f" other plain flops {len(names) - len(checkpoint_bits)}"
          f" ({','.join(name for name in names if name not in checkpoint_bits)[:200]})")
    return rows


def cell_models(folder, netlist_text):
    """Verilog of every kit cell that the netlist uses, built from the slow Liberty."""
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    libraries = folder / "lib"
    libraries.mkdir(exist_ok=True)
    names = []
    for vt in VTS:
        for group in GROUPS:
            source = platform / f"asap7sc7p5t_{group.format(vt=LIB_NAMES[vt])}"
            target = libraries / source.name.removesuffix(".gz")
            if not target.exists():
                opener = gzip.open if source.suffix == ".gz" else open
                with opener(source, "rb") as data, open(target, "wb") as out:
                    shutil.copyfileobj(data, out)
            names.append(str(target))
    script = "".join(f"read_liberty -ignore_miss_func {name}\n" for name in names) + f"write_verilog -noattr {folder}/cells.v\n"
    (folder / "cells.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-s", str(folder / "cells.ys")], capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"yosys could not read the Liberty files: {result.stderr[-500:]}")
    gates = sorted(set(re.findall(r"\b(ICGx\w+_ASAP7_75t_\w+)\s", netlist_text)))
    (folder / "clock_gates.v").write_text("".join(CLOCK_GATE.format(name=name) for name in gates))
    return [folder / "cells.v", folder / "clock_gates.v"]


def simulate(folder, models, chains_expected, threads):
    obj = folder / "obj"
    bench = Path("tests/scan/scan_shift_tb.sv")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
               "-Mdir", str(obj), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-TIMESCALEMOD",
               f"-GCHAINS={chains_expected}", f"-GLONGEST={2 * LONGEST}",
               *map(str, models), str(folder / "netlist.v"), str(bench)]
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise RuntimeError(f"the shift bench does not build, see {folder / 'build.log'}")
    result = subprocess.run([str(obj / "Vscan_shift_tb")], capture_output=True, text=True, timeout=1800)
    (folder / "shift.log").write_text(result.stdout + result.stderr)
    if "SHIFT DONE" not in result.stdout:
        raise RuntimeError(f"the shift simulation did not finish, see {folder / 'shift.log'}")
    return {int(chain): (int(shift), int(inverted))
            for chain, shift, inverted in re.findall(r"^CHAIN (\d+) SHIFT (-?\d+) INVERTED (\d)", result.stdout, re.M)}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", type=Path, help="folder of the trace, such as build/scan")
    parser.add_argument("--chains", type=int, default=CHAINS, help="chains expected")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", 4)))
    parser.add_argument("--config", default="signoff/bellatrix_iq.toml", help="sign-off configuration that names the macro models")
    args = parser.parse_args()
    errors = []

    try:
        rows = structure(args.folder, args.chains, errors)
        # the macro models read a package that the bench lists under macros/
        config = tomllib.loads(Path(args.config).read_text())
        bench = json.loads(Path("design.json").read_text())["bench"]["files"]
        models = [Path(name) for name in bench if name.startswith("macros/")]
        models += [Path(model) for macro in config.get("macro", []) for model in macro.get("model", [])]
        missing = [str(model) for model in models if not model.is_file()]
        if missing:
            raise RuntimeError(f"macro models missing: {', '.join(missing)}")
        netlist_text = (args.folder / "netlist.v").read_text()
        shifts = simulate(args.folder, cell_models(args.folder, netlist_text) + models, args.chains, args.threads)
    except (OSError, KeyError, ValueError, RuntimeError, subprocess.SubprocessError) as error:
        print(f"check-scan: FAIL, the check could not run: {error}")
        return 1

    for row in rows:
        chain = int(row["chain"])
        traced = (int(row["length"]), int(row["inverted"]))
        simulated = shifts.get(chain, (-1, 0))
        if simulated != traced:
            errors.append(f"chain {chain}: traced {traced[0]} flops (inverted {traced[1]}), "
                          f"simulated shift {simulated[0]} (inverted {simulated[1]})")
    for line in errors:
        print(f"check-scan: {line}")
    print(f"check-scan: {'FAIL' if errors else 'PASS'}, {len(rows)} chains, longest "
          f"{max((int(row['length']) for row in rows), default=0)} flops")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
