"""Hand-off views of one level from two builds, which must repeat: every view equal byte for byte,
or differing only where the writer does not repeat itself. Those cases are a SPEF's *DATE line, an
SDC whose lines come in another order, and a GDS whose stream differs while the layer-by-layer XOR
(gds_xor.py, run with the Python that carries the klayout module) is empty. Anything else fails.

    python3 views_repeat.py VIEWS_A VIEWS_B
"""

import os
import subprocess
import sys

XOR = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'gds_xor.py')


def read(path):
    with open(path, 'rb') as handle:
        return handle.read()


def verdict(name, path_a, path_b):
    data_a, data_b = read(path_a), read(path_b)
    if data_a == data_b:
        return 'equal', True
    if name.endswith('.spef'):
        def undated(data):
            return [line for line in data.splitlines() if not line.startswith(b'*DATE')]
        if undated(data_a) == undated(data_b):
            return 'equal but its *DATE line', True
    if name.endswith('.sdc') and sorted(data_a.splitlines()) == sorted(data_b.splitlines()):
        return 'the same lines in another order', True
    if name.endswith('.gds'):
        python = os.environ.get('PYTHON_EXE')
        if not python:
            return 'stream differs, and PYTHON_EXE (with klayout) is not set for the XOR', False
        run = subprocess.run([python, XOR, '--expect-equal', path_a, path_b], capture_output=True, text=True)
        last = (run.stdout.strip().splitlines() or ['no output'])[-1]
        if run.returncode == 0 and 'GDS XOR DONE: 0 layers differ' in last:
            return 'stream differs, XOR empty on every layer', True
        return 'stream differs, XOR: %s' % last, False
    return 'differs', False


def main():
    if len(sys.argv) != 3:
        raise SystemExit('usage: views_repeat.py VIEWS_A VIEWS_B')
    folder_a, folder_b = sys.argv[1:]
    names = sorted(set(os.listdir(folder_a)) | set(os.listdir(folder_b)))
    if not names:
        raise SystemExit('no views in %s or %s' % (folder_a, folder_b))
    failed = 0
    for name in names:
        path_a = os.path.join(folder_a, name)
        path_b = os.path.join(folder_b, name)
        if not (os.path.isfile(path_a) and os.path.isfile(path_b)):
            text, good = 'in one build only', False
        else:
            text, good = verdict(name, path_a, path_b)
        failed += not good
        print('%-16s %s' % (name, text))
    print('views repeat: %d of %d views repeat' % (len(names) - failed, len(names)))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
