#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py : edit script that copies changed cones into a layout
# ==============================================================================
"""Compare the synthesized netlist of the patched RTL with the netlist of
the routed database, collect the fan-in cones of the changed and new
registers and clock gates, and write the layout edits that copy them in.

The cones end at registers, macros and ports, which are found in the routed
design by instance or port name. Gate and net names of two syntheses do not
match, so every gate of a cone is copied under a new name, and the gates
that the copies leave without loads are swept in the layout session. With
--rebuild, the copied gates are first built anew by synthesis for the
closed design's arrival and required times at their borders."""

import argparse
import gzip
import heapq
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict


class PatchError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty: pin directions, registers and clock gates
# ------------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(
    r'(?P<group>\b(?:cell|pin|bus)\s*\(\s*"?(?P<name>[^")\s]+)"?\s*\)\s*\{)'
    r'|(?P<open>\{)|(?P<close>\})'
    r'|(?P<direction>\bdirection\s*:\s*"?(?P<dir>\w+))'
    r'|(?P<function>\bfunction\s*:\s*"(?P<expression>[^"]*)")'
    r'|(?P<clock>\bclock\s*:\s*"?true)'
    r'|(?P<icg>\bclock_gating_integrated_cell\s*:)'
    r'|(?P<seq>\b(?:ff|latch|ff_bank|latch_bank)\s*\()'
    r'|(?P<comment>/\*.*?\*/)', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("group"):
                kind = match.group("group").split("(")[0].strip()
                name = match.group("name")
                if kind == "cell":
                    cells[name] = Cell(name)
                stack.append((kind, name))
            elif match.group("open"):
                stack.append(("", ""))
            elif match.group("close"):
                if stack:
                    stack.pop()
            else:
                cell_name = next((name for kind, name in stack if kind == "cell"), None)
                if cell_name is None:
                    continue
                cell = cells[cell_name]
                pin_name = next((name for kind, name in reversed(stack) if kind in ("pin", "bus")), None)
                if match.group("direction") and pin_name:
                    base = pin_name.split("[")[0]
                    cell.pins.setdefault(base, match.group("dir"))
                elif match.group("function") and pin_name:
                    cell.functions[pin_name] = match.group("expression")
                elif match.group("clock") and pin_name:
                    cell.clock_pins.add(pin_name.split("[")[0])
                elif match.group("icg"):
                    cell.clock_gate = True
                elif match.group("seq"):
                    cell.sequential = True
    return cells


# ------------------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)"
    r"|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{},;.:=#])", re.S)


def tokens(text):
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "word"
        yield kind, value


