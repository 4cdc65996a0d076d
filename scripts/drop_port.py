#!/usr/bin/env python3
# ==============================================================================
# drop_port.py : turn top-level ports of a netlist into wires
# ==============================================================================

import argparse
import re
import sys


def drop_ports(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_port: no module {top}")

    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"drop_port: no port {' '.join(missing)} on {top}")
    kept = [port for port in ports if port not in names]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Declarations stay inside the top module, so the first match after the
    # header is the port's own.
    body_start = header.start() + len("module")
    for name in names:
        declaration = re.compile(r"\b(input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)"
                                 + re.escape(name) + r"\s*;")
        match = declaration.search(text, body_start)
        if not match:
            sys.exit(f"drop_port: no declaration of {name}")
        text = text[:match.start()] + "wire" + match.group(2) + name + ";" + text[match.end():]
    return text


def main():
    parser = argparse.ArgumentParser(description="Turn top-level ports of a netlist into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.output, "w") as handle:
        handle.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
