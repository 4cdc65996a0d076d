#!/usr/bin/env python3
# ============================================================================
# compare_def.py: pins, macros and grid of two DEF files
# ============================================================================
"""Fail when the outline, any pin, any macro or any shape of the supply nets
differs between a reference DEF and a changed one."""

import argparse
import re
import sys


def read_sections(path, macros):
    """Outline, pins, macro placements and supply shapes of one DEF."""
    outline = None
    pins = {}
    placed = {}
    shapes = {}
    section = None
    pin_name = None
    pin_text = []
    net_name = None
    macro_pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*);\s*$")

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue

            # Section boundaries
            if words[0] == "DIEAREA":
                outline = " ".join(words[1:])
                continue
            if words[0] in ("PINS", "COMPONENTS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS" and pin_name:
                    pins[pin_name] = " ".join(pin_text)
                section = None
                continue

            # Pins, every line of each
            if section == "PINS":
                if words[0] == "-":
                    if pin_name:
                        pins[pin_name] = " ".join(pin_text)
                    pin_name = words[1]
                    pin_text = []
                pin_text.append(" ".join(words))

            # Macro placements
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in macros:
                match = macro_pattern.match(line)
                if not match:
                    raise ValueError(f"{path}: unparsed component line: {line.strip()}")
                placed[match.group(1)] = (match.group(2), " ".join(match.group(3).split()))

            # Supply shapes, one entry a wire segment or via
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net_name = words[1]
                    shapes.setdefault(net_name, set())
                    continue
                if words[0] in ("+", "NEW") and len(words) > 1 and words[1] in ("ROUTED", "FIXED", "COVER"):
                    words = words[2:]
                elif words[0] == "NEW":
                    words = words[1:]
                elif words[0] == "+":
                    continue
                if words and net_name:
                    shapes[net_name].add(" ".join(words).rstrip(" ;"))

    if outline is None or not pins or not shapes:
        raise ValueError(f"{path}: outline, pins or supply nets missing")
    return outline, pins, placed, shapes


def compare(name, reference, changed, limit):
    faults = []
    for key in sorted(set(reference) | set(changed)):
        if key not in changed:
            faults.append(f"{name} {key}: missing")
        elif key not in reference:
            faults.append(f"{name} {key}: added")
        elif reference[key] != changed[key]:
            faults.append(f"{name} {key}: moved")
    for fault in faults[:limit]:
        print(fault)
    if len(faults) > limit:
        print(f"{name}: {len(faults) - limit} more")
    return len(faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF of the closed design")
    parser.add_argument("changed", help="DEF after the change")
    parser.add_argument("--macro", action="append", default=[], help="macro master name")
    parser.add_argument("--limit", type=int, default=20, help="differences printed a kind")
    args = parser.parse_args()

    macros = set(args.macro) or {"fakeram_256x64"}
    try:
        reference = read_sections(args.reference, macros)
        changed = read_sections(args.changed, macros)
    except (OSError, ValueError) as error:
        print(f"compare_def: {error}")
        return 1

    faults = 0
    if reference[0] != changed[0]:
        print(f"outline: {reference[0]} against {changed[0]}")
        faults += 1
    faults += compare("pin", reference[1], changed[1], args.limit)
    faults += compare("macro", reference[2], changed[2], args.limit)
    if not reference[2]:
        print("macro: none found in the reference")
        faults += 1

    reference_shapes = {(net, shape): True for net, group in reference[3].items() for shape in group}
    changed_shapes = {(net, shape): True for net, group in changed[3].items() for shape in group}
    faults += compare("grid", reference_shapes, changed_shapes, args.limit)

    counts = (len(reference[1]), len(reference[2]), len(reference_shapes))
    print(f"compared {counts[0]} pins, {counts[1]} macros, {counts[2]} supply shapes: "
          f"{faults} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
