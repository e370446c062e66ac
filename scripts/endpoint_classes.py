#!/usr/bin/env python3
"""Endpoint classes of the fast grade"""

import collections
import re
import sys

# Classes by start register, then end register; the first rule that matches wins
CLASSES = [
    ("solver to live context fields", r"^u_rls\.u_solver\.", r"^u_context\.u_live_fields\."),
    ("step size to echo taps", r"^cfg_mu_shift", r"^state_q"),
    ("APB command register", r"^u_apb\.command_register", r""),
    ("within the solver", r"^u_rls\.u_solver\.", r"^u_rls\.u_solver\."),
    ("held result fields", r"^u_rls\.held_field_q", r""),
    ("accumulator and its sums", r"^u_rls\.(u_accumulator\.|accumulator_)", r"^u_rls\."),
    ("echo sample lanes", r"^u_echo\.", r"^u_echo\."),
    ("notch remodulators and tables", r"^u_notch", r"^u_notch"),
    ("capture samples", r"", r"^capture_sample|^err_nonzero"),
]


def clean(name):
    return name.replace("\\", "")


def classify(start, end):
    for label, start_rule, end_rule in CLASSES:
        if re.search(start_rule, start) and re.search(end_rule, end):
            return label
    return "other"


def depth(cells):
    """Logic stages and SLVT stages from the launching register or macro to the endpoint"""
    cells = list(reversed(cells))
    launch = next((i for i, (pin, master) in enumerate(cells)
                   if re.match(r"(DFF|SDF|fake)", master) and not pin.endswith(("/CLK", "/clk"))), 0)
    outputs = [master for pin, master in cells[launch + 1:] if re.search(r"/(Y|CON|SN)$", pin)]
    return len(outputs), len([master for master in outputs if master.endswith("_SL")])


def main(path, period=None):
    rows = collections.defaultdict(list)
    header = ""
    for line in open(path):
        if line.startswith("#"):
            header = line.strip("# \n")
            continue
        fields = line.split()
        slack, start, end = float(fields[0]), clean(fields[1]), clean(fields[2])
        cells = [tuple(item.rsplit(":", 1)) for item in fields[3:]]
        rows[classify(start, end)].append((slack, depth(cells), start, end))
    print(f"endpoint_classes: {header}")
    print(f"{'class':34s} {'endpoints':>9s} {'worst ps':>9s} {'stages':>7s} {'SLVT':>5s}  worst start -> end")
    total = 0
    order = [label for label, _, _ in CLASSES] + ["other"]
    for label in order:
        if label not in rows:
            continue
        items = sorted(rows[label])
        slack, (stages, slvt), start, end = items[0]
        total += len(items)
        print(f"{label:34s} {len(items):9d} {slack:9.1f} {stages:7d} {slvt:5d}  {start} -> {end}")
    print(f"{'total':34s} {total:9d}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: endpoint_classes.py PATHS")
    main(sys.argv[1])
