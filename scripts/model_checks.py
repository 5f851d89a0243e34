#!/usr/bin/env python3
"""Put derated, slew-indexed input checks into a level's timing model.

write_timing_model gives every input one scalar setup and hold value,
taken without the level's timing derates at an ideal input transition. The
view stage therefore times each data input itself, with the derates of the
functional SDC, no clock uncertainty and zero input delay, at several input
transitions, and writes the worst slacks to a table:

    port <tab> clock <tab> rise|fall <tab> transition (ps) <tab> setup slack <tab> hold slack <tab> reference

The clock is the one that the input's paths are timed against, and it is
the related pin of its checks. The reference is 'period', or the bound in
ps of a set_max_delay from the port (an input without an input delay).
This script turns that table into the model's checks: setup = period (or
bound) - setup slack, hold = -hold slack, each a table over the
constrained pin's transition. Every input in the table loses
write_timing_model's checks, and one whose slacks are all 'none' keeps
none. Every input, the clock and the inputs without checks included, gets
max_transition at the largest transition timed, so that the level above
must deliver its inputs within the range of the tables.

With --min-arcs, a second table gives the earliest clock-to-output of each
output at each load of the model's output tables:

    port <tab> clock <tab> rise|fall <tab> load (fF) <tab> arrival (ps) <tab> transition (ps)

write_timing_model's arc holds the latest path, and the level above would
take it for hold too. A second library (--min-out, read with read_liberty
-min) is written with the same checks and each clocked output arc holding
the earliest delays, at most the latest arc's, and transitions at most the
latest arc's. Two arcs of one type between the same pins in one library
do not serve: the timer used the first arc's delays for both (measured on
the partition's model of run 53). Every clocked arc of every output must
have its loads in the table, and every line of the table an arc.
"""
import argparse
import re
import sys


