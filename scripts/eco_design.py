#!/usr/bin/env python3
"""Write the design file of an ECO from design.json.

The RTL, bench and model files point at the ECO's patched copies, and the
ECO's own bench runs are added to the frozen design's.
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
    added = [line.strip() for line in Path(args.runs).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    if not added:
        raise SystemExit(f"eco_design: {args.runs} lists no runs")
    for run in added:
        if run in bench["plusargs"]:
            raise SystemExit(f"eco_design: run {run} is already in design.json")
    bench["plusargs"] = bench["plusargs"] + added
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
