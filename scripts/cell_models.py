#!/usr/bin/env python3
# ==============================================================================
# cell_models.py : simulation models for cells from Liberty functions
# ==============================================================================

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
SKIPPED_WORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


# ------------------------------------------------------------------------------
# Netlist and model files
# ------------------------------------------------------------------------------
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def used_cells(netlists):
    cells = set()
    for path in netlists:
        for match in INSTANCE.finditer(read_text(path)):
            if match.group(1) not in SKIPPED_WORDS:
                cells.add(match.group(1))
    for path in netlists:
        cells -= set(MODULE.findall(read_text(path)))
    return cells


def modelled_cells(model_files):
    cells = set()
    for path in model_files:
        cells |= set(MODULE.findall(read_text(path)))
    return cells


# ------------------------------------------------------------------------------
# Liberty groups
# ------------------------------------------------------------------------------
def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:index]
    raise ValueError("unbalanced group")


def subgroups(body, kind):
    groups = []
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(body, position)
        if not match:
            return groups
        inner = group_body(body, match.start())
        groups.append((match.group(1).strip().strip('"'), inner))
        position = match.start() + len(inner) + 2


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def top_level(body):
    # Attributes of the group itself, with nested groups cut out.
    result = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            result.append(char)
    return "".join(result)


def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path).replace("\\\n", " ")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = group_body(text, match.start())
    return cells


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------
def expression(function):
    text = function.replace("*", " & ").replace("+", " | ").replace("!", "~")
    text = re.sub(r"([A-Za-z0-9_]+)\s*'", r"~\1", text)
    text = re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", text))
    # Juxtaposed terms in Liberty mean AND.
    text = re.sub(r"([A-Za-z0-9_)'])\s+(?=[~(A-Za-z])", r"\1 & ", text)
    return re.sub(r"\s+", " ", text).strip()


def cell_model(name, body):
    cell_attributes = top_level(body)
    pins = []
    for pin_name, pin_body in subgroups(body, "pin"):
        direction = attribute(top_level(pin_body), "direction")
        if direction in ("input", "output"):
            pins.append((pin_name, direction, top_level(pin_body)))
    inputs = [pin for pin, direction, _ in pins if direction == "input"]
    outputs = [pin for pin, direction, _ in pins if direction == "output"]

    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")

    gating = attribute(cell_attributes, "clock_gating_integrated_cell")
    flops = subgroups(body, "ff")
    if gating:
        if gating != "latch_posedge_precontrol":
            sys.exit(f"cell_models: {name}: clock gate style {gating} is not modelled")
        clock = [pin for pin, _, attrs in pins if "clock_gate_clock_pin" in attrs][0]
        enables = [pin for pin, _, attrs in pins
                   if "clock_gate_enable_pin" in attrs or "clock_gate_test_pin" in attrs]
        lines += ["  reg enable_latched;",
                  f"  always @(*) if (!{clock}) enable_latched = {' | '.join(enables)};",
                  f"  assign {outputs[0]} = {clock} & enable_latched;"]
    else:
        for states, flop_body in flops:
            flop_attributes = top_level(flop_body)
            if attribute(flop_attributes, "clear") or attribute(flop_attributes, "preset"):
                sys.exit(f"cell_models: {name}: flops with clear or preset are not modelled")
            state, state_inverted = [word.strip() for word in states.split(",")]
            clock = attribute(flop_attributes, "clocked_on")
            edge = "negedge" if clock.startswith("!") else "posedge"
            lines += [f"  reg {state};",
                      f"  wire {state_inverted} = ~{state};",
                      f"  always @({edge} {clock.lstrip('!')}) "
                      f"{state} <= {expression(attribute(flop_attributes, 'next_state'))};"]
        for pin, direction, attrs in pins:
            if direction == "output":
                function = attribute(attrs, "function")
                if function is None:
                    sys.exit(f"cell_models: {name}: output {pin} has no function")
                lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Write simulation models, from Liberty, for the cells of a netlist that no model file holds.")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="model files already read by the simulation")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    missing = used_cells(args.netlist) - modelled_cells(args.models)
    found = liberty_cells(args.liberty, missing)
    unknown = sorted(missing - set(found))
    if unknown:
        sys.exit(f"cell_models: no model and no Liberty cell for {' '.join(unknown)}")

    with open(args.output, "w") as handle:
        handle.write("// Models written from the Liberty functions of the cells below\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(found):
            handle.write(cell_model(name, found[name]) + "\n\n")
    print(f"cell_models: {len(found)} models written to {args.output}")


if __name__ == "__main__":
    main()