def fail(message):
    print(f"model_checks: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, periods):
    """port -> (clock, check -> rf -> {transition: value})"""
    checks = {}
    clocks = {}
    transitions = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[2] not in ("rise", "fall"):
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            port, clock, rf, transition, setup, hold, reference = fields
            if clock not in periods:
                fail(f"{path}:{number}: clock {clock!r} has no period")
            if reference == "period":
                reference = periods[clock]
            else:
                try:
                    reference = float(reference)
                except ValueError:
                    fail(f"{path}:{number}: reference {reference!r} is neither 'period' nor a bound")
            if clocks.setdefault(port, clock) != clock:
                fail(f"{path}:{number}: {port} is timed against {clocks[port]} and {clock}")
            try:
                transition = float(transition)
            except ValueError:
                fail(f"{path}:{number}: transition {transition!r} is not a number")
            transitions.add(transition)
            for check, slack in (("setup", setup), ("hold", hold)):
                if slack == "none":
                    continue
                try:
                    value = float(slack)
                except ValueError:
                    fail(f"{path}:{number}: slack {slack!r} is not a number")
                constraint = reference - value if check == "setup" else -value
                checks.setdefault(port, {}).setdefault(check, {}).setdefault(rf, {})[transition] = constraint
    if not checks:
        fail(f"{path}: no input has a check")
    transitions = sorted(transitions)
    # An edge may have no path at all (a reset's assertion is not timed),
    # but an edge with a path must have it at every transition.
    for port, by_check in checks.items():
        for check, by_rf in by_check.items():
            for rf, by_transition in by_rf.items():
                got = sorted(by_transition)
                if got != transitions:
                    fail(f"{port} {check} {rf}: transitions {got}, expected {transitions}")
    return checks, clocks, transitions


def read_min_arcs(path):
    """(port, clock) -> rf -> {load: (arrival, transition)}"""
    arcs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[2] not in ("rise", "fall"):
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            port, clock, rf = fields[:3]
            try:
                load, arrival, transition = (float(field) for field in fields[3:])
            except ValueError:
                fail(f"{path}:{number}: unparsed number in {line.strip()!r}")
            arcs.setdefault((port, clock), {}).setdefault(rf, {})[load] = (arrival, transition)
    if not arcs:
        fail(f"{path}: no output has an arc")
    return arcs


def table_values(group, table):
    """index_1 and values of one table group (cell_rise, rise_transition, ...) of a timing group"""
    text = "\n".join(group)
    match = re.search(table + r"\(\w+\)\s*\{\s*index_1\(\"([^\"]+)\"\);\s*values\(\"([^\"]+)\"\);", text)
    if not match:
        return None
    return ([float(value) for value in match.group(1).split(",")],
            [float(value) for value in match.group(2).split(",")])


def min_arc_group(name, group, found, template):
    """The twin of a rising_edge arc with the earliest delays, or a failure message"""
    lines = ["      timing() {"]
    clock = re.search(r'related_pin\s*:\s*"([^"]+)"', "\n".join(group)).group(1)
    lines += [f'        related_pin : "{clock}";', "        timing_type : rising_edge;"]
    for rf in ("rise", "fall"):
        delays = table_values(group, f"cell_{rf}")
        transitions = table_values(group, f"{rf}_transition")
        if delays is None or transitions is None:
            if rf in found:
                return None, f"{name} from {clock}: a {rf} arrival in the table and no {rf} table in the model"
            continue
        if rf not in found:
            return None, f"{name} from {clock}: no {rf} arrival in the table"
        loads = delays[0]
        missing = [load for load in loads if not any(abs(load - got) < 1e-3 for got in found[rf])]
        if missing:
            return None, f"{name} from {clock} {rf}: loads {missing} missing from the table"
        earliest = []
        slews = []
        for load, latest, latest_slew in zip(loads, delays[1], transitions[1]):
            arrival, slew = next(value for got, value in found[rf].items() if abs(load - got) < 1e-3)
            earliest.append(min(arrival, latest))
            slews.append(min(slew, latest_slew))
        index = number_list(loads)
        for table, values in ((f"cell_{rf}", earliest), (f"{rf}_transition", slews)):
            lines += [f"        {table}({template}) {{", f'          index_1("{index}");',
                      f'          values("{number_list(values)}");', "        }"]
    lines.append("      }")
    return lines, None


def number_list(values):
    return ", ".join(f"{value:.4f}" for value in values)


def check_group(check, by_rf, transitions, clock):
    kind = "setup_rising" if check == "setup" else "hold_rising"
    lines = ["      timing() {", f'        related_pin : "{clock}";', f"        timing_type : {kind};"]
    for rf in ("rise", "fall"):
        if rf not in by_rf:
            continue
        values = [by_rf[rf][transition] for transition in transitions]
        lines += [f"        {rf}_constraint(input_transition_check) {{",
                  f'          values("{number_list(values)}");',
                  "        }"]
    lines.append("      }")
    return lines


def rewrite(lib_lines, checks, clocks, transitions, supplies, min_arcs=None, earliest=False):
    """The model with the input checks; with earliest, its clocked output arcs hold min_arcs."""
    out = []
    used = set()
    problems = []
    template_done = False
    seen = set()
    index = 0
    limit = max(transitions)
    while index < len(lib_lines):
        line = lib_lines[index]
        if not template_done and line.strip().startswith("lu_table_template("):
            out += ["  lu_table_template(input_transition_check) {",
                    "    variable_1 : constrained_pin_transition;",
                    f'    index_1("{number_list(transitions)}");',
                    "  }"]
            template_done = True
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{\s*$', line)
        if not match:
            out.append(line)
            index += 1
            continue
        # copy the pin group, dropping its setup and hold groups
        name = match.group(1)
        depth = 0
        block = []
        while True:
            block.append(lib_lines[index])
            depth += lib_lines[index].count("{") - lib_lines[index].count("}")
            index += 1
            if depth == 0:
                break
        # rebuild: a timing group whose type line names setup or hold is dropped whole
        kept = []
        group = []
        depth = 0
        for pin_line in block[1:-1]:
            if depth == 0 and pin_line.strip() == "timing() {":
                group = [pin_line]
                depth = 1
                continue
            if depth > 0:
                group.append(pin_line)
                depth += pin_line.count("{") - pin_line.count("}")
                if depth == 0:
                    replaced = False
                    if min_arcs is not None and any(
                            re.search(r"timing_type\s*:\s*rising_edge\s*;", g) for g in group):
                        clock = re.search(r'related_pin\s*:\s*"([^"]+)"', "\n".join(group)).group(1)
                        template = re.search(r"cell_(?:rise|fall)\((\w+)\)", "\n".join(group))
                        if (name, clock) not in min_arcs or template is None:
                            problems.append(f"{name} from {clock}: no earliest arrival in the table")
                        else:
                            twin, problem = min_arc_group(name, group, min_arcs[(name, clock)], template.group(1))
                            used.add((name, clock))
                            if problem:
                                problems.append(problem)
                            elif earliest:
                                kept += twin
                                replaced = True
                    if not replaced and (name not in clocks or not any(
                            re.search(r"timing_type\s*:\s*(setup|hold)_rising", g) for g in group)):
                        kept += group
                continue
            kept.append(pin_line)
        new = [block[0]]
        for pin_line in kept:
            new.append(pin_line)
            if re.match(r"\s*direction\s*:\s*input\s*;", pin_line) and name not in supplies:
                new.append(f"      max_transition : {limit:.1f};")
        if name in checks:
            for check in ("hold", "setup"):
                if check in checks[name]:
                    new += check_group(check, checks[name][check], transitions, clocks[name])
        new.append(block[-1])
        out += new
        seen.add(name)
    if min_arcs is not None:
        problems += [f"{port} from {clock}: in the table, and the model has no such arc"
                     for port, clock in sorted(set(min_arcs) - used)]
        if problems:
            fail(f"{len(problems)} output arcs without their earliest arrivals, first {problems[:3]}")
    missing = sorted(set(checks) - seen)
    if missing:
        fail(f"{len(missing)} inputs with checks have no pin in the model, first {missing[:3]}")
    if not template_done:
        fail("the model has no lu_table_template to put the check template beside")
    for clock in sorted(set(clocks.values())):
        if clock not in seen:
            fail(f"the model has no pin {clock}")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("model", help="Liberty from write_timing_model")
    parser.add_argument("table", help="slack table of the data inputs")
    parser.add_argument("--period", action="append", required=True, metavar="CLOCK=PS",
                        help="period of each clock named in the table")
    parser.add_argument("--supplies", default="VDD,VSS", help="pins that write_timing_model gives as signals")
    parser.add_argument("--min-arcs", help="table of the outputs' earliest arrivals")
    parser.add_argument("--min-out", help="the model for hold, with the earliest output arcs (needs --min-arcs)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    periods = {}
    for item in args.period:
        clock, _, value = item.partition("=")
        try:
            periods[clock] = float(value)
        except ValueError:
            fail(f"--period {item!r} is not CLOCK=PS")
    checks, clocks, transitions = read_table(args.table, periods)
    with open(args.model) as handle:
        lib_lines = handle.read().split("\n")
    if bool(args.min_arcs) != bool(args.min_out):
        fail("--min-arcs and --min-out go together")
    min_arcs = read_min_arcs(args.min_arcs) if args.min_arcs else None
    out = rewrite(lib_lines, checks, clocks, transitions, args.supplies.split(","), min_arcs)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    if min_arcs is not None:
        early = rewrite(lib_lines, checks, clocks, transitions, args.supplies.split(","), min_arcs, earliest=True)
        for number, line in enumerate(early):
            header = re.match(r"\s*library\s*\(\s*([^)\s]+)\s*\)", line)
            if header:
                early[number] = line.replace(header.group(1), header.group(1) + "_min", 1)
                break
        else:
            fail(f"{args.model}: no library group")
        with open(args.min_out, "w") as handle:
            handle.write("\n".join(early))
    counts = sum(len(by_check) for by_check in checks.values())
    print(f"model_checks: {len(checks)} inputs, {counts} checks over transitions "
          f"{number_list(transitions)} ps, max_transition {max(transitions):.1f} ps, "
          f"written to {args.out}" +
          (f"; {len(min_arcs)} output arcs with their earliest delays in {args.min_out}" if min_arcs else ""))


if __name__ == "__main__":
    main()
