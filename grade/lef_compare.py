"""Abstract of the 1 GHz grade against revision A's: the macro's size and class, every pin with its
direction, use, layers and rectangles, and the layers that the obstructions cover. The obstruction
shapes themselves follow each grade's own wiring and are not compared.

    python3 grade/lef_compare.py REVISION_A.lef GRADE.lef

Prints a line for each item and exits 1 if any differs.
"""

import sys


def read_lef(path):
    with open(path) as handle:
        tokens = handle.read().replace(";", " ; ").split()
    macro = {"size": None, "class": None, "pins": {}, "obs_layers": set()}
    position = 0
    macros = 0
    section = None
    pin = None
    layer = None
    while position < len(tokens):
        token = tokens[position]
        if token == "MACRO":
            macros += 1
            section = "macro"
        elif section == "macro" and token == "SIZE":
            macro["size"] = tuple(tokens[position + 1:position + 4])
        elif section == "macro" and token == "CLASS" and pin is None:
            macro["class"] = tokens[position + 1]
        elif token == "PIN" and section in ("macro", "pin_done"):
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][tokens[position + 1]] = pin
            section = "pin"
        elif section == "pin" and token == "DIRECTION":
            pin["direction"] = tokens[position + 1]
        elif section == "pin" and token == "USE":
            pin["use"] = tokens[position + 1]
        elif section == "pin" and token == "LAYER":
            layer = tokens[position + 1]
        elif section == "pin" and token == "RECT":
            pin["shapes"].append((layer, tuple(tokens[position + 1:position + 5])))
        elif section == "pin" and token == "END" and tokens[position + 1] in macro["pins"]:
            section = "pin_done"
            pin = None
        elif token == "OBS":
            section = "obs"
        elif section == "obs" and token == "LAYER":
            macro["obs_layers"].add(tokens[position + 1])
        elif section == "obs" and token == "END":
            section = "macro"
        position += 1
    if macros != 1:
        raise SystemExit(f"lef_compare: {path} holds {macros} macros, expected 1")
    if macro["size"] is None or not macro["pins"]:
        raise SystemExit(f"lef_compare: {path} has no size or no pins")
    return macro


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    first, second = (read_lef(path) for path in sys.argv[1:])
    differences = 0

    def judge(item, a, b):
        nonlocal differences
        same = a == b
        differences += not same
        print(f"{'equal ' if same else 'DIFFER'} {item}" + ("" if same else f": {a} against {b}"))

    judge("size", first["size"], second["size"])
    judge("class", first["class"], second["class"])
    judge("pin names", sorted(first["pins"]), sorted(second["pins"]))
    moved = [name for name in first["pins"] if first["pins"][name] != second["pins"].get(name)]
    judge(f"pins ({len(first['pins'])}): direction, use, layer and rectangles", moved, [])
    judge("pin layers", sorted({s[0] for p in first["pins"].values() for s in p["shapes"]}),
          sorted({s[0] for p in second["pins"].values() for s in p["shapes"]}))
    judge("obstruction layers", sorted(first["obs_layers"]), sorted(second["obs_layers"]))
    print(f"lef_compare: {differences} of 6 items differ")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
