"""Pins of the compact derivative against revision A's, from each level's hand-off pin table:
the same ports, each with the same direction, edge and layer, and the same order along every
edge. Prints a line for each item and exits 1 if any differs.

    python3 compact/pins_compare.py A/dce_pins.csv C/dce_pins.csv
"""

import csv
import sys


def read(path):
    pins = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            along = float(row["x_um"] if row["edge"] in ("north", "south") else row["y_um"])
            pins[row["pin"]] = (row["direction"], row["edge"], row["layer"], along)
    if not pins:
        raise SystemExit(f"pins_compare: {path} has no pins")
    return pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    first, second = read(sys.argv[1]), read(sys.argv[2])
    problems = 0

    names = sorted(set(first) ^ set(second))
    problems += bool(names)
    print(f"{'DIFFER' if names else 'equal '} ports: {len(first)} against {len(second)}" + (f", {names[:10]}" if names else ""))

    common = sorted(set(first) & set(second))
    for label, index in (("direction", 0), ("edge", 1), ("layer", 2)):
        changed = [name for name in common if first[name][index] != second[name][index]]
        problems += bool(changed)
        print(f"{'DIFFER' if changed else 'equal '} {label} of every pin" + (f": {changed[:10]}" if changed else ""))

    for edge in sorted({pin[1] for pin in first.values()}):
        order = [sorted((pins[name][3], name) for name in common if pins[name][1] == edge) for pins in (first, second)]
        same = [name for _, name in order[0]] == [name for _, name in order[1]]
        problems += not same
        print(f"{'equal ' if same else 'DIFFER'} order along the {edge} edge ({len(order[0])} pins)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
