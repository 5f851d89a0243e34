#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets.

usage: check_floorplan.py LEVEL BUILD_DIR [--fault NAME]

Reads BUILD_DIR/2_2_floorplan.odb, BUILD_DIR/3_place.odb, BUILD_DIR/scan_chains.txt,
BUILD_DIR/4_groute.odb where it exists, and the level's flow scripts. Prints its
figures and one PASS or FAIL line a check, and exits 1 on any failure. --fault puts
a known fault into the loaded placed database first, so that the check can be seen
to fail.
"""

import glob
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # plain Python: run again inside OpenROAD, which has the odb module
    command = ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.call(command))

PARTITION = "transpose_partition"
TOP = "transpose_buffer"

# targets of the specification
TARGETS = {
    PARTITION: {"utilization": 46.0, "top_layer": "M6", "top_supply_layer": "M6", "chains": 4},
    TOP: {"utilization": 52.0, "top_layer": "M7", "top_supply_layer": "M9", "chains": 5},
}
UTILIZATION_TOLERANCE = 2.0
CORRIDOR_HEIGHT = 35.6
CORRIDOR_TOLERANCE = 1.0
HALO = 2.0
HALO_X = {PARTITION: 2.0, TOP: 1.0}
HALO_Y = {PARTITION: 2.0, TOP: 1.0}
# The register-file port buffers stand in rows from one row above each
# partition's north edge.
PARTITION_NORTH_HALO = 0.27
MIN_ROW_GAP = 15.0
CHANNEL = 3.0
NORTH_MARGIN = 2.0
SOUTH_STRIP = 6.0
CHANNEL_TOLERANCE = 0.5
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def figure(name, value):
    print(f"FIGURE {name} {value}")


class Layout:
    def __init__(self, path):
        if not os.path.exists(path):
            print(f"FAIL read: {path} does not exist")
            sys.exit(1)
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        die = self.block.getDieArea()
        core = self.block.getCoreArea()
        self.die = [self.um(v) for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
        self.core = [self.um(v) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]

    def um(self, value):
        return value / self.dbu

    def box(self, box):
        return [self.um(box.xMin()), self.um(box.yMin()), self.um(box.xMax()), self.um(box.yMax())]

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def pin(self, name):
        bterm = self.block.findBTerm(name)
        if bterm is None or len(bterm.getBPins()) == 0:
            return None
        boxes = bterm.getBPins()[0].getBoxes()
        layer = boxes[0].getTechLayer().getName()
        x0, y0, x1, y1 = self.box(boxes[0])
        return {"layer": layer, "x": (x0 + x1) / 2, "y": (y0 + y1) / 2, "box": (x0, y0, x1, y1)}

    def edge(self, pin):
        x0, y0, x1, y1 = pin["box"]
        if abs(x0 - self.die[0]) < 1e-3:
            return "west"
        if abs(x1 - self.die[2]) < 1e-3:
            return "east"
        if abs(y0 - self.die[1]) < 1e-3:
            return "south"
        if abs(y1 - self.die[3]) < 1e-3:
            return "north"
        return "inside"

    def ports(self, pattern):
        return sorted(b.getName() for b in self.block.getBTerms() if re.fullmatch(pattern, b.getName()))


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area_figures(layout, region):
    """Cells, taps and macros whose centre lies in region, over the region."""
    cells = taps = macros = 0.0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        area = layout.um(master.getWidth()) * layout.um(master.getHeight())
        if inst.isPlaced():
            x0, y0, x1, y1 = layout.box(inst.getBBox())
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not (region[0] <= cx <= region[2] and region[1] <= cy <= region[3]):
                continue
        if master.isBlock():
            macros += area
        elif master.getName().startswith("TAPCELL"):
            taps += area
        else:
            cells += area
    region_area = (region[2] - region[0]) * (region[3] - region[1])
    return cells, taps, macros, region_area


# pin side of a macro: the side on which the centroid of its signal pins lies
def macro_pin_side(layout, inst):
    x0, y0, x1, y1 = layout.box(inst.getBBox())
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(layout.um(x))
    if not xs:
        return None
    mean = sum(xs) / len(xs)
    return "west" if mean < (x0 + x1) / 2 else "east"


def horizontal_neighbours(layout, inst, others):
    """Gap to the nearest macro or core edge west and east of a macro, within its height."""
    box = layout.box(inst.getBBox())
    west = box[0] - layout.core[0]
    east = layout.core[2] - box[2]
    west_inst = east_inst = None
    for other in others:
        if other.getName() == inst.getName():
            continue
        obox = layout.box(other.getBBox())
        if obox[1] >= box[3] or obox[3] <= box[1]:
            continue
        if obox[2] <= box[0] + 1e-3 and box[0] - obox[2] < west:
            west, west_inst = box[0] - obox[2], other
        if obox[0] >= box[2] - 1e-3 and obox[0] - box[2] < east:
            east, east_inst = obox[0] - box[2], other
    return {"west": (west, west_inst), "east": (east, east_inst)}


def check_macros_legal(layout, macros):
    grid = layout.db.getTech().getManufacturingGrid()
    problems = []
    for inst in macros:
        box = inst.getBBox()
        x0, y0, x1, y1 = layout.box(box)
        if x0 < layout.core[0] - 1e-3 or y0 < layout.core[1] - 1e-3 or x1 > layout.core[2] + 1e-3 or y1 > layout.core[3] + 1e-3:
            problems.append(f"{inst.getName()} outside the core")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append(f"{inst.getName()} off the manufacturing grid")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            if overlaps(layout.box(a.getBBox()), layout.box(b.getBBox())):
                problems.append(f"{a.getName()} overlaps {b.getName()}")
    check("macros_legal", not problems, "; ".join(problems) or f"{len(macros)} macros inside the core, on grid, fixed, apart")


def check_macro_gaps_and_halos(layout, macros, halo_x, halo_y):
    problems = []
    narrow = []
    row_boxes = [layout.box(row.getBBox()) for row in layout.block.getRows()]
    for inst in macros:
        box = layout.box(inst.getBBox())
        for side, (gap, other) in horizontal_neighbours(layout, inst, macros).items():
            if side == "west":
                region = [box[0] - gap, box[1], box[0], box[3]]
            else:
                region = [box[2], box[1], box[2] + gap, box[3]]
            widths = [r[2] - r[0] for r in row_boxes if overlaps(r, region)]
            if widths and min(widths) < MIN_ROW_GAP - 1e-3:
                narrow.append(f"{inst.getName()} {side}: a row of {min(widths):.2f} um in a {gap:.2f} um gap")
    check("macro_gaps", not narrow, "; ".join(narrow) or f"every gap beside a macro is blocked or holds at least {MIN_ROW_GAP} um of rows")

    boxes = [layout.box(m.getBBox()) for m in macros]
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        cell = layout.box(inst.getBBox())
        for macro, box in zip(macros, boxes):
            north = PARTITION_NORTH_HALO if macro.getMaster().getName() == "transpose_partition" else halo_y
            halo = [box[0] - halo_x + 1e-3, box[1] - halo_y + 1e-3, box[2] + halo_x - 1e-3, box[3] + north - 1e-3]
            if overlaps(cell, halo):
                problems.append(inst.getName())
                break
    check("halos", not problems, f"{len(problems)} cells inside a macro halo, first {problems[:5]}" if problems
          else f"no cell within {halo_x} um beside or {halo_y} um above or below a macro, "
          f"{PARTITION_NORTH_HALO} um above a partition")


def check_taps(layout):
    rows = list(layout.block.getRows())
    tapped = set()
    for inst in layout.block.getInsts():
        if inst.getMaster().getName().startswith("TAPCELL"):
            x0, y0, x1, y1 = layout.box(inst.getBBox())
            for index, row in enumerate(rows):
                r = layout.box(row.getBBox())
                if abs(r[1] - y0) < 1e-3 and r[0] - 1e-3 <= x0 and x1 <= r[2] + 1e-3:
                    tapped.add(index)
    untapped = [rows[i].getName() for i in range(len(rows)) if i not in tapped]
    figure("rows", len(rows))
    check("taps", not untapped, f"{len(untapped)} rows without a tap, first {untapped[:5]}" if untapped
          else f"every one of {len(rows)} rows has a tap")


def check_routing_layers(level, layout, build_dir):
    target = TARGETS[level]["top_layer"]
    supply = TARGETS[level]["top_supply_layer"]
    limit = LAYERS.index(target)
    settings = []
    for script in sorted(glob.glob(f"flow/{level}/*.tcl")):
        for line in open(script):
            match = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)\s+-clock\s+(\S+)-(\S+)", line)
            if match:
                settings.append((os.path.basename(script), match.group(2), match.group(4)))
    bad = [s for s in settings if s[1] != target or s[2] != target]
    check("routing_layer_settings", settings and not bad,
          f"{len(settings)} scripts route signals and clocks up to {target}" if settings and not bad
          else f"settings {settings} against {target}")

    high_pins = []
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if LAYERS.index(box.getTechLayer().getName()) > limit:
                    high_pins.append(bterm.getName())
    check("pin_layers", not high_pins, f"pins above {target}: {high_pins[:5]}" if high_pins else f"every signal pin on {target} or below")

    supply_limit = LAYERS.index(supply)
    high_supply = set()
    for net in layout.block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and LAYERS.index(layer.getName()) > supply_limit:
                    high_supply.add(layer.getName())
    check("supply_layers", not high_supply, f"supply wires on {sorted(high_supply)}" if high_supply
          else f"grid on {supply} and below")

    guides = os.path.join(build_dir, "4_groute.odb")
    if os.path.exists(guides):
        routed = Layout(guides)
        high = set()
        for net in routed.block.getNets():
            for guide in net.getGuides():
                if LAYERS.index(guide.getLayer().getName()) > limit:
                    high.add(net.getName())
        check("global_route_layers", not high, f"{len(high)} nets routed above {target}" if high
              else f"global route stays on {target} and below")


# scan: connectivity through buffers that repair added
def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def loads_through_buffers(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                for out in inst.getITerms():
                    if out.isOutputSignal():
                        pending.append(out.getNet())
            else:
                found.append(iterm)
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(bterm)
    return found


def driver_through_buffers(net):
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
        if driver is None:
            return None
        inst = driver.getInst()
        if not is_buffer(inst) and not re.match(r"(INV|ICG|CKINV)", inst.getMaster().getName()):
            return driver
        inputs = [i for i in inst.getITerms() if i.isInputSignal() and i.getMTerm().getName() in ("A", "CLK")]
        net = inputs[0].getNet() if inputs else None
    return None


def clock_root(inst):
    driver = driver_through_buffers(inst.findITerm("CLK").getNet())
    return driver.getName() if driver is not None and isinstance(driver, odb.dbBTerm) else None


def read_chains(path):
    chains = []
    if not os.path.exists(path):
        return None
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        if line.startswith("chain "):
            _, in_port, out_port, clock, length = line.split()
            chains.append({"in": in_port, "out": out_port, "clock": clock, "length": int(length), "flops": []})
        else:
            chains[-1]["flops"].append(line.strip())
    return chains


def check_scan(level, layout, build_dir):
    chains = read_chains(os.path.join(build_dir, "scan_chains.txt"))
    if chains is None:
        check("scan_chains", False, "scan_chains.txt does not exist")
        return
    block = layout.block
    check("chain_count", len(chains) == TARGETS[level]["chains"],
          f"{len(chains)} chains, {TARGETS[level]['chains']} expected")

    plain = [i.getName() for i in block.getInsts() if re.match(r"DFFHQN", i.getMaster().getName())]
    check("flops_swapped", not plain, f"{len(plain)} DFFHQN flops left, first {plain[:5]}" if plain
          else "no DFFHQN flop left")

    scan_flops = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")}
    listed = [name for chain in chains for name in chain["flops"]]
    missing = scan_flops - set(listed)
    twice = len(listed) - len(set(listed))
    check("chain_membership", not missing and twice == 0 and set(listed) <= scan_flops,
          f"{len(scan_flops)} scan flops, {len(missing)} in no chain, {twice} listed twice")

    enable = block.findBTerm("scan_en").getNet()
    enable_loads = {(i.getInst().getName(), i.getMTerm().getName()) for i in loads_through_buffers(enable)
                    if isinstance(i, odb.dbITerm)}
    gates = [i for i in block.getInsts() if i.getMaster().getName().startswith("ICG")]
    open_gates = [g.getName() for g in gates if (g.getName(), "SE") not in enable_loads]
    open_flops = [n for n in scan_flops if (n, "SE") not in enable_loads]
    check("test_enables", not open_gates and not open_flops,
          f"{len(gates)} clock gates and {len(scan_flops)} scan flops on scan_en" if not open_gates and not open_flops
          else f"SE off scan_en: gates {open_gates[:5]}, flops {open_flops[:5]}")

    lengths = []
    for chain in chains:
        name = f"chain {chain['in']}"
        flops = [block.findInst(n) for n in chain["flops"]]
        if any(f is None for f in flops) or not flops:
            check(name, False, "a listed flop is not in the database")
            continue
        problems = []
        previous = block.findBTerm(chain["in"]).getNet()
        for flop in flops:
            loads = {(i.getInst().getName(), i.getMTerm().getName()) for i in loads_through_buffers(previous)
                     if isinstance(i, odb.dbITerm)}
            if (flop.getName(), "SI") not in loads:
                problems.append(f"{flop.getName()}/SI not driven by the previous stage")
            previous = flop.findITerm("QN").getNet()
        outputs = [b.getName() for b in loads_through_buffers(previous) if isinstance(b, odb.dbBTerm)]
        if chain["out"] not in outputs:
            problems.append(f"last QN does not reach {chain['out']}")
        roots = {clock_root(f) for f in flops}
        if roots != {chain["clock"]}:
            problems.append(f"flops clocked from {sorted(str(r) for r in roots)}")
        last = flops[-1]
        d_driver = driver_through_buffers(last.findITerm("D").getNet())
        if isinstance(d_driver, odb.dbITerm) and d_driver.getInst().getMaster().getName().startswith(("SDFH", "DFF")):
            if clock_root(d_driver.getInst()) not in (chain["clock"], None):
                problems.append(f"ends on the synchronizer stage {last.getName()}")
        lengths.append(len(flops))
        check(name, not problems, "; ".join(problems[:5]) or
              f"{len(flops)} flops from {chain['in']} to {chain['out']} on {chain['clock']}")
    if lengths:
        figure("chain_lengths", " ".join(str(n) for n in lengths))


def check_partition(layout, start, build_dir):
    macros = layout.macros()
    banks = sorted((m for m in macros if m.getMaster().getName() == "fakeregfile_128x64"), key=lambda m: m.getName())
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    figure("die_um", f"{width:.3f} x {height:.3f}")

    cells, taps, macro_area, core_area = area_figures(start, start.core)
    utilization = 100 * (cells + macro_area) / core_area
    figure("starting_utilization_pct", f"{utilization:.1f}")
    target = TARGETS[PARTITION]["utilization"]
    check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% of cells and macros over the core at the floorplan, target {target}%")
    cells, taps, macro_area, core_area = area_figures(layout, layout.core)
    figure("placed_utilization_pct", f"{100 * (cells + taps + macro_area) / core_area:.1f}")
    figure("cell_area_um2", f"{cells:.1f}")

    check("bank_count", len(banks) == 4, f"{len(banks)} banks")
    check_macros_legal(layout, macros)
    check_macro_gaps_and_halos(layout, macros, HALO_X[PARTITION], HALO_Y[PARTITION])

    corridor_top = min(layout.box(m.getBBox())[1] for m in macros)
    corridor = corridor_top - layout.core[1]
    figure("corridor_um", f"{corridor:.2f}")
    check("corridor", abs(corridor - CORRIDOR_HEIGHT) <= CORRIDOR_TOLERANCE + HALO,
          f"{corridor:.2f} um of core under the lowest macro, about {CORRIDOR_HEIGHT} um wanted")

    sides = {}
    problems = []
    for bank in banks:
        side = macro_pin_side(layout, bank)
        sides[bank.getName()] = side
        gap, other = horizontal_neighbours(layout, bank, macros)[side]
        if gap < MIN_ROW_GAP:
            problems.append(f"{bank.getName()} pins face {gap:.2f} um")
        elif other is None or macro_pin_side(layout, other) != ("east" if side == "west" else "west"):
            problems.append(f"{bank.getName()} shares its pin channel with no bank")
    check("bank_orientation", not problems, "; ".join(problems) or
          "every bank faces a shared pin channel: " + ", ".join(f"{b.getName()} {b.getOrient()}" for b in banks))

    check_taps(layout)

    unplaced = [b.getName() for b in layout.block.getBTerms() if layout.pin(b.getName()) is None]
    check("pins_placed", not unplaced, f"unplaced {unplaced[:5]}" if unplaced else "every port has a pin")

    problems = []
    line_in = layout.ports(r"line_in_.*")
    for name in line_in:
        pin_in = layout.pin(name)
        pin_out = layout.pin(name.replace("line_in_", "line_out_"))
        if pin_in is None or pin_out is None:
            problems.append(f"{name} or its twin has no pin")
            continue
        if layout.edge(pin_in) != "west" or layout.edge(pin_out) != "east":
            problems.append(f"{name} on {layout.edge(pin_in)}, twin on {layout.edge(pin_out)}")
        if abs(pin_in["y"] - pin_out["y"]) > 1e-3 or pin_in["layer"] != pin_out["layer"]:
            problems.append(f"{name} at {pin_in['y']:.3f} and its twin at {pin_out['y']:.3f}")
        if not layout.core[1] <= pin_in["y"] <= corridor_top - HALO:
            problems.append(f"{name} at {pin_in['y']:.3f}, outside the corridor")
    check("line_pins", line_in and not problems, "; ".join(problems[:5]) or
          f"{len(line_in)} line bits west and east at equal heights in the corridor")

    problems = []
    for bus in ("vrf_wr_data", "vrf_wr_be", "vrf_wr_reg", "vrf_wr_chunk", "vrf_wr_valid"):
        names = sorted(layout.ports(re.escape(bus) + r"(\[\d+\])?"), key=bit)
        xs = [layout.pin(n)["x"] for n in names if layout.pin(n)]
        if any(layout.edge(layout.pin(n)) != "north" for n in names if layout.pin(n)):
            problems.append(f"{bus} off the north edge")
        if xs != sorted(xs):
            problems.append(f"{bus} out of bit order")
    check("write_pins", not problems, "; ".join(problems) or "vrf_wr_* on the north edge in bit order")

    problems = []
    clock = layout.pin("core_clk")
    middle = (layout.die[0] + layout.die[2]) / 2
    if clock is None or layout.edge(clock) != "south" or abs(clock["x"] - middle) > 1.0:
        problems.append("core_clk is not at the middle of the south edge")
    for name in layout.ports(r"(core_rst_n|drain_done.*|part_index.*|scan_.*|test_mode)"):
        if layout.edge(layout.pin(name)) != "south":
            problems.append(f"{name} off the south edge")
    check("south_pins", not problems, "; ".join(problems[:5]) or "clock at the middle of the south edge, control and scan south")


def check_top(layout, start, build_dir):
    macros = layout.macros()
    partitions = sorted((m for m in macros if m.getMaster().getName() == PARTITION), key=lambda m: m.getName())
    reorder = sorted((m for m in macros if m.getMaster().getName() == "fakeregfile_64x64"), key=lambda m: m.getName())
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    figure("die_um", f"{width:.3f} x {height:.3f}")
    figure("aspect", f"{width / height:.2f}")
    check("outline", 3.5 <= width / height <= 4.5, f"{width:.1f} x {height:.1f} um, {width / height:.2f}:1")
    check("partition_count", len(partitions) == 4 and len(reorder) == 8,
          f"{len(partitions)} partitions and {len(reorder)} reorder macros")
    if len(partitions) != 4:
        return
    check_macros_legal(layout, macros)

    boxes = [layout.box(p.getBBox()) for p in partitions]
    problems = []
    column_right = boxes[0][0] - CHANNEL
    for index, (inst, box) in enumerate(zip(partitions, boxes)):
        if inst.getOrient() != "R0":
            problems.append(f"{inst.getName()} is {inst.getOrient()}")
        if abs(layout.die[3] - box[3] - NORTH_MARGIN) > CHANNEL_TOLERANCE:
            problems.append(f"{inst.getName()} {layout.die[3] - box[3]:.2f} um under the north edge")
        if box[1] - layout.die[1] < SOUTH_STRIP - CHANNEL_TOLERANCE:
            problems.append(f"{inst.getName()} leaves a south strip of {box[1] - layout.die[1]:.2f} um")
        if index > 0 and abs(box[0] - boxes[index - 1][2] - CHANNEL) > CHANNEL_TOLERANCE:
            problems.append(f"channel west of {inst.getName()} is {box[0] - boxes[index - 1][2]:.2f} um")
    first = [re.search(r"(\d+)$", p.getName()) for p in partitions]
    if [int(m.group(1)) if m else -1 for m in first] != [0, 1, 2, 3]:
        problems.append("partitions not in lane order from the west")
    check("partition_row", not problems, "; ".join(problems) or
          f"four partitions in lane order along the north edge, {CHANNEL} um channels")
    figure("column_um", f"{column_right - layout.core[0]:.2f}")

    column = [layout.core[0], layout.core[1], column_right, layout.core[3]]
    cells, taps, macro_area, area = area_figures(start, column)
    # Unplaced cells all count at the floorplan; the partitions do not.
    macro_area = sum(layout.um(m.getMaster().getWidth()) * layout.um(m.getMaster().getHeight()) for m in reorder)
    cells = sum(layout.um(i.getMaster().getWidth()) * layout.um(i.getMaster().getHeight())
                for i in start.block.getInsts() if not i.getMaster().isBlock())
    utilization = 100 * (cells + macro_area) / area
    figure("starting_utilization_pct", f"{utilization:.1f}")
    target = TARGETS[TOP]["utilization"]
    check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% of cells and macros over the column at the floorplan, target {target}%")
    cells, taps, macro_area, area = area_figures(layout, column)
    figure("placed_column_utilization_pct", f"{100 * (cells + taps + macro_area) / area:.1f}")

    check_macro_gaps_and_halos(layout, macros, HALO_X[TOP], HALO_Y[TOP])
    problems = []
    for inst in reorder:
        box = layout.box(inst.getBBox())
        if box[2] > column_right + 1e-3:
            problems.append(f"{inst.getName()} outside the column")
        side = macro_pin_side(layout, inst)
        gap, other = horizontal_neighbours(layout, inst, reorder)[side]
        if gap < MIN_ROW_GAP or other is None or macro_pin_side(layout, other) == side:
            problems.append(f"{inst.getName()} pins face {gap:.2f} um without a partner")
    rows = sorted({round(layout.box(m.getBBox())[1], 2) for m in reorder})
    if len(rows) != 2:
        problems.append(f"reorder macros in {len(rows)} rows")
    check("reorder_macros", not problems, "; ".join(problems) or "two rows of four, pairs facing shared channels")

    line_pins = [it for it in partitions[0].getITerms() if it.getMTerm().getName().startswith("line_in_")]
    line_top = max(layout.um(it.getBBox().yMax()) for it in line_pins)
    keep = [(layout.core[0] + column_right) / 2, layout.core[1], column_right, line_top + HALO]
    inside = [m.getName() for m in macros if overlaps(layout.box(m.getBBox()), keep)]
    check("aligner_area", not inside, f"macros in the column's southeast: {inside}" if inside
          else f"no macro in the column's southeast up to {line_top + HALO:.1f} um")

    check_taps(layout)

    unplaced = [b.getName() for b in layout.block.getBTerms() if layout.pin(b.getName()) is None]
    check("pins_placed", not unplaced, f"unplaced {unplaced[:5]}" if unplaced else "every port has a pin")
    problems = []
    for pattern, edge in ((r"(rsp|cmd|vl)_.*", "south"), (r"vrf_.*", "north"),
                          (r"(ahb_.*|status_.*|fabric_clk|fabric_rst_n|scan_en|test_mode|scan_(in|out)\[(1[6-9]|20)\])", "west"),
                          (r"scan_(in|out)\[([0-9]|1[0-5])\]", "south")):
        for name in layout.ports(pattern):
            pin = layout.pin(name)
            if pin and layout.edge(pin) != edge:
                problems.append(f"{name} on {layout.edge(pin)}, {edge} wanted")
    for name in layout.ports(r"scan_(in|out)\[([0-9]|1[0-5])\]"):
        pin = layout.pin(name)
        box = boxes[bit(name) // 4]
        if pin and not box[0] <= pin["x"] <= box[2]:
            problems.append(f"{name} not under {partitions[bit(name) // 4].getName()}")
    for name in layout.ports(r"(rsp|cmd)_.*"):
        pin = layout.pin(name)
        if pin and pin["x"] > column_right:
            problems.append(f"{name} not under the column")
    for name in ("core_clk", "core_rst_n"):
        pin = layout.pin(name)
        if pin is None or pin["x"] - layout.die[0] + pin["y"] - layout.die[1] > 10.0:
            problems.append(f"{name} not at the southwest corner")
    for index, inst in enumerate(partitions):
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if not name.startswith("vrf_wr_"):
                continue
            match = re.fullmatch(r"(vrf_wr_\w+)(?:\[(\d+)\])?", name)
            bus, number = match.group(1), int(match.group(2) or 0)
            widths = {"vrf_wr_data": 256, "vrf_wr_be": 32, "vrf_wr_reg": 5, "vrf_wr_chunk": 5, "vrf_wr_valid": 1}
            port = layout.pin(f"{bus}[{index * widths[bus] + number}]")
            found, x, y = iterm.getAvgXY()
            if port is None or abs(port["x"] - layout.um(x)) > 0.05:
                problems.append(f"{bus}[{index * widths[bus] + number}] not above {inst.getName()}/{name}")
    check("top_pins", not problems, "; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else "")
          if problems else "pins on their edges, vrf_wr_* above each partition's own")


def apply_fault(level, layout, fault):
    block = layout.block
    macros = layout.macros()
    if fault == "macro_in_corridor":
        target = sorted((m for m in macros if m.getMaster().getName().startswith("fakeregfile")),
                        key=lambda m: m.getName())[0]
        target.setPlacementStatus("PLACED")
        target.setLocation(target.getLocation()[0], block.getCoreArea().yMin())
        target.setPlacementStatus("LOCKED")
    elif fault == "bank_turned":
        target = sorted((m for m in macros if m.getMaster().getName().startswith("fakeregfile")),
                        key=lambda m: m.getName())[1]
        x, y = target.getLocation()
        target.setPlacementStatus("PLACED")
        target.setOrient("MY" if target.getOrient() == "R0" else "R0")
        target.setLocation(x, y)
        target.setPlacementStatus("LOCKED")
    elif fault == "pin_side":
        name = "line_out_data[0]" if level == PARTITION else "ahb_hsel"
        bterm = block.findBTerm(name)
        bpin = bterm.getBPins()[0]
        box = bpin.getBoxes()[0]
        layer = box.getTechLayer()
        die = block.getDieArea()
        odb.dbBPin.destroy(bpin)
        bpin = odb.dbBPin.create(bterm)
        middle = (die.xMin() + die.xMax()) // 2
        odb.dbBox.create(bpin, layer, middle, die.yMax() - 200, middle + layer.getWidth(), die.yMax())
        bpin.setPlacementStatus("PLACED")
    elif fault == "cell_on_partition":
        partition = sorted((m for m in macros if m.getMaster().getName() == "transpose_partition"),
                           key=lambda m: m.getName())[0]
        box = partition.getBBox()
        cell = [i for i in block.getInsts() if not i.getMaster().isBlock() and i.isPlaced()
                and i.getMaster().getName().startswith("BUF")][0]
        cell.setPlacementStatus("PLACED")
        cell.setLocation((box.xMin() + box.xMax()) // 2, box.yMax())
    elif fault == "broken_chain":
        flop = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")][10]
        flop.findITerm("SI").disconnect()
    else:
        print(f"FAIL fault: unknown fault {fault}")
        sys.exit(1)
    print(f"fault {fault} applied")


def main():
    args = sys.argv[1:]
    fault = None
    if "--fault" in args:
        index = args.index("--fault")
        fault = args[index + 1]
        del args[index:index + 2]
    if len(args) != 2 or args[0] not in TARGETS:
        print(__doc__)
        sys.exit(2)
    level, build_dir = args
    start = Layout(os.path.join(build_dir, "2_2_floorplan.odb"))
    layout = Layout(os.path.join(build_dir, "3_place.odb"))
    if fault:
        apply_fault(level, layout, fault)
    try:
        if level == PARTITION:
            check_partition(layout, start, build_dir)
        else:
            check_top(layout, start, build_dir)
        check_routing_layers(level, layout, build_dir)
        check_scan(level, layout, build_dir)
    except Exception as error:
        print(f"FAIL crash: {type(error).__name__}: {error}")
        failures.append("crash")
    print(f"check_floorplan {level}: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
