#!/usr/bin/env python3
"""Draw a level's own pin rectangles on their metal layers in its GDS.

The flow's def2stream writes the DEF's pins on the pin purpose only (layer
N/251 of the kit's KLayout layer map), so the metal of a pin that the router
treats as metal, and that a route or a partition's neighbour ends against,
is missing from the drawn layer N/0. This copies every pin rectangle of the
top cell onto the drawn layer of its metal, in place, and prints how many.
"""

import sys

import klayout.db as db

# drawn metal layers of the kit's layer map and their pin purpose
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PIN_DATATYPE = 251


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_metal.py GDS")
    path = sys.argv[1]
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    counts = []
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        shapes = top.shapes(pins)
        if shapes.is_empty():
            continue
        drawn = layout.layer(number, 0)
        top.shapes(drawn).insert(shapes)
        counts.append(f"{name} {shapes.size()}")
    if not counts:
        sys.exit(f"pin_metal: FAIL: {path} holds no pin rectangle in its top cell {top.name}")
    layout.write(path)
    print(f"pin_metal: {top.name}: pin rectangles drawn on their metal: {', '.join(counts)}")


if __name__ == "__main__":
    main()
