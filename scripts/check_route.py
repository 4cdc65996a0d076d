#!/usr/bin/env python3
# ============================================================================
# check_route.py: router violations and slack of the routed design
# ============================================================================
"""Fail on router violations or negative slack that signoff/pending does
not list (rows route_drc, route_setup and route_hold)."""

import argparse
import re
import sys


def pending_rows(path):
    rows = set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    rows.add(words[0])
    except FileNotFoundError:
        pass
    return rows


def router_violations(path):
    count = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r"Number of violations = (\d+)", line)
            if match:
                count = int(match.group(1))
    if count is None:
        sys.exit(f"check_route: no violation count in {path}")
    return count


def slacks(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(setup|hold)\s+\S+\s+wns\s+(-?[\d.]+) ps\s+tns\s+(-?[\d.]+) ps", line)
            if match:
                found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    for kind in ("setup", "hold"):
        if kind not in found:
            sys.exit(f"check_route: no {kind} line in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    listed = pending_rows(args.pending)
    faults = []

    count = router_violations(args.drc)
    print(f"router violations {count}")
    if count and "route_drc" not in listed:
        faults.append(f"{count} router violations")

    for kind, (wns, tns) in slacks(args.timing).items():
        print(f"{kind} wns {wns} ps tns {tns} ps")
        if wns < 0 and f"route_{kind}" not in listed:
            faults.append(f"{kind} slack {wns} ps")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_route: {len(faults)} faults: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