class Netlist:
    """One flat module: instances with their pin nets, ports and drivers."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.widths = {}
        self.alias = {}
        self.parse(path)
        self.index()

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def parse(self, path):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0

        def peek(offset=0):
            index = position + offset
            return stream[index] if index < len(stream) else (None, None)

        def take(expected=None):
            nonlocal position
            kind, value = stream[position]
            if expected is not None and value != expected:
                raise PatchError(f"{path}: expected '{expected}', found '{value}'")
            position += 1
            return value

        def net_expression():
            """One net, a bit of a bus, a whole bus or a concatenation, as bits MSB first."""
            kind, value = peek()
            if value == "{":
                take("{")
                bits = []
                while True:
                    bits.extend(net_expression())
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take("}")
                    return bits
            if kind == "constant":
                take()
                return [value]
            name = take()
            if peek()[1] == "[":
                take("[")
                high = int(take())
                low = high
                if peek()[1] == ":":
                    take(":")
                    low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        while position < len(stream):
            kind, value = peek()
            if value in ("module", "endmodule"):
                take()
                if value == "module":
                    take()
                    while take() != ";":
                        pass
                continue
            if value in ("input", "output", "inout", "wire"):
                take()
                width = None
                if peek()[1] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    name = take()
                    if width:
                        self.widths[name] = width
                    if value != "wire":
                        bits = ([f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                                if width else [name])
                        for bit in bits:
                            self.ports[bit] = value
                    if take() == ";":
                        break
                continue
            if value == "assign":
                take()
                left = net_expression()
                take("=")
                right = net_expression()
                take(";")
                if len(left) != len(right):
                    raise PatchError(f"{path}: assign of unequal widths")
                for target, source in zip(left, right):
                    if target != source:
                        self.alias[target] = source
                continue
            master = take()
            if peek()[1] == "#":
                raise PatchError(f"{path}: parameterized instance of {master}")
            name = take()
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()
                take("(")
                bits = net_expression() if peek()[1] != ")" else []
                take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            self.instances[name] = (master, pins)

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            raise PatchError(f"{self.path}: no Liberty cell {master}")
        base = pin.split("[")[0]
        if base not in cell.pins:
            raise PatchError(f"{self.path}: cell {master} has no pin {pin}")
        return cell.pins[base]

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[self.canonical(port)] = ("port", port)
            else:
                self.loads[self.canonical(port)].append(("port", port))
        for name, (master, pins) in self.instances.items():
            if master not in self.cells:
                if pins:
                    raise PatchError(f"{self.path}: no Liberty cell {master} for {name}")
                continue
            for pin, net in list(pins.items()):
                net = self.canonical(net)
                pins[pin] = net
                if self.direction(master, pin) == "output":
                    if net in self.driver:
                        raise PatchError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def rename(self, names):
        """Renames instances (old name to new) and indexes the netlist again."""
        if names:
            self.instances = {names.get(name, name): value for name, value in self.instances.items()}
            self.index()

    def kind(self, name):
        cell = self.cells.get(self.instances[name][0])
        if cell is None:
            return "physical"
        if cell.clock_gate:
            return "gate"
        if cell.sequential:
            return "register"
        return "logic"

    def named(self, kind):
        return {name for name in self.instances if self.kind(name) == kind}


# ------------------------------------------------------------------------------
# Logic shared with the routed design
# ------------------------------------------------------------------------------
# A net of the patched netlist whose gate structure down to registers, macros
# and ports equals that of a routed net computes the same function, so the
# cone ends there. Buffers count as wire, since repair added them, and sizes
# and thresholds of a function count as one, since repair changed them.
BUFFER_FUNCTIONS = re.compile(r"(BUF|HB\d)\Z")
SYMMETRIC_FUNCTIONS = re.compile(r"(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI|FA)\d*\Z")
TWO_LEVEL_FUNCTIONS = re.compile(r"(AO|OA|AOI|OAI)\d+\Z")


def function_of(master):
    match = re.match(r"(.+?)x(?:p\d|\d)", master)
    return match.group(1) if match else master


class Signatures:
    """Structural hash of every net, with buffers seen through."""

    def __init__(self, netlist, macros, new_registers=()):
        self.netlist = netlist
        self.macros = macros
        self.new_registers = set(new_registers)
        self.keys = {}
        self.memo = {}
        self.overrides = {}

    def intern(self, key):
        return self.keys.setdefault(key, len(self.keys))

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in self.overrides:
                other, other_net, inverted = self.overrides[current]
                signature = other.of(other_net)
                self.memo[current] = self.intern(("inverted", signature)) if inverted else signature
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.memo[current] = self.intern(("open", current))
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.memo[current] = self.intern(("port", pin))
                stack.pop()
                continue
            master, pins = netlist.instances[name]
            kind = netlist.kind(name)
            if kind != "logic" or master in self.macros:
                tag = "new" if name in self.new_registers else "output"
                self.memo[current] = self.intern((tag, name, pin))
                stack.pop()
                continue
            inputs = [(input_pin, input_net) for input_pin, input_net in pins.items()
                      if netlist.direction(master, input_pin) != "output"]
            missing = [input_net for _, input_net in inputs if input_net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = function_of(master)
            if BUFFER_FUNCTIONS.match(function) and len(inputs) == 1:
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                signature = [(input_pin, self.memo[input_net]) for input_pin, input_net in inputs]
                if SYMMETRIC_FUNCTIONS.match(function):
                    signature = sorted(value for _, value in signature)
                elif TWO_LEVEL_FUNCTIONS.match(function):
                    # Pins A1, A2 form one term, B1, B2 the next, and terms of
                    # a two-level gate are interchangeable.
                    terms = defaultdict(list)
                    for input_pin, value in signature:
                        terms[input_pin.rstrip("0123456789")].append(value)
                    signature = sorted((len(values), tuple(sorted(values))) for values in terms.values())
                else:
                    signature = sorted(signature)
                self.memo[current] = self.intern(("gate", function, pin, tuple(signature)))
            stack.pop()
        return self.memo[net]


# ------------------------------------------------------------------------------
# Logic of equal function
# ------------------------------------------------------------------------------
# Two syntheses of nearly the same RTL can map one function to other gates.
# Nets are first paired by simulation over random leaf values and by their
# leaves, and a pair is taken only when both functions agree on every value
# of their leaves, which is tried for up to EXACT_LEAVES leaves.
EXACT_LEAVES = 22
RANDOM_BITS = 256


def compile_function(text):
    """Liberty function of one output as Python code over bit vectors."""
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01]", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def factor():
        item = take()
        if item == "!":
            result = f"(mask & ~{factor()})"
        elif item == "(":
            result = expression()
            take()
        elif item == "0":
            result = "0"
        elif item == "1":
            result = "mask"
        else:
            result = f"value[{item!r}]"
        while peek() == "'":
            take()
            result = f"(mask & ~{result})"
        return result

    def term():
        result = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {factor()})"
        return result

    def expression():
        result = term()
        while peek() in ("+", "|", "^"):
            operator = "|" if take() in ("+", "|") else "^"
            result = f"({result} {operator} {term()})"
        return result

    code = expression()
    if position != len(items):
        raise PatchError(f"Liberty function '{text}' not understood")
    return eval(f"lambda value, mask: {code}")


def smt_function(text):
    """Liberty function of one output as an SMT-LIB term over its pin names."""
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01]", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def factor():
        item = take()
        if item == "!":
            result = f"(not {factor()})"
        elif item == "(":
            result = expression()
            take()
        elif item in ("0", "1"):
            result = "false" if item == "0" else "true"
        else:
            result = "{" + item + "}"
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    def term():
        result = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"(and {result} {factor()})"
        return result

    def expression():
        result = term()
        while peek() in ("+", "|", "^"):
            operator = "or" if take() in ("+", "|") else "xor"
            result = f"({operator} {result} {term()})"
        return result

    return expression()


class Functions:
    """Bit-parallel evaluation of a netlist's nets over values of its leaves."""

    def __init__(self, netlist, macros, new_registers=()):
        self.netlist = netlist
        self.macros = macros
        self.new_registers = set(new_registers)
        self.compiled = {}
        self.random = {}
        self.support = {}
        # Rewired nets: net to (Functions of the patched netlist, its net,
        # inverted)
        self.overrides = {}

    def leaf(self, net):
        """Leaf name of a net, or None where a gate drives it."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("open", self.netlist.path, net)
        name, pin = driver
        if name == "port":
            return ("port", pin)
        master = self.netlist.instances[name][0]
        if self.netlist.kind(name) != "logic" or master in self.macros:
            if name in self.new_registers:
                return ("new", name, pin)
            return ("output", name, pin)
        return None

    def gate(self, name, pin):
        master = self.netlist.instances[name][0]
        key = (master, pin)
        if key not in self.compiled:
            text = self.netlist.cells[master].functions.get(pin)
            self.compiled[key] = compile_function(text) if text else None
        return self.compiled[key]

    def leaf_bits(self, leaf):
        if leaf not in self.random:
            generator = random.Random(repr(leaf))
            self.random[leaf] = generator.getrandbits(RANDOM_BITS)
        return self.random[leaf]

    def evaluate(self, net, leaf_value, mask, memo):
        """Value of a net, with leaf_value giving each leaf's bits."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in self.overrides:
                other, other_net, inverted = self.overrides[current]
                value = other.evaluate(other_net, leaf_value, mask, memo.setdefault(("other",), {}))
                memo[current] = mask & ~value if inverted else value
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            function = self.gate(name, pin)
            if function is None:
                memo[current] = leaf_value(("output", name, pin))
                stack.pop()
                continue
            inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                      if self.netlist.direction(master, input_pin) != "output"}
            missing = [input_net for input_net in inputs.values() if input_net not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = function({input_pin: memo[input_net] for input_pin, input_net
                                      in inputs.items()}, mask)
            stack.pop()
        return memo[net]

    def smt(self, net, side, defined, lines):
        """Defines a net and its cone for the solver; returns the net's symbol."""
        def leaf_of(current):
            leaf = self.leaf(current)
            if leaf is None:
                driver_name, pin = self.netlist.driver[current]
                if self.gate(driver_name, pin) is None:
                    leaf = ("output", driver_name, pin)
            return leaf

        def symbol(current):
            leaf = leaf_of(current)
            if leaf is not None:
                return "|" + repr(leaf).replace("|", "/") + "|"
            return f"|{side}:{current.replace('|', '/')}|"

        stack = [net]
        while stack:
            current = stack[-1]
            name = symbol(current)
            if name in defined:
                stack.pop()
                continue
            if current in self.overrides:
                other, other_net, inverted = self.overrides[current]
                term = other.smt(other_net, "p", defined, lines)
                lines.append(f"(define-fun {name} () Bool {'(not ' + term + ')' if inverted else term})")
                defined.add(name)
                stack.pop()
                continue
            if leaf_of(current) is not None:
                lines.append(f"(declare-const {name} Bool)")
                defined.add(name)
                stack.pop()
                continue
            driver_name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[driver_name]
            inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                      if self.netlist.direction(master, input_pin) != "output"}
            missing = [input_net for input_net in inputs.values() if symbol(input_net) not in defined]
            if missing:
                stack.extend(missing)
                continue
            term = smt_function(self.netlist.cells[master].functions[pin])
            for input_pin, input_net in inputs.items():
                term = term.replace("{" + input_pin + "}", symbol(input_net))
            lines.append(f"(define-fun {name} () Bool {term})")
            defined.add(name)
            stack.pop()
        return symbol(net)

    def leaves_of(self, net):
        """Leaves of a net, or None beyond EXACT_LEAVES."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.support:
                stack.pop()
                continue
            if current in self.overrides:
                other, other_net, _ = self.overrides[current]
                self.support[current] = other.leaves_of(other_net)
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.support[current] = frozenset([leaf])
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            if self.gate(name, pin) is None:
                self.support[current] = frozenset([("output", name, pin)])
                stack.pop()
                continue
            inputs = [input_net for input_pin, input_net in pins.items()
                      if self.netlist.direction(master, input_pin) != "output"]
            missing = [input_net for input_net in inputs if input_net not in self.support]
            if missing:
                stack.extend(missing)
                continue
            union = set()
            for input_net in inputs:
                if self.support[input_net] is None:
                    union = None
                    break
                union |= self.support[input_net]
                if len(union) > EXACT_LEAVES:
                    union = None
                    break
            self.support[current] = None if union is None else frozenset(union)
            stack.pop()
        return self.support[net]


def exhaustive_patterns(leaves):
    """One bit vector a leaf, which together run through every value."""
    count = len(leaves)
    size = 1 << count
    patterns = {}
    for index, leaf in enumerate(sorted(leaves)):
        if index < 3:
            byte = (0xAA, 0xCC, 0xF0)[index]
            block = bytes([byte]) * max(1, size // 8)
        else:
            half = bytes(1 << (index - 3))
            block = (half + b"\xff" * len(half)) * (size // (2 << index))
        patterns[leaf] = int.from_bytes(block, "little") & ((1 << size) - 1)
    return patterns, (1 << size) - 1


class Matcher:
    """Finds a routed gate output for a patched net of equal function."""

    def __init__(self, patched, routed, macros, new_registers, rewires=None):
        self.patched = Functions(patched, macros, new_registers)
        self.routed = Functions(routed, macros)
        self.routed.random = self.patched.random
        for net, (patched_net, inverted) in (rewires or {}).items():
            self.routed.overrides[net] = (self.patched, patched_net, inverted)
        mask = (1 << RANDOM_BITS) - 1
        memo = {}
        self.index = {}
        self.large = {}
        self.solved = {}
        for name, (master, pins) in routed.instances.items():
            if routed.kind(name) != "logic" or master in macros:
                continue
            if BUFFER_FUNCTIONS.match(function_of(master)):
                continue
            for pin, net in pins.items():
                if routed.direction(master, pin) != "output" or self.routed.gate(name, pin) is None:
                    continue
                leaves = self.routed.leaves_of(net)
                value = self.routed.evaluate(net, self.routed.leaf_bits, mask, memo)
                if leaves is None:
                    if 8 <= bin(value).count("1") <= RANDOM_BITS - 8:
                        self.large.setdefault(value, []).append((name, pin, net))
                    continue
                self.index.setdefault((value, leaves), (name, pin, net))
        self.patched_memo = {}
        self.proved = 0

    def prove(self, nets, solver):
        """Nets of many leaves, paired by simulation and proved by the solver."""
        mask = (1 << RANDOM_BITS) - 1
        pairs = []
        for net in nets:
            if self.patched.leaf(net) is not None or self.patched.leaves_of(net) is not None:
                continue
            value = self.patched.evaluate(net, self.patched.leaf_bits, mask, self.patched_memo)
            for inverted, key in ((False, value), (True, mask & ~value)):
                for candidate in self.large.get(key, [])[:4]:
                    pairs.append((net, inverted, candidate))
        if not pairs:
            return 0
        lines = ["(set-option :produce-models false)"]
        defined = set()
        queries = []
        for net, inverted, candidate in pairs:
            left = self.patched.smt(net, "p", defined, lines)
            right = self.routed.smt(candidate[2], "r", defined, lines)
            if inverted:
                right = f"(not {right})"
            lines.append("(push 1)")
            lines.append(f"(assert (not (= {left} {right})))")
            lines.append("(check-sat)")
            lines.append("(pop 1)")
            queries.append((net, inverted, candidate))
        try:
            result = subprocess.run(solver, input="\n".join(lines) + "\n", capture_output=True,
                                    text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise PatchError(f"solver {' '.join(solver)}: {error}")
        answers = result.stdout.split()
        if len(answers) != len(queries) or any(a not in ("sat", "unsat", "unknown") for a in answers):
            raise PatchError(f"solver {' '.join(solver)} gave no answer to every query: "
                             f"{result.stderr.strip()[:300]}")
        for (net, inverted, candidate), answer in zip(queries, answers):
            if answer == "unsat" and net not in self.solved:
                self.solved[net] = (("inverted", "output") if inverted else ("output",)) + candidate[:2]
        return len(queries)

    def find(self, net):
        if net in self.solved:
            self.proved += 1
            return self.solved[net]
        leaves = self.patched.leaves_of(net)
        if leaves is None or self.patched.leaf(net) is not None:
            return None
        mask = (1 << RANDOM_BITS) - 1
        value = self.patched.evaluate(net, self.patched.leaf_bits, mask, self.patched_memo)
        patterns, full = exhaustive_patterns(leaves)
        lookup = patterns.__getitem__
        exact = None

        # A single leaf, itself or inverted
        if len(leaves) == 1:
            leaf = next(iter(leaves))
            known = leaf[0] == "port" or (leaf[0] == "output"
                                            and leaf[1] in self.routed.netlist.instances)
            if known:
                exact = self.patched.evaluate(net, lookup, full, {})
                if exact == patterns[leaf]:
                    return leaf
                if exact == full & ~patterns[leaf]:
                    return ("inverted",) + leaf

        # A routed gate output of the same function, or of its complement
        for inverted, key in ((False, value), (True, mask & ~value)):
            candidate = self.index.get((key, leaves))
            if candidate is None:
                continue
            if exact is None:
                exact = self.patched.evaluate(net, lookup, full, {})
            found = self.routed.evaluate(candidate[2], lookup, full, {})
            if exact == (full & ~found if inverted else found):
                self.proved += 1
                return ("inverted", "output") + candidate[:2] if inverted \
                    else ("output",) + candidate[:2]
        return None


def routed_sources(routed, macros, overrides=None, keys=None):
    """Signature of each routed gate output, with the gate and pin that drive it."""
    signatures = Signatures(routed, macros)
    signatures.overrides = overrides or {}
    if keys is not None:
        signatures.keys = keys
    sources = {}
    for name, (master, pins) in routed.instances.items():
        if routed.kind(name) != "logic" or master in macros:
            continue
        if BUFFER_FUNCTIONS.match(function_of(master)):
            continue
        for pin, net in pins.items():
            if routed.direction(master, pin) == "output":
                sources.setdefault(signatures.of(net), (name, pin))
    return signatures, sources


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------
def glob_pattern(text):
    """A name pattern in which * and ? are wildcards and brackets are literal."""
    parts = []
    for char in text:
        parts.append(".*" if char == "*" else "." if char == "?" else re.escape(char))
    return re.compile("".join(parts) + r"\Z")


def read_patterns(path):
    patterns = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append(line)
    if not patterns:
        raise PatchError(f"{path}: no register or clock gate pattern")
    return patterns


# Synthesis names a register after its RTL name and the flop type that it
# inferred (slot_bank[3]$_DFFE_PP_). A change of the enable logic can change
# the type, so registers are paired by the name without that suffix.
REGISTER_SUFFIX = re.compile(r"\$_\w+_\Z")


def align_register_names(base, patched):
    """Gives a register of base the patched netlist's name where only the
    flop type in it differs; returns the renames."""
    patched_registers = patched.named("register")
    base_registers = base.named("register")
    stems = defaultdict(list)
    for name in base_registers - patched_registers:
        stems[REGISTER_SUFFIX.sub("", name)].append(name)
    renames = {}
    for name in sorted(patched_registers - base_registers):
        candidates = stems.get(REGISTER_SUFFIX.sub("", name), [])
        if len(candidates) == 1:
            renames[candidates[0]] = name
    base.rename(renames)
    return renames


# ------------------------------------------------------------------------------
# Registers whose input logic changed
# ------------------------------------------------------------------------------
# Each register and clock gate of both netlists is compared at its data or
# enable pin, over its registers, macros and ports as free leaves: first by
# structure, then by simulation over random leaf values, and what these
# leave open over every value of up to EXACT_LEAVES leaves or by the solver.
# A comparison that the solver leaves open counts as a change.
SOLVER_TIMEOUT_MS = 60000


def changed_roots(base, patched, macros, enable_pin, solver):
    new_registers = patched.named("register") - base.named("register")
    names = sorted((patched.named("register") | patched.named("gate"))
                   & (base.named("register") | base.named("gate")))
    base_signatures = Signatures(base, macros)
    patched_signatures = Signatures(patched, macros, new_registers)
    patched_signatures.keys = base_signatures.keys
    base_functions = Functions(base, macros)
    patched_functions = Functions(patched, macros, new_registers)
    base_functions.random = patched_functions.random
    mask = (1 << RANDOM_BITS) - 1
    base_memo = {}
    patched_memo = {}

    changed = {}
    open_pairs = []
    for name in names:
        for pin in root_pins(patched, name, enable_pin):
            new_net = patched.instances[name][1][pin]
            old_net = base.instances[name][1].get(pin)
            if old_net is None:
                changed[name] = "pin"
                continue
            if patched_signatures.of(new_net) == base_signatures.of(old_net):
                continue
            new_value = patched_functions.evaluate(new_net, patched_functions.leaf_bits, mask,
                                                   patched_memo)
            old_value = base_functions.evaluate(old_net, base_functions.leaf_bits, mask, base_memo)
            if new_value != old_value:
                changed[name] = "simulation"
                continue
            new_leaves = patched_functions.leaves_of(new_net)
            old_leaves = base_functions.leaves_of(old_net)
            if new_leaves is not None and old_leaves is not None \
                    and len(new_leaves | old_leaves) <= EXACT_LEAVES:
                patterns, full = exhaustive_patterns(new_leaves | old_leaves)
                if patched_functions.evaluate(new_net, patterns.__getitem__, full, {}) \
                        != base_functions.evaluate(old_net, patterns.__getitem__, full, {}):
                    changed[name] = "every value"
                continue
            open_pairs.append((name, new_net, old_net))

    if open_pairs:
        if not solver:
            for name, _, _ in open_pairs:
                changed.setdefault(name, "no solver")
        else:
            lines = ["(set-option :produce-models false)", f"(set-option :timeout {SOLVER_TIMEOUT_MS})"]
            defined = set()
            for name, new_net, old_net in open_pairs:
                left = patched_functions.smt(new_net, "p", defined, lines)
                right = base_functions.smt(old_net, "b", defined, lines)
                lines.append("(push 1)")
                lines.append(f"(assert (not (= {left} {right})))")
                lines.append("(check-sat)")
                lines.append("(pop 1)")
            try:
                result = subprocess.run(solver, input="\n".join(lines) + "\n", capture_output=True,
                                        text=True, timeout=3600)
            except (OSError, subprocess.TimeoutExpired) as error:
                raise PatchError(f"solver {' '.join(solver)}: {error}")
            answers = result.stdout.split()
            if len(answers) != len(open_pairs) or any(a not in ("sat", "unsat", "unknown")
                                                      for a in answers):
                raise PatchError(f"solver {' '.join(solver)} gave no answer to every query: "
                                 f"{result.stderr.strip()[:300]}")
            for (name, _, _), answer in zip(open_pairs, answers):
                if answer == "sat":
                    changed[name] = "solver"
                elif answer == "unknown":
                    changed.setdefault(name, "solver undecided")
    return changed, new_registers, len(names), len(open_pairs)


def name_patterns(names, allowed, universe):
    """Patterns that together match every name of names and nothing outside
    allowed: a whole module where possible, then a register with its bit
    and instance indices as wildcards, then the name itself."""
    groups = defaultdict(set)
    for name in names:
        groups[re.sub(r"\[\d+\]", "[*]", REGISTER_SUFFIX.sub("*", name))].add(name)
    modules = defaultdict(set)
    for pattern, members in groups.items():
        modules[pattern.rsplit(".", 1)[0] + ".*" if "." in pattern else pattern].update(members)

    def exact(pattern, members):
        regex = glob_pattern(pattern)
        matched = {name for name in universe if regex.match(name)}
        return members <= matched and matched <= allowed

    patterns = []
    for module, members in sorted(modules.items()):
        if exact(module, members):
            patterns.append(module)
            continue
        for pattern, group in sorted(groups.items()):
            if not group <= members:
                continue
            if exact(pattern, group):
                patterns.append(pattern)
            else:
                patterns.extend(sorted(group))
    return patterns


def root_pins(netlist, name, enable_pin):
    master, pins = netlist.instances[name]
    if netlist.kind(name) == "gate":
        if enable_pin not in pins:
            raise PatchError(f"clock gate {name} has no pin {enable_pin}")
        return [enable_pin]
    cell = netlist.cells[master]
    data = [pin for pin in pins if netlist.direction(master, pin) == "input"
            and pin.split("[")[0] not in cell.clock_pins]
    if not data:
        raise PatchError(f"register {name} has no data pin")
    return data


def collect(patched, routed, patterns, macros, enable_pin, reuse, solver, rewires=None,
            settled=()):
    patched_registers = patched.named("register")
    patched_gates = patched.named("gate")
    routed_registers = routed.named("register")
    routed_gates = routed.named("gate")

    removed = sorted(routed_registers - patched_registers)
    if removed:
        raise PatchError(f"{len(removed)} registers of the routed design are not in the patched "
                         f"netlist, first {removed[0]}")
    new_gates = sorted(patched_gates - routed_gates)
    if new_gates:
        raise PatchError(f"{len(new_gates)} clock gates are new, first {new_gates[0]}; "
                         "new clock gates are not supported")
    for name in patched_registers & routed_registers:
        if name in routed_gates:
            raise PatchError(f"{name} is a register in one netlist and a clock gate in the other")

    new_registers = sorted(patched_registers - routed_registers)
    changed = set()
    for text in patterns:
        pattern = glob_pattern(text)
        matched = {name for name in patched_registers | patched_gates if pattern.match(name)}
        if not matched:
            raise PatchError(f"pattern '{text}' matches no register or clock gate")
        changed |= matched

    rewires = rewires or {}
    changed -= set(settled)
    roots = []
    for name in sorted(changed | set(new_registers)):
        for pin in root_pins(patched, name, enable_pin):
            roots.append((name, pin))
    starts = [patched.instances[name][1][pin] for name, pin in roots] \
        + sorted({patched_net for patched_net, _ in rewires.values()})

    # A routed net behind a rewired net takes the new value once the loads
    # move, so it may serve the cones of registers. In the cone of a
    # rewired net's new driver it would close a loop of gates.
    behind = set()
    for net in rewires:
        behind |= fanout_of(routed, macros, net)

    def shared_net(source, strict):
        """A routed source other than a rewired net itself, or None; with
        strict, also none behind a rewired net."""
        if source is None:
            return None
        if source[0] == "inverted":
            inner = shared_net(source[1:], strict)
            return None if inner is None else source
        if source[0] == "output" and routed.kind(source[1]) == "logic" \
                and routed.instances[source[1]][0] not in macros:
            net = routed.instances[source[1]][1][source[2]]
            if net in rewires or (strict and net in behind):
                return None
        return source

    shared = None
    if reuse:
        shared = Signatures(patched, macros, new_registers)
        routed_signatures, sources = routed_sources(
            routed, macros, {net: (shared, patched_net, inverted)
                             for net, (patched_net, inverted) in rewires.items()}, shared.keys)
        shared.keys = routed_signatures.keys
        matcher = Matcher(patched, routed, macros, new_registers, rewires)
        whole = set()
        pending = list(starts)
        while pending:
            net = pending.pop()
            if net in whole:
                continue
            whole.add(net)
            driver = patched.driver.get(net)
            if driver is None or driver[0] == "port" or patched.kind(driver[0]) != "logic" \
                    or patched.instances[driver[0]][0] in macros:
                continue
            master, pins = patched.instances[driver[0]]
            pending.extend(input_net for input_pin, input_net in pins.items()
                           if patched.direction(master, input_pin) != "output")
        if solver:
            matcher.prove(sorted(whole), solver)

    # The cones of the rewired nets' new drivers first, then those of the
    # registers, which may reuse what the first made.
    cone = set()
    leaves = {}
    seen = set()
    rewire_starts = sorted({patched_net for patched_net, _ in rewires.values()})
    pending = []
    for strict, group in ((True, rewire_starts), (False, starts)):
        pending.extend(group)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ("1'b0", "1'b1"):
                raise PatchError(f"a cone reads the constant {net}; tie cells are expected")
            if shared is not None:
                source = sources.get(shared.of(net))
                if source is not None and shared_net(("output", source[0], source[1]), strict) is not None:
                    leaves[net] = ("output", source[0], source[1])
                    continue
                source = shared_net(matcher.find(net), strict)
                if source is not None:
                    leaves[net] = source
                    continue
            driver = patched.driver.get(net)
            if driver is None:
                raise PatchError(f"net {net} of the patched netlist has no driver")
            name, pin = driver
            if name == "port":
                if pin not in routed.ports or routed.ports[pin] != "input":
                    raise PatchError(f"input port {pin} is not in the routed design")
                leaves[net] = ("port", pin)
                continue
            master = patched.instances[name][0]
            kind = patched.kind(name)
            if kind == "gate":
                raise PatchError(f"clock gate output {name}/{pin} reaches a data cone")
            if kind == "register" or master in macros:
                if name in new_registers:
                    leaves[net] = ("new", name, pin)
                    continue
                if name not in routed.instances:
                    raise PatchError(f"cone leaf {name} is not in the routed design")
                routed_master = routed.instances[name][0]
                routed_cell = routed.cells.get(routed_master)
                if routed_cell is None or pin.split("[")[0] not in routed_cell.pins:
                    raise PatchError(f"cone leaf {name} has no pin {pin} in the routed design "
                                     f"({routed_master})")
                if routed.direction(routed_master, pin) != "output":
                    raise PatchError(f"pin {name}/{pin} is no output in the routed design")
                leaves[net] = ("output", name, pin)
                continue
            cone.add(name)
            instance_pins = patched.instances[name][1]
            for input_pin, input_net in instance_pins.items():
                if patched.direction(master, input_pin) != "output":
                    pending.append(input_net)

    # A new register must only feed the cones, or a register that reads it
    # is missing from the list.
    root_set = set(roots)
    for name in new_registers:
        for pin, net in patched.instances[name][1].items():
            if patched.direction(patched.instances[name][0], pin) != "output":
                continue
            for load in patched.loads.get(net, []):
                if load[0] == "port":
                    raise PatchError(f"new register {name} drives port {load[1]}")
                if load[0] not in cone and load not in root_set:
                    raise PatchError(f"new register {name} feeds {load[0]}/{load[1]}, "
                                     "outside the changed cones; list its register")
    return roots, cone, leaves, new_registers, changed


# ------------------------------------------------------------------------------
# Rewiring of shared logic
# ------------------------------------------------------------------------------
# A change of a select that many registers read (the allocation choice)
# changes all of them, though their own input logic stays right. Copying
# their cones would throw away placed and repaired logic, so routed nets are
# first given a patched net as new driver where that puts the listed
# registers right. Values are random, except that the fields of the pools
# file draw from two shared values, so that the tags of different sources
# often match and the changed condition is often true. A candidate must
# equal its routed net over plain random values, where that condition is
# false, and nets are taken one at a time by the number of register bits
# that they put right.
POOL_BITS = 2048
REWIRE_LIMIT = 400
PROOF_TIMEOUT_MS = int(os.environ.get("ECO_PROOF_TIMEOUT_MS", "60000"))


def read_pools(path):
    """Lines of register name, first and last bit, field and first field bit."""
    pools = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 5:
                raise PatchError(f"{path}:{number}: expected name, first bit, last bit, field, "
                                 "field bit")
            name, first, last, field, field_bit = words
            pools.append((name, int(first), int(last), field, int(field_bit)))
    if not pools:
        raise PatchError(f"{path}: no field")
    return pools


class PooledValues:
    """Leaf values with the pooled fields drawn from two shared values."""

    def __init__(self, pools, registers):
        self.mask = (1 << POOL_BITS) - 1
        generator = random.Random("pools")
        width = max(field_bit + last - first for _, first, last, _, field_bit in pools) + 1
        self.pool = [[generator.getrandbits(POOL_BITS) for _ in range(width)] for _ in range(2)]
        self.selectors = {}
        self.fields = {}
        stems = {REGISTER_SUFFIX.sub("", name): name for name in registers}
        for name, first, last, field, field_bit in pools:
            for bit in range(first, last + 1):
                register = stems.get(f"{name}[{bit}]")
                if register is None:
                    raise PatchError(f"pooled register {name}[{bit}] is not in the routed design")
                self.fields[register] = (field, field_bit + bit - first)
        self.values = {}

    def selector(self, field):
        if field not in self.selectors:
            self.selectors[field] = random.Random("field " + field).getrandbits(POOL_BITS)
        return self.selectors[field]

    def __call__(self, leaf):
        if leaf in self.values:
            return self.values[leaf]
        value = random.Random(repr(leaf)).getrandbits(POOL_BITS)
        if leaf[0] == "output" and leaf[1] in self.fields:
            field, bit = self.fields[leaf[1]]
            select = self.selector(field)
            value = (self.pool[1][bit] & select) | (self.pool[0][bit] & ~select & self.mask)
            if leaf[2].startswith("QN"):
                value = self.mask & ~value
        self.values[leaf] = value
        return value


class Overlay(dict):
    """Values of a base memo, except those of the given nets."""

    def __init__(self, base, hidden):
        super().__init__()
        self.base = base
        self.hidden = hidden

    def __contains__(self, key):
        return dict.__contains__(self, key) or (key not in self.hidden and key in self.base)

    def __getitem__(self, key):
        if dict.__contains__(self, key):
            return dict.__getitem__(self, key)
        if key in self.hidden:
            raise KeyError(key)
        return self.base[key]

    def setdefault(self, key, default=None):
        if key not in self:
            self[key] = default
        return self[key]


def logic_outputs(netlist, macros):
    for name, (master, pins) in netlist.instances.items():
        if netlist.kind(name) != "logic" or master in macros:
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) == "output":
                yield name, pin, net


def fanout_of(netlist, macros, net):
    """Nets of the logic behind a net, up to registers, macros and ports."""
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist.loads.get(current, []):
            if name == "port" or netlist.kind(name) != "logic" \
                    or netlist.instances[name][0] in macros:
                continue
            master, pins = netlist.instances[name]
            pending.extend(output for output_pin, output in pins.items()
                           if netlist.direction(master, output_pin) == "output")
    return seen


def find_rewires(patched, routed, macros, names, keep, pools, enable_pin, log, direct=(),
                 solver=None, barred=frozenset()):
    """Routed nets and the patched nets that drive them instead, and the
    registers of names and direct that these leave wrong. Registers of keep
    must not change, and nets of barred are not rewired."""
    new_registers = patched.named("register") - routed.named("register")
    values = PooledValues(pools, routed.named("register"))
    mask = values.mask
    patched_functions = Functions(patched, macros, new_registers)
    routed_functions = Functions(routed, macros)
    routed_functions.random = patched_functions.random
    patched_memo = {}
    routed_memo = {}
    plain_patched = {}
    plain_routed = {}

    roots = [(name, pin) for name in sorted(names) for pin in root_pins(patched, name, enable_pin)]
    direct_roots = [(name, pin) for name in sorted(direct)
                    for pin in root_pins(patched, name, enable_pin)]
    roots += direct_roots
    kept = [(name, pin) for name in sorted(keep) for pin in root_pins(routed, name, enable_pin)]
    routed_net = {root: routed.instances[root[0]][1][root[1]] for root in roots + kept}
    target = {root: patched_functions.evaluate(patched.instances[root[0]][1][root[1]], values,
                                               mask, patched_memo) for root in roots}
    current = {root: routed_functions.evaluate(routed_net[root], values, mask, routed_memo)
               ^ target[root] for root in roots}
    kept_value = {root: routed_functions.evaluate(routed_net[root], values, mask, routed_memo)
                  for root in kept}
    plain_wrong = [root for root in roots
                   if patched_functions.evaluate(patched.instances[root[0]][1][root[1]],
                                                 patched_functions.leaf_bits, mask, plain_patched)
                   != routed_functions.evaluate(routed_net[root], routed_functions.leaf_bits,
                                                mask, plain_routed)]
    wrong = [root for root in roots if current[root]]
    log(f"eco_patch: {len(wrong)} of {len(roots)} listed register pins differ over pooled "
        f"values, {len(plain_wrong)} over plain random values")

    # Candidates: a patched net equal to a routed net of the fan-in over
    # plain values, or to its complement
    region = set()
    pending = [routed_net[root] for root in wrong]
    while pending:
        net = pending.pop()
        if net in region:
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port" or routed.kind(driver[0]) != "logic" \
                or routed.instances[driver[0]][0] in macros:
            continue
        region.add(net)
        master, pins = routed.instances[driver[0]]
        pending.extend(input_net for input_pin, input_net in pins.items()
                       if routed.direction(master, input_pin) != "output")
    index = defaultdict(list)
    for name, pin, net in logic_outputs(patched, macros):
        if patched_functions.gate(name, pin) is None:
            continue
        plain = patched_functions.evaluate(net, patched_functions.leaf_bits, mask, plain_patched)
        pooled = patched_functions.evaluate(net, values, mask, patched_memo)
        index[plain].append((net, False, pooled))
        index[mask & ~plain].append((net, True, mask & ~pooled))
    # A candidate may differ from its net only where a register behind it
    # differs.
    roots_at = defaultdict(list)
    for root in roots + kept:
        roots_at[routed_net[root]].append(root)
    fanouts = {}
    candidates = []
    for net in sorted(region - barred):
        plain = routed_functions.evaluate(net, routed_functions.leaf_bits, mask, plain_routed)
        pooled = routed_functions.evaluate(net, values, mask, routed_memo)
        matches = [match for match in index.get(plain, []) if match[2] != pooled]
        if not matches:
            continue
        cone = fanout_of(routed, macros, net)
        fanouts[net] = (cone, [root for cone_net in cone for root in roots_at[cone_net]])
        differing = 0
        for root in fanouts[net][1]:
            differing |= current.get(root, 0)
        for patched_net, inverted, value in matches:
            if not (value ^ pooled) & ~differing:
                candidates.append((net, patched_net, inverted, value))

    # Registers that the patch changes itself: any net of their patched
    # cones, where it differs from a routed net of their fan-in only where
    # a register behind that net differs
    direct_wrong = [root for root in direct_roots if current[root]]
    patched_cone = {}
    pending = [patched.instances[name][1][pin] for name, pin in direct_wrong]
    while pending:
        net = pending.pop()
        if net in patched_cone:
            continue
        driver = patched.driver.get(net)
        if driver is None or driver[0] == "port" or patched.kind(driver[0]) != "logic" \
                or patched.instances[driver[0]][0] in macros:
            continue
        value = patched_functions.evaluate(net, values, mask, patched_memo)
        patched_cone[net] = value
        master, pins = patched.instances[driver[0]]
        pending.extend(input_net for input_pin, input_net in pins.items()
                       if patched.direction(master, input_pin) != "output")
    direct_region = set()
    pending = [routed_net[root] for root in direct_wrong]
    while pending:
        net = pending.pop()
        if net in direct_region:
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port" or routed.kind(driver[0]) != "logic" \
                or routed.instances[driver[0]][0] in macros:
            continue
        direct_region.add(net)
        master, pins = routed.instances[driver[0]]
        pending.extend(input_net for input_pin, input_net in pins.items()
                       if routed.direction(master, input_pin) != "output")
    cone_values = sorted(patched_cone.items())
    for net in sorted(direct_region - barred):
        pooled = routed_functions.evaluate(net, values, mask, routed_memo)
        if net not in fanouts:
            cone = fanout_of(routed, macros, net)
            fanouts[net] = (cone, [root for cone_net in cone for root in roots_at[cone_net]])
        differing = 0
        for root in fanouts[net][1]:
            differing |= current.get(root, 0)
        if not differing:
            continue
        outside = mask & ~differing
        for patched_net, value in cone_values:
            for inverted, bits in ((False, value), (True, mask & ~value)):
                if bits != pooled and not (bits ^ pooled) & outside:
                    candidates.append((net, patched_net, inverted, bits))
    log(f"eco_patch: {len(candidates)} candidates on {len(region)} nets of the fan-in")

    # Greedy choice. Gains are kept from their last evaluation, and a
    # candidate is taken when its fresh gain is still the largest.
    rewires = {}
    unique = {}
    for net, patched_net, inverted, value in candidates:
        unique.setdefault((net, value), (net, patched_net, inverted, value))
    heap = [(-len(roots) * POOL_BITS, order, candidate)
            for order, candidate in enumerate(unique.values())]
    heapq.heapify(heap)

    def evaluate_gain(net, value):
        if net not in fanouts:
            cone = fanout_of(routed, macros, net)
            fanouts[net] = (cone, [root for cone_net in cone for root in roots_at[cone_net]])
        cone, reached = fanouts[net]
        if not any(current.get(root, 0) for root in reached):
            return None, None
        memo = Overlay(routed_memo, cone)
        memo[net] = value
        gain = 0
        result = {}
        for root in reached:
            bits = routed_functions.evaluate(routed_net[root], values, mask, memo)
            if root in kept_value:
                if bits != kept_value[root]:
                    return None, None
                continue
            result[root] = bits ^ target[root]
            gain += bin(current[root]).count("1") - bin(result[root]).count("1")
        return gain, result

    while heap and any(current.values()) and len(rewires) < REWIRE_LIMIT:
        _, order, (net, patched_net, inverted, value) = heapq.heappop(heap)
        if net in rewires:
            continue
        gain, result = evaluate_gain(net, value)
        if gain is None or gain <= 0:
            continue
        if heap and gain < -heap[0][0]:
            heapq.heappush(heap, (-gain, order, (net, patched_net, inverted, value)))
            continue
        cone = fanouts[net][0]
        rewires[net] = (patched_net, inverted)
        routed_memo = {key: bits for key, bits in routed_memo.items() if key not in cone}
        routed_memo[net] = value
        current.update(result)
        log(f"eco_patch: rewire {net} to {'inverted ' if inverted else ''}{patched_net}, "
            f"{gain} register bits put right, {sum(1 for bits in current.values() if bits)} "
            "pins still differ")

    # Check over plain values too, with the rewired nets driven by their
    # patched nets
    plain_memo = {key: bits for key, bits in plain_routed.items()
                  if not any(key in fanouts[net][0] for net in rewires)}
    for net, (patched_net, inverted) in rewires.items():
        bits = patched_functions.evaluate(patched_net, patched_functions.leaf_bits, mask,
                                          plain_patched)
        plain_memo[net] = mask & ~bits if inverted else bits
    left = {root[0] for root in roots if current[root]}
    for root in roots:
        if routed_functions.evaluate(routed_net[root], routed_functions.leaf_bits, mask,
                                     plain_memo) != patched_functions.evaluate(
                patched.instances[root[0]][1][root[1]], patched_functions.leaf_bits, mask,
                plain_patched):
            left.add(root[0])
    reached = {root for net in rewires for root in fanouts[net][1] if root in kept_value}
    for root in reached:
        if routed_functions.evaluate(routed_net[root], routed_functions.leaf_bits, mask,
                                     plain_memo) != routed_functions.evaluate(
                routed_net[root], routed_functions.leaf_bits, mask, plain_routed):
            raise PatchError(f"rewiring changes {root[0]}/{root[1]}, which must stay")
    if solver:
        left |= prove_rewires(patched, routed, macros, patched_functions, rewires,
                              [root for root in roots if root[0] not in left],
                              sorted(reached), routed_net, solver, log)
    return rewires, left


def prove_rewires(patched, routed, macros, patched_functions, rewires, settled, kept, routed_net,
                  solver, log):
    """Registers of settled whose pin the solver does not prove equal to the
    patched netlist's with the rewired nets driven by their patched nets.
    A pin of kept that it does not prove unchanged is an error."""
    rewired_functions = Functions(routed, macros)
    for net, (patched_net, inverted) in rewires.items():
        rewired_functions.overrides[net] = (patched_functions, patched_net, inverted)
    closed_functions = Functions(routed, macros)
    lines = ["(set-option :produce-models false)", f"(set-option :timeout {PROOF_TIMEOUT_MS})"]
    defined = set()
    queries = []
    for root in settled:
        left = rewired_functions.smt(routed_net[root], "r", defined, lines)
        right = patched_functions.smt(patched.instances[root[0]][1][root[1]], "p", defined, lines)
        queries.append((root, False, left, right))
    for root in kept:
        left = rewired_functions.smt(routed_net[root], "r", defined, lines)
        right = closed_functions.smt(routed_net[root], "k", defined, lines)
        queries.append((root, True, left, right))
    for _, _, left, right in queries:
        lines += ["(push 1)", f"(assert (not (= {left} {right})))", "(check-sat)", "(pop 1)"]
    try:
        result = subprocess.run(solver, input="\n".join(lines) + "\n", capture_output=True,
                                text=True, timeout=7200)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise PatchError(f"solver {' '.join(solver)}: {error}")
    answers = result.stdout.split()
    if len(answers) != len(queries) or any(a not in ("sat", "unsat", "unknown") for a in answers):
        raise PatchError(f"solver {' '.join(solver)} gave no answer to every rewiring query: "
                         f"{result.stderr.strip()[:300]}")
    unproved = set()
    for (root, must_stay, _, _), answer in zip(queries, answers):
        if answer == "unsat":
            continue
        if must_stay:
            raise PatchError(f"rewiring changes {root[0]}/{root[1]}, which must stay "
                             f"(solver: {answer})")
        unproved.add(root[0])
        log(f"eco_patch: solver gives {answer} for {root[0]}/{root[1]}")
    failed = sum(1 for (_, must_stay, _, _), answer in zip(queries, answers)
                 if not must_stay and answer != "unsat")
    log(f"eco_patch: solver proved {len(settled) - failed} of {len(settled)} settled register "
        f"pins and {len(kept)} kept ones, {len(unproved)} registers go back to copying")
    return unproved


# ------------------------------------------------------------------------------
# Edit script
# ------------------------------------------------------------------------------
def apply_pre_edits(routed, path):
    """Applies the edit script of scripts/eco_hand.py to the routed netlist,
    so that the comparison and the cones start from the hand-built logic.
    Returns the script's lines, which the written edits begin with."""
    word = re.compile(r"\[eco_named \{([^{}]*)\}\]|\{([^{}]*)\}|(\S+)")
    lines = []
    created = set()
    reconnected = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            lines.append(line.rstrip("\n"))
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = [next(group for group in match.groups() if group is not None)
                     for match in word.finditer(text)]
            command = words[0]
            if command in ("eco_cell", "eco_register"):
                if words[1] in routed.instances:
                    raise PatchError(f"{path}:{number}: instance {words[1]} exists already")
                routed.instances[words[1]] = (words[2], {})
                created.add(words[1])
            elif command in ("eco_connect", "eco_reconnect"):
                if command == "eco_reconnect" and words[1] not in created:
                    reconnected.add(words[1])
                if words[1] not in routed.instances:
                    raise PatchError(f"{path}:{number}: no instance {words[1]}")
                routed.instances[words[1]][1][words[2]] = words[3]
            elif command == "eco_move_loads":
                for inst, pin in routed.loads.get(words[1], []):
                    if inst == "port":
                        raise PatchError(f"{path}:{number}: net {words[1]} drives a port")
                    routed.instances[inst][1][pin] = words[2]
            elif command != "eco_net":
                raise PatchError(f"{path}:{number}: unknown edit {command}")
            if command == "eco_move_loads" or command.startswith("eco_re"):
                routed.index()
    routed.index()
    return lines, reconnected


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise PatchError(f"name '{text}' cannot be written as a Tcl word")
    return "{" + text + "}"


