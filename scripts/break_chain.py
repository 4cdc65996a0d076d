#!/usr/bin/env python3
# ==============================================================================
# break_chain.py : netlist with one scan flop bypassed
# ==============================================================================

import argparse
import re
import sys


def chain_members(path, wanted):
    members = []
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) ", line)
            if match:
                current = int(match.group(1))
            elif current == wanted and line.strip():
                members.append(line.strip().replace("\\[", "[").replace("\\]", "]"))
    return members


def instance_pattern(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        written = re.escape(name) + r"\b"
    else:
        written = re.escape("\\" + name) + r"\s"
    return re.compile(r"^\s*\w+\s+" + written + r"\s*\((.*?)\)\s*;", re.M | re.S)


def scan_input(text, name):
    match = instance_pattern(name).search(text)
    if not match:
        sys.exit(f"break_chain: no instance {name}")
    pin = re.search(r"\.SI\s*\(\s*([^()]*?)\s*\)", match.group(1))
    if not pin:
        sys.exit(f"break_chain: {name} has no SI connection")
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)


def main():
    parser = argparse.ArgumentParser(
        description="Connect the SI pin of one scan flop to the SI net of the flop before it.")
    parser.add_argument("--chains", required=True, help="chain report of the stitch step")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="index of the flop in its chain, 0 at scan_in")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    members = chain_members(args.chains, args.chain)
    if not 1 <= args.position < len(members):
        sys.exit(f"break_chain: chain {args.chain} has {len(members)} flops, position {args.position} is out of range")
    flop = members[args.position]
    previous = members[args.position - 1]

    with open(args.netlist) as handle:
        text = handle.read()
    _, _, previous_net = scan_input(text, previous)
    start, end, old_net = scan_input(text, flop)
    text = text[:start] + previous_net + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"break_chain: chain {args.chain}, {flop} SI moved from {old_net} to {previous_net}")


if __name__ == "__main__":
    main()
