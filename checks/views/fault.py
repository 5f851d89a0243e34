#!/usr/bin/env python3
"""Copy of a hand-off view with one known fault, for the views checks to catch."""

import re
import sys
from pathlib import Path


def lef_pin_moved(text):
    """Move the first shape of the first signal pin by 1 um along its edge,
    and drop the obstruction of M4."""
    match = re.search(r"(  PIN (\S+)\n    DIRECTION \w+ ;\n    USE SIGNAL ;\n    PORT\n      LAYER \S+ ;\n"
                      r"        RECT\s+)(\S+) (\S+) (\S+) (\S+)", text)
    if not match:
        sys.exit("fault: no signal pin with a RECT in the LEF")
    x0, y0, x1, y1 = (float(value) for value in match.groups()[2:])
    if x0 == 0 or x1 == 0:
        y0, y1 = y0 + 1, y1 + 1
    else:
        x0, x1 = x0 + 1, x1 + 1
    print(f"fault lef_pin_moved: {match.group(2)} to {x0:g} {y0:g} {x1:g} {y1:g}, no M4 obstruction")
    text = text[:match.start()] + f"{match.group(1)}{x0:g} {y0:g} {x1:g} {y1:g}" + text[match.end():]
    obstruction = text.index("  OBS\n")
    kept = re.sub(r"    LAYER M4 ;\n(     RECT[^\n]*\n)+", "", text[obstruction:], count=1)
    if kept == text[obstruction:]:
        sys.exit("fault: no M4 obstruction in the LEF")
    return text[:obstruction] + kept


def liberty_clock_lost(text):
    """Take the clock flag from core_clk and 100 ps from the first setup arc."""
    clock = re.search(r'pin\("core_clk"\) \{\n(?:[ \t]*\w+ : [^;{}]*;\n)*?([ \t]*clock : true;\n)', text)
    if not clock:
        sys.exit("fault: no clock flag on core_clk")
    text = text[:clock.start(1)] + text[clock.end(1):]
    setup = re.search(r'timing_type : setup_rising;\n(\s*(?:rise|fall)_constraint\(\w+\) \{\n\s*values\("[^"]+"\);\n\s*\}\n)+',
                      text)
    if not setup:
        sys.exit("fault: no setup arc")
    pin = re.findall(r'pin\("([^"]+)"\)', text[:setup.start()])[-1]
    body = re.sub(r'values\("([^"]+)"\)',
                  lambda match: 'values("' + ", ".join(f"{float(value) - 100:.4f}" for value in match.group(1).split(",")) + '")',
                  setup.group(0))
    print(f"fault liberty_clock_lost: core_clk is no clock, setup of {pin} 100 ps less")
    return text[:setup.start()] + body + text[setup.end():]


def netlist_pins_swapped(text):
    """Swap the nets of the A and B inputs of the first two-input cell."""
    match = re.search(r"\.A\(([^()]+)\),\s*\.B\(([^()]+)\)", text)
    if not match:
        sys.exit("fault: no cell with A and B inputs")
    first, second = match.groups()
    print(f"fault netlist_pins_swapped: .A({first}) and .B({second})")
    swapped = match.group(0).replace(f".A({first})", "\0").replace(f".B({second})", f".B({first})")
    swapped = swapped.replace("\0", f".A({second})")
    return text[:match.start()] + swapped + text[match.end():]


def sdc_pin_renamed(text):
    """Rename the first reference pin, as a netlist that the SDC no longer matches."""
    match = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", text)
    if not match:
        sys.exit("fault: no reference pin in the SDC")
    print(f"fault sdc_pin_renamed: {match.group(1)}")
    return text[:match.start(1)] + match.group(1).replace("/", "_renamed/") + text[match.end(1):]


FAULTS = {"lef_pin_moved": lef_pin_moved, "liberty_clock_lost": liberty_clock_lost,
          "netlist_pins_swapped": netlist_pins_swapped, "sdc_pin_renamed": sdc_pin_renamed}

if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: fault.py {{{','.join(FAULTS)}}} VIEW COPY")
    source, copy = Path(sys.argv[2]), Path(sys.argv[3])
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(FAULTS[sys.argv[1]](source.read_text()))
