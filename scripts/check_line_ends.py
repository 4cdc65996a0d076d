#!/usr/bin/env python3
"""Spacing at short edges on M1, M2 and M3 of a GDS, over the whole die.

The kit's spacing rules on M1 to M3 depend on the lengths of the two edges
that face each other:

    S.1    both edges 36 nm or longer            18 nm
    S.2    other pairs                           25 nm
    S.3    both edges from 24 to under 36 nm     27 nm
    S.4-5  both edges under 24 nm                31 nm

The KLayout deck of the flow drops a marker whose two edges touch an edge of
the excluded lengths, which every pair of facing edges does at its corners,
so it misses most of these spaces. This check measures every pair of facing
edges under 31 nm apart (Euclidean, whole edges of the merged layer) and
holds it to the rule of its class. On M1 the kit's cells break S.2 and
S.4-5 themselves, so there only pairs that the cells' own M1 does not hold
are counted, that is those that the router's M1 makes.

Exit 0 when no pair is under its rule. Exit 1 on any pair under its rule, a
missing or unreadable file, a layer with no shapes, or a missing top cell.
"""

import argparse
import math
import sys

import klayout.db as db

# GDS layer of each metal in the platform's layer map
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}

# Edge-length bounds and spaces, in nm
LONG = 36
SHORT = 24
RULES = {"S.1": 18, "S.2": 25, "S.3": 27, "S.4-5": 31}
REACH = max(RULES.values())


def rule_of(first, second):
    """The rule of two facing edges of these lengths (nm)."""
    low, high = sorted((first, second))
    if low >= LONG:
        return "S.1"
    if high < SHORT:
        return "S.4-5"
    if low >= SHORT and high < LONG:
        return "S.3"
    return "S.2"


def pairs(region, unit):
    """Edge pairs of the merged region under the largest rule, whole edges."""
    return region.space_check(round(REACH / unit), True, db.Metrics.Euclidian)


def gap_of(pair):
    """The exact Euclidean distance of a pair's two edges, in database units."""
    def to_segment(x, y, edge):
        dx, dy = edge.x2 - edge.x1, edge.y2 - edge.y1
        along = max(0.0, min(1.0, ((x - edge.x1) * dx + (y - edge.y1) * dy) / float(dx * dx + dy * dy)))
        return math.hypot(x - edge.x1 - along * dx, y - edge.y1 - along * dy)
    first, second = pair.first, pair.second
    return min(to_segment(first.x1, first.y1, second), to_segment(first.x2, first.y2, second),
               to_segment(second.x1, second.y1, first), to_segment(second.x2, second.y2, first))


def key(pair):
    """A pair's place, independent of edge order and direction."""
    ends = sorted([tuple(sorted([(pair.first.x1, pair.first.y1), (pair.first.x2, pair.first.y2)])),
                   tuple(sorted([(pair.second.x1, pair.second.y1), (pair.second.x2, pair.second.y2)]))])
    return tuple(ends)


def shapes_of(top, index, router):
    """The layer's shapes of the router (top cell and via cells) or of the other cells."""
    found = top.begin_shapes_rec(index)
    if router:
        found.unselect_all_cells()
        found.select_cells("VIA*")
        found.select_cells([top.cell_index()])
    else:
        found.select_all_cells()
        found.unselect_cells("VIA*")
        found.unselect_cells([top.cell_index()])
    region = db.Region(found)
    region.merge()
    return region


def measure(layout, top, name, unit, cells_apart):
    """Faults of one layer: (a list of (rule, gap nm, lengths nm, box um), pairs by rule, note)."""
    index = layout.find_layer(*LAYERS[name])
    if index is None:
        raise ValueError(f"{name}: the GDS has no layer {LAYERS[name][0]}/{LAYERS[name][1]}")
    region = db.Region(top.begin_shapes_rec(index))
    if region.is_empty():
        raise ValueError(f"{name}: no shapes")
    region.merge()
    note, known = "", set()
    if cells_apart:
        # Only the top level's metal (wires, vias and grid) outside the cells' own can make
        # a pair that the cells do not hold.
        cells = shapes_of(top, index, router=False)
        outside = shapes_of(top, index, router=True) - cells
        near = outside.sized(round(REACH / unit) + 1)
        region = region.interacting(near)
        known = {key(pair) for pair in pairs(cells.interacting(near), unit).each()}
        note = f" ({outside.count()} shapes of the top level's M1 outside the cells' M1)"
    faults, counted = [], {rule: 0 for rule in RULES}
    for pair in pairs(region, unit).each():
        if cells_apart and key(pair) in known:
            continue
        lengths = (pair.first.length() * unit, pair.second.length() * unit)
        rule = rule_of(*lengths)
        gap = gap_of(pair) * unit
        counted[rule] += 1
        if gap < RULES[rule] - 1e-6:
            box = pair.bbox().to_dtype(layout.dbu)
            faults.append((rule, gap, lengths, box))
    return faults, counted, note


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="the layout")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--layers", default="M1,M2,M3", help="layers to measure (default: M1,M2,M3)")
    parser.add_argument("--report", help="file for the list of faults")
    parser.add_argument("--show", type=int, default=10, help="faults printed for each layer")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # noqa: BLE001 - any reader error fails the check
        print(f"check-line-ends: cannot read {args.gds}: {error}")
        return 1
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"check-line-ends: no cell {args.top} in {args.gds}")
            return 1
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"check-line-ends: {len(tops)} top cells in {args.gds}; name one with --top")
            return 1
        top = tops[0]
    unit = layout.dbu * 1000  # nm per database unit

    total, lines = 0, []
    for name in args.layers.split(","):
        if name not in LAYERS:
            print(f"check-line-ends: unknown layer {name}")
            return 1
        try:
            faults, counted, note = measure(layout, top, name, unit, cells_apart=(name == "M1"))
        except ValueError as error:
            print(f"check-line-ends: {error}")
            return 1
        total += len(faults)
        scope = "pairs that the cells' own M1 does not hold" if name == "M1" else "pairs"
        print(f"{name}{note}: {sum(counted.values())} {scope} under {REACH} nm; "
              + ", ".join(f"{rule} {counted[rule]}" for rule in RULES) + f"; {len(faults)} under their rule")
        by_rule = {}
        for rule, gap, _, _ in faults:
            low, count = by_rule.get(rule, (gap, 0))
            by_rule[rule] = (min(low, gap), count + 1)
        for rule, (low, count) in sorted(by_rule.items()):
            print(f"  {name}.{rule}: {count} under {RULES[rule]} nm, smallest {low:.1f} nm")
        for rule, gap, lengths, box in sorted(faults, key=lambda fault: fault[1])[:args.show]:
            print(f"    {name}.{rule} {gap:.1f} nm, edges {lengths[0]:.0f} and {lengths[1]:.0f} nm, "
                  f"at ({box.left:.3f}, {box.bottom:.3f}) - ({box.right:.3f}, {box.top:.3f}) um")
        lines += [f"{name}.{rule} {gap:.1f} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}\n"
                  for rule, gap, _, box in faults]
    if args.report:
        with open(args.report, "w", encoding="utf-8") as report:
            report.write("# rule gap_nm x1_um y1_um x2_um y2_um, written by scripts/check_line_ends.py\n")
            report.writelines(lines)
    print(f"check-line-ends: {'FAIL' if total else 'PASS'}, {total} spaces under their rule in {args.gds}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
