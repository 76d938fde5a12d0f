# Placement density and routing demand of a placed or globally routed database, in tiles, with
# the soft blockages over the macro channels as named regions.
#
#   openroad -no_init -no_splash -exit -python compact/maps.py DB [TILE_UM]
#
# Density is the standard-cell area over the tile's area outside the macros. Demand is the
# length of the global router's guides on each routing layer over the tile's tracks on that layer,
# at the flow's 25% adjustment, so 100% means the router's full capacity. A guide of one routing
# cell, which the router adds at every pin, is left out, since it stands for no wire along the
# layer. Guides exist only from global routing on.

import sys

import odb

PITCH_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
VERTICAL = {"M3", "M5", "M7"}
ADJUSTMENT = 0.25


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    source = sys.argv[1]
    tile_um = float(sys.argv[2]) if len(sys.argv) > 2 else 10.8
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    tile = round(tile_um * um)
    columns = -(-core.dx() // tile)
    rows = -(-core.dy() // tile)
    boxes = [(core.xMin() + c * tile, core.yMin() + r * tile, min(core.xMin() + (c + 1) * tile, core.xMax()),
              min(core.yMin() + (r + 1) * tile, core.yMax())) for r in range(rows) for c in range(columns)]
    free = [(b[2] - b[0]) * (b[3] - b[1]) for b in boxes]
    cells = [0] * len(boxes)
    macros = []
    for inst in block.getInsts():
        bbox = inst.getBBox()
        rect = (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
        if inst.getMaster().isBlock():
            macros.append(rect)
            for index, box in enumerate(boxes):
                free[index] -= overlap(rect, box)
            continue
        if inst.getMaster().getType() == "CORE_SPACER":
            continue
        index = min((rect[1] - core.yMin()) // tile, rows - 1) * columns + min((rect[0] - core.xMin()) // tile, columns - 1)
        cells[index] += (rect[2] - rect[0]) * (rect[3] - rect[1])

    demand = {layer: [0.0] * len(boxes) for layer in PITCH_UM}
    guides = 0
    for net in block.getNets():
        for guide in net.getGuides():
            layer = guide.getLayer().getName()
            if layer not in demand:
                continue
            guides += 1
            gbox = guide.getBox()
            rect = (gbox.xMin(), gbox.yMin(), gbox.xMax(), gbox.yMax())
            along, across = (gbox.dy(), gbox.dx()) if layer in VERTICAL else (gbox.dx(), gbox.dy())
            if along <= across:
                continue
            c0 = max(0, (rect[0] - core.xMin()) // tile)
            c1 = min(columns - 1, (rect[2] - 1 - core.xMin()) // tile)
            r0 = max(0, (rect[1] - core.yMin()) // tile)
            r1 = min(rows - 1, (rect[3] - 1 - core.yMin()) // tile)
            for r in range(r0, r1 + 1):
                for c in range(c0, c1 + 1):
                    box = boxes[r * columns + c]
                    if layer in VERTICAL:
                        length = max(0, min(rect[3], box[3]) - max(rect[1], box[1]))
                    else:
                        length = max(0, min(rect[2], box[2]) - max(rect[0], box[0]))
                    demand[layer][r * columns + c] += length

    def capacity(index, layer):
        box = boxes[index]
        across = (box[2] - box[0]) if layer in VERTICAL else (box[3] - box[1])
        along = (box[3] - box[1]) if layer in VERTICAL else (box[2] - box[0])
        return across / (PITCH_UM[layer] * um) * along * (1 - ADJUSTMENT)

    def density(index):
        return 100.0 * cells[index] / free[index] if free[index] > 0.05 * tile * tile else None

    print(f"{source}: core {core.dx() / um:.2f} x {core.dy() / um:.2f} um in {columns} x {rows} tiles of {tile_um} um, "
          f"north at the top; {guides} guides")
    print("placement density, % of the area outside macros ('.' is a tile under macros)")
    for r in reversed(range(rows)):
        print("  " + " ".join("  ." if density(r * columns + c) is None else f"{density(r * columns + c):3.0f}"
                              for c in range(columns)))
    if guides:
        for layer in PITCH_UM:
            print(f"{layer} demand, % of capacity")
            for r in reversed(range(rows)):
                print("  " + " ".join(f"{100.0 * demand[layer][r * columns + c] / capacity(r * columns + c, layer):3.0f}"
                                      for c in range(columns)))

    # channels, as the soft blockages that the floorplan puts over them
    print("regions: cell density and the highest demand on each layer, in %")
    regions = [("channel", (b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax()))
               for b in block.getBlockages() if b.isSoft()]
    regions.append(("core", (core.xMin(), core.yMin(), core.xMax(), core.yMax())))
    for name, rect in regions:
        inside = [i for i, box in enumerate(boxes) if overlap(rect, box) > 0.5 * (box[2] - box[0]) * (box[3] - box[1])
                  or (overlap(rect, box) > 0 and overlap(rect, box) == (rect[2] - rect[0]) * (rect[3] - rect[1]))]
        if not inside:
            inside = [i for i, box in enumerate(boxes) if overlap(rect, box) > 0]
        area = sum(cells[i] for i in inside) / um / um
        room = sum(max(free[i], 0) for i in inside) / um / um
        peaks = " ".join(f"{layer} {max(100.0 * demand[layer][i] / capacity(i, layer) for i in inside):.0f}"
                         for layer in PITCH_UM) if guides else "no guides"
        print(f"  {name:8s} {rect[0] / um:7.2f} {rect[1] / um:7.2f} {rect[2] / um:7.2f} {rect[3] / um:7.2f}  "
              f"cells {area:7.1f} of {room:7.1f} um2 ({100.0 * area / room if room else 0:3.0f}%)  {peaks}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
