"""Hand-off views of two revisions side by side: which files are equal, and by how much each Liberty
view's numbers differ."""

import os
import re
import sys

NUMBER = re.compile(r'-?\d+\.\d+')


def liberty_delta(path_a, path_b):
    with open(path_a) as handle:
        numbers_a = NUMBER.findall(handle.read())
    with open(path_b) as handle:
        numbers_b = NUMBER.findall(handle.read())
    if len(numbers_a) != len(numbers_b):
        return None
    deltas = [abs(float(a) - float(b)) for a, b in zip(numbers_a, numbers_b)]
    return sum(1 for delta in deltas if delta > 0), len(deltas), max(deltas)


def main():
    if len(sys.argv) != 3:
        raise SystemExit('usage: views_compare.py VIEWS_A VIEWS_B')
    folder_a, folder_b = sys.argv[1:]
    names = sorted(set(os.listdir(folder_a)) | set(os.listdir(folder_b)))
    if not names:
        raise SystemExit('no views in %s or %s' % (folder_a, folder_b))
    for name in names:
        path_a = os.path.join(folder_a, name)
        path_b = os.path.join(folder_b, name)
        if not (os.path.isfile(path_a) and os.path.isfile(path_b)):
            print('%-16s in one revision only' % name)
            continue
        with open(path_a, 'rb') as handle_a, open(path_b, 'rb') as handle_b:
            if handle_a.read() == handle_b.read():
                print('%-16s equal' % name)
                continue
        if name.endswith('.lib'):
            delta = liberty_delta(path_a, path_b)
            if delta is None:
                print('%-16s differs in structure' % name)
            else:
                print('%-16s %d of %d numbers differ, by at most %.4f (ps, fF)' % (name, *delta))
        else:
            print('%-16s differs' % name)
    return 0


if __name__ == '__main__':
    sys.exit(main())
