#!/usr/bin/env python3
"""Worst setup and hold paths of sign-off runs, as excerpts for a run record

Usage: path_excerpts.py TITLE LABEL=SIGNOFF_DIR [LABEL=SIGNOFF_DIR ...] > runs/NAME-paths.txt

For each sign-off folder (build/signoff/full, build/signoff/full_fast) it copies the path of least slack in
timing/func/SS/setup.rpt and in timing/func/FF/hold.rpt, from its Startpoint line to its slack line.
A missing report or a report without a path is an error.
"""

import re
import sys
from pathlib import Path


def worst_path(report):
    """The path of least slack in a report, from its Startpoint line to its slack line"""
    text = report.read_text()
    starts = [match.start() for match in re.finditer(r"^Startpoint:", text, re.M)]
    if not starts:
        raise SystemExit(f"path_excerpts: no path in {report}")
    slack_line = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$", re.M)
    worst = None
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else len(text)
        match = slack_line.search(text, start, end)
        if not match:
            raise SystemExit(f"path_excerpts: a path without a slack line in {report}")
        slack = float(match.group(1))
        if worst is None or slack < worst[1]:
            worst = (text[start:match.end()].rstrip() + "\n", slack)
    return worst


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    out = [sys.argv[1] + ": sign-off timing reports, worst paths (written by scripts/path_excerpts.py)\n"]
    for item in sys.argv[2:]:
        label, _, folder = item.partition("=")
        if not folder:
            raise SystemExit(f"path_excerpts: {item} is not LABEL=SIGNOFF_DIR")
        for corner, kind in (("SS", "setup"), ("FF", "hold")):
            report = Path(folder) / "timing" / "func" / corner / f"{kind}.rpt"
            if not report.is_file():
                raise SystemExit(f"path_excerpts: {report} is missing")
            path, slack = worst_path(report)
            out.append(f"\n== {label}: func {corner} {kind}.rpt, the worst {kind} path ({slack:+.4f} ns)\n")
            out.append(path)
    sys.stdout.write("".join(out))


if __name__ == "__main__":
    main()
