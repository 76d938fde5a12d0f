# Pin table of the compact derivative: every signal pin of revision A's routed database, on the
# same edge and layer and in the same order along that edge, respaced for the derivative's die and
# written as a Tcl list that the derivative's pin placement reads.
#
#   openroad -no_init -no_splash -exit -python compact/pin_table.py DB OUT WIDTH HEIGHT EAST_LOW EAST_HIGH
#
# WIDTH and HEIGHT are the derivative's die in um. The north and west pins keep their offsets from
# the middle of their edge, scaled by the ratio of the edges, so the clocks stay in the middle of
# the north edge. The east pins are spread over EAST_LOW to EAST_HIGH, beside the output logic.
# Each pin then goes onto its layer's track, at least two tracks from its neighbour.

import sys

import odb

MIN_TRACKS = 2


def edge_of(box, die):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    raise SystemExit(f"pin_table: a pin at {box.xMin()} {box.yMin()} is on no edge")


def track_grid(block, layer, vertical):
    grid = block.findTrackGrid(layer)
    origin, count, step = grid.getGridPatternX(0) if vertical else grid.getGridPatternY(0)
    return origin, step


def respace(targets, origin, step, low, high):
    """Snap centres onto tracks in their order, at least MIN_TRACKS apart, inside low..high."""
    gap = MIN_TRACKS * step
    first = origin + -(-(low - origin) // step) * step
    last = origin + (high - origin) // step * step
    if len(targets) and (len(targets) - 1) * gap > last - first:
        raise SystemExit(f"pin_table: {len(targets)} pins do not fit between {low} and {high}")
    placed = []
    for target in targets:
        centre = origin + round((target - origin) / step) * step
        centre = max(centre, first, placed[-1] + gap if placed else first)
        placed.append(centre)
    for index in range(len(placed) - 1, -1, -1):
        ceiling = last if index == len(placed) - 1 else placed[index + 1] - gap
        placed[index] = min(placed[index], ceiling)
    return placed


def main():
    source, out = sys.argv[1], sys.argv[2]
    width, height, east_low, east_high = (float(value) for value in sys.argv[3:7])
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    um = block.getDbUnitsPerMicron()
    new_width, new_height = round(width * um), round(height * um)

    edges = {"north": [], "west": [], "east": [], "south": []}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            raise SystemExit(f"pin_table: {bterm.getName()} has {len(boxes)} shapes, expected 1")
        box = boxes[0]
        edges[edge_of(box, die)].append((bterm.getName(), box))
    if edges["south"]:
        raise SystemExit("pin_table: revision A has pins on the south edge, which this table does not place")

    rows = []
    for edge, pins in edges.items():
        if not pins:
            continue
        vertical = edge in ("north", "south")
        layer = pins[0][1].getTechLayer()
        if any(box.getTechLayer().getName() != layer.getName() for _, box in pins):
            raise SystemExit(f"pin_table: the {edge} pins are on more than one layer")
        origin, step = track_grid(block, layer, vertical)
        centre = (lambda box: (box.xMin() + box.xMax()) // 2) if vertical else (lambda box: (box.yMin() + box.yMax()) // 2)
        pins.sort(key=lambda pin: centre(pin[1]))
        old = [centre(box) for _, box in pins]
        if edge == "north":
            scale = new_width / die.dx()
            targets = [new_width / 2 + (value - die.dx() / 2) * scale for value in old]
            low, high = 0, new_width
        elif edge == "west":
            scale = new_height / die.dy()
            targets = [new_height / 2 + (value - die.dy() / 2) * scale for value in old]
            low, high = 0, new_height
        else:
            low, high = round(east_low * um), round(east_high * um)
            span = max(old[-1] - old[0], 1)
            targets = [low + (value - old[0]) * (high - low) / span for value in old]
        placed = respace(targets, origin, step, low, high)
        for (name, box), position in zip(pins, placed):
            half_along = (box.getDX() if vertical else box.getDY()) // 2
            if vertical:
                x0, x1 = position - half_along, position + half_along
                y1 = new_height
                y0 = y1 - box.getDY()
            else:
                y0, y1 = position - half_along, position + half_along
                x0 = 0 if edge == "west" else new_width - box.getDX()
                x1 = x0 + box.getDX()
            rows.append((name, layer.getName(), x0, y0, x1, y1))

    rows.sort(key=lambda row: row[0])
    with open(out, "w") as handle:
        handle.write("# Generated by compact/pin_table.py from revision A's routed database; do not edit.\n")
        handle.write("# name, layer and rectangle in database units of every signal pin\n")
        handle.write(f"set dce_pin_die {{0 0 {new_width} {new_height}}}\n")
        handle.write("set dce_pins {\n")
        for row in rows:
            handle.write("  {%s %s %d %d %d %d}\n" % row)
        handle.write("}\n")
    print(f"pin_table: {len(rows)} pins from {source}, respaced for a die of {width} x {height} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
