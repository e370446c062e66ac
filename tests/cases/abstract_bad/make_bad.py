#!/usr/bin/env python3
# Bad hand-off views for the abstract check

import argparse
import os
import re
import shutil
import sys

MOVED_PIN = "rx_data[5]"
WRONG_ARC_PIN = "res_data[4]"
WRONG_ARC_SHIFT = 40.0


def move_pin(text):
    """Move one south pin's shape to the north edge, keeping its x and size."""
    height = float(re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+([\d.]+)\s*;", text, re.M).group(1))
    pattern = re.compile(r"(PIN " + re.escape(MOVED_PIN) + r"\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)(\s*;)", re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f"make_bad: no RECT for pin {MOVED_PIN} in the LEF")
    x0, y0, x1, y1 = (float(value) for value in found.group(2, 3, 4, 5))
    if y0 != 0:
        sys.exit(f"make_bad: pin {MOVED_PIN} is not on the south edge (y {y0})")
    moved = f"{found.group(1)}{x0:g} {height - (y1 - y0):g} {x1:g} {height:g}{found.group(6)}"
    print(f"make_bad: {MOVED_PIN} moved from ({x0:g}, {y0:g}) on the south edge to the north edge at y {height:g}")
    return text[:found.start()] + moved + text[found.end():]


def shift_arc(text):
    """Add a fixed amount to one output's rising clock-to-output table."""
    pattern = re.compile(r'(pin\("' + re.escape(WRONG_ARC_PIN) + r'"\)\s*\{.*?cell_rise\([^)]*\)\s*\{.*?values\(")([^"]+)(")', re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f"make_bad: no cell_rise table for {WRONG_ARC_PIN} in the Liberty view")
    values = [float(value) for value in found.group(2).split(",")]
    shifted = ",".join(f"{value + WRONG_ARC_SHIFT:.5f}" for value in values)
    print(f"make_bad: clk to {WRONG_ARC_PIN} rising made {WRONG_ARC_SHIFT:g} ps slower in the slow view")
    return text[:found.start()] + found.group(1) + shifted + found.group(3) + text[found.end():]


def hold_target(results):
    """Return the pin, slack and OCV share of the good views' node hold check at the fast corner."""
    slack = share = None
    for line in open(results):
        found = re.match(r"PASS timing\.fast\.hold worst hold slack ([-+][\d.]+) ps at u_leg\d+/(\S+?),? ", line)
        if found:
            slack, pin = float(found.group(1)), found.group(2)
        found = re.match(r"PASS ocv\.fast\.hold share ([\d.]+) ps ", line)
        if found:
            share = float(found.group(1))
    if slack is None or share is None:
        sys.exit(f"make_bad: {results} has no passed timing.fast.hold and ocv.fast.hold to derive the hold case from")
    if slack <= share:
        sys.exit(f"make_bad: the good views' hold slack {slack:g} ps is within their OCV share {share:g} ps already")
    return pin, slack, share


def raise_hold(text, pin, shift):
    """Add a fixed amount to both hold constraints of one input pin."""
    pattern = re.compile(r'(pin\("' + re.escape(pin) + r'"\)\s*\{(?:(?!pin\().)*?timing_type : hold_rising;\s*'
                         r'rise_constraint\([^)]*\)\s*\{\s*values\(")([^"]+)("\);\s*\}\s*'
                         r'fall_constraint\([^)]*\)\s*\{\s*values\(")([^"]+)(")', re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f"make_bad: no scalar hold constraints for {pin} in the fast view")
    rise, fall = float(found.group(2)), float(found.group(4))
    print(f"make_bad: hold at {pin} raised by {shift:.1f} ps in the fast view (rise {rise:.1f}, fall {fall:.1f})")
    return (text[:found.start()] + found.group(1) + f"{rise + shift:.5f}" + found.group(3) + f"{fall + shift:.5f}"
            + found.group(5) + text[found.end():])


def main():
    parser = argparse.ArgumentParser(description="Derive bad views from good ones")
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--good-results", required=True, help="the good views' results.txt")
    args = parser.parse_args()

    # Leave the node's worst hold slack at half the OCV share: positive, and still short of the margin
    pin, slack, share = hold_target(args.good_results)
    shift = slack - share / 2
    print(f"make_bad: node hold slack {slack:g} ps at {pin}, OCV share {share:g} ps")

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)

    # Link every good view, then replace the three that are made wrong and swap the two grades' functional SDCs
    edits = {"manaus_ec.lef": move_pin, "manaus_ec_slow.lib": shift_arc,
             "manaus_ec_fast.lib": lambda text: raise_hold(text, pin, shift)}
    swapped = {"manaus_ec_func.sdc": "manaus_ec_func_fast.sdc", "manaus_ec_func_fast.sdc": "manaus_ec_func.sdc"}
    for name in sorted(os.listdir(args.views)):
        source = os.path.abspath(os.path.join(args.views, name))
        target = os.path.join(args.out, name)
        if name in edits:
            with open(source) as good, open(target, "w") as bad:
                bad.write(edits[name](good.read()))
        elif name in swapped:
            os.symlink(os.path.abspath(os.path.join(args.views, swapped[name])), target)
        else:
            os.symlink(source, target)
    missing = [name for name in list(edits) + list(swapped) if not os.path.exists(os.path.join(args.out, name))]
    if missing:
        sys.exit(f"make_bad: no {' '.join(missing)} in {args.views}")
    print(f"make_bad: bad views in {args.out}")


if __name__ == "__main__":
    main()
