#!/usr/bin/env python3
# ==============================================================================
# eco_hand.py : hand-built age compare for the closed netlist
# ==============================================================================
"""Write the layout edits that build the write age's compare into the closed
design by hand: the bus age of each bank and the expected age of each slot
as new registers, the compare of every slot from registers alone, the early
waiting net that the closed capture decision reads in place of the waiting
register, and the block term at every slot clock-gate enable. scripts/
eco_patch.py reads the edits with --pre-edits and builds the rest."""

import argparse
import re
import sys

from eco_patch import Netlist, PatchError, read_liberty, tcl_word

BANKS = 4
COLLECTORS = 5
SLOTS = 3
SLICES = 8
AGE_BITS = 4

PASS_THROUGH = re.compile(r"(BUF|HB\d|INV)")


class Edits:
    """Edit commands, applied to the netlist model as they are written."""

    def __init__(self, netlist, prefix, vt):
        self.netlist = netlist
        self.prefix = prefix
        self.vt = vt
        self.lines = []
        self.count = 0

    def cell(self, function, inputs, name):
        master = f"{function}_ASAP7_75t_{self.vt}"
        cell = self.netlist.cells.get(master)
        if cell is None:
            raise PatchError(f"no Liberty cell {master}")
        inst = f"{self.prefix}{name}"
        net = f"{inst}_y"
        if inst in self.netlist.instances:
            raise PatchError(f"instance {inst} exists already")
        pins = dict(inputs)
        output = [pin for pin, direction in cell.pins.items() if direction == "output"][0]
        pins[output] = net
        self.netlist.instances[inst] = (master, pins)
        self.lines.append(f"eco_cell {tcl_word(inst)} {master}")
        self.lines.append(f"eco_net {tcl_word(net)}")
        for pin, source in sorted(pins.items()):
            self.lines.append(f"eco_connect {tcl_word(inst)} {pin} [eco_named {tcl_word(source)}]")
        self.count += 1
        return net

    def register(self, name, master):
        net = f"{self.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', name)}_qn"
        # D holds the output until the patched cone takes its place
        self.netlist.instances[name] = (master, {"QN": net, "D": net})
        self.lines.append(f"eco_register {tcl_word(name)} {master} {{port {{clk}}}}")
        self.lines.append(f"eco_net {tcl_word(net)}")
        self.lines.append(f"eco_connect {tcl_word(name)} QN [eco_named {tcl_word(net)}]")
        self.lines.append(f"eco_connect {tcl_word(name)} D [eco_named {tcl_word(net)}]")
        return net

    def reconnect(self, inst, pin, net):
        self.netlist.instances[inst][1][pin] = net
        self.lines.append(f"eco_reconnect {tcl_word(inst)} {pin} [eco_named {tcl_word(net)}]")

    def move_loads(self, old, net):
        for inst, pin in list(self.netlist.loads.get(old, [])):
            if inst == "port":
                raise PatchError(f"net {old} drives a port")
            self.netlist.instances[inst][1][pin] = net
        self.lines.append(f"eco_move_loads {tcl_word(old)} [eco_named {tcl_word(net)}]")


def output_net(netlist, inst, pin="QN"):
    if inst not in netlist.instances:
        raise PatchError(f"no instance {inst}")
    net = netlist.instances[inst][1].get(pin)
    if net is None:
        raise PatchError(f"{inst}/{pin} is not connected")
    return net


def consumers(netlist, net, inverted=False, seen=None):
    """Loads of a net behind its buffers and inverters, with their polarity."""
    seen = set() if seen is None else seen
    found = []
    for inst, pin in netlist.loads.get(net, []):
        if inst == "port":
            found.append((inst, pin, inverted, None))
            continue
        master, pins = netlist.instances[inst]
        if PASS_THROUGH.match(master) and (inst, pin) not in seen:
            seen.add((inst, pin))
            out = pins["Y"]
            found.extend(consumers(netlist, out, inverted ^ master.startswith("INV"), seen))
            continue
        found.append((inst, pin, inverted, net))
    return found


def follows(netlist, net, source, inverted):
    """Whether a net is the source behind buffers and inverters, inverted or not."""
    while net != source:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return False
        master, pins = netlist.instances[driver[0]]
        if not PASS_THROUGH.match(master):
            return False
        inverted ^= master.startswith("INV")
        net = pins["A"]
    return not inverted


def register_driver(netlist, inst):
    """First logic gate behind a register's D pin, past buffers and inverters."""
    net = output_net(netlist, inst, "D")
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        name, _ = driver
        master, pins = netlist.instances[name]
        if not PASS_THROUGH.match(master):
            return name
        net = pins["A"]


def patched_registers(patched, pattern):
    regex = re.compile(pattern)
    return {name: master for name, (master, _) in patched.instances.items() if regex.match(name)}


