#!/usr/bin/env python3
# ==============================================================================
# pin_order.py : signal pins by edge from a routed DEF
# ==============================================================================
"""Write the signal pins of a DEF as CSV: edge, order, layer and position.

North and south pins are counted from the west end, west and east pins from
the south end, starting at 1. The position is the centre of the pin shape in
um. Supply pins are straps over the die, not edge pins, and are left out.
"""

import argparse
import csv
import sys

EDGES = ("north", "south", "west", "east")
FIELDS = ("pin", "direction", "edge", "order", "layer", "x_um", "y_um")

# Placement orientation applied to a shape offset (x, y)
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def unescape(name):
    return name.replace("\\", "")


def pin_shapes(words):
    """Return (direction, use, [(layer, x1, y1, x2, y2)]) of one pin statement, in DEF units."""
    direction, use = None, "SIGNAL"
    shapes = []
    pending = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            direction = words[index + 1]
        elif word == "USE":
            use = words[index + 1]
        elif word == "LAYER":
            numbers = []
            cursor = index + 2
            while len(numbers) < 4 and cursor < len(words):
                if words[cursor].lstrip("-").isdigit():
                    numbers.append(int(words[cursor]))
                cursor += 1
            pending.append((words[index + 1], numbers))
            index = cursor
            continue
        elif word == "POLYGON":
            raise ValueError("polygon pin shapes are not read")
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            for layer, (ax, ay, bx, by) in pending:
                corners = [ORIENT[orient](ax, ay), ORIENT[orient](bx, by)]
                xs = [x + cx for cx, _ in corners]
                ys = [y + cy for _, cy in corners]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            pending = []
        index += 1
    if pending:
        raise ValueError("pin shape without placement")
    return direction, use, shapes


def read_pins(path):
    """Return (units, die box, {name: (direction, use, shapes)}) from a DEF."""
    units, die = 1000, None
    pins = {}
    statement = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(word) for word in line.replace("(", " ").replace(")", " ").split()
                               if word.lstrip("-").isdigit()]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("PINS"):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                if statement[0] == "-":
                    name = unescape(statement[1])
                    try:
                        pins[name] = pin_shapes(statement)
                    except (ValueError, KeyError, IndexError) as error:
                        raise SystemExit(f"pin_order: {name}: {error}")
                statement = []
    if die is None or not inside:
        raise SystemExit(f"pin_order: {path} has no DIEAREA or no PINS section")
    return units, die, pins


def shape_edge(shape, die):
    """Return the die edge that the shape touches, or None."""
    _, x1, y1, x2, y2 = shape
    gaps = {"north": die[3] - y2, "south": y1 - die[1], "west": x1 - die[0], "east": die[2] - x2}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] == 0 else None


def pin_rows(units, die, pins):
    """Return one row a signal pin, ordered by edge and along it, and a list of faults."""
    placed = {edge: [] for edge in EDGES}
    faults = []
    for name, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            faults.append(f"{name} has {len(shapes)} shapes, expected one")
            continue
        shape = shapes[0]
        edge = shape_edge(shape, die)
        if edge is None:
            faults.append(f"{name} does not touch the die edge")
            continue
        centre_x = (shape[1] + shape[3]) / 2
        centre_y = (shape[2] + shape[4]) / 2
        along = centre_x if edge in ("north", "south") else centre_y
        placed[edge].append((along, name, direction, shape[0], centre_x, centre_y))

    rows = []
    for edge in EDGES:
        for order, (_, name, direction, layer, x, y) in enumerate(sorted(placed[edge]), start=1):
            rows.append({
                "pin": name,
                "direction": (direction or "").lower(),
                "edge": edge,
                "order": order,
                "layer": layer,
                "x_um": f"{x / units:.4f}",
                "y_um": f"{y / units:.4f}",
            })
    return rows, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    rows, faults = pin_rows(units, die, pins)
    for fault in faults:
        print(f"pin_order: {fault}")
    if faults:
        return 1

    with open(args.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    counts = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in EDGES}
    print("pin_order: " + ", ".join(f"{edge} {counts[edge]}" for edge in EDGES)
          + f", {len(rows)} signal pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
