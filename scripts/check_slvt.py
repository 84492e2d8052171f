#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter

# Taps, fill and decaps carry no logic and are always RVT in this flow. They
# are left out so that the share does not fall as the fill step adds cells.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM)$")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s")
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")


def masters(path):
    with open(path) as handle:
        if path.endswith(".def"):
            inside = False
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    return
                elif inside:
                    match = DEF_COMPONENT.match(line)
                    if match:
                        yield match.group(1)
        else:
            for line in handle:
                match = VERILOG_INSTANCE.match(line)
                if match:
                    yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=28.0, help="largest share in percent")
    args = parser.parse_args()

    flavours = Counter()
    physical = 0
    for master in masters(args.design):
        match = CELL.match(master)
        if not match:
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavours[match.group(1)] += 1

    cells = sum(flavours.values())
    if cells == 0:
        print(f"slvt: FAIL no standard cells found in {args.design}")
        return 1
    share = 100.0 * flavours["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt: {verdict} {flavours['SL']} of {cells} standard cells are SLVT ({share:.1f}%, limit {args.limit:g}%);"
          f" RVT {flavours['R']}, LVT {flavours['L']}, {physical} tap, fill and decap cells left out")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
