#!/usr/bin/env python3
"""Timing model of a level against flat timing of its routed database."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;?\s*$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
CONSTRAINTS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
EDGES = {"rising_edge", "falling_edge"}


def read_liberty(path):
    """Cells of a Liberty file: pins with direction, clock flag and arcs, and bus widths."""
    cells = {}
    stack = []
    cell = pin = arc = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            stack.append(kind)
            if kind == "cell":
                cell = cells.setdefault(name, {"pins": {}, "buses": {}})
            elif kind == "bus" and cell is not None:
                cell["buses"][name] = []
            elif kind == "pin" and cell is not None:
                pin = cell["pins"].setdefault(name, {"direction": None, "clock": False, "arcs": []})
                bit = BIT.match(name)
                if bit and bit.group(1) in cell["buses"]:
                    cell["buses"][bit.group(1)].append(int(bit.group(2)))
            elif kind == "timing" and pin is not None:
                arc = {"related_pin": None, "timing_type": "combinational"}
                pin["arcs"].append(arc)
            continue
        if re.match(r"^\s*\}\s*$", line):
            if not stack:
                sys.exit(f"check_liberty: FAIL read: {path}:{number}: unbalanced brace")
            kind = stack.pop()
            if kind == "pin":
                pin = None
            elif kind == "timing":
                arc = None
            elif kind == "cell":
                cell = None
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute:
            key, value = attribute.groups()
            if arc is not None and key in ("related_pin", "timing_type"):
                arc[key] = value.strip()
            elif arc is None and pin is not None and key == "direction":
                pin["direction"] = value.strip()
            elif arc is None and pin is not None and key == "clock":
                pin["clock"] = value.strip() == "true"
    if stack:
        sys.exit(f"check_liberty: FAIL read: {path}: {len(stack)} groups left open")
    return cells


def cell_values(path, pin):
    """The min and max clock tree path of a clock pin, rise then fall, as text."""
    text = path.read_text()
    start = text.find(f'pin("{pin}")')
    found = []
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        at = text.find(f"timing_type : {kind};", start)
        values = re.findall(r'values\("([-\d.]+)"\)', text[at:at + 400])[:2] if at >= 0 else []
        found.append(f"{kind.split('_')[0]} {'/'.join(f'{float(value):.1f}' for value in values)}")
    return ", ".join(found)


def model_cell(path, level):
    cells = read_liberty(path)
    if list(cells) != [level]:
        sys.exit(f"check_liberty: FAIL read: {path} holds cells {sorted(cells)}, not {level} alone")
    return cells[level]


def write_wrapper(args):
    """A netlist with one instance of the model, its ports named as the level's."""
    cell = model_cell(args.liberty, args.level)
    ports = []
    for name, bits in sorted(cell["buses"].items()):
        if not bits:
            sys.exit(f"check_liberty: FAIL read: bus {name} has no pins")
        direction = cell["pins"][f"{name}[{bits[0]}]"]["direction"]
        ports.append((name, direction, f"[{max(bits)}:{min(bits)}] "))
    bused = {f"{name}[{bit}]" for name, bits in cell["buses"].items() for bit in bits}
    for name, pin in sorted(cell["pins"].items()):
        if name not in bused:
            ports.append((name, pin["direction"], ""))
    lines = [f"module {args.level}_model ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"  {args.level} u_model (\n    {connections});")
    lines.append("endmodule")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"check_liberty: wrapper of {len(ports)} ports written to {args.out}")


def read_slacks(path):
    """Direction, setup and hold slack of each port, and the supply ports."""
    ports = {}
    supplies = set()
    insertions = {}
    if not path.is_file():
        sys.exit(f"check_liberty: FAIL read: no timing report {path}")
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["supply"] and len(words) == 3:
            supplies.add(words[1])
        elif words[:1] == ["insertion"] and len(words) == 6:
            insertions[words[1]] = tuple(float(word) for word in words[2:5]) + (int(words[5]),)
        elif words[:1] == ["port"] and len(words) == 5:
            ports[words[1]] = (words[2],) + tuple(None if word == "none" else float(word) for word in words[3:])
        else:
            sys.exit(f"check_liberty: FAIL read: {path}: unparsed line: {line}")
    if not ports:
        sys.exit(f"check_liberty: FAIL read: {path} has no port")
    return ports, supplies, insertions


def bus_name(port):
    bit = BIT.match(port)
    return bit.group(1) if bit else port


