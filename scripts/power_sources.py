#!/usr/bin/env python3
# ==============================================================================
# power_sources.py : supply feed points on the top straps
# ==============================================================================
"""Write the [power] sources of the sign-off configuration from a DEF.

Each supply net gets one feed point for every node of a square grid over
the die. The point lies on the net's strap (on the given layer) that is
nearest to the node, at the node's height for vertical straps and at its
x for horizontal ones, so that the points stand in for a bump array.
"""

import argparse
import re
import sys


def read_straps(path, layer):
    """Return the die box and {net: [(x1, y1, x2, y2, width)]} in um."""
    units = 1000.0
    die = None
    straps = {}
    net = None
    in_special = False
    wire = re.compile(
        r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                match = wire.search(line)
                if match and net and match.group(1) == layer:
                    width = int(match.group(2))
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    straps.setdefault(net, []).append(
                        tuple(v / units for v in (x1, y1, x2, y2, width)))
    if die is None:
        sys.exit(f"power_sources: no DIEAREA in {path}")
    return die, straps


def feed_points(die, straps, pitch, pad):
    """Points on the straps under a square bump of side pad at each node of
    the grid, or on the nearest strap alone where pad is 0."""
    x_nodes = []
    x = die[0] + pitch / 2
    while x < die[2]:
        x_nodes.append(x)
        x += pitch
    y_nodes = []
    y = die[1] + pitch / 2
    while y < die[3]:
        y_nodes.append(y)
        y += pitch
    points = []
    for node_x in x_nodes:
        for node_y in y_nodes:
            best = None
            for x1, y1, x2, y2, _ in straps:
                if x1 == x2:
                    point = (x1, min(max(node_y, min(y1, y2)), max(y1, y2)))
                else:
                    point = (min(max(node_x, min(x1, x2)), max(x1, x2)), y1)
                distance = abs(point[0] - node_x) + abs(point[1] - node_y)
                if best is None or distance < best[0]:
                    best = (distance, point)
            if best and best[1] not in points:
                points.append(best[1])
            for x1, y1, x2, y2, _ in straps:
                if pad <= 0:
                    break
                if x1 == x2 and abs(x1 - node_x) <= pad / 2 and min(y1, y2) <= node_y <= max(y1, y2):
                    point = (x1, node_y)
                elif y1 == y2 and abs(y1 - node_y) <= pad / 2 and min(x1, x2) <= node_x <= max(x1, x2):
                    point = (node_x, y1)
                else:
                    continue
                if point not in points:
                    points.append(point)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="grid pitch in um")
    parser.add_argument("--pad", type=float, default=0.0, help="bump side in um, 0 for one point")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("-o", "--output", default="-")
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer)
    under = f", under a {args.pad:g} um bump" if args.pad > 0 else ""
    lines = [f"# Feed points on the {args.layer} straps at each node of a "
             f"{args.pitch:g} um grid{under}", "[power]"]
    for net in args.nets.split(","):
        if not straps.get(net):
            sys.exit(f"power_sources: net {net} has no strap on {args.layer}")
        points = feed_points(die, straps[net], args.pitch, args.pad)
        entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{entries}]")
        print(f"power_sources: {net}, {len(points)} points", file=sys.stderr)
    text = "\n".join(lines) + "\n"
    if args.output == "-":
        sys.stdout.write(text)
    else:
        with open(args.output, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
