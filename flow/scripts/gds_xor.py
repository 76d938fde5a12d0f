"""Layer-by-layer XOR of two GDS files of dce.

Run with the Python that carries the klayout module. Prints one line a layer and writes the same
table to --report. With --expect-equal a difference on any layer fails. --self-test moves one
standard cell of the first file by one site into a scratch copy and must see that difference.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_names(lyp):
    names = {}
    if not lyp:
        return names
    with open(lyp) as handle:
        text = handle.read()
    for name, source in re.findall(r'<name>([^<]*)</name>\s*<source>([^<]*)</source>', text):
        match = re.match(r'(\d+)/(\d+)', source)
        if match:
            words = name.split()
            label = ' '.join(word for word in words if not re.fullmatch(r'\d+|/', word))
            names[(int(match.group(1)), int(match.group(2)))] = label
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError('%s has %d top cells' % (path, len(tops)))
    return layout, tops[0]


def texts_of(layout, top, index):
    found = set()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def compare(path_a, path_b, lyp, report):
    layout_a, top_a = load(path_a)
    layout_b, top_b = load(path_b)
    if layout_a.dbu != layout_b.dbu:
        raise RuntimeError('database units differ: %g and %g' % (layout_a.dbu, layout_b.dbu))
    if top_a.name != top_b.name:
        raise RuntimeError('top cells differ: %s and %s' % (top_a.name, top_b.name))

    names = layer_names(lyp)
    layers = {}
    for layout, side in ((layout_a, 0), (layout_b, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    # Both files go into one deep store, so that equal cells cancel without being flattened.
    store = db.DeepShapeStore()
    store.threads = 4
    lines = []
    changed = []
    for key in sorted(layers):
        index_a, index_b = layers[key]
        region_a = db.Region(top_a.begin_shapes_rec(index_a), store) if index_a is not None else db.Region()
        region_b = db.Region(top_b.begin_shapes_rec(index_b), store) if index_b is not None else db.Region()
        difference = (region_a ^ region_b).merged()
        area = difference.area() * layout_a.dbu * layout_a.dbu
        texts_a = texts_of(layout_a, top_a, index_a) if index_a is not None else set()
        texts_b = texts_of(layout_b, top_b, index_b) if index_b is not None else set()
        text_changes = len(texts_a ^ texts_b)
        count = difference.count()
        name = names.get(key, '')
        state = 'same' if count == 0 and text_changes == 0 else 'CHANGED'
        if state == 'CHANGED':
            changed.append('%d/%d %s' % (key[0], key[1], name))
        lines.append('%3d/%-3d %-16s %-7s %8d polygons %12.4f um2 %6d texts' % (
            key[0], key[1], name, state, count, area, text_changes))

    lines.append('changed layers: %s' % (', '.join(changed) if changed else 'none'))
    text = '\n'.join(lines)
    print(text)
    if report:
        with open(report, 'w') as handle:
            handle.write('XOR of %s and %s\n%s\n' % (path_a, path_b, text))
    return changed


def moved_copy(path, scratch):
    layout, top = load(path)
    site = int(round(0.054 / layout.dbu))
    for instance in top.each_inst():
        if re.search(r'_ASAP7_75t_(L|R|SL)$', instance.cell.name) and not instance.cell.name.startswith(('TAP', 'FILLER', 'DECAP')):
            before = instance.trans
            instance.transform(db.Trans(db.Vector(site, 0)))
            print('self-test: moved %s from %s by one site' % (instance.cell.name, before))
            break
    else:
        raise RuntimeError('no instance to move in %s' % path)
    layout.write(scratch)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gds_a')
    parser.add_argument('gds_b', nargs='?')
    parser.add_argument('--layers', help='KLayout layer properties, for the layer names')
    parser.add_argument('--report')
    parser.add_argument('--expect-equal', action='store_true')
    parser.add_argument('--self-test', metavar='SCRATCH_GDS')
    args = parser.parse_args()

    if args.self_test:
        moved_copy(args.gds_a, args.self_test)
        changed = compare(args.gds_a, args.self_test, args.layers, args.report)
        if not changed:
            print('GDS XOR SELF-TEST FAIL: a moved cell went unseen')
            return 1
        print('GDS XOR SELF-TEST PASS: the moved cell shows on %d layers' % len(changed))
        return 0

    if not args.gds_b:
        parser.error('two GDS files are needed')
    changed = compare(args.gds_a, args.gds_b, args.layers, args.report)
    if args.expect_equal and changed:
        print('GDS XOR FAIL: %d layers differ' % len(changed))
        return 1
    print('GDS XOR DONE: %d layers differ' % len(changed))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Exception as error:  # any failure to read or compare is a failed check
        print('GDS XOR ERROR: %s' % error)
        sys.exit(2)
