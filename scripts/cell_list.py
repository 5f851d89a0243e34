#!/usr/bin/env python3
"""Derive the approved ASAP7 cell list and the flow's dont-use list from the installed kit.

A kit cell is approved unless it has an xp25 or xp33 drive strength, is a
four-input NAND or NOR, or is an SLVT flop, latch or clock gate (any cell
whose Liberty group holds state). Cells that the platform characterises at
one corner only are never approved. With --check, a given list is held to
the same rules instead, and every name on it must be a kit cell.
"""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
CORNERS = ["SS", "TT", "FF"]

CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
CELL_GROUP = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", re.MULTILINE)
SEQUENTIAL = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", re.MULTILINE)
WEAK_DRIVE = re.compile(r"xp(25|33)$")
FOUR_INPUT = re.compile(r"^N(AND|OR)4")


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def liberty_cells(path):
    """Map each cell of a Liberty file to True when it holds state."""
    text = read_text(path)
    starts = [(match.start(), match.group(1)) for match in CELL_GROUP.finditer(text)]
    if not starts:
        sys.exit(f"error: no cell group in {path}")
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cells[name] = bool(SEQUENTIAL.search(text, start, end))
    return cells


def lef_macros(path):
    return re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.MULTILINE)


def removal_reason(name, flavour, sequential):
    base = CELL_NAME.match(name).group(1)
    if WEAK_DRIVE.search(base):
        return "xp25 or xp33 drive"
    if FOUR_INPUT.match(base):
        return "four-input NAND or NOR"
    if flavour == "SL" and sequential:
        return "SLVT flop, latch or clock gate"
    return None


def kit_cells(platform):
    """Map every cell of the installed kit to its threshold flavour (None for
    the single-corner cells) and whether it holds state."""
    lib_dir = platform / "lib" / "NLDM"
    if not lib_dir.is_dir():
        sys.exit(f"error: no Liberty folder at {lib_dir}")

    # logic cells, every family at every corner
    cells = {}
    for tag in FLAVOURS:
        vt = FLAVOURS[tag]
        per_corner = {}
        for corner in CORNERS:
            found = {}
            for family in FAMILIES:
                files = sorted(lib_dir.glob(f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_*.lib*"))
                if not files:
                    sys.exit(f"error: no {family} {vt} {corner} library in {lib_dir}")
                for path in files:
                    found.update(liberty_cells(path))
            per_corner[corner] = found
        names = set(per_corner["SS"])
        for corner in CORNERS:
            if set(per_corner[corner]) != names:
                sys.exit(f"error: {vt} cells differ between SS and {corner}")
        for name in names:
            if not CELL_NAME.match(name) or CELL_NAME.match(name).group(2) != tag:
                sys.exit(f"error: unexpected cell name {name} in the {vt} libraries")
            cells[name] = (tag, per_corner["SS"][name])

    # physical cells (taps, fill, decap) exist only in the LEF
    physical = set()
    for tag in FLAVOURS:
        lef = platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        if not lef.is_file():
            sys.exit(f"error: missing {lef}")
        for name in lef_macros(lef):
            if name not in cells:
                physical.add(name)
                cells[name] = (tag, False)

    # single-corner multi-bit flops are offered by the platform but never approved
    for path in sorted(lib_dir.glob("asap7sc7p5t_DFFHQN*_FAKE.lib")):
        for name in liberty_cells(path):
            cells.setdefault(name, (None, True))
    return cells, physical


def check_list(path, cells):
    """Hold a cell list to the rules; True when every name on it passes."""
    names = [line.split("#")[0].strip() for line in path.read_text().splitlines()]
    names = [name for name in names if name]
    if not names:
        print(f"cell_list: FAIL {path}: no cell")
        return False
    failed = 0
    for name in names:
        if name not in cells:
            reason = "not a cell of the installed kit"
        elif cells[name][0] is None:
            reason = "characterised at one corner only"
        else:
            reason = removal_reason(name, *cells[name])
        if reason:
            failed += 1
            print(f"cell_list: FAIL {path}: {name}: {reason}")
    print(f"cell_list: {'FAIL' if failed else 'PASS'} {path}: {len(names)} cells, {failed} against the rules")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--out", default="flow/cells")
    parser.add_argument("--check", type=Path, metavar="LIST", help="hold this cell list to the rules and write nothing")
    args = parser.parse_args()

    cells, physical = kit_cells(Path(args.platform))
    if args.check:
        sys.exit(0 if check_list(args.check, cells) else 1)

    approved = []
    removed = []
    for name in sorted(cells):
        tag, sequential = cells[name]
        if tag is None:
            removed.append((name, "characterised at one corner only"))
            continue
        reason = removal_reason(name, tag, sequential)
        if reason:
            removed.append((name, reason))
        else:
            approved.append(name)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = "# generated by scripts/cell_list.py from the installed ASAP7 kit, do not edit\n"
    (out / "approved_cells.txt").write_text(header + "".join(f"{name}\n" for name in approved))
    width = max(len(name) for name, _ in removed)
    (out / "dont_use.txt").write_text(header + "".join(f"{name:<{width}}  # {reason}\n" for name, reason in removed))

    slvt = sum(1 for name in approved if name.endswith("_SL"))
    print(f"cell_list: {len(approved)} approved ({slvt} SLVT, {len(physical)} physical), {len(removed)} removed")
    if not check_list(out / "approved_cells.txt", cells):
        sys.exit(1)


if __name__ == "__main__":
    main()
