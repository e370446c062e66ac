#!/usr/bin/env python3
"""Fast grade's design description"""

import json
import os
import sys

FAST_PERIOD_NS = 0.887784


def main(source, target, check):
    design = json.load(open(source))
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = FAST_PERIOD_NS
            clock["target_ns"] = FAST_PERIOD_NS
    text = json.dumps(design, indent=2) + "\n"
    if check:
        current = open(target).read() if os.path.exists(target) else ""
        if current != text:
            sys.exit(f"design_fast: {target} differs from {source} with clk at {FAST_PERIOD_NS} ns; run make design-fast")
        print(f"design_fast: {target} equals {source} with clk at {FAST_PERIOD_NS} ns")
        return
    open(target, "w").write(text)
    print(f"design_fast: wrote {target} from {source} with clk at {FAST_PERIOD_NS} ns")


if __name__ == "__main__":
    args = [arg for arg in sys.argv[1:] if arg != "--check"]
    if len(args) != 2:
        sys.exit("usage: design_fast.py [--check] DESIGN_JSON FAST_JSON")
    main(args[0], args[1], "--check" in sys.argv)
