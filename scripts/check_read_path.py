#!/usr/bin/env python3
# ============================================================================
# check_read_path.py: headroom of the bank read and slot capture paths
# ============================================================================

import argparse
import re
import sys

GROUPS = ("read", "capture", "gate")
ECO_GROUPS = ("read", "capture", "gate", "compare")

# The compare lands on the bank read and the slot gate enables; the grant
# cycle's capture decision is reported only. On the ECO database the compare
# is in the layout and its own paths are held as well, while the capture
# decision's grant paths are left to sign-off's setup check.
BOUND = ("read", "gate")
ECO_BOUND = ("read", "gate", "compare")


def read_report(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(\w+)\s+(\w+)\s+(\d+)\s+(-?[\d.]+|none)\s+(\S+)", line)
            if match and match.group(1) in ECO_GROUPS:
                name, corner, endpoints, wns, endpoint = match.groups()
                groups[name] = (corner, int(endpoints), None if wns == "none" else float(wns), endpoint)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--headroom", type=float, required=True, help="ps")
    parser.add_argument("--eco", action="store_true",
                        help="the ECO database, with the age compare in the layout")
    args = parser.parse_args()
    names = ECO_GROUPS if args.eco else GROUPS
    bound = ECO_BOUND if args.eco else BOUND
    design = "ECO database, " if args.eco else ""

    try:
        groups = read_report(args.report)
    except OSError as error:
        sys.exit(f"check_read_path: {error}")
    faults = []
    print(f"{'group':8} {'endpoints':>9} {'wns':>8} {'margin':>8}  worst endpoint")
    for name in names:
        if name not in groups:
            faults.append(f"{name}: no line in {args.report}")
            continue
        corner, endpoints, wns, endpoint = groups[name]
        if endpoints == 0 or wns is None:
            print(f"{name:8} {endpoints:9d} {'none':>8} {'':>8}  -")
            faults.append(f"{name}: no timed path ({endpoints} endpoints)")
            continue
        margin = wns - args.headroom
        print(f"{name:8} {endpoints:9d} {wns:8.1f} {margin:8.1f}  {endpoint}")
        if name not in bound:
            continue
        if margin < 0:
            faults.append(f"{name}: slack {wns:.1f} ps at {corner}, {-margin:.1f} ps short of "
                          f"the headroom of {args.headroom:g} ps")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_read_path: {design}headroom {args.headroom:g} ps, {len(faults)} faults: "
          f"{'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
