# Points a copy's design.json at the copy, since signoff reads every path from the project's root

import json
import os
import sys


def main():
    tree = sys.argv[1]
    path = os.path.join(tree, 'design.json')
    with open(path) as handle:
        design = json.load(handle)

    def moved(names):
        return [os.path.join(tree, name) for name in names]

    design['files'] = moved(design['files'])
    design['model'] = moved([design['model']])[0]
    design['flow']['sdc'] = moved(design['flow']['sdc'])

    # The bench opens its vectors from the root as well, so the copy names its own.
    bench = design['bench']
    bench['files'] = moved(bench['files'])
    bench['data'] = moved(bench['data'])
    bench['defines'] = {'DCE_VECTORS': '"%s"' % os.path.join(tree, 'tests', 'cases', 'vectors')}

    with open(path, 'w') as handle:
        json.dump(design, handle, indent=2)
        handle.write('\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