def compare(args):
    failures = []

    def fail(kind, message):
        failures.append(kind)
        print(f"FAIL {kind}: {message}")

    cell = model_cell(args.liberty, args.level)
    pins = cell["pins"]

    # clock pins
    clocks = {name for name, pin in pins.items() if pin["clock"]}
    for name in args.clocks:
        if name not in pins:
            fail("clock", f"no pin {name}")
        elif name not in clocks:
            fail("clock", f"{name} is not marked as a clock")
        elif not any(arc["timing_type"] == "max_clock_tree_path" for arc in pins[name]["arcs"]):
            fail("clock", f"{name} has no insertion delay")
    for name in sorted(clocks - set(args.clocks)):
        fail("clock", f"{name} is marked as a clock")

    # every constraint and clocked output relates to a clock pin
    for name, pin in sorted(pins.items()):
        for arc in pin["arcs"]:
            if arc["timing_type"] in CONSTRAINTS | EDGES and arc["related_pin"] not in args.clocks:
                fail("arcs", f"{name} {arc['timing_type']} relates to {arc['related_pin']}")

    # flat slack against the model's
    flat, supplies, insertions = read_slacks(args.flat)
    model, _, _ = read_slacks(args.model)
    # clock insertion, recorded and not judged
    for name in args.clocks:
        if name in insertions and name in clocks:
            low, high, mean, count = insertions[name]
            print(f"{name} insertion: model {cell_values(args.liberty, name)} ps; flat {low:.1f} to {high:.1f} ps, "
                  f"mean {mean:.1f} ps over {count} registers")
    unmatched = (set(flat) ^ set(model)) - supplies
    if unmatched:
        fail("ports", f"{len(unmatched)} ports differ between the flat design and the model, first {sorted(unmatched)[:4]}")
    signal_supplies = sorted(supplies & set(model))
    if signal_supplies:
        print(f"note: the model gives the supplies {', '.join(signal_supplies)} as plain signal pins, not pg_pin groups")
    worst = defaultdict(lambda: [-1e9, 1e9, 0])
    differences = []
    by_kind = defaultdict(list)
    missing = extra = 0
    for port in sorted(set(flat) & set(model)):
        for index, check in ((1, "setup"), (2, "hold")):
            flat_slack, model_slack = flat[port][index], model[port][index]
            if flat_slack is None and model_slack is None:
                continue
            if model_slack is None:
                missing += 1
                if missing <= 10:
                    fail("arcs", f"{port} has a flat {check} slack of {flat_slack:.1f} ps and no arc in the model")
                continue
            if flat_slack is None:
                extra += 1
                if extra <= 10:
                    fail("arcs", f"{port} has a {check} arc in the model and no flat path")
                continue
            difference = model_slack - flat_slack
            group = worst[(bus_name(port), check)]
            group[2] += 1
            if difference > group[0]:
                group[0] = difference
            if difference < group[1]:
                group[1] = difference
            differences.append(difference)
            by_kind[(flat[port][0], check)].append(difference)
    if missing > 10 or extra > 10:
        fail("arcs", f"{missing} port checks without a model arc, {extra} without a flat path in all")

    print(f"{'ports':<24} {'check':<6} {'count':>6} {'model over flat (ps)':>22}")
    for (name, check), (high, low, count) in sorted(worst.items()):
        print(f"{name:<24} {check:<6} {count:>6} {low:>+10.1f} to {high:>+7.1f}")
    kinds = [f"{direction}s {check} {max(found):+.1f}" for (direction, check), found in sorted(by_kind.items())]
    print(f"worst model over flat: {', '.join(kinds)} ps")
    if not differences:
        fail("slack", "no port has a path in both the flat design and the model")
        differences = [0.0]
    optimistic, pessimistic = max(differences), min(differences)
    print(f"model slack over flat slack: {pessimistic:+.1f} to {optimistic:+.1f} ps at {len(differences)} port checks "
          f"(limit {args.tolerance:.1f} ps either way)")
    if optimistic > args.tolerance:
        fail("slack", f"the model is optimistic by up to {optimistic:.1f} ps")
    if -pessimistic > args.tolerance:
        fail("slack", f"the model is pessimistic by up to {-pessimistic:.1f} ps")

    verdict = "PASS" if not failures else f"FAIL ({', '.join(sorted(set(failures)))})"
    print(f"check_liberty: {verdict} {args.liberty}")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("level")
    wrapper.add_argument("liberty", type=Path)
    wrapper.add_argument("out", type=Path)
    check = commands.add_parser("compare")
    check.add_argument("level")
    check.add_argument("liberty", type=Path)
    check.add_argument("flat", type=Path)
    check.add_argument("model", type=Path)
    check.add_argument("--clocks", nargs="+", required=True)
    check.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