def scan_master(master, rules):
    for pattern, replacement in rules:
        if re.fullmatch(pattern, master):
            return re.sub(pattern, replacement, master)
    raise PatchError(f"no scan flop for {master}")


def write_edits(path, patched, routed, roots, cone, leaves, new_registers, prefix, scan_rules,
                inverter, renames, rewires=None):
    rewires = rewires or {}
    clash = [name for name in routed.instances if name.startswith(prefix)]
    if clash:
        raise PatchError(f"routed design already has cells named {prefix}*, first {clash[0]}")

    # Nets: the cones' own nets and the outputs of new registers are new.
    net_ids = {}
    inverters = []
    lines = ["# cone nets"]

    def leaf_ref(leaf):
        if leaf[0] == "port":
            return f"[eco_port {tcl_word(leaf[1])}]"
        return f"[eco_output {tcl_word(leaf[1])} {tcl_word(leaf[2])}]"

    def net_ref(net):
        if net in net_ids:
            return f"$cone_net({net_ids[net]})"
        leaf = leaves.get(net)
        if leaf is None:
            driver = patched.driver[net]
            if driver[0] not in cone:
                raise PatchError(f"net {net} is neither in a cone nor a leaf")
        elif leaf[0] == "port":
            return f"[eco_port {tcl_word(leaf[1])}]"
        elif leaf[0] == "output":
            return f"[eco_output {tcl_word(leaf[1])} {tcl_word(leaf[2])}]"
        elif leaf[0] == "inverted":
            source = leaf_ref(leaf[1:])
            net_ids[net] = len(net_ids)
            name = f"{prefix}inverter_{len(inverters)}"
            inverters.append(name)
            lines.append(f"set cone_net({net_ids[net]}) [eco_net {tcl_word(name + '_net')}]")
            lines.append(f"eco_cell {tcl_word(name)} {inverter}")
            lines.append(f"eco_connect {tcl_word(name)} A {source}")
            lines.append(f"eco_connect {tcl_word(name)} Y $cone_net({net_ids[net]})")
            return f"$cone_net({net_ids[net]})"
        net_ids[net] = len(net_ids)
        lines.append(f"set cone_net({net_ids[net]}) [eco_net {tcl_word(prefix + net)}]")
        return f"$cone_net({net_ids[net]})"

    root_set = set(roots)
    for name in sorted(cone):
        for pin, net in patched.instances[name][1].items():
            if patched.direction(patched.instances[name][0], pin) == "output":
                if any(load[0] in cone or load in root_set for load in patched.loads.get(net, [])):
                    net_ref(net)
    for name in new_registers:
        for pin, net in patched.instances[name][1].items():
            if patched.direction(patched.instances[name][0], pin) == "output":
                net_ref(net)
    for patched_net, _ in rewires.values():
        net_ref(patched_net)

    lines.append("")
    lines.append("# cone cells")
    for name in sorted(cone):
        master, pins = patched.instances[name]
        lines.append(f"eco_cell {tcl_word(prefix + name)} {master}")
        for pin, net in sorted(pins.items()):
            output = patched.direction(master, pin) == "output"
            if output and net not in net_ids:
                continue
            lines.append(f"eco_connect {tcl_word(prefix + name)} {pin} {net_ref(net)}")

    lines.append("")
    lines.append("# rewired nets of the closed design")
    inverted_refs = {}
    for routed_net, (patched_net, inverted) in sorted(rewires.items()):
        reference = net_ref(patched_net)
        if inverted:
            if patched_net not in inverted_refs:
                name = f"{prefix}rewire_inverter_{len(inverted_refs)}"
                lines.append(f"set rewire_net({len(inverted_refs)}) [eco_net {tcl_word(name + '_net')}]")
                lines.append(f"eco_cell {tcl_word(name)} {inverter}")
                lines.append(f"eco_connect {tcl_word(name)} A {reference}")
                lines.append(f"eco_connect {tcl_word(name)} Y $rewire_net({len(inverted_refs)})")
                inverted_refs[patched_net] = f"$rewire_net({len(inverted_refs)})"
            reference = inverted_refs[patched_net]
        lines.append(f"eco_move_loads {tcl_word(routed_net)} {reference}")

    lines.append("")
    lines.append("# new registers")
    for name in new_registers:
        master, pins = patched.instances[name]
        clock_pins = patched.cells[master].clock_pins
        clock = None
        for pin, net in pins.items():
            if pin in clock_pins:
                driver = patched.driver.get(net)
                if driver is None:
                    raise PatchError(f"clock of new register {name} has no driver")
                if driver[0] == "port":
                    clock = f"port {tcl_word(driver[1])}"
                elif patched.kind(driver[0]) == "gate":
                    clock = f"gate {tcl_word(driver[0])}"
                else:
                    raise PatchError(f"new register {name} is clocked by {driver[0]}, "
                                     "neither a port nor a clock gate")
        if clock is None:
            raise PatchError(f"new register {name} has no clock pin")
        lines.append(f"eco_register {tcl_word(name)} {scan_master(master, scan_rules)} {{{clock}}}")
        for pin, net in sorted(pins.items()):
            if pin in clock_pins:
                continue
            if patched.direction(master, pin) == "output" or (name, pin) not in roots:
                lines.append(f"eco_connect {tcl_word(name)} {pin} {net_ref(net)}")

    lines.append("")
    lines.append("# changed registers and clock gates")
    for name, pin in roots:
        if name in new_registers:
            lines.append(f"eco_connect {tcl_word(name)} {pin} {net_ref(patched.instances[name][1][pin])}")
        elif patched.kind(name) == "gate":
            lines.append(f"eco_reconnect_gate {tcl_word(name)} {pin} "
                         f"{net_ref(patched.instances[name][1][pin])}")
        else:
            lines.append(f"eco_reconnect {tcl_word(name)} {pin} "
                         f"{net_ref(patched.instances[name][1][pin])}")

    # Renames come first, since the edits find those registers by their new names.
    renamed = ["# renamed registers"]
    for old, new in sorted(renames.items()):
        renamed.append(f"eco_rename {tcl_word(old)} {tcl_word(new)}")
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the patched netlist.\n\n")
        handle.write("\n".join(renamed + [""] + lines) + "\n")
    return len(net_ids), len(inverters)


