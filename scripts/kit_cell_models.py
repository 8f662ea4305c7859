#!/usr/bin/env python3
"""Write the kit's four-state cell models for every threshold flavour.

usage: kit_cell_models.py OUT.v

The platform ships behavioural models of its RVT cells only. The output holds
the user-defined primitives once and each cell module three times, named for
RVT (_R), LVT (_L) and SLVT (_SL), since the flavours share their function.
It is written under build/ at run time and never committed.
"""

import os
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")


def main(target):
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        print(f"kit_cell_models: no cell models in {folder}")
        return 1
    primitives, modules = {}, []
    for source in sources:
        text = re.sub(r"^\s*`(celldefine|endcelldefine|timescale.*)$", "", source.read_text(errors="replace"), flags=re.M)
        # each file repeats the primitives it uses
        for primitive in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(re.match(r"primitive\s+(\w+)", primitive)[1], primitive)
        modules += re.findall(r"^module\b.*?^endmodule\b", text, re.S | re.M)
    out = ["`timescale 1ns/1ps", *primitives.values()]
    for flavour in FLAVOURS:
        out += [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module) for module in modules]
    Path(target).write_text("\n\n".join(out) + "\n")
    print(f"kit_cell_models: {len(primitives)} primitives, {len(modules)} cells in {len(FLAVOURS)} flavours")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
