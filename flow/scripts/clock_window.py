#!/usr/bin/env python3
"""Skew window between the clock pins, as tables for the run records.

    clock_window.py RUN LEVEL=CSV [LEVEL=CSV ...]

Each CSV holds the rows that clock_window.tcl wrote for one level: level, mode, corner, check
(hold or setup), from, to, slack (ps), startpoint, endpoint, endpoints. Every level must have
each check in both directions in both modes at SS, TT and FF, once each, or the script fails. A
direction without a crossing is written "none" and accepted only in scan shift.

cfg_clk reaching its pin later than core_clk takes from the hold of the crossings into cfg_clk and
from the setup of the crossings out of it; reaching it earlier takes from the other two. The
window of a level is therefore, on each side, the worst of those slacks over modes and corners.
The script prints the slacks of every corner, and each level's window with the path that sets it.
"""
import csv
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = ("hold", "setup")
DIRECTIONS = (("core_clk", "cfg_clk"), ("cfg_clk", "core_clk"))
FIELDS = 10
# the slacks that bound each side of the window: (check, from, to)
LATE = (("hold", "core_clk", "cfg_clk"), ("setup", "cfg_clk", "core_clk"))
EARLY = (("hold", "cfg_clk", "core_clk"), ("setup", "core_clk", "cfg_clk"))


def read_level(level, path):
    rows = {}
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.reader(handle), 1):
            where = f"{path}:{number}"
            if len(row) != FIELDS:
                sys.exit(f"{where}: {len(row)} fields, expected {FIELDS}")
            name, mode, corner, check, start, end, slack, startpoint, endpoint, endpoints = row
            if name != level:
                sys.exit(f"{where}: level {name}, expected {level}")
            key = (mode, corner, check, start, end)
            if mode not in MODES or corner not in CORNERS or check not in CHECKS \
                    or (start, end) not in DIRECTIONS:
                sys.exit(f"{where}: unknown mode, corner, check or direction {key}")
            if key in rows:
                sys.exit(f"{where}: {key} given twice")
            if slack == "none" and endpoints == "0":
                if mode != "shift":
                    sys.exit(f"{where}: no crossing in {mode} mode")
                rows[key] = (None, startpoint, endpoint, 0)
                continue
            try:
                rows[key] = (float(slack), startpoint, endpoint, int(endpoints))
            except ValueError:
                sys.exit(f"{where}: unparsed slack {slack!r} or count {endpoints!r}")
            if rows[key][3] < 1:
                sys.exit(f"{where}: a slack with {endpoints} endpoints")
    missing = [(m, c, k, s, e) for m in MODES for c in CORNERS for k in CHECKS for s, e in DIRECTIONS
               if (m, c, k, s, e) not in rows]
    if missing:
        sys.exit(f"{path}: {len(missing)} rows missing, first {missing[0]}")
    return rows


def slack_text(slack):
    return "none" if slack is None else f"{slack:+.1f}"


def table(header, body, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def bound(rows, side):
    keys = [(m, c, k, s, e) for m in MODES for c in CORNERS for k, s, e in side
            if rows[(m, c, k, s, e)][0] is not None]
    key = min(keys, key=lambda k: rows[k][0])
    slack, startpoint, endpoint, _ = rows[key]
    mode, corner, check, start, end = key
    return f"{slack:.1f}: {check}, {start} to {end}, {mode} at {corner}, ``{startpoint}`` to ``{endpoint}``"


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    run = argv[1]
    levels = []
    for argument in argv[2:]:
        level, _, path = argument.partition("=")
        if not path:
            sys.exit(f"argument {argument!r} is not LEVEL=CSV")
        levels.append((level, read_level(level, path)))

    detail = []
    for level, rows in levels:
        for mode in MODES:
            for check in CHECKS:
                for start, end in DIRECTIONS:
                    cells = [slack_text(rows[(mode, corner, check, start, end)][0]) for corner in CORNERS]
                    counts = {rows[(mode, corner, check, start, end)][3] for corner in CORNERS}
                    detail.append([level, mode, check, f"{start} to {end}"] + cells
                                  + ["/".join(map(str, sorted(counts)))])
    print(f"Worst slack of the register crossings between the clocks (ps), run {run}")
    print()
    print(".. csv-table::")
    print('   :header: "Level", "Mode", "Check", "Crossing", "SS", "TT", "FF", "Endpoints"')
    print()
    for row in detail:
        print("   " + ", ".join(f'"{cell}"' for cell in row))
    print()
    summary = [[level, bound(rows, LATE), bound(rows, EARLY)] for level, rows in levels]
    print(f"Window of each level, the worst over modes and corners (ps), run {run}")
    print()
    print(table(["Level", "cfg_clk at most this late", "cfg_clk at most this early"], summary, [10, 45, 45]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