# ------------------------------------------------------------------------------
# Rebuild of the copied logic for the times of its inputs
# ------------------------------------------------------------------------------
# The copied cones come from a synthesis that saw every register start at
# the clock, so logic behind a late net of the closed design (the allocation
# choice, the capture decision) can lie deep behind it. The cones are
# written as one module whose inputs are their leaves and whose outputs are
# the nets that registers, clock gates and rewired nets read, with the
# closed design's arrival at each leaf as an input delay and the required
# time of each reader as an output delay, and synthesis builds them again
# for those times. The rebuilt module must compute the same outputs over
# random values of its inputs before it replaces the cones.
# Registers and gates of the hand-built edits are not in the closed design's
# times. A register is taken to launch like the closed design's median one,
# and a gate to come at most five gate delays after it.
HAND_PREFIX = "ecoh_"
HAND_DELAY = 150.0


def read_arrivals(path):
    """Arrival and required times (ps) by (instance, pin), and the period."""
    times = {}
    period = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("# period"):
                period = float(line.split()[2])
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise PatchError(f"{path}:{number}: unparsed line")
            times[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))
    if period is None or not times:
        raise PatchError(f"{path}: no period or no times")
    return times, period


def read_slacks(path):
    """Setup slack (ps) of each output net of an earlier rebuild, by its
    name in the patched netlist, as the layout of that rebuild timed it."""
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                raise PatchError(f"{path}:{number}: unparsed line")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        raise PatchError(f"{path}: no slacks")
    return slacks


