#!/usr/bin/env python3
# ==============================================================================
# scan_lengths.py : chain lengths for the scan shift testbench
# ==============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Write the chain lengths of a stitch report as a testbench include.")
    parser.add_argument("chains", help="chain report of the stitch step")
    parser.add_argument("netlist", help="netlist whose scan flops the chains must cover")
    parser.add_argument("output")
    args = parser.parse_args()

    lengths = {}
    clocks = {}
    with open(args.chains) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
            if match:
                index = int(match.group(1))
                lengths[index] = int(match.group(3))
                clocks[index] = match.group(2)
    if sorted(lengths) != list(range(len(lengths))) or not lengths:
        sys.exit(f"scan_lengths: chains in {args.chains} are not numbered 0 to n-1")

    # A flop left off every chain would go unseen by the shift test.
    with open(args.netlist) as handle:
        scan_flops = len(re.findall(r"\.SI\s*\(", handle.read()))
    total = sum(lengths.values())
    if scan_flops != total:
        sys.exit(f"scan_lengths: the netlist has {scan_flops} scan flops, the chains hold {total}")

    count = len(lengths)
    with open(args.output, "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                     + ", ".join(str(lengths[index]) for index in range(count)) + "};\n")
        handle.write("localparam string CHAIN_CLOCK [CHAINS] = '{"
                     + ", ".join(f'"{clocks[index]}"' for index in range(count)) + "};\n")
    print(f"scan_lengths: {count} chains, {total} flops, longest {max(lengths.values())}")


if __name__ == "__main__":
    main()
