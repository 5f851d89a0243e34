#!/usr/bin/env python3
"""Metal width and line-end rules of the ASAP7 kit, measured over the whole die."""

import argparse
import os
import re
import sys
import time

import klayout.db as db

# GDS layers as read by the flow's KLayout deck
METALS = {
    "M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0),
    "M6": (60, 0), "M7": (70, 0), "M8": (80, 0), "M9": (90, 0),
}
CUTS = {
    "V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0),
    "V5": (55, 0), "V6": (65, 0), "V7": (75, 0), "V8": (85, 0),
}
LEVEL_LAYERS = {
    "transpose_partition": ["M1", "M2", "M3", "M4", "M5", "M6"],
    "transpose_buffer": list(METALS),
}
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/asap7/lef/asap7_tech_1x_201209.lef")

# Rules of the ASAP7 Design Rule Manual, sections 3.12 (M1 to M3), 3.14 and
# 3.16 (M4 to M7) and 3.18 (M8 and M9). Gaps are measured between facing
# edges whose projections overlap, widths between the two sides of one
# merged shape. Directions, minimum widths, pitches and width tables are read
# from the technology LEF.
RULES = {
    "M1-M3 S.2": "gap between an edge of at most 36 nm and one longer than 36 nm (line end to side) below 25 nm",
    "M1-M3 S.3": "gap between two edges of 24 to 36 nm (line end to line end) below 27 nm",
    "M1-M3 S.4": "gap between two edges shorter than 24 nm below 31 nm",
    "M1-M3 S.5": "gap between an edge of 24 to 36 nm and one shorter than 24 nm below 31 nm",
    "M4-M7 W.3": "width across the track, at any length, that is an even multiple of the minimum width",
    "M4-M7 WT": "width across the track, at any length, that is missing from the LEF58_WIDTHTABLE of the technology LEF",
    "M4-M7 S.2": "gap along the track between two line ends on one track below 40 nm",
    "M4-M7 S.3-4": "gap along the track between two line ends on adjacent tracks below 40 nm",
    "M8-M9 S.2": "gap between an edge shorter than 80 nm and one of 80 nm or more below 43 nm",
    "M8-M9 S.3": "gap between two edges shorter than 80 nm below 46 nm",
    "M8-M9 S.4": "gap between an edge of 60 to 80 nm and any other edge below 60 nm",
}
TIP_TO_TIP = 0.040
WIDTH_SEARCH = 2.0