def median(values):
    values = sorted(values)
    if not values:
        raise PatchError("no times to take a median of")
    return values[len(values) // 2]


def check_rebuilt(cone_path, mapped_path, cells, macros):
    """The rebuilt module, which must have the ports of the copied logic
    and compute each output as it does over random values of the inputs
    (RANDOM_BITS of them a input, in rounds until 2,048)."""
    original = Netlist(cone_path, cells)
    mapped = Netlist(mapped_path, cells)
    if set(original.ports.items()) != set(mapped.ports.items()):
        raise PatchError(f"{mapped_path}: ports differ from those of {cone_path}")
    outputs = sorted(port for port, direction in original.ports.items() if direction == "output")
    mask = (1 << RANDOM_BITS) - 1
    for round_number in range(max(1, 2048 // RANDOM_BITS)):
        before = Functions(original, macros)
        after = Functions(mapped, macros)
        values = {}

        def leaf_value(leaf):
            if leaf not in values:
                values[leaf] = random.Random(f"{round_number}:{leaf!r}").getrandbits(RANDOM_BITS)
            return values[leaf]

        memo_before, memo_after = {}, {}
        for port in outputs:
            target = mapped.canonical(port)
            if target in ("1'b0", "1'b1"):
                raise PatchError(f"{mapped_path}: output {port} is a constant")
            if before.evaluate(port, leaf_value, mask, memo_before) \
                    != after.evaluate(target, leaf_value, mask, memo_after):
                raise PatchError(f"{mapped_path}: output {port} differs from the copied logic")
    return mapped


def resynthesize(patched, routed, cone, leaves, roots, new_registers, rewires, arrival_path,
                 folder, command, macros, log, margin=0.0, renames=None, extra=None,
                 prefix="rs_"):
    times, period = read_arrivals(arrival_path)
    # The times name registers as the closed design does
    closed_name = {new: old for old, new in (renames or {}).items()}

    def routed_pin(name, pin):
        """Times of a routed pin, by its name or else without its bus bit."""
        name = closed_name.get(name, name)
        return times.get((name, pin)) or times.get((name, pin.split("[")[0]))

    current_name = {old: new for new, old in closed_name.items()}
    register_outputs, register_inputs = [], []
    for (name, pin), (arrival_time, required_time) in times.items():
        name = current_name.get(name, name)
        if name not in routed.instances or routed.kind(name) != "register":
            continue
        if routed.direction(routed.instances[name][0], pin) == "output":
            register_outputs.append(arrival_time)
        elif pin == "D":
            register_inputs.append(required_time)
    new_output = median(register_outputs)
    new_input = median(register_inputs)

    # Boundary of the cones
    inputs = set()
    for name in cone:
        master, pins = patched.instances[name]
        for pin, net in pins.items():
            if patched.direction(master, pin) != "output":
                driver = patched.driver.get(net)
                if driver is None or driver[0] not in cone:
                    inputs.add(net)
    required = defaultdict(list)
    root_set = set(roots)
    for name, pin in roots:
        net = patched.instances[name][1][pin]
        driver = patched.driver.get(net)
        if driver is None or driver[0] not in cone:
            continue
        found = routed_pin(name, pin) if name in routed.instances else None
        required[net].append(found[1] if found else new_input)
    for name in new_registers:
        master, pins = patched.instances[name]
        for pin, net in pins.items():
            if patched.direction(master, pin) == "output" or (name, pin) in root_set \
                    or pin in patched.cells[master].clock_pins:
                continue
            driver = patched.driver.get(net)
            if driver is not None and driver[0] in cone:
                required[net].append(new_input)
    for routed_net, (patched_net, _) in rewires.items():
        driver = patched.driver.get(patched_net)
        if driver is None or driver[0] not in cone:
            continue
        routed_driver = routed.driver.get(routed_net)
        found = routed_pin(*routed_driver) if routed_driver and routed_driver[0] != "port" else None
        if found is None and routed_driver and routed_driver[0].startswith(HAND_PREFIX):
            found = (None, new_input)
        if found is None:
            raise PatchError(f"no required time for rewired net {routed_net}")
        required[patched_net].append(found[1])
    outputs = sorted(required)
    if not outputs:
        raise PatchError("the cones have no outputs to rebuild")

    def leaf_arrival(leaf):
        if leaf[0] == "inverted":
            return leaf_arrival(leaf[1:]) + 10.0
        if leaf[0] == "output":
            found = routed_pin(leaf[1], leaf[2])
            if found is None and leaf[1] in routed.instances and routed.kind(leaf[1]) == "register":
                return new_output
            if found is None and leaf[1].startswith(HAND_PREFIX):
                return new_output + HAND_DELAY
            if found is None:
                raise PatchError(f"no arrival for leaf {leaf[1]}/{leaf[2]}")
            return found[0]
        if leaf[0] == "new":
            return new_output
        if leaf[0] == "port":
            found = routed_pin("port", leaf[1])
            return found[0] if found else 0.0
        raise PatchError(f"leaf {leaf} has no arrival")

    # A leaf on a chain of buffers and inverters that repair built in the
    # closed design (often of weak cells, where the closed design had time)
    # is read at the chain's start instead, through an inverter of the
    # module where the chain inverts, which synthesis takes into the logic.
    # The walk stops at a rewired net, whose value the ECO changes.
    def chain_start(leaf):
        if leaf[0] != "output":
            return leaf, 0
        name, pin = leaf[1], leaf[2]
        parity = 0
        while True:
            master, pins = routed.instances[name]
            function = routed.cells[master].functions.get(pin) if routed.kind(name) == "logic" \
                and master not in macros else None
            if function not in ("A", "!A"):
                return ("output", name, pin), parity
            source = pins.get("A")
            driver = routed.driver.get(source)
            if source is None or source in rewires or driver is None or driver[0] == "port":
                return ("output", name, pin), parity
            parity ^= function == "!A"
            name, pin = driver

    starts = {}
    walked = 0
    for net in sorted(inputs):
        leaf = leaves.get(net)
        if leaf is None:
            raise PatchError(f"cone input {net} is no leaf")
        start, parity = chain_start(leaf)
        if start != leaf and leaf_arrival(start) + (12.0 if parity else 0.0) < leaf_arrival(leaf):
            starts[net] = (start, parity)
            walked += 1
    start_nets = {}
    for net, (start, parity) in sorted(starts.items()):
        if start not in start_nets:
            start_nets[start] = f"{prefix}start{len(start_nets)}"
            leaves[start_nets[start]] = start
    inputs = (inputs - set(starts)) | set(start_nets.values())

    arrival = {}
    for net in inputs:
        arrival[net] = leaf_arrival(leaves[net])

    # The module, with ports i<n> and o<n> and wires w<n>
    os.makedirs(folder, exist_ok=True)
    in_ports = {net: f"i{index}" for index, net in enumerate(sorted(inputs))}
    out_ports = {net: f"o{index}" for index, net in enumerate(outputs)}
    wires = {}

    def local(net):
        if net in out_ports:
            return out_ports[net]
        if net in in_ports:
            return in_ports[net]
        if net not in wires:
            wires[net] = f"w{len(wires)}"
        return wires[net]

    body = []
    for index, (net, (start, parity)) in enumerate(sorted(starts.items())):
        source = local(start_nets[start])
        master = "INVx1_ASAP7_75t_SL" if parity else "BUFx2_ASAP7_75t_SL"
        body.append(f"  {master} s{index} (.A({source}), .Y({local(net)}));")
    for index, name in enumerate(sorted(cone)):
        master, pins = patched.instances[name]
        connections = ", ".join(f".{pin}({local(net)})" for pin, net in sorted(pins.items()))
        body.append(f"  {master} c{index} ({connections});")
    ports = list(in_ports.values()) + list(out_ports.values())
    with open(os.path.join(folder, "cone.v"), "w") as handle:
        handle.write("// Generated by scripts/eco_patch.py: the ECO's copied logic as one module.\n")
        handle.write(f"module eco_cone ({', '.join(ports)});\n")
        for port in in_ports.values():
            handle.write(f"  input {port};\n")
        for port in out_ports.values():
            handle.write(f"  output {port};\n")
        for wire in wires.values():
            handle.write(f"  wire {wire};\n")
        handle.write("\n".join(body) + "\nendmodule\n")

    # Times: the inputs' arrivals and the outputs' required times, less an
    # offset that starts the earliest input at the clock
    offset = min(arrival.values())
    with open(os.path.join(folder, "cone.sdc"), "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the closed design's times (ps).\n")
        handle.write(f"create_clock -name clk -period {period:.1f}\n")
        for net, port in sorted(in_ports.items(), key=lambda item: item[1]):
            handle.write(f"set_input_delay -clock clk {arrival[net] - offset:.1f} [get_ports {port}]\n")
        for net, port in sorted(out_ports.items(), key=lambda item: item[1]):
            more = max(0.0, -(extra or {}).get(net, 0.0))
            handle.write(f"set_output_delay -clock clk "
                         f"{period - (min(required[net]) - margin - more - offset):.1f} "
                         f"[get_ports {port}]\n")
    with open(os.path.join(folder, "ports.tsv"), "w") as handle:
        for net, port in sorted(in_ports.items(), key=lambda item: item[1]):
            handle.write(f"{port}\tinput\t{net}\t{arrival[net]:.1f}\n")
        for net, port in sorted(out_ports.items(), key=lambda item: item[1]):
            handle.write(f"{port}\toutput\t{net}\t{min(required[net]):.1f}\n")

    mapped_path = os.path.join(folder, "cone_mapped.v")
    if os.path.exists(mapped_path):
        os.remove(mapped_path)
    result = subprocess.run(command.replace("{dir}", shlex.quote(folder)), shell=True,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, "rebuild.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or not os.path.exists(mapped_path):
        raise PatchError(f"the rebuild of the copied logic failed (exit {result.returncode}), "
                         f"see {folder}/rebuild.log")

    mapped = check_rebuilt(os.path.join(folder, "cone.v"), mapped_path, patched.cells, macros)

    # Splice: the rebuilt cells replace the cones in the patched netlist
    boundary = {port: net for net, port in list(in_ports.items()) + list(out_ports.items())}
    names = {}

    def outer(net):
        if net in boundary:
            return boundary[net]
        if net in ("1'b0", "1'b1"):
            raise PatchError("the rebuilt logic reads a constant")
        if net not in names:
            names[net] = f"{prefix}n{len(names)}"
        return names[net]

    for name in cone:
        del patched.instances[name]
    new_cone = set()
    for index, (name, (master, pins)) in enumerate(sorted(mapped.instances.items())):
        if master not in patched.cells:
            raise PatchError(f"rebuilt cell {name} has no Liberty cell {master}")
        instance = f"{prefix}c{index}"
        patched.instances[instance] = (master, {pin: outer(net) for pin, net in pins.items()})
        new_cone.add(instance)
    # An output that the rebuild joined to another port gets a buffer
    buffers = 0
    for port in out_ports.values():
        target = mapped.canonical(port)
        if target != port:
            instance = f"{prefix}b{buffers}"
            buffers += 1
            patched.instances[instance] = ("BUFx2_ASAP7_75t_R", {"A": outer(target),
                                                                 "Y": boundary[port]})
            new_cone.add(instance)
    patched.index()
    latest = max(arrival.values())
    log(f"eco_patch: copied logic rebuilt for its times: {len(cone)} cells to {len(new_cone)}, "
        f"{len(inputs)} inputs ({offset:.1f} to {latest:.1f} ps), {len(outputs)} outputs, "
        f"{buffers} port buffers, {walked} leaves read at the start of their buffer chains, "
        f"outputs {margin:g} ps before the closed design's required times")
    return new_cone


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", help="netlist written from the routed database")
    parser.add_argument("--registers",
                        help="patterns of changed registers and clock gates, one a line")
    parser.add_argument("--base", help="synthesized netlist of the unpatched RTL, for --list-changed")
    parser.add_argument("--list-changed", metavar="FILE",
                        help="write patterns of the registers and clock gates whose input logic "
                             "differs between --base and --patched, and stop")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--macro", action="append", default=["fakeram_256x64"],
                        help="macro master, whose outputs end a cone")
    parser.add_argument("--enable-pin", default="ENA", help="enable pin of the clock gates")
    parser.add_argument("--scan-flop", action="append", default=[],
                        metavar="PATTERN=REPLACEMENT",
                        help="regular expression from a flop to its scan flop")
    parser.add_argument("--prefix", default="eco_", help="prefix of copied cells and nets")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R",
                        help="inverter for a leaf that the cone reads inverted")
    parser.add_argument("--solver", default="z3 -in",
                        help="SMT-LIB solver command that proves pairs of many leaves; empty for none")
    parser.add_argument("--copy-all", action="store_true",
                        help="copy whole cones, without ending them at routed logic of equal structure")
    parser.add_argument("--rewired",
                        help="patterns of changed registers that follow the change through "
                             "shared logic alone, whose shared logic is rewired")
    parser.add_argument("--pools", help="register fields that draw from shared values, for --rewired")
    parser.add_argument("--edits", help="Tcl edit script to write")
    parser.add_argument("--bar-hand-fanout", action="store_true",
                        help="rewire no net behind the closed gates that the pre-edits feed")
    parser.add_argument("--pre-edits", help="hand-built edits (scripts/eco_hand.py) that the "
                                            "routed design takes first")
    parser.add_argument("--rebuild",
                        help="command that builds the copied logic again for the closed design's "
                             "times; {dir} stands for --rebuild-dir, where it finds cone.v and "
                             "cone.sdc and writes cone_mapped.v")
    parser.add_argument("--check-rebuilt", nargs=2, metavar=("CONE", "MAPPED"),
                        help="compare a rebuilt module with the copied logic, and stop")
    parser.add_argument("--rebuild-dir", help="folder of the rebuild")
    parser.add_argument("--rebuild-margin", type=float, default=0.0,
                        help="ps by which the rebuilt outputs must come before the closed "
                             "design's required times")
    parser.add_argument("--rebuild-slack",
                        help="setup slack of each rebuilt output in an earlier layout; an "
                             "output that missed must come that much earlier as well")
    parser.add_argument("--arrivals", help="arrival and required times of the closed design, "
                                           "for --rebuild")
    args = parser.parse_args()

    solver = args.solver.split() if args.solver else None
    if args.check_rebuilt:
        try:
            cells = read_liberty(args.liberty)
            check_rebuilt(args.check_rebuilt[0], args.check_rebuilt[1], cells, set(args.macro))
        except (PatchError, OSError) as error:
            sys.exit(f"eco_patch: FAIL {error}")
        print(f"eco_patch: {args.check_rebuilt[1]} computes what {args.check_rebuilt[0]} does: PASS")
        return
    if args.list_changed:
        if not (args.base and args.patched):
            parser.error("--list-changed needs --base and --patched")
        try:
            cells = read_liberty(args.liberty)
            patched = Netlist(args.patched, cells)
            base = Netlist(args.base, cells)
            renames = align_register_names(base, patched)
            changed, new_registers, compared, solved = changed_roots(
                base, patched, set(args.macro), args.enable_pin, solver)
            universe = patched.named("register") | patched.named("gate")
            patterns = name_patterns(set(changed), set(changed) | new_registers, universe)
            with open(args.list_changed, "w") as handle:
                for name, how in sorted(changed.items()):
                    handle.write(f"# {how:17} {name}\n")
                handle.write("\n".join(patterns) + "\n")
        except (PatchError, OSError) as error:
            sys.exit(f"eco_patch: {error}")
        how = defaultdict(int)
        for reason in changed.values():
            how[reason] += 1
        print(f"eco_patch: {compared} registers and clock gates compared, {len(renames)} paired "
              f"under another flop type, {len(new_registers)} new registers")
        print(f"eco_patch: {len(changed)} changed ("
              + ", ".join(f"{count} by {reason}" for reason, count in sorted(how.items()))
              + f"), {solved} pairs sent to the solver")
        print(f"eco_patch: {len(patterns)} patterns in {args.list_changed}")
        return

    if not (args.patched and args.routed and args.registers and args.edits):
        parser.error("--patched, --routed, --registers and --edits are needed")
    scan_rules = [tuple(rule.split("=", 1)) for rule in args.scan_flop] \
        or [(r"DFFHQNx(\d+)_ASAP7_75t_(\w+)", r"SDFHx\1_ASAP7_75t_\2")]
    try:
        cells = read_liberty(args.liberty)
        patched = Netlist(args.patched, cells)
        routed = Netlist(args.routed, cells)
        pre_edits, hand_gates = apply_pre_edits(routed, args.pre_edits) if args.pre_edits \
            else ([], set())
        # With --bar-hand-fanout, the closed gates that the hand edits feed
        # keep their fan-out: no net behind them is rewired.
        barred = set()
        for name in (hand_gates if args.bar_hand_fanout else ()):
            if routed.kind(name) != "logic":
                continue
            master, pins = routed.instances[name]
            for pin, net in pins.items():
                if routed.direction(master, pin) == "output":
                    barred |= fanout_of(routed, set(args.macro), net)
        renames = align_register_names(routed, patched)
        patterns = read_patterns(args.registers)
        rewires, settled = {}, set()
        if args.rewired:
            if not args.pools:
                raise PatchError("--rewired needs --pools")
            common = (patched.named("register") | patched.named("gate")) \
                & (routed.named("register") | routed.named("gate"))

            def matching(texts):
                names = set()
                for text in texts:
                    pattern = glob_pattern(text)
                    matched = {name for name in common if pattern.match(name)}
                    if not matched:
                        raise PatchError(f"pattern '{text}' matches no register or clock gate")
                    names |= matched
                return names

            listed = matching(patterns)
            names = matching(read_patterns(args.rewired))
            if not names <= listed:
                raise PatchError(f"{len(names - listed)} rewired registers are not listed as "
                                 f"changed, first {sorted(names - listed)[0]}")
            rewires, left = find_rewires(
                patched, routed, set(args.macro), names, common - listed, read_pools(args.pools),
                args.enable_pin, print, listed - names, solver, frozenset(barred))
            settled = listed - left
            print(f"eco_patch: {len(rewires)} nets rewired, {len(settled & names)} of {len(names)} "
                  f"rewired registers and {len(settled - names)} of {len(listed - names)} others "
                  f"settled, {len(left)} left to copy")
        roots, cone, leaves, new_registers, changed = collect(
            patched, routed, patterns, set(args.macro), args.enable_pin, not args.copy_all, solver,
            rewires, settled)
        if args.rebuild:
            if not args.arrivals or not args.rebuild_dir:
                raise PatchError("--rebuild needs --arrivals and --rebuild-dir")
            cone = resynthesize(patched, routed, cone, leaves, roots, new_registers, rewires,
                                args.arrivals, args.rebuild_dir, args.rebuild, set(args.macro),
                                print, args.rebuild_margin, renames,
                                read_slacks(args.rebuild_slack) if args.rebuild_slack else None)
        nets, inverters = write_edits(args.edits, patched, routed, roots, cone, leaves,
                                      new_registers, args.prefix, scan_rules, args.inverter, renames,
                                      rewires)
        if pre_edits:
            with open(args.edits) as handle:
                written = handle.read()
            with open(args.edits, "w") as handle:
                handle.write("\n".join(pre_edits) + "\n\n" + written)
    except (PatchError, OSError) as error:
        sys.exit(f"eco_patch: {error}")

    gates = sum(1 for name in changed if patched.kind(name) == "gate")
    print(f"eco_patch: {len(changed) - gates} changed registers, {gates} changed clock gates, "
          f"{len(new_registers)} new registers, {len(renames)} renamed for a new flop type")
    print(f"eco_patch: {len(cone)} cone cells and {inverters} inverters copied, {nets} new nets, "
          f"{sum(1 for leaf in leaves.values() if leaf[0] == 'output')} leaves on registers, "
          f"macros and shared logic, "
          f"{sum(1 for leaf in leaves.values() if leaf[0] == 'port')} port leaves")
    print(f"eco_patch: edits in {args.edits}")


if __name__ == "__main__":
    main()
