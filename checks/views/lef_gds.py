#!/usr/bin/env python3
"""Abstract LEF of a level against its GDS: outline, pins and obstructions."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as kdb

METAL = re.compile(r"^M\d+$")


def read_lef(path, macro_name):
    size = None
    pins = defaultdict(list)
    uses = {}
    obstructions = defaultdict(list)
    macro = pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != macro_name:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "USE" and pin:
            uses[pin] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [float(word) for word in words[-4:]]
            if in_obs:
                obstructions[layer].append(values)
            elif pin:
                pins[pin].append((layer, values))
            else:
                sys.exit(f"lef_gds: FAIL read: {path}:{number}: RECT outside a pin or OBS")
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro_name:
                break
        elif words[0] == "END" and in_obs:
            in_obs = False
        elif words[0] == "POLYGON":
            sys.exit(f"lef_gds: FAIL read: {path}:{number}: POLYGON shapes are not read")
    if size is None:
        sys.exit(f"lef_gds: FAIL read: no MACRO {macro_name} with a SIZE in {path}")
    return size, pins, uses, obstructions


def read_layer_map(path):
    text = path.read_text()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.DOTALL)
    if not found or not found.group(1):
        sys.exit(f"lef_gds: FAIL read: no LEF/DEF layer map in {path}")
    layers = {}
    for entry in re.findall(r"'([^']+)'", found.group(1)):
        name, numbers = [part.strip() for part in entry.split(":")]
        layer, datatype = numbers.split("/")
        layers[name] = (int(layer), int(datatype))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("lef", type=Path)
    parser.add_argument("gds", type=Path)
    parser.add_argument("layer_map", type=Path, help="KLayout technology file of the stream-out")
    parser.add_argument("--empty", nargs="*", default=["fakeregfile_*"],
                        help="cells that may have no layout (the SRAM macros)")
    args = parser.parse_args()

    failures = []

    def fail(kind, message):
        failures.append(kind)
        if failures.count(kind) <= 10:
            print(f"FAIL {kind}: {message}")

    size, pins, uses, obstructions = read_lef(args.lef, args.level)
    layers = read_layer_map(args.layer_map)
    layout = kdb.Layout()
    layout.read(str(args.gds))
    top = layout.cell(args.level)
    if top is None:
        sys.exit(f"lef_gds: FAIL read: no cell {args.level} in {args.gds}")
    unit = layout.dbu

    def index(name):
        if name not in layers:
            sys.exit(f"lef_gds: FAIL read: layer {name} is not in the layer map")
        return layout.find_layer(*layers[name])

    def box(values):
        return kdb.Box(*[int(round(value / unit)) for value in values])

    # outline
    outline = index("DIEAREA")
    die = top.bbox_per_layer(outline) if outline is not None else kdb.Box()
    expected = box([0, 0, size[0], size[1]])
    if die != expected:
        fail("outline", f"LEF SIZE {size[0]} x {size[1]} um, GDS die area {die.to_dtype(unit)}")

    # Every pin shape of the LEF is a pin shape of the GDS on the same layer,
    # with a label of its name, and every label of the GDS is a LEF pin.
    labels = defaultdict(list)
    metals = sorted({name for name in layers if METAL.match(name)}, key=lambda name: int(name[1:]))
    pin_regions = {}
    for metal in metals:
        label_layer = index(f"{metal}.LABEL")
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    labels[shape.text_string].append((metal, shape.text_pos))
        pin_layer = index(f"{metal}.PIN")
        pin_regions[metal] = kdb.Region(top.shapes(pin_layer)) if pin_layer is not None else kdb.Region()
    shapes = 0
    for name, rects in sorted(pins.items()):
        for layer, values in rects:
            shapes += 1
            rect = box(values)
            if not (kdb.Region(rect) - pin_regions.get(layer, kdb.Region())).is_empty():
                fail("pins", f"{name} {layer} {values} has no pin shape in the GDS")
        if uses.get(name, "SIGNAL") == "SIGNAL":
            placed = [(layer, position) for layer, position in labels.get(name, [])
                      if any(layer == pin_layer and box(values).contains(position) for pin_layer, values in rects)]
            if not placed:
                fail("pins", f"{name} has no label inside its LEF shape")
    for name, found in sorted(labels.items()):
        if name not in pins:
            fail("pins", f"label {name} on {found[0][0]} is no LEF pin")

    # Every cell under the level has layout of its own, apart from the
    # macros that the kit ships without any. A partition that came in as its
    # abstract only would be empty here.
    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).is_empty() and
                   not any(fnmatch.fnmatchcase(layout.cell(index).name, pattern) for pattern in args.empty))
    if empty:
        fail("cells", f"{len(empty)} cells without layout, first {empty[:4]}")
    children = sorted({layout.cell(index).name for index in top.called_cells()
                       if layout.cell(index).name.startswith("transpose_")})

    # Every drawn shape of a metal layer, the level's own and its children's,
    # lies under the LEF's obstructions or pins of that layer.
    covered = 0
    for metal in metals:
        drawn = index(metal)
        if drawn is None or top.bbox_per_layer(drawn).empty():
            continue
        extent = top.bbox_per_layer(drawn)
        cover = kdb.Region()
        for values in obstructions.get(metal, []):
            cover.insert(box(values))
        for rects in pins.values():
            for layer, values in rects:
                if layer == metal:
                    cover.insert(box(values))
        cover.merge()
        if (kdb.Region(extent) - cover).is_empty():
            covered += 1
            continue
        outside = kdb.Region(top.begin_shapes_rec(drawn)) - cover
        if outside.is_empty():
            covered += 1
        else:
            fail("obstructions", f"{metal}: {outside.count()} GDS shapes outside the LEF's obstructions and pins, "
                 f"first at {outside.bbox().to_dtype(unit)}")

    print(f"lef_gds: {args.level}: {len(pins)} pins with {shapes} shapes, {sum(len(found) for found in labels.values())} "
          f"labels, {covered} metal layers covered, die {size[0]} x {size[1]} um"
          f"{', with the layout of ' + ', '.join(children) if children else ''}")
    verdict = "PASS" if not failures else f"FAIL ({', '.join(sorted(set(failures)))})"
    print(f"lef_gds: {verdict} {args.lef} against {args.gds}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
