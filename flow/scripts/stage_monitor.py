#!/usr/bin/env python3
"""Stage monitor for a long make run: start, end and peak memory of every tool process.

Usage:
  stage_monitor.py watch --root DIR --ancestor PID --out FILE [--period S]
      Every S seconds (default 2), list the openroad, yosys and signoff processes that descend
      from process PID (the make recipe's shell). When one ends (or the watch is stopped by SIGTERM), append
      one CSV row: start and end (UTC, as first and last seen), seconds, peak resident memory
      (the kernel's VmHWM, the process's own high-water mark, so it is exact and not sampled),
      the build folder (lane: FLOW_BUILD in its environment, else the first build/ path on
      its command line, relative to DIR) and the stage (the -log file, else the script).
  stage_monitor.py table FILE [--min-gb G] [--skip TEXT]
      Print the rows as a reStructuredText table, in start order.

Start and end are exact to the period; the peak is exact.
"""
import argparse
import csv
import os
import signal
import sys
import time
from datetime import datetime, timezone

TOOLS = ("openroad", "yosys", "signoff")
FIELDS = ["start", "end", "seconds", "peak_gb", "tool", "lane", "stage", "pid"]


def now():
    return datetime.now(timezone.utc).strftime("%Y-%m-%dT%H:%M:%S")


def parent(pid):
    try:
        with open(f"/proc/{pid}/stat") as f:
            return int(f.read().rsplit(")", 1)[1].split()[1])
    except (FileNotFoundError, ProcessLookupError, PermissionError, IndexError, ValueError):
        return 0


def descends(pid, ancestor):
    for _ in range(64):
        pid = parent(pid)
        if pid == ancestor:
            return True
        if pid <= 1:
            return False
    return False


def read_proc(pid):
    """(tool, argv, flow_build, hwm_kb) of a tool process, or None if it is gone or no tool."""
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as f:
            argv = [a.decode(errors="replace") for a in f.read().split(b"\0") if a]
        if not argv:
            return None
        names = [os.path.basename(a).removesuffix(".bin") for a in argv[:2]]
        tool = next((n for n in names if n in TOOLS), None)
        if tool is None:
            return None
        flow_build = ""
        with open(f"/proc/{pid}/environ", "rb") as f:
            for var in f.read().split(b"\0"):
                if var.startswith(b"FLOW_BUILD="):
                    flow_build = var[len("FLOW_BUILD="):].decode(errors="replace")
        hwm = 0
        with open(f"/proc/{pid}/status") as f:
            for line in f:
                if line.startswith("VmHWM:"):
                    hwm = int(line.split()[1])
        return tool, argv, flow_build, hwm
    except (FileNotFoundError, ProcessLookupError, PermissionError):
        return None


def describe(argv, flow_build, root):
    """(lane, stage) of a tool process: the -log file, else the last .tcl/.py/.ys/.toml."""
    stage = ""
    names = [os.path.basename(a) for a in argv]
    if "signoff" in names[:2]:
        i = names.index("signoff")
        stage = " ".join(["signoff"] + argv[i + 1:i + 3])
    elif "-log" in argv and argv.index("-log") + 1 < len(argv):
        stage = argv[argv.index("-log") + 1]
    else:
        for a in argv[1:]:
            if a.endswith((".tcl", ".py", ".ys", ".toml")):
                stage = a
    lane = ""
    if flow_build:
        rel = os.path.relpath(flow_build, root) if flow_build.startswith("/") else flow_build
        lane = "/".join(rel.split("/")[:2])
    for a in argv if not lane else []:
        for part in a.replace("=", " ").split():
            if part.startswith("build/") or part.startswith(os.path.join(root, "build/")):
                rel = os.path.relpath(part, root) if part.startswith("/") else part
                bits = rel.split("/")
                if len(bits) >= 2:
                    lane = "/".join(bits[:2])
                    break
        if lane:
            break
    return lane, stage


def watch(args):
    root = os.path.realpath(args.root)
    seen = {}  # pid -> dict
    new_file = not os.path.exists(args.out)
    out = open(args.out, "a", newline="")
    writer = csv.DictWriter(out, fieldnames=FIELDS)
    if new_file:
        writer.writeheader()
        out.flush()

    def close(pid):
        row = seen.pop(pid)
        t0 = datetime.fromisoformat(row["start"])
        t1 = datetime.fromisoformat(row["end"])
        row["seconds"] = int((t1 - t0).total_seconds())
        row["peak_gb"] = f"{row.pop('hwm') / 1024 / 1024:.2f}"
        writer.writerow(row)
        out.flush()

    stopping = []
    signal.signal(signal.SIGTERM, lambda *_: stopping.append(1))
    signal.signal(signal.SIGINT, lambda *_: stopping.append(1))
    while not stopping:
        stamp = now()
        alive = set()
        for entry in os.listdir("/proc"):
            if not entry.isdigit():
                continue
            pid = int(entry)
            info = read_proc(pid)
            if info is None:
                continue
            tool, argv, flow_build, hwm = info
            if pid not in seen and not descends(pid, args.ancestor):
                continue
            alive.add(pid)
            if pid not in seen:
                lane, stage = describe(argv, flow_build, root)
                seen[pid] = {"start": stamp, "end": stamp, "tool": tool, "lane": lane,
                             "stage": stage, "pid": pid, "hwm": hwm}
            seen[pid]["end"] = stamp
            seen[pid]["hwm"] = max(seen[pid]["hwm"], hwm)
        for pid in [p for p in seen if p not in alive]:
            close(pid)
        time.sleep(args.period)
    for pid in list(seen):
        seen[pid]["stage"] += " (still running when the watch stopped)"
        close(pid)
    out.close()


def short_stage(row):
    stage = row["stage"] or row["tool"]
    if row["lane"] and stage.startswith(row["lane"] + "/logs/"):
        stage = stage[len(row["lane"] + "/logs/"):].removesuffix(".log")
    if "/flow/scripts/" in stage:
        stage = "ORFS " + os.path.basename(stage)
    return stage


def table(args):
    with open(args.file) as f:
        rows = list(csv.DictReader(f))
    if not rows:
        sys.exit(f"stage_monitor: no rows in {args.file}")
    for r in rows:
        for key in FIELDS:
            if key not in r or r[key] is None:
                sys.exit(f"stage_monitor: row without {key}: {r}")
    rows.sort(key=lambda r: (r["start"], int(r["pid"])))
    if args.skip:
        rows = [r for r in rows if args.skip not in r["stage"]]
    rows = [r for r in rows if float(r["peak_gb"]) >= args.min_gb or r["tool"] == "signoff"]
    print(".. csv-table::")
    print('   :header: "Lane", "Stage", "Start (UTC)", "End", "Minutes", "Peak GB"\n')
    for r in rows:
        print(f'   "{r["lane"] or "-"}", "{short_stage(r)}", {r["start"][11:]}, {r["end"][11:]}, '
              f'{int(r["seconds"]) / 60:.1f}, {r["peak_gb"]}')


def main():
    p = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = p.add_subparsers(dest="cmd", required=True)
    w = sub.add_parser("watch")
    w.add_argument("--root", required=True)
    w.add_argument("--ancestor", type=int, required=True)
    w.add_argument("--out", required=True)
    w.add_argument("--period", type=float, default=2.0)
    t = sub.add_parser("table")
    t.add_argument("file")
    t.add_argument("--min-gb", type=float, default=0.0)
    t.add_argument("--skip", default="", help="leave out rows whose stage contains this text")
    args = p.parse_args()
    watch(args) if args.cmd == "watch" else table(args)


if __name__ == "__main__":
    main()