def read_tech(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    layers = {}
    for match in re.finditer(r"^LAYER (\w+)\s*$(.*?)^END \1", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if name not in METALS:
            continue
        direction = re.search(r"^\s*DIRECTION (\w+)", body, re.M)
        width = re.search(r"^\s*WIDTH ([\d.]+)\s*;", body, re.M)
        pitch = re.search(r"^\s*PITCH ([\d.]+)", body, re.M)
        table = re.search(r"WIDTHTABLE ([\d. ]+);", body)
        if not (direction and width and pitch):
            raise ValueError(f"no direction, width or pitch for {name}")
        layers[name] = {
            "horizontal": direction.group(1) == "HORIZONTAL",
            "width": float(width.group(1)),
            "pitch": float(pitch.group(1)),
            "table": [float(value) for value in table.group(1).split()] if table else None,
        }
    missing = [name for name in METALS if name not in layers]
    if missing:
        raise ValueError(f"no LAYER block for {' '.join(missing)}")
    for name in ("M4", "M5", "M6", "M7"):
        if not layers[name]["table"]:
            raise ValueError(f"no width table for {name}")
    return layers


class Lengthen(db.EdgeOperator):
    def __init__(self, distance):
        self.distance = distance
        self.is_isotropic()

    def process(self, edge):
        return [stretch(edge, self.distance)]


def stretch(edge, distance):
    vector = edge.d()
    length = edge.length()
    shift = db.Vector(round(vector.x * distance / length), round(vector.y * distance / length))
    return db.Edge(edge.p1 - shift, edge.p2 + shift)


class Level:
    def __init__(self, layout, top, threads):
        self.layout = layout
        self.top = top
        self.dbu = layout.dbu
        self.store = db.DeepShapeStore()
        self.store.threads = threads

        # Via cells placed by the router and the grid, which hold one cut
        # layer and the metals on either side, are the level's own shapes.
        # Every other child (standard cells, macros, partitions) is only a
        # neighbour.
        stacks = []
        for cut, spec in CUTS.items():
            names = [spec, METALS[f"M{cut[1]}"], METALS[f"M{int(cut[1]) + 1}"]]
            stacks.append((layout.find_layer(*spec), {layout.find_layer(*layer) for layer in names}))
        self.own_cells = [top.cell_index()]
        for child in top.each_child_cell():
            cell = layout.cell(child)
            used = {index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
            if cell.child_instances() == 0 and any(cut in used and used <= stack for cut, stack in stacks):
                self.own_cells.append(child)

    def units(self, microns):
        return None if microns is None else int(round(microns / self.dbu))

    def regions(self, name):
        index = self.layout.find_layer(*METALS[name])
        if index is None or index < 0:
            return None
        everything = db.Region(self.top.begin_shapes_rec(index), self.store)
        if everything.is_empty():
            return None
        iterator = self.top.begin_shapes_rec(index)
        iterator.max_depth = 1
        iterator.unselect_all_cells()
        iterator.select_cells(self.own_cells)
        return index, everything, db.Region(iterator, self.store), db.Region(iterator)


def edge_key(edge):
    return (edge.p1.x, edge.p1.y, edge.p2.x, edge.p2.y)


def probe_points(edge):
    # points one database unit inside the shape, at the quarters of the edge
    vector = edge.d()
    length = max(edge.length(), 1)
    inward = db.Vector(round(vector.y / length), round(-vector.x / length))
    return [db.Point(round(edge.p1.x + vector.x * fraction), round(edge.p1.y + vector.y * fraction)) + inward
            for fraction in (0.25, 0.5, 0.75)]


def own_pairs(pairs, own_flat):
    """Edge pairs with at least one edge on the level's own shapes."""
    flat = pairs.dup()
    flat.flatten()
    unique = {}
    for pair in flat.each():
        key = tuple(sorted((edge_key(pair.first), edge_key(pair.second))))
        unique.setdefault(key, db.EdgePair(pair.first, pair.second))
    candidates = list(unique.values())
    probes = db.Texts()
    for number, pair in enumerate(candidates):
        for edge in (pair.first, pair.second):
            for point in probe_points(edge):
                probes.insert(db.Text(str(number), db.Trans(point)))
    hits = {int(text.string) for text in probes.interacting(own_flat).each()}
    return [pair for number, pair in enumerate(candidates) if number in hits]


def gap_pairs(first, second, distance, first_own, second_own, whole=False):
    """Facing edges closer than distance, one edge from each set and one near the level's own shapes."""
    metric = db.Metrics.Projection
    if second is None:
        return first_own.separation_check(first, distance, whole, metric)
    pairs = first_own.separation_check(second, distance, whole, metric)
    pairs += first.separation_check(second_own, distance, whole, metric)
    return pairs


def one_shape(level, index, pair):
    box = pair.bbox().enlarged(db.Vector(level.units(0.2), level.units(0.2)))
    region = db.Region(level.top.begin_shapes_rec_touching(index, box))
    region.merge()
    first = probe_points(pair.first)[1]
    second = probe_points(pair.second)[1]
    for polygon in region.each():
        if polygon.inside(first):
            return polygon.inside(second)
    return False


def check_layer(level, name, tech, results):
    regions = level.regions(name)
    if regions is None:
        return False
    index, everything, own, own_flat = regions
    layer = tech[name]
    number = int(name[1])
    edges = everything.edges()
    near = edges.interacting(own)

    def by_length(low, high):
        low, high = level.units(low), level.units(high)
        return edges.with_length(low, high, False), near.with_length(low, high, False)

    def record(kind, pairs, gap=None):
        markers = []
        for pair in pairs:
            notch = not kind.startswith("M4-M7 W") and one_shape(level, index, pair)
            markers.append((pair, gap(pair) if gap else pair.distance(), notch))
        results.append((f"{name}.{kind.split()[1]}", kind, markers))

    # M1 to M3: line ends against sides and other line ends
    if number <= 3:
        just_over = 0.036 + level.dbu
        long_all, long_own = by_length(just_over, None)
        short_all, short_own = by_length(0, just_over)
        middle_all, middle_own = by_length(0.024, just_over)
        tiny_all, tiny_own = by_length(0, 0.024)
        record("M1-M3 S.2", own_pairs(gap_pairs(short_all, long_all, level.units(0.025), short_own, long_own), own_flat))
        record("M1-M3 S.3", own_pairs(gap_pairs(middle_all, None, level.units(0.027), middle_own, None), own_flat))
        record("M1-M3 S.4", own_pairs(gap_pairs(tiny_all, None, level.units(0.031), tiny_own, None), own_flat))
        record("M1-M3 S.5", own_pairs(gap_pairs(middle_all, tiny_all, level.units(0.031), middle_own, tiny_own), own_flat))
        return True

    # M8 and M9: gaps by edge length
    if number >= 8:
        short_all, short_own = by_length(0, 0.080)
        long_all, long_own = by_length(0.080, None)
        middle_all, middle_own = by_length(0.060, 0.080)
        record("M8-M9 S.2", own_pairs(gap_pairs(short_all, long_all, level.units(0.043), short_own, long_own), own_flat))
        record("M8-M9 S.3", own_pairs(gap_pairs(short_all, None, level.units(0.046), short_own, None), own_flat))
        four = gap_pairs(middle_all, None, level.units(0.060), middle_own, None)
        four += gap_pairs(middle_all, edges - middle_all, level.units(0.060), middle_own, near - middle_own)
        record("M8-M9 S.4", own_pairs(four, own_flat))
        return True

    # M4 to M7: widths across the track
    across = 0 if layer["horizontal"] else 90
    minimum = level.units(layer["width"])
    search = level.units(WIDTH_SEARCH)
    widths = everything.width_check(search, False, db.Metrics.Projection).with_angle_both(across, False)
    even = db.EdgePairs()
    for multiple in range(2 * minimum, search, 2 * minimum):
        even += widths.with_distance(multiple, multiple + 1, False)
    record("M4-M7 W.3", own_pairs(even, own_flat))
    outside = db.EdgePairs()
    low = 0
    for value in layer["table"]:
        outside += widths.with_distance(low, level.units(value), False)
        low = level.units(value) + 1
    outside += widths.with_distance(low, None, False)
    record("M4-M7 WT", own_pairs(outside, own_flat))

    # M4 to M7: line end to line end
    # A line end is an edge across the track with convex corners at both
    # ends, no longer than the widest entry of the width table. Ends are
    # stretched by half a pitch at both sides, so that ends on adjacent
    # tracks face each other, and cut back before they are reported.
    widest = level.units(max(layer["table"]))
    ends = everything.edges(db.EdgeMode.Convex).with_angle(90 - across, False).with_length(0, widest + 1, False)
    reach = level.units(layer["pitch"] / 2)
    stretched = gap_pairs(ends.processed(Lengthen(reach)), None, level.units(TIP_TO_TIP),
                          ends.interacting(own).processed(Lengthen(reach)), None, whole=True)
    stretched.flatten()
    pairs = own_pairs(db.EdgePairs([db.EdgePair(stretch(pair.first, -reach), stretch(pair.second, -reach))
                                    for pair in stretched.each()]), own_flat)
    same_track, adjacent = [], []
    for pair in pairs:
        first, second = pair.first.bbox(), pair.second.bbox()
        if layer["horizontal"]:
            overlap = min(first.top, second.top) - max(first.bottom, second.bottom)
        else:
            overlap = min(first.right, second.right) - max(first.left, second.left)
        (same_track if overlap > 0 else adjacent).append(pair)

    def along(pair):
        first, second = pair.first.bbox(), pair.second.bbox()
        if layer["horizontal"]:
            return abs(first.left - second.left)
        return abs(first.bottom - second.bottom)

    record("M4-M7 S.2", same_track, along)
    record("M4-M7 S.3-4", adjacent, along)
    return True


def write_fault(path, top_name):
    """A small layout with faults of each kind and correct neighbours."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(top_name)

    def box(name, left, bottom, right, top_edge, cell=top):
        cell.shapes(layout.layer(*METALS[name])).insert(db.DBox(left, bottom, right, top_edge))

    # M7: 64 nm wide (twice the minimum), then 32 and 544 nm wide
    box("M7", 1.000, 1.000, 1.064, 3.000)
    box("M7", 2.000, 1.000, 2.032, 3.000)
    box("M7", 3.000, 1.000, 3.544, 3.000)

    # M6: 64 nm tall (twice the minimum), then 32 nm
    box("M6", 5.000, 1.000, 7.000, 1.064)
    box("M6", 5.000, 2.000, 7.000, 2.032)

    # M2: a line end 20 nm from a wire's side, two ends 31 nm apart, and a
    # 30 nm end 28 nm from an 18 nm end
    box("M2", 9.000, 1.000, 10.000, 1.018)
    box("M2", 10.020, 0.800, 10.038, 1.200)
    box("M2", 9.000, 2.000, 10.000, 2.018)
    box("M2", 10.031, 2.000, 11.000, 2.018)
    box("M2", 9.000, 3.000, 10.000, 3.030)
    box("M2", 10.028, 3.006, 11.000, 3.024)

    # M3: two line ends 22 nm apart, then 31 nm apart on the next track
    box("M3", 12.000, 1.000, 12.018, 2.000)
    box("M3", 12.000, 2.022, 12.018, 3.000)
    box("M3", 12.036, 1.000, 12.054, 2.000)
    box("M3", 12.036, 2.031, 12.054, 3.000)

    # M8: a 40 nm line end 40 nm from a strap's side, and a 70 nm end 50 nm
    # from another
    box("M8", 14.000, 1.000, 15.000, 1.040)
    box("M8", 15.040, 0.500, 15.160, 2.500)
    box("M8", 14.000, 3.000, 15.000, 3.070)
    box("M8", 15.050, 2.800, 15.170, 3.500)

    # M1: two 30 nm ends 25 nm apart
    box("M1", 17.000, 1.000, 17.030, 1.500)
    box("M1", 17.000, 1.525, 17.030, 2.000)

    # M4: line ends on adjacent tracks 30 nm apart along the track
    box("M4", 17.000, 3.000, 18.000, 3.024)
    box("M4", 18.030, 3.048, 19.000, 3.072)

    # M5: line ends on one track 30 nm apart, then 40 nm apart
    box("M5", 18.500, 1.000, 18.524, 2.000)
    box("M5", 18.500, 2.030, 18.524, 3.000)
    box("M5", 18.596, 1.000, 18.620, 2.000)
    box("M5", 18.596, 2.040, 18.620, 3.000)

    # M9: a strap, and two 40 nm ends 44 nm apart
    box("M9", 19.000, 1.000, 19.120, 3.000)
    box("M9", 19.300, 1.000, 19.340, 1.300)
    box("M9", 19.300, 1.344, 19.340, 1.644)

    # A cell of the kit's own with an M2 line end 20 nm from a side. It is a
    # neighbour only, so this one must not be counted.
    cell = layout.create_cell("FAULT_CELL")
    box("M2", 0.000, 0.000, 0.500, 0.018, cell)
    box("M2", 0.520, -0.200, 0.538, 0.200, cell)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(21.0, 1.0)))

    # A via whose M2 pad ends 20 nm from that cell's wire. The via belongs to
    # the level, so this one is counted.
    via = layout.create_cell("FAULT_VIA12")
    box("M1", -0.009, -0.011, 0.009, 0.011, via)
    box("M2", -0.014, -0.009, 0.014, 0.009, via)
    via.shapes(layout.layer(*CUTS["V1"])).insert(db.DBox(-0.009, -0.009, 0.009, 0.009))
    top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(21.572, 0.909)))
    layout.write(path)


def place(pair, dbu):
    center = pair.bbox().center()
    return f"({center.x * dbu:.3f}, {center.y * dbu:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", help="top cell, the level's name by default")
    parser.add_argument("--layers", help="metal layers that must hold shapes, as M1-M6")
    parser.add_argument("--out", default=".")
    parser.add_argument("--fault", action="store_true", help="write the fault layout into --out and check it")
    parser.add_argument("--lef", default=TECH_LEF)
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    top_name = arguments.top or arguments.level
    started = time.time()

    def fail(message):
        print(f"FAIL metal_rules: {top_name}: {message}")
        sys.exit(2)

    os.makedirs(arguments.out, exist_ok=True)
    if arguments.fault:
        arguments.gds = os.path.join(arguments.out, f"{arguments.level}_fault.gds")
        write_fault(arguments.gds, top_name)
    if not arguments.gds or not os.path.isfile(arguments.gds):
        fail(f"no GDS {arguments.gds}")

    if arguments.layers:
        bounds = re.fullmatch(r"M([1-9])-M([1-9])", arguments.layers)
        if not bounds:
            fail(f"--layers {arguments.layers} is not a range such as M1-M6")
        required = [f"M{number}" for number in range(int(bounds.group(1)), int(bounds.group(2)) + 1)]
    else:
        required = LEVEL_LAYERS.get(arguments.level, list(METALS))

    try:
        tech = read_tech(arguments.lef)
    except (OSError, ValueError) as error:
        fail(f"technology LEF {arguments.lef}: {error}")

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {arguments.gds}")

    level = Level(layout, top, arguments.threads)
    results = []
    missing = [name for name in METALS if not check_layer(level, name, tech, results) and name in required]

    # Report
    stem = os.path.splitext(os.path.basename(arguments.gds))[0]
    report_path = os.path.join(arguments.out, f"metal_rules_{top_name}_{stem}.txt")
    report = [f"metal_rules on {arguments.gds}, top cell {top_name}, "
              f"{len(level.own_cells) - 1} via cells counted as the level's own", ""]
    broken = 0
    for rule, kind, markers in results:
        report.append(f"{rule}: {RULES[kind]}")
        if not markers:
            report.append("  no markers")
            continue
        broken += 1
        markers.sort(key=lambda marker: (marker[1], marker[0].bbox().center().x, marker[0].bbox().center().y))
        values = sorted({marker[1] * level.dbu for marker in markers})
        if kind.startswith("M4-M7 W"):
            figure = "widths " + " ".join(f"{value:.4f}" for value in values[:6]) + (" ..." if len(values) > 6 else "")
        else:
            figure = f"{sum(marker[2] for marker in markers)} within one shape, smallest gap {values[0]:.4f}"
        summary = f"{rule}: {len(markers)} markers, {figure} um, first at {place(markers[0][0], level.dbu)}"
        print(f"FAIL metal_rules: {summary}")
        report.append(f"  {summary}")
        for pair, value, notch in markers[:10]:
            report.append(f"  {value * level.dbu:.4f} um at {place(pair, level.dbu)}{' within one shape' if notch else ''}")
    for name in missing:
        line = f"{name}: no shapes on {METALS[name][0]}/{METALS[name][1]}"
        print(f"FAIL metal_rules: {line}")
        report.append(line)
    elapsed = time.time() - started
    report.append(f"\n{len(results)} rules in {elapsed:.0f} s")
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")

    if broken or missing:
        print(f"FAIL metal_rules: {top_name}: {broken} of {len(results)} rules broken, "
              f"{len(missing)} layers missing, {elapsed:.0f} s, report {report_path}")
        sys.exit(1)
    print(f"PASS metal_rules: {top_name}: {len(results)} rules, no markers, {elapsed:.0f} s, report {report_path}")


if __name__ == "__main__":
    main()
