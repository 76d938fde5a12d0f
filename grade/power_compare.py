"""Power of two sign-off runs side by side, from each run's power/instances.tsv: internal,
switching, leakage and total of the standard cells and of the macros' own views. Sign-off's
power figure adds each macro's estimate from the limits on top of these, and that sum is printed
too, with the static drop and the areas from each run's report.json.

    python3 grade/power_compare.py NAME=RUN_FOLDER:LIMITS.toml NAME=RUN_FOLDER:LIMITS.toml
"""

import json
import os
import sys
import tomllib

MACROS = ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32", "fakeram_256x128")
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("ir_drop_pct", "die_area_um2", "cell_area_um2")


def read_run(folder, limits_path):
    path = os.path.join(folder, "power", "instances.tsv")
    sums = {"cells": [0.0] * 4, "macros": [0.0] * 4}
    estimate = 0.0
    with open(limits_path, "rb") as handle:
        macro_mw = tomllib.load(handle)["power"]["macro_mw"]
    rows = 0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell"] + list(COLUMNS):
            raise SystemExit(f"power_compare: unexpected header in {path}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"power_compare: {path} line {number} does not parse: {line.strip()}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise SystemExit(f"power_compare: {path} line {number} does not parse: {line.strip()}")
            kind = "macros" if fields[1] in MACROS else "cells"
            if kind == "macros":
                estimate += macro_mw[fields[1]]
            sums[kind] = [a + b for a, b in zip(sums[kind], values)]
            rows += 1
    if not rows or not sums["macros"][3]:
        raise SystemExit(f"power_compare: {path} holds no cells or no macros")
    report = os.path.join(folder, "report.json")
    with open(report) as handle:
        figures = json.load(handle)["figures"]
    missing = [key for key in FIGURES if key not in figures]
    if missing:
        raise SystemExit(f"power_compare: {report} has no {', '.join(missing)}")
    sums["figures"] = [figures[key] for key in FIGURES]
    return sums, estimate


def main():
    runs = []
    for argument in sys.argv[1:]:
        name, _, rest = argument.partition("=")
        folder, _, limits = rest.partition(":")
        if not (name and folder and limits):
            raise SystemExit(__doc__)
        runs.append((name, *read_run(folder, limits)))
    if len(runs) != 2:
        raise SystemExit(__doc__)
    print(f"{'mW':34}" + "".join(f"{name:>14}" for name, _, _ in runs))
    for kind in ("cells", "macros"):
        for index, column in enumerate(COLUMNS):
            label = f"{'standard cells' if kind == 'cells' else 'macro views'}, {column[:-2]}"
            print(f"{label:34}" + "".join(f"{sums[kind][index] * 1e3:14.3f}" for _, sums, _ in runs))
    print(f"{'macro estimates (limits)':34}" + "".join(f"{estimate:14.3f}" for _, _, estimate in runs))
    print(f"{'sign-off total':34}" + "".join(
        f"{(sums['cells'][3] + sums['macros'][3]) * 1e3 + estimate:14.3f}" for _, sums, estimate in runs))
    for index, key in enumerate(FIGURES):
        print(f"{key + ' (report.json)':34}" + "".join(f"{sums['figures'][index]:14.3f}" for _, sums, _ in runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
