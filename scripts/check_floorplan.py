#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed layout against the floorplan and scan rules
# ==============================================================================
"""Check a placed DEF of malmesbury_oc against its floorplan and scan rules."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

ORIENT_DEF = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS"}
MACRO_ORIENT = {0: "R180", 1: "MX", 2: "MY", 3: "R0"}
SLICE_BUSES = ("fpd_a", "fpd_b", "fpd_c", "sfd_a", "fpw_data", "sfw_data")
CONTROL_PORTS = ("fpd_valid", "fpd_ctl", "sfd_valid", "sfd_ready", "sfd_ctl", "fpw_valid",
                 "fpw_reg", "sfw_valid", "sfw_ready", "sfw_reg", "l1_out_valid")
WEST_PORTS = ("issue_valid", "issue_ready", "issue_op", "rst_n", "scan_en", "scan_in", "scan_out")
EAST_PORTS = ("ring_clk", "ring_rst_n", "ring_in_valid", "ring_in_data", "ring_out_valid",
              "ring_out_data")
SOUTH_CENTRE_PORTS = ("clk", "l1_in_valid")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        self.dbu = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.parse(path)

    def parse(self, path):
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.dbu = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(word) / self.dbu for word in words if re.match(r"^-?\d+$", word)]
                        self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                    elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if words[-1] == ";":
                    self.take(section, statement)
                    statement = []

    def take(self, section, words):
        if words[0] != "-":
            return
        if section == "COMPONENTS":
            name, master = unescape(words[1]), words[2]
            location, orient, status = None, None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    status = word
                    location = (float(words[index + 2]) / self.dbu, float(words[index + 3]) / self.dbu)
                    orient = words[index + 5]
            self.components[name] = (master, location, orient, status)
        elif section == "PINS":
            name = unescape(words[1])
            layer, location = None, None
            for index, word in enumerate(words):
                if word == "LAYER" and layer is None:
                    layer = words[index + 1]
                if word in ("PLACED", "FIXED", "FIRM", "COVER") and location is None:
                    location = (float(words[index + 2]) / self.dbu, float(words[index + 3]) / self.dbu)
            if "SPECIAL" not in words:
                self.pins[name] = (layer, location)
        elif section == "BLOCKAGES":
            if words[1] != "PLACEMENT":
                return
            kind = "hard"
            if "SOFT" in words:
                kind = "soft"
            elif "PARTIAL" in words:
                kind = "partial"
            numbers = [float(word) / self.dbu for word in words if re.match(r"^-?\d+$", word)]
            for start in range(0, len(numbers) - 3, 4):
                self.blockages.append((kind, tuple(numbers[start:start + 4])))
        elif section == "NETS":
            name = unescape(words[1])
            terms = []
            index = 2
            while index < len(words):
                if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    terms.append((unescape(words[index + 1]), words[index + 2]))
                    index += 4
                elif words[index] == "+":
                    break
                else:
                    index += 1
            self.nets[name] = terms


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
class Floorplan:
    def __init__(self, layout, settings, macro_size):
        margin = float(settings["FLOOR_CORE_MARGIN"])
        die = layout.die
        self.core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
        self.slices = int(settings["FLOOR_SLICES"])
        self.half = self.slices // 2
        self.column = float(settings["FLOOR_COLUMN_WIDTH"])
        self.gap = float(settings["FLOOR_SLICE_GAP"])
        width = self.core[2] - self.core[0]
        self.pitch = (width - self.column) / self.slices
        self.column_lx = self.core[0] + self.half * self.pitch
        self.column_ux = self.column_lx + self.column
        self.macro_width, self.macro_height = macro_size

    def slice_span(self, index):
        low = self.core[0] + index * self.pitch
        if index >= self.half:
            low += self.column
        return low, low + self.pitch


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def contains(outer, inner, slack=0.002):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def covered(rect, blockages):
    """True if the union of the blockages covers rect, judged on a fine grid."""
    steps_x = max(2, int((rect[2] - rect[0]) / 0.25))
    steps_y = max(2, int((rect[3] - rect[1]) / 0.25))
    for i in range(steps_x + 1):
        x = rect[0] + (rect[2] - rect[0]) * (0.02 + 0.96 * i / steps_x)
        for j in range(steps_y + 1):
            y = rect[1] + (rect[3] - rect[1]) * (0.02 + 0.96 * j / steps_y)
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blockages):
                return False
    return True


def bounding_box(location, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.faults = []

    def fail(self, rule, text):
        self.faults.append(f"FAIL {rule}: {text}")

    def note(self, text):
        print(f"  {text}")


def check_outline(layout, plan, settings, sizes, report):
    core = plan.core
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    target = float(settings["FLOOR_ASPECT"])
    report.note(f"core {width:.3f} x {height:.3f} um, aspect {aspect:.3f}")
    if abs(aspect - target) > 0.02 * target:
        report.fail("outline", f"aspect {aspect:.3f}, expected {target}")

    cell_area, macro_area, column_area = 0.0, 0.0, 0.0
    column_box = (plan.column_lx - 10.0, core[1], plan.column_ux + 10.0, core[3])
    for name, (master, location, orient, _) in layout.components.items():
        if master not in sizes or location is None:
            continue
        box = bounding_box(location, orient, sizes[master])
        area = (box[2] - box[0]) * (box[3] - box[1])
        if master == settings["MACRO_NAME"]:
            macro_area += area
        elif not PHYSICAL.match(master):
            cell_area += area
            centre_x = (box[0] + box[2]) / 2
            if column_box[0] <= centre_x <= column_box[2]:
                column_area += area
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    report.note(f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {utilization:.1f}%")
    limit = float(settings["FLOOR_UTILIZATION"]) + 15.0
    if utilization > limit:
        report.fail("utilization", f"{utilization:.1f}% over {limit:.0f}%")

    band_height = height - 2 * plan.macro_height
    column_density = 100.0 * column_area / ((column_box[2] - column_box[0]) * band_height)
    report.note(f"placement density around the control column {column_density:.1f}%")
    if column_density > 60.0:
        report.fail("utilization", f"density around the control column {column_density:.1f}% over 60%")


def check_macros(layout, plan, settings, report):
    macros = {}
    for name, (master, location, orient, status) in layout.components.items():
        if master != settings["MACRO_NAME"]:
            continue
        match = re.search(r"u_bank\W*(\d+)\W.*u_sram\W*(\d+)\W", name)
        if not match:
            report.fail("macro", f"{name}: no bank and slice in its name")
            continue
        bank, slice_index = int(match.group(1)), int(match.group(2))
        macros[(bank, slice_index)] = name
        expected = ORIENT_DEF[MACRO_ORIENT[bank]]
        if orient != expected:
            report.fail("macro orientation", f"{name} is {orient}, expected {expected} ({MACRO_ORIENT[bank]})")
        if status not in ("FIXED", "FIRM"):
            report.fail("macro", f"{name} is {status}, expected fixed")
        box = bounding_box(location, orient, (plan.macro_width, plan.macro_height))
        low, high = plan.slice_span(slice_index)
        # Snapping to the site grid may move a macro by up to one site.
        if not (box[0] >= low - 0.06 and box[2] <= high + 0.06):
            report.fail("macro", f"{name} at x {box[0]:.3f} lies outside slice {slice_index}")
        west = box[0] + plan.macro_width / 2 < (low + high) / 2
        if west != (bank % 2 == 0):
            report.fail("macro", f"{name} is on the wrong side of its pin channel")
        if bank < 2 and abs(box[1] - plan.core[1]) > 0.01:
            report.fail("macro", f"{name} does not sit on the south core edge")
        if bank >= 2 and not (0 <= plan.core[3] - box[3] <= 2.17):
            report.fail("macro", f"{name} does not sit on the north core edge")
    expected_count = 4 * plan.slices
    if len(macros) != expected_count:
        report.fail("macro", f"{len(macros)} macros, expected {expected_count}")
    report.note(f"{len(macros)} macros checked")
    return macros


def check_keepouts(layout, plan, macros, sizes, settings, report):
    hard = [box for kind, box in layout.blockages if kind == "hard"]
    soft = [box for kind, box in layout.blockages if kind == "soft"]
    size = (plan.macro_width, plan.macro_height)
    keepouts = []
    widths = []
    for row, banks in (("south", (0, 1)), ("north", (2, 3))):
        for slice_index in range(plan.slices):
            if (banks[0], slice_index) not in macros or (banks[1], slice_index) not in macros:
                continue
            west = layout.components[macros[(banks[0], slice_index)]]
            east = layout.components[macros[(banks[1], slice_index)]]
            west_box = bounding_box(west[1], west[2], size)
            east_box = bounding_box(east[1], east[2], size)
            channel = (west_box[2], west_box[1], east_box[0], west_box[3])
            widths.append(channel[2] - channel[0])
            keepouts.append((f"pin channel of slice {slice_index}, {row} row", channel))
            mouth_y = west_box[3] if row == "south" else west_box[1] - 0.5
            mouth = (channel[0], mouth_y, channel[2], mouth_y + 0.5)
            if not any(overlap(box, mouth) for box in soft):
                report.fail("keep-out", f"no soft blockage at the mouth of slice {slice_index}, {row} row")
            if slice_index not in (plan.half - 1, plan.slices - 1):
                neighbour = layout.components.get(macros.get((banks[0], slice_index + 1), ""))
                if neighbour:
                    next_box = bounding_box(neighbour[1], neighbour[2], size)
                    keepouts.append((f"gap after slice {slice_index}, {row} row",
                                     (east_box[2], east_box[1], next_box[0], east_box[3])))
    for label, rect in keepouts:
        if rect[2] - rect[0] <= 0:
            report.fail("keep-out", f"{label} has no width")
        elif not covered(rect, hard):
            report.fail("keep-out", f"{label} is not under a hard placement blockage")
    if widths:
        report.note(f"pin channels {min(widths):.3f} to {max(widths):.3f} um wide")
        if min(widths) < 6.0 or max(widths) > 10.0:
            report.fail("keep-out", f"pin channel width {min(widths):.3f} to {max(widths):.3f} um, expected 6 to 10")

    intruders = 0
    for name, (master, location, orient, _) in layout.components.items():
        if master == settings["MACRO_NAME"] or master not in sizes or location is None:
            continue
        box = bounding_box(location, orient, sizes[master])
        for label, rect in keepouts:
            if overlap(box, rect):
                intruders += 1
                if intruders <= 5:
                    report.fail("keep-out", f"{name} stands in the {label}")
                break
    if intruders > 5:
        report.fail("keep-out", f"{intruders} cells stand in keep-outs in all")


def port_base(name):
    match = re.match(r"^(\w+?)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def check_pins(layout, plan, report):
    die = layout.die
    tolerance = 0.2
    counts = defaultdict(int)
    for name, (layer, location) in layout.pins.items():
        if location is None:
            report.fail("pins", f"{name} is not placed")
            continue
        x, y = location
        if abs(y - die[3]) < tolerance:
            side = "north"
        elif abs(y - die[1]) < tolerance:
            side = "south"
        elif abs(x - die[0]) < tolerance:
            side = "west"
        elif abs(x - die[2]) < tolerance:
            side = "east"
        else:
            report.fail("pins", f"{name} is not on the die edge")
            continue
        counts[side] += 1
        base, bit = port_base(name)

        if side in ("north", "south") and layer not in ("M5", "M7"):
            report.fail("pins", f"{name} on {side} edge uses {layer}, expected M5 or M7")
        if side in ("west", "east") and layer not in ("M4", "M6"):
            report.fail("pins", f"{name} on {side} edge uses {layer}, expected M4 or M6")

        expected_side, span = None, None
        if base in SLICE_BUSES:
            expected_side, span = "north", plan.slice_span(bit // 64)
        elif base == "l1_out_data":
            expected_side, span = "north", plan.slice_span(bit // 68)
        elif base == "l1_in_data":
            expected_side, span = "south", plan.slice_span(bit // 68)
        elif base in CONTROL_PORTS:
            expected_side, span = "north", (plan.column_lx, plan.column_ux)
        elif base in SOUTH_CENTRE_PORTS:
            expected_side, span = "south", (plan.column_lx, plan.column_ux)
        elif base in WEST_PORTS:
            expected_side = "west"
        elif base in EAST_PORTS:
            expected_side = "east"
        if expected_side is None:
            report.fail("pins", f"{name} has no side in the pin plan")
        elif side != expected_side:
            report.fail("pins", f"{name} is on the {side} edge, expected {expected_side}")
        elif span and not (span[0] - 0.01 <= x <= span[1] + 0.01):
            report.fail("pin order", f"{name} at x {x:.3f} lies outside {span[0]:.3f} to {span[1]:.3f}")
    report.note("pins by edge: " + ", ".join(f"{side} {counts[side]}" for side in sorted(counts)))


def check_layers(layout, settings, report):
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        report.fail("layers", f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, expected M7")
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        report.fail("layers", f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    for name, (layer, _) in layout.pins.items():
        if layer and layer.startswith("M") and int(layer[1:]) > 7:
            report.fail("layers", f"signal pin {name} on {layer}")
    report.note(f"signal layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self, layout):
        self.components = layout.components
        self.pin_net = {}
        self.net_terms = layout.nets
        for net, terms in layout.nets.items():
            for inst, pin in terms:
                self.pin_net[(inst, pin)] = net

    def master(self, inst):
        return self.components[inst][0] if inst in self.components else ""

    def driver(self, net):
        for inst, pin in self.net_terms.get(net, []):
            if inst == "PIN":
                continue
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                return inst, pin
        return None

    def port_on(self, net):
        for inst, pin in self.net_terms.get(net, []):
            if inst == "PIN":
                return pin
        return None

    def input_net(self, inst, names=("A", "CLK")):
        for name in names:
            net = self.pin_net.get((inst, name))
            if net:
                return net
        return None

    def clock_root(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            port = self.port_on(net)
            if port:
                return port
            driver = self.driver(net)
            if driver is None:
                return None
            net = self.input_net(driver[0])
        return None

    def source_flop(self, net):
        for _ in range(16):
            driver = self.driver(net) if net else None
            if driver is None:
                return None
            if self.master(driver[0]).startswith("SDFH"):
                return driver[0]
            if not PASS_THROUGH.match(self.master(driver[0])):
                return None
            net = self.input_net(driver[0])
        return None

    def scan_successors(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        stack, seen = [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.net_terms.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin))
                elif pin == "SI":
                    found.append(("flop", inst))
                elif pin == "A" and PASS_THROUGH.match(self.master(inst)):
                    output = self.pin_net.get((inst, "Y"))
                    if output:
                        stack.append(output)
        return found


def check_scan(layout, settings, report):
    netlist = Netlist(layout)
    flops = [name for name, value in layout.components.items() if value[0].startswith("SDFH")]
    plain = [name for name, value in layout.components.items() if value[0].startswith("DFF")]
    if plain:
        report.fail("scan", f"{len(plain)} flops without scan, such as {plain[0]}")
    if not flops:
        report.fail("scan", "no scan flops")
        return
    if not any((flop, "SI") in netlist.pin_net for flop in flops):
        report.note("scan chains not stitched yet")
        return

    first_stages = set()
    groups = defaultdict(list)
    for flop in flops:
        match = re.match(r"^(.*u_sync[^.]*)\.", flop)
        if match:
            groups[match.group(1)].append(flop)
    for members in groups.values():
        for flop in members:
            if netlist.source_flop(netlist.pin_net.get((flop, "D"))) not in members:
                first_stages.add(flop)

    clocks = {}
    for entry in settings["SCAN_CLOCK_CHAINS"].split():
        clock, count = entry.split(":")
        for _ in range(int(count)):
            clocks[len(clocks)] = clock

    on_chain = set()
    lengths = defaultdict(list)
    for chain, clock in clocks.items():
        net = netlist.pin_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        last = None
        while True:
            successors = netlist.scan_successors(net) if net else []
            if len(successors) != 1:
                report.fail("scan", f"chain {chain} breaks after {length} flops "
                                    f"({len(successors)} successors after {last or 'scan_in'})")
                break
            kind, name = successors[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    report.fail("scan", f"chain {chain} ends at {name}")
                break
            if name in on_chain:
                report.fail("scan", f"chain {chain} meets {name} a second time")
                break
            on_chain.add(name)
            root = netlist.clock_root(name)
            if root != clock:
                report.fail("scan", f"chain {chain} on {clock} holds {name} clocked by {root}")
            last = name
            length += 1
            net = netlist.pin_net.get((name, "QN"))
        if last in first_stages:
            report.fail("scan", f"chain {chain} ends on the synchronizer first stage {last}")
        lengths[clock].append(length)
    missing = len(flops) - len(on_chain)
    if missing:
        report.fail("scan", f"{missing} scan flops on no chain")
    for clock, values in lengths.items():
        report.note(f"chains on {clock}: {len(values)}, {min(values)} to {max(values)} flops")
        if max(values) - min(values) > max(2, 0.02 * max(values)):
            report.fail("scan", f"chains on {clock} are unbalanced, {min(values)} to {max(values)} flops")

    # The scan enable reaches every scan flop and clock gate through a tree.
    largest, sinks = 0, 0
    stack, seen = [netlist.pin_net.get(("PIN", "scan_en"))], set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        loads = [term for term in netlist.net_terms.get(net, []) if term[0] != "PIN" and term[1] not in ("Y",)]
        largest = max(largest, len(loads))
        for inst, pin in loads:
            if PASS_THROUGH.match(netlist.master(inst)):
                stack.append(netlist.pin_net.get((inst, "Y")))
            else:
                sinks += 1
    report.note(f"scan_en reaches {sinks} pins, at most {largest} on one net")
    if largest > 128:
        report.fail("scan", f"a net of the scan_en tree drives {largest} pins")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed layout")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    settings = read_settings(args.config)
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs.append(os.path.join(lef_dir, settings["MACRO_NAME"] + ".lef"))
    sizes = read_lef_sizes(lefs)
    layout = Layout(args.def_file)
    plan = Floorplan(layout, settings, sizes[settings["MACRO_NAME"]])
    report = Report()

    print(f"check_floorplan: {args.def_file}")
    check_outline(layout, plan, settings, sizes, report)
    macros = check_macros(layout, plan, settings, report)
    check_keepouts(layout, plan, macros, sizes, settings, report)
    check_pins(layout, plan, report)
    check_layers(layout, settings, report)
    check_scan(layout, settings, report)

    for fault in report.faults:
        print(fault)
    verdict = "FAIL" if report.faults else "PASS"
    print(f"check_floorplan: {len(report.faults)} faults: {verdict}")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
