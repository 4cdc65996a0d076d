#!/usr/bin/env python3
# ==============================================================================
# skew_bound.py : best setup slack that clock skew alone can reach
# ==============================================================================
"""Bound on useful skew for a routed layout.

Reads the register-to-register setup paths at the slow corner and hold
paths at the fast corner that report_skew_graph.tcl writes, and finds the
largest worst setup slack S for which every register can take a clock delay
d (0 <= d <= --max-delay) with

    setup  slack(i, j) + d(j) - d(i)               >= S
    hold   slack(i, j) - ratio * (d(j) - d(i))     >= --hold-margin

Ports, clock gates and, unless --free-macros, the SRAM macros keep their
clocks. The constraints are differences of delays, so each trial S is a
shortest-path problem, solved by Bellman-Ford. The worst register pairs of
the bound are listed.
"""

import argparse
import sys

import numpy as np


def read_paths(path):
    paths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"skew_bound: {path}:{number}: expected 4 fields")
            start, end, _, slack = fields
            try:
                slack = float(slack)
            except ValueError:
                sys.exit(f"skew_bound: {path}:{number}: slack '{slack}' is not a number")
            key = (start, end)
            paths[key] = min(paths.get(key, slack), slack)
    if not paths:
        sys.exit(f"skew_bound: {path} holds no path")
    return paths


class Graph:
    def __init__(self, setup, hold, args):
        self.args = args
        self.setup = setup
        self.hold = hold
        self.index = {"": 0}
        for start, end in list(setup) + list(hold):
            self.node(start)
            self.node(end)

    def fixed(self, name):
        if name.startswith("port:") or "u_icg" in name:
            return True
        return not self.args.free_macros and "u_macro" in name

    def node(self, name):
        if self.fixed(name):
            return 0
        if name not in self.index:
            self.index[name] = len(self.index)
        return self.index[name]

    def edges(self, target):
        """Edges u -> v of weight w for d(v) - d(u) <= w, or None if a
        path between two fixed clocks misses the target."""
        edges = []
        for (start, end), slack in self.setup.items():
            i, j = self.node(start), self.node(end)
            if i == j:
                if i == 0 and slack < target:
                    return None
                continue
            edges.append((j, i, slack - target))
        for (start, end), slack in self.hold.items():
            i, j = self.node(start), self.node(end)
            if i != j:
                edges.append((i, j, (slack - self.args.hold_margin) / self.args.ratio))
        for v in range(1, len(self.index)):
            edges.append((v, 0, 0.0))
            edges.append((0, v, self.args.max_delay))
        return edges

    def delays(self, target):
        edges = self.edges(target)
        if edges is None:
            return None
        source = np.array([e[0] for e in edges])
        sink = np.array([e[1] for e in edges])
        weight = np.array([e[2] for e in edges])
        distance = np.zeros(len(self.index))
        for _ in range(min(len(self.index), self.args.iterations)):
            relaxed = distance.copy()
            np.minimum.at(relaxed, sink, distance[source] + weight)
            if np.all(relaxed >= distance - 1e-9):
                return relaxed - relaxed[0]
            distance = relaxed
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--setup", required=True, help="setup paths (start, end, end pin, slack in ps)")
    parser.add_argument("--hold", required=True, help="hold paths in the same form")
    parser.add_argument("--max-delay", type=float, default=60.0, help="largest clock delay per register, ps")
    parser.add_argument("--hold-margin", type=float, default=5.0, help="hold slack to keep, ps")
    parser.add_argument("--ratio", type=float, default=0.7, help="fast-corner share of a slow-corner delay")
    parser.add_argument("--free-macros", action="store_true", help="let the SRAM macros' clocks move too")
    parser.add_argument("--iterations", type=int, default=3000)
    parser.add_argument("--list", type=int, default=10, help="worst register pairs to list")
    args = parser.parse_args()

    setup = read_paths(args.setup)
    hold = read_paths(args.hold)
    graph = Graph(setup, hold, args)
    worst = min(setup.values())
    low, high = worst - 20.0, 0.0
    if graph.delays(low) is None:
        sys.exit(f"skew_bound: no delays reach {low:.1f} ps")
    best = (low, graph.delays(low))
    while high - low > 0.05:
        middle = (low + high) / 2
        delays = graph.delays(middle)
        if delays is None:
            high = middle
        else:
            low, best = middle, (middle, delays)

    bound, delays = best
    names = {v: k for k, v in graph.index.items()}
    moved = sum(1 for d in delays[1:] if d > 0.5)
    print(f"skew_bound: worst setup slack now {worst:.1f} ps over {len(setup)} setup and {len(hold)} hold pairs")
    print(f"skew_bound: best worst slack by clock delays alone {bound:.1f} ps, "
          f"{moved} of {len(names) - 1} registers delayed")
    after = []
    for (start, end), slack in setup.items():
        shift = delays[graph.node(end)] - delays[graph.node(start)]
        after.append((slack + shift, start, end, slack))
    for slack, start, end, before in sorted(after)[:args.list]:
        print(f"  {slack:7.1f} ps (now {before:7.1f})  {start} -> {end}")


if __name__ == "__main__":
    main()
