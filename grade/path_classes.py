"""Path classes of the setup endpoints below a slack, from path_classes.tcl's JSON.

A class is the start unit and launch kind, and the end unit and capture kind, of an endpoint's
worst path. Each row gives the endpoints, worst slack and TNS, the median logic levels (cells
other than buffers and inverters), and the mean shares of wire delay and of buffer and inverter
delay in the data path.

    python3 grade/path_classes.py PATHS.json SUMMARY.txt [--rows N] > table.rst
"""

import argparse
import json
import re
import statistics
import sys

BUFFER = re.compile(r"^(BUF|INV|HB\d)")
MACRO = re.compile(r"^fake(ram|regfile)")
GATE = re.compile(r"^ICG")


def unit_of(name):
    """The unit that an instance belongs to, by the first part of its name."""
    if not name:
        return "port"
    first = re.split(r"[./]", name, maxsplit=1)[0]
    first = re.sub(r"\[\d+\]$", "", first)
    if first.startswith("g_slot"):
        return "slot"
    if first.startswith("u_"):
        return first[2:]
    return "top"


def port_group(pin):
    for prefix in ("s_axis", "m_axis", "s_axil", "scan", "core_rst_n", "cfg_rst_n"):
        if pin.startswith(prefix):
            return prefix
    return pin


def kind_of(point):
    if point["instance"] == "":
        return "port"
    if MACRO.match(point["cell"]):
        return "macro"
    if GATE.match(point["cell"]):
        return "gate"
    return "flop"


def classify(check):
    data = check.get("source_path")
    if not data:
        raise ValueError(f"path to {check['endpoint']} has no points")
    start, end = data[0], data[-1]
    launch = kind_of(start)
    capture = kind_of(end)
    start_unit = port_group(start["pin"]) if launch == "port" else unit_of(start["instance"])
    end_unit = port_group(end["pin"]) if capture == "port" else unit_of(end["instance"])
    levels = 0
    buffers = 0.0
    wires = 0.0
    cells = {start["instance"]}
    previous = None
    for point in data:
        if previous is not None:
            step = point["arrival"] - previous["arrival"]
            same_cell = point["instance"] and point["instance"] == previous["instance"]
            if same_cell:
                if BUFFER.match(point["cell"]):
                    buffers += step
                elif point["instance"] not in cells and point is not end:
                    levels += 1
                cells.add(point["instance"])
            else:
                wires += step
        previous = point
    total = end["arrival"] - start["arrival"]
    return {
        "key": (start_unit, launch, end_unit, capture),
        "slack": check["slack"],
        "levels": levels,
        "wire": wires / total if total > 0 else 0.0,
        "buffer": buffers / total if total > 0 else 0.0,
    }


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            name = words[0]
            pairs = words[1:]
            if len(pairs) % 2:
                raise ValueError(f"unparsed summary line: {line.strip()}")
            for key, value in zip(pairs[::2], pairs[1::2]):
                figures[f"{name}_{key}"] = float(value)
    for key in ("setup_slow_wns_ps", "setup_slow_tns_ps", "setup_slow_endpoints", "setup_slow_slack_max_ps",
                "hold_fast_wns_ps"):
        if key not in figures:
            raise ValueError(f"summary {path} lacks {key}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths")
    parser.add_argument("summary")
    parser.add_argument("--rows", type=int, default=25)
    args = parser.parse_args()
    figures = read_summary(args.summary)
    with open(args.paths) as handle:
        lines = handle.read().splitlines()
    # The timer's warnings go to the same stream, ahead of the JSON.
    while lines and lines[0].startswith("[WARNING STA-"):
        lines.pop(0)
    text = "\n".join(lines).strip()
    checks = json.loads(text)["checks"] if text else []
    if len(checks) != int(figures["setup_slow_endpoints"]):
        raise SystemExit(f"path_classes: {len(checks)} paths read, the timer counts "
                         f"{int(figures['setup_slow_endpoints'])} endpoints below the slack")
    rows = {}
    for check in checks:
        found = classify(check)
        rows.setdefault(found["key"], []).append(found)
    tns = sum(min(c["slack"], 0.0) for c in checks) * 1e12
    if figures["setup_slow_slack_max_ps"] == 0 and checks and abs(tns - figures["setup_slow_tns_ps"]) > max(1.0, 0.01 * abs(tns)):
        raise SystemExit(f"path_classes: TNS of the paths read {tns:.1f} ps differs from the timer's "
                         f"{figures['setup_slow_tns_ps']:.1f} ps")
    table = []
    for key, found in rows.items():
        slacks = [f["slack"] * 1e12 for f in found]
        table.append((
            "%s (%s)" % (key[0], key[1]), "%s (%s)" % (key[2], key[3]), len(found), min(slacks),
            sum(min(s, 0.0) for s in slacks), statistics.median(f["levels"] for f in found),
            100 * statistics.mean(f["wire"] for f in found), 100 * statistics.mean(f["buffer"] for f in found)))
    table.sort(key=lambda row: (row[4], row[3]))
    below = figures["setup_slow_slack_max_ps"]
    print(f"Setup at the slow corner: WNS {figures['setup_slow_wns_ps']:.1f} ps, TNS "
          f"{figures['setup_slow_tns_ps']:.1f} ps; {len(checks)} endpoints below {below:g} ps slack in "
          f"{len(table)} classes (TNS column: the negative part only); "
          f"hold at the fast corner WNS {figures['hold_fast_wns_ps']:.1f} ps.")
    print()
    header = ("start (launch)", "end (capture)", "endpoints", "WNS ps", "TNS ps", "levels", "wire %", "buffer %")
    body = [(r[0], r[1], str(r[2]), "%.1f" % r[3], "%.1f" % r[4], "%g" % r[5], "%.0f" % r[6], "%.0f" % r[7])
            for r in table[:args.rows]]
    if len(table) > args.rows:
        rest = table[args.rows:]
        body.append(("%d more classes" % len(rest), "", str(sum(r[2] for r in rest)),
                     "%.1f" % min(r[3] for r in rest), "%.1f" % sum(r[4] for r in rest), "", "", ""))
    widths = [max(len(header[i]), *(len(b[i]) for b in body)) if body else len(header[i]) for i in range(8)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for b in body:
        print("  ".join(v.ljust(w) for v, w in zip(b, widths)))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
