"""Routing of every net in two DEF files of dce: only the listed nets may differ.

Prints the listed nets that changed, and fails on any other net whose routing or connections
differ, or that is in one file only.
"""

import sys


def nets(path):
    found = {}
    name = None
    entry = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith('- '):
                name = text.split()[1].replace('\\', '')
                entry = []
            if name is not None:
                entry.append(text)
                if text.endswith(';'):
                    found[name] = '\n'.join(entry)
                    name = None
    if not found:
        raise SystemExit('%s: no NETS section' % path)
    return found


def main():
    if len(sys.argv) != 4:
        raise SystemExit('usage: def_nets_compare.py START.def RESULT.def TOUCHED_NETS.txt')
    start = nets(sys.argv[1])
    result = nets(sys.argv[2])
    with open(sys.argv[3]) as handle:
        touched = set(handle.read().split())
    if not touched:
        raise SystemExit('no touched nets listed')

    changed = sorted(name for name in touched if start.get(name) != result.get(name))
    others = sorted(name for name in set(start) | set(result)
                    if name not in touched and start.get(name) != result.get(name))
    print('nets: %d in the start, %d in the result, %d listed as touched' % (len(start), len(result), len(touched)))
    print('touched nets that changed: %d of %d' % (len(changed), len(touched)))
    for name in others[:20]:
        print('DIFFERS: %s' % name)
    if others:
        print('DEF NETS FAIL: %d nets that were not touched differ' % len(others))
        return 1
    print('DEF NETS PASS: every other net is as it was')
    return 0


if __name__ == '__main__':
    sys.exit(main())
