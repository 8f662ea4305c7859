#!/usr/bin/env python3
"""Print one list of the project's files for make: rtl, bench, models or runs."""

import json
import os
import sys
import tomllib
from pathlib import Path

# An ECO names its own design file and configuration.
DESIGN = Path(os.environ.get("BIQ_DESIGN") or "design.json")
CONFIG = Path(os.environ.get("BIQ_CONFIG") or "signoff/bellatrix_iq.toml")


def main(kind):
    design = json.loads(DESIGN.read_text())
    bench = design.get("bench") or {}
    if kind == "rtl":
        items = design["files"]
    elif kind == "bench":
        items = bench.get("files") or []
    elif kind == "bench-top":
        items = [bench["top"]]
    elif kind == "models":
        config = tomllib.loads(CONFIG.read_text())
        items = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    elif kind == "runs":
        # one run a line, as the plusargs stand in design.json
        print("\n".join(bench.get("plusargs") or []))
        return 0
    else:
        print(f"design_files.py: unknown list {kind}", file=sys.stderr)
        return 2
    print(" ".join(items))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else ""))
