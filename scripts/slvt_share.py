#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py : share of SLVT cells in a netlist or DEF
# ==============================================================================
"""Count standard cells by threshold flavour and fail above the SLVT limit.

Reads a Verilog netlist or a DEF. Macros and physical-only cells (taps,
fillers, decaps) are not counted.
"""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def netlist_masters(path):
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                yield match.group(1)


def def_masters(path):
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or layout (.def)")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    reader = def_masters if args.design.endswith(".def") else netlist_masters
    flavours = Counter()
    for master in reader(args.design):
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += 1

    total = sum(flavours.values())
    if total == 0:
        print(f"slvt share: no standard cells found in {args.design}")
        return 1

    share = 100.0 * flavours["SL"] / total
    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for flavour in ("L", "R", "SL", "SRAM"):
        if flavours[flavour]:
            print(f"{flavour:<8} {flavours[flavour]:>8} {100.0 * flavours[flavour] / total:>6.1f}%")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt share: {share:.1f}% of {total} cells, limit {args.limit:.0f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
