"""Touched nets of revision A1 against the same nets in revision A: worst slew, setup and hold
slack and load, from two runs of eco_a1_report.tcl."""

import re
import sys


def parse(path):
    pins = {}
    loads = {}
    net = None
    summary = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('touched nets:'):
                summary = True
                continue
            fields = line.split()
            if not summary and len(fields) == 6 and fields[2] in ('input', 'output'):
                slew, setup, hold = (float(value) for value in fields[3:])
                worst = pins.setdefault(fields[0], [0.0, None, None])
                worst[0] = max(worst[0], slew)
                # A tie net has no timed pin, and OpenSTA gives it a slack of 1e30.
                if setup < 1e20:
                    worst[1] = setup if worst[1] is None else min(worst[1], setup)
                if hold < 1e20:
                    worst[2] = hold if worst[2] is None else min(worst[2], hold)
                continue
            match = re.match(r'Net (\S+)', line)
            if match:
                net = match.group(1)
            match = re.match(r' Total capacitance: ([\d.]+)(?:-([\d.]+))?', line)
            if match and net:
                loads[net] = float(match.group(2) or match.group(1))
    if not summary or not pins:
        raise SystemExit('%s: no touched-net table' % path)
    return pins, loads


def show(value):
    return '-' if value is None else '%.1f' % value


def main():
    before, before_loads = parse(sys.argv[1])
    after, after_loads = parse(sys.argv[2])
    print('%-22s %16s %18s %16s %14s' % ('net', 'slew ps A / A1', 'setup ps A / A1', 'hold ps A / A1',
                                         'load fF A / A1'))
    for name in sorted(after):
        old = before.get(name, [None, None, None])
        new = after[name]
        print('%-22s %7s / %-6s %8s / %-7s %7s / %-6s %6s / %-5s' % (
            name, show(old[0]), show(new[0]), show(old[1]), show(new[1]), show(old[2]), show(new[2]),
            show(before_loads.get(name)), show(after_loads.get(name))))
    return 0


if __name__ == '__main__':
    sys.exit(main())
