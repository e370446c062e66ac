#!/usr/bin/env python3
"""Hold slack lost from the tree stage to the extracted route"""

import argparse
import statistics
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            pin, slack = line.split()
            slacks[pin] = float(slack)
    if not slacks:
        sys.exit(f"hold_margin: no endpoint in {path}")
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", action="append", nargs=3, metavar=("NAME", "TREE", "ROUTE"), required=True,
                        help="a mode's hold slack files from scripts/hold_slacks.tcl, tree stage then route")
    parser.add_argument("--near", type=float, default=30.0,
                        help="judge endpoints whose hold slack at the tree stage is under this (ps)")
    args = parser.parse_args()
    print(f"| Mode | Endpoints under {args.near:.0f} ps at the tree stage | Paired after routing | Mean loss | "
          "Std dev | 90th pct | 99th pct | Worst | Tree-stage worst | Route worst |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for name, tree_path, route_path in args.mode:
        tree = read(tree_path)
        route = read(route_path)
        near = [pin for pin, slack in tree.items() if slack < args.near]
        paired = [pin for pin in near if pin in route]
        if not paired:
            sys.exit(f"hold_margin: no endpoint of {tree_path} under {args.near} ps found in {route_path}")
        losses = [tree[pin] - route[pin] for pin in paired]
        print(f"| {name} | {len(near)} | {len(paired)} | {statistics.mean(losses):.1f} | {statistics.pstdev(losses):.1f} | "
              f"{percentile(losses, 0.90):.1f} | {percentile(losses, 0.99):.1f} | {max(losses):.1f} | "
              f"{min(tree.values()):.1f} | {min(route.values()):.1f} |")


if __name__ == "__main__":
    main()