def build(routed, patched, edits, register_cell):
    netlist = routed
    report = {"moved": 0, "kept": 0, "gates": 0, "registers": 0}

    # New registers, named as the patched synthesis names them
    bus_age = {}
    for b in range(BANKS):
        for k in range(AGE_BITS):
            name = f"g_bank[{b}].u_wb_queue.bus_age[{k}]$_DFF_P_"
            if name not in patched.instances:
                raise PatchError(f"patched netlist has no {name}")
            bus_age[b, k] = edits.register(name, register_cell)
            report["registers"] += 1
    expected = {}
    for c in range(COLLECTORS):
        for s in range(SLOTS):
            for k in range(AGE_BITS):
                name = f"g_collector[{c}].u_collector.expected_age[{s * AGE_BITS + k}]$_DFFE_PP_"
                if name not in patched.instances:
                    raise PatchError(f"patched netlist has no {name}")
                expected[c, s, k] = edits.register(name, register_cell)
                report["registers"] += 1
    netlist.index()

    # Compare, block and early waiting net of every slot
    block = {}
    for c in range(COLLECTORS):
        collector = f"g_collector[{c}].u_collector"
        for s in range(SLOTS):
            tag = f"h_c{c}s{s}"
            bank = [output_net(netlist, f"{collector}.slot_bank[{s * BANKS + b}]$_DFFE_PP_")
                    for b in range(BANKS)]
            equal = []
            for k in range(AGE_BITS):
                low = edits.cell("OA22x2", {"A1": bank[0], "A2": bus_age[0, k],
                                            "B1": bank[1], "B2": bus_age[1, k]}, f"{tag}_low{k}")
                high = edits.cell("OA22x2", {"A1": bank[2], "A2": bus_age[2, k],
                                             "B1": bank[3], "B2": bus_age[3, k]}, f"{tag}_high{k}")
                age = edits.cell("NAND2x1", {"A": low, "B": high}, f"{tag}_age{k}")
                equal.append(edits.cell("XOR2x1", {"A": age, "B": expected[c, s, k]},
                                        f"{tag}_equal{k}"))
            same = edits.cell("AND4x1", dict(zip("ABCD", equal)), f"{tag}_same")
            waiting_n = output_net(netlist, f"{collector}.waiting[{s}]$_DFF_P_")
            loading_n = output_net(netlist, f"{collector}.loading[{s}]$_DFF_P_")
            loading = edits.cell("INVx1", {"A": loading_n}, f"{tag}_loading")
            still = edits.cell("AOI21x1", {"A1": same, "A2": loading, "B": waiting_n},
                               f"{tag}_still")
            block[c, s] = edits.cell("NOR2x1", {"A": waiting_n, "B": same}, f"{tag}_block")
            netlist.index()

            # The capture decision reads the early net where it read the
            # waiting register. Its own next-state gate, scan and the read
            # request (which reads waiting through the inverted output, and
            # which the early net leaves as it is) keep the register.
            own = register_driver(netlist, f"{collector}.waiting[{s}]$_DFF_P_")
            for inst, pin, inverted, net in consumers(netlist, waiting_n):
                if inst == "port" or pin == "SI" or inst == own or inst.startswith(edits.prefix):
                    continue
                if not inverted:
                    report["kept"] += 1
                    continue
                edits.reconnect(inst, pin, still)
                report["moved"] += 1
            netlist.index()

    # Slot clock-gate enables in every slice
    for i in range(SLICES):
        for c in range(COLLECTORS):
            for s in range(SLOTS):
                slot = f"g_slice[{i}].u_slice.g_collector[{c}].g_slot[{s}]"
                load_n = output_net(netlist, f"{slot}.slot_load$_DFF_P_")
                gate = f"{slot}.u_slot_gate.u_icg"
                enable = output_net(netlist, gate, "ENA")
                driver = netlist.driver.get(enable)
                if driver is None or driver[0] == "port":
                    raise PatchError(f"{gate}/ENA has no driver")
                if not follows(netlist, enable, load_n, inverted=True):
                    raise PatchError(f"{gate}/ENA is not the slot load behind buffers")
                new = edits.cell("NOR2x1", {"A": load_n, "B": block[c, s]},
                                 f"h_s{i}c{c}s{s}_enable")
                edits.move_loads(enable, new)
                report["gates"] += 1
            netlist.index()
    return report


def apply_fixes(netlist, edits, path):
    """Pins that take the complement of another net, one 'INSTANCE PIN not NET' a line."""
    inverted = {}
    count = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            if len(text) != 4 or text[2] != "not":
                raise PatchError(f"{path}:{number}: expected 'INSTANCE PIN not NET'")
            inst, pin, _, source = text
            if inst not in netlist.instances or pin not in netlist.instances[inst][1]:
                raise PatchError(f"{path}:{number}: no pin {inst}/{pin}")
            if source not in netlist.driver:
                raise PatchError(f"{path}:{number}: no net {source}")
            if source not in inverted:
                inverted[source] = edits.cell("INVx1", {"A": source}, f"fix{len(inverted)}")
                netlist.index()
            edits.reconnect(inst, pin, inverted[source])
            count += 1
    netlist.index()
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--prefix", default="ecoh_", help="prefix of new cells and nets")
    parser.add_argument("--vt", default="SL", help="threshold flavour of the new logic")
    parser.add_argument("--register-cell", default="SDFHx2_ASAP7_75t_L", help="new registers' cell")
    parser.add_argument("--fixes", help="pins that take the complement of another net")
    parser.add_argument("--edits", required=True, help="Tcl edit script to write")
    args = parser.parse_args()
    try:
        cells = read_liberty(args.liberty)
        routed = Netlist(args.routed, cells)
        patched = Netlist(args.patched, cells)
        edits = Edits(routed, args.prefix, args.vt)
        report = build(routed, patched, edits, args.register_cell)
        report["fixes"] = apply_fixes(routed, edits, args.fixes) if args.fixes else 0
    except (PatchError, OSError) as error:
        sys.exit(f"eco_hand: {error}")
    with open(args.edits, "w") as handle:
        handle.write("# Generated by scripts/eco_hand.py from the closed netlist.\n")
        handle.write("\n".join(edits.lines) + "\n")
    print(f"eco_hand: {report['registers']} registers, {edits.count} cells, "
          f"{report['moved']} capture pins moved to the early waiting net, "
          f"{report['kept']} read-request pins kept, {report['gates']} clock-gate enables, "
          f"{report['fixes']} pins fixed")


if __name__ == "__main__":
    main()
