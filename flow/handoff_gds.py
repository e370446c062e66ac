#!/usr/bin/env python3
"""Hand-off GDS check."""

import argparse
import re
import sys

import klayout.db as db

# The kit ships these SRAMs as abstracts, so their GDS cells are empty
ABSTRACT_CELLS = re.compile(r"fakeram.*|fakeregfile.*")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--summary", required=True, help="file for the manifest's GDS line")
    parser.add_argument("gds")
    arguments = parser.parse_args()

    print(f"handoff_gds: reading {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.design]:
        print(f"handoff_gds: top cells {tops}, not {arguments.design} alone")
        sys.exit(1)

    # Every cell but the SRAM abstracts must have a layout
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if not ABSTRACT_CELLS.fullmatch(name)]
    abstracts = [name for name in empty if ABSTRACT_CELLS.fullmatch(name)]
    standard = [cell.name for cell in layout.each_cell() if cell.name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL"))]
    print(f"handoff_gds: top {tops[0]}, {layout.cells()} cells, {len(standard)} standard cells with layout, "
          f"empty: {', '.join(empty) or 'none'}")
    if unexpected:
        print(f"handoff_gds: cells without layout that are no SRAM abstract: {unexpected[:5]}")
        sys.exit(1)
    if not standard:
        print("handoff_gds: no standard cell layout merged")
        sys.exit(1)

    with open(arguments.summary, "w") as summary:
        summary.write(f"cells {layout.cells()}\nstandard {len(standard)}\nabstracts {' '.join(abstracts)}\n")


if __name__ == "__main__":
    main()
