#!/usr/bin/env python3
# ==============================================================================
# check_handoff.py : hand-off views against the RTL and the DEF
# ==============================================================================
"""Read the hand-off views back and compare them with the RTL top ports and
the routed DEF. Each part runs only when its files are given, and a file
that cannot be read is a fault."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_order  # noqa: E402

EDGE_LAYERS = {"north": ("M5", "M7"), "south": ("M5", "M7"), "west": ("M4", "M6"), "east": ("M4", "M6")}
BLOCKED_LAYERS = tuple(f"M{level}" for level in range(1, 10))
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 0.0006


class Report:
    def __init__(self):
        self.faults = []

    def fail(self, part, message):
        self.faults.append(f"{part}: {message}")
        print(f"FAIL {part}: {message}")

    def note(self, part, message):
        print(f"     {part}: {message}")


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def group_bits(pins):
    """Return {port: (direction, sorted bit indices or None)} from bit-level pins."""
    ports = {}
    for name, direction in pins.items():
        base, bit = split_bit(name)
        entry = ports.setdefault(base, [direction, []])
        if bit is None:
            entry[1] = None
        elif entry[1] is not None:
            entry[1].append(bit)
    return {base: (direction, sorted(bits) if bits is not None else None)
            for base, (direction, bits) in ports.items()}


def compare_ports(part, found, rtl, report):
    """found and rtl map a port to (direction, width)."""
    for name in sorted(set(rtl) - set(found)):
        report.fail(part, f"port {name} of the RTL is missing")
    for name in sorted(set(found) - set(rtl)):
        report.fail(part, f"port {name} is not in the RTL")
    for name in sorted(set(found) & set(rtl)):
        if found[name] != rtl[name]:
            report.fail(part, f"port {name} is {found[name][0]} {found[name][1]} bits, "
                              f"the RTL has {rtl[name][0]} {rtl[name][1]}")


# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------
def read_rtl_ports(path):
    """Ports from a port list of the RTL top: {name: (direction, width)}."""
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)\s*$", line)
            if match:
                width = abs(int(match.group(2)) - int(match.group(3))) + 1
                ports[match.group(4)] = (match.group(1), width)
    return ports


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obs": defaultdict(list)}
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                in_obs = True
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                rect = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                        max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                if in_obs:
                    macro["obs"][layer].append(rect)
                elif pin is not None:
                    pin["shapes"].append((layer,) + rect)
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
            elif key == "END" and in_obs:
                in_obs = False
    return macro


def covers(rects, box):
    """True if the union of the rectangles covers the box."""
    x1, y1, x2, y2 = box
    edges = sorted({x1, x2} | {x for rect in rects for x in (rect[0], rect[2]) if x1 < x < x2})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        reach = y1
        for low, high in spans:
            if low > reach + 1e-9:
                break
            reach = max(reach, high)
        if reach < y2 - 1e-9:
            return False
    return True


def check_lef(path, design, rtl, pins_by_name, die, report):
    part = "lef"
    macro = read_lef(path)
    if macro["name"] != design or macro["size"] is None:
        report.fail(part, f"no macro {design} with a size in {path}")
        return
    width, height = macro["size"]
    if die and (abs(width - die[0]) > TOLERANCE or abs(height - die[1]) > TOLERANCE):
        report.fail(part, f"size {width} by {height} differs from the DEF die {die[0]} by {die[1]}")

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    buses = group_bits({name: pin["direction"] for name, pin in signals.items()})
    for base, (_, bits) in sorted(buses.items()):
        if bits is not None and bits != list(range(len(bits))):
            report.fail(part, f"bus {base} has bits other than 0 to {len(bits) - 1}")
    if rtl:
        found = {base: (direction, len(bits) if bits is not None else 1)
                 for base, (direction, bits) in buses.items()}
        compare_ports(part, found, rtl, report)

    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use:
            report.fail(part, f"no {use.lower()} pin {name}")
        elif {shape[0] for shape in pin["shapes"]} != {"M9"}:
            report.fail(part, f"{name} has shapes off M9")
        else:
            report.note(part, f"{name} {len(pin['shapes'])} straps on M9")

    edges = defaultdict(int)
    for name, pin in sorted(signals.items()):
        if len(pin["shapes"]) != 1:
            report.fail(part, f"{name} has {len(pin['shapes'])} shapes, expected one")
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        gaps = {"north": height - y2, "south": y1, "west": x1, "east": width - x2}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] > TOLERANCE:
            report.fail(part, f"{name} does not touch the block edge")
            continue
        edges[edge] += 1
        if layer not in EDGE_LAYERS[edge]:
            report.fail(part, f"{name} on the {edge} edge is on {layer}, expected "
                              f"{' or '.join(EDGE_LAYERS[edge])}")
        row = pins_by_name.get(name)
        if row is not None:
            centre = ((x1 + x2) / 2, (y1 + y2) / 2)
            if (row["layer"] != layer or abs(float(row["x_um"]) - centre[0]) > TOLERANCE
                    or abs(float(row["y_um"]) - centre[1]) > TOLERANCE):
                report.fail(part, f"{name} at {layer} {centre[0]:.4f} {centre[1]:.4f}, the pin order "
                                  f"has {row['layer']} {row['x_um']} {row['y_um']}")
    report.note(part, f"{len(signals)} signal pins: "
                      + ", ".join(f"{edge} {edges[edge]}" for edge in EDGE_LAYERS))

    box = (0.0, 0.0, width, height)
    open_layers = [layer for layer in BLOCKED_LAYERS if not covers(macro["obs"].get(layer, []), box)]
    for layer in open_layers:
        report.fail(part, f"the obstruction on {layer} does not cover the block")
    if not open_layers:
        report.note(part, f"obstructions cover the block on {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]}")


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def read_netlist(path, design):
    """Return ({port: (direction, width)}, set of instance names) of the design's module."""
    ports, instances = {}, set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(design)}\b", line) is not None
                continue
            if line.startswith("endmodule"):
                break
            match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", line)
            if match:
                width = 1
                if match.group(2) is not None:
                    width = abs(int(match.group(2)) - int(match.group(3))) + 1
                ports[match.group(4)] = (match.group(1), width)
                continue
            match = re.match(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in KEYWORDS:
                instances.add(match.group(2))
    return ports, instances


def check_netlists(plain_path, pg_path, design, rtl, report):
    part = "netlist"
    plain_ports, plain_cells = read_netlist(plain_path, design)
    if not plain_ports or not plain_cells:
        report.fail(part, f"no module {design} with ports and cells in {plain_path}")
        return
    compare_ports(part, plain_ports, rtl, report)
    if any(name in plain_ports for name in SUPPLIES):
        report.fail(part, f"{os.path.basename(plain_path)} has supply ports")
    report.note(part, f"{os.path.basename(plain_path)}: {len(plain_ports)} ports, {len(plain_cells)} cells")
    if pg_path is None:
        return

    part = "pg netlist"
    pg_ports, pg_cells = read_netlist(pg_path, design)
    supplies = {name: pg_ports.pop(name, None) for name in SUPPLIES}
    for name, port in supplies.items():
        if port is None:
            report.fail(part, f"no supply port {name}")
    compare_ports(part, pg_ports, rtl, report)
    if pg_cells != plain_cells:
        report.fail(part, f"{len(pg_cells - plain_cells)} cells not in the plain netlist, "
                          f"{len(plain_cells - pg_cells)} missing from it")
    with open(pg_path) as handle:
        text = handle.read()
    for name in SUPPLIES:
        count = len(re.findall(rf"\.{name}\({name}\)", text))
        if count < len(pg_cells):
            report.fail(part, f"{count} supply connections to {name} for {len(pg_cells)} cells")
    report.note(part, f"{os.path.basename(pg_path)}: supply ports "
                      + ", ".join(f"{name} ({port[0] if port else 'missing'})" for name, port in supplies.items())
                      + f", {len(pg_cells)} cells")


# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------
def check_liberty(path, rtl, clocks, report):
    part = f"liberty {os.path.basename(path)}"
    ports, arcs = {}, defaultdict(int)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["port"] and len(words) == 4:
                ports[words[1]] = (words[2], int(words[3]))
            match = re.match(r"^arcs\s+(\S+)\s+(.+?)\s+(\d+)$", line)
            if match:
                arcs[(match.group(1), match.group(2))] += int(match.group(3))
    if not ports:
        report.fail(part, "no ports in the read-back report")
        return
    compare_ports(part, ports, rtl, report)
    for clock in clocks:
        for role in ("Reg Clk to Q", "setup", "hold"):
            if not arcs.get((clock, role)):
                report.fail(part, f"no {role} arcs for {clock}")
    report.note(part, "; ".join(
        f"{clock}: {arcs.get((clock, 'Reg Clk to Q'), 0)} clock-to-output, "
        f"{arcs.get((clock, 'setup'), 0)} setup, {arcs.get((clock, 'hold'), 0)} hold" for clock in clocks))


# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------
def read_pin_order(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def check_pin_order(rows, def_path, report):
    part = "pin order"
    units, die, pins = pin_order.read_pins(def_path)
    expected, faults = pin_order.pin_rows(units, die, pins)
    for fault in faults:
        report.fail(part, f"DEF: {fault}")
    listed = {}
    for row in rows:
        if row["pin"] in listed:
            report.fail(part, f"{row['pin']} is listed twice")
        listed[row["pin"]] = row

    for want in expected:
        name = want["pin"]
        have = listed.get(name)
        if have is None:
            report.fail(part, f"{name} of the DEF is missing")
            continue
        if have["edge"] != want["edge"]:
            report.fail(part, f"{name} on {have['edge']}, the DEF has {want['edge']}")
        if have["layer"] != want["layer"]:
            report.fail(part, f"{name} on {have['layer']}, the DEF has {want['layer']}")
        if (abs(float(have["x_um"]) - float(want["x_um"])) > TOLERANCE
                or abs(float(have["y_um"]) - float(want["y_um"])) > TOLERANCE):
            report.fail(part, f"{name} at {have['x_um']} {have['y_um']}, the DEF has "
                              f"{want['x_um']} {want['y_um']}")
    for name in sorted(set(listed) - {want["pin"] for want in expected}):
        report.fail(part, f"{name} is not a signal pin of the DEF")

    # The order along each edge follows the positions in the file itself.
    by_edge = defaultdict(list)
    for row in rows:
        along = float(row["x_um"]) if row["edge"] in ("north", "south") else float(row["y_um"])
        by_edge[row["edge"]].append((int(row["order"]), along, row["pin"]))
    for edge, entries in by_edge.items():
        orders = sorted(entries)
        if [order for order, _, _ in orders] != list(range(1, len(orders) + 1)):
            report.fail(part, f"the {edge} edge is not numbered 1 to {len(orders)}")
        for (_, before, first), (_, after, second) in zip(orders, orders[1:]):
            if after < before:
                report.fail(part, f"{second} is numbered after {first} on the {edge} edge but lies before it")
    report.note(part, f"{len(rows)} pins listed, {len(expected)} signal pins in the DEF")
    return (die[2] - die[0]) / units, (die[3] - die[1]) / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl-ports", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--netlist")
    parser.add_argument("--pg-netlist")
    parser.add_argument("--liberty-report", action="append", default=[])
    parser.add_argument("--clocks", default="clk ring_clk")
    parser.add_argument("--pins")
    parser.add_argument("--def", dest="def_file")
    args = parser.parse_args()

    report = Report()
    rows, die = [], None
    try:
        rtl = read_rtl_ports(args.rtl_ports)
        if not rtl:
            report.fail("rtl", f"no ports read from {args.rtl_ports}")
        else:
            report.note("rtl", f"{len(rtl)} ports, {sum(width for _, width in rtl.values())} bits")

        if args.pins:
            if not args.def_file:
                parser.error("--pins needs --def")
            rows = read_pin_order(args.pins)
            die = check_pin_order(rows, args.def_file, report)
        if args.lef:
            check_lef(args.lef, args.design, rtl, {row["pin"]: row for row in rows}, die, report)
        if args.netlist:
            check_netlists(args.netlist, args.pg_netlist, args.design, rtl, report)
        for path in args.liberty_report:
            check_liberty(path, rtl, args.clocks.split(), report)
    except (OSError, KeyError, ValueError) as error:
        report.fail("read", f"{type(error).__name__}: {error}")

    verdict = "FAIL" if report.faults else "PASS"
    print(f"check_handoff: {len(report.faults)} faults: {verdict}")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
