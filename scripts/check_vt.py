#!/usr/bin/env python3
"""SLVT share of the layout's logic cells, against the specification's 35%.

usage: check_vt.py LAYOUT.def

Taps, fill and decap are not counted. Seen to fail on a copy of a placed DEF
in which every cell was renamed to its SLVT twin (_ASAP7_75t_SL).
"""

import re
import sys
from collections import Counter

LIMIT_PCT = 35.0


def main(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"check-vt: FAIL, no layout to read ({error})")
        return 1
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print(f"check-vt: FAIL, {path} has no COMPONENTS section")
        return 1
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section[1], re.M)
    flavours = Counter()
    for master in masters:
        found = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
        if found and not re.match(r"(TAPCELL|FILLER|DECAP)", master):
            flavours[found[1]] += 1
    cells = sum(flavours.values())
    if cells == 0:
        print(f"check-vt: FAIL, {path} holds no standard cells")
        return 1
    share = 100.0 * flavours["SL"] / cells
    print(f"check-vt: {cells} cells: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}, SRAM {flavours['SRAM']}")
    passed = share <= LIMIT_PCT
    print(f"check-vt: {'PASS' if passed else 'FAIL'}, SLVT {share:.1f}% of cells (at most {LIMIT_PCT:.0f}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
