#!/usr/bin/env python3
"""Write the design file of an ECO from design.json.

The RTL, bench and model files point at the ECO's patched copies, and the
ECO's own bench runs are added to the frozen design's or take the place of
one of them.
"""

import argparse
import json
from pathlib import Path

PATCHED = ("rtl/", "tb/", "model/")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True, help="folder of the patched copies")
    parser.add_argument("--runs", required=True, help="file with the ECO's added runs, one plusargs line each")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path("design.json").read_text())

    def moved(path):
        return f"{args.src}/{path}" if path.startswith(PATCHED) else path

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    design["model"] = moved(design["model"])
    # A line 'OLD -> NEW' puts the ECO's run NEW in place of the frozen
    # design's run OLD; any other line adds a run.
    lines = [line.strip() for line in Path(args.runs).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    if not lines:
        raise SystemExit(f"eco_design: {args.runs} lists no runs")
    runs = list(bench["plusargs"])
    for line in lines:
        if "->" in line:
            old, new = [part.strip() for part in line.split("->", 1)]
            if old not in runs:
                raise SystemExit(f"eco_design: run {old} is not in design.json")
            runs[runs.index(old)] = new
        elif line in runs:
            raise SystemExit(f"eco_design: run {line} is already in design.json")
        else:
            runs.append(line)
    bench["plusargs"] = runs
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
