#!/usr/bin/env python3
"""Count unapproved and SLVT instances in a netlist (Verilog, DEF or OpenDB)."""

import argparse
import fnmatch
import json
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 25.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "genvar"}
# numbered stages, and an ECO's netlist or database whatever its number
STAGE_FILES = ["[1-6]_*.v", "[1-6]_*.odb", "[1-6]_*.def", "*eco*.v", "*eco*.odb", "*eco*.def"]
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", re.DOTALL)


def fail(message):
    print(f"check_cells: FAIL: {message}")
    sys.exit(1)


def verilog_masters(path):
    """Map each module of a structural netlist to the masters of its instances."""
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.DOTALL):
        name, body = match.group(1), match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            fail(f"{path}: module {name} has no header")
        instances = []
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split()[0]
            if first in KEYWORDS:
                continue
            found = INSTANCE.match(statement)
            if not found:
                fail(f"{path}: unparsed statement in module {name}: {statement[:80]}")
            instances.append(found.group(1))
        modules[name] = instances
    if not modules:
        fail(f"{path}: no module")
    return modules


def def_masters(path):
    declared = None
    masters = []
    with path.open() as handle:
        for line in handle:
            if declared is None:
                found = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if found:
                masters.append(found.group(2))
        else:
            fail(f"{path}: no COMPONENTS section" if declared is None else f"{path}: COMPONENTS has no end")
    if len(masters) != declared:
        fail(f"{path}: COMPONENTS declares {declared} and lists {len(masters)}")
    return {"": masters}


def odb_masters(paths, fault):
    """Masters of the instances of each database, all read in one OpenROAD session."""
    if not paths:
        return {}
    with tempfile.TemporaryDirectory() as folder:
        listing = Path(folder) / "masters.json"
        command = ["openroad", "-python", "-no_init", "-no_splash", "-threads", "1", "-exit",
                   str(Path(__file__).resolve()), "--list-masters", str(listing)]
        if fault:
            command += ["--fault", fault]
        command += [str(path.resolve()) for path in paths]
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=600 + 300 * len(paths))
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"openroad did not run ({error})")
        for line in run.stdout.splitlines():
            if line.startswith("fault "):
                print(line)
        if run.returncode != 0 or not listing.is_file():
            fail(f"openroad could not list the instances\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        found = json.loads(listing.read_text())
    return {path: {"": found[str(path.resolve())]} for path in paths}


def swap_unapproved(database, block):
    """Give one cell the xp33 twin of its master."""
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        twin = re.sub(r"x(p?\d+)_ASAP7", "xp33_ASAP7", name, count=1)
        master = database.findMaster(twin) if twin != name else None
        if master is not None and inst.swapMaster(master):
            print(f"fault unapproved_swap: {inst.getName()} {name} -> {twin}")
            return
    raise RuntimeError("no cell has an xp33 twin")


# runs inside OpenROAD's Python
def list_masters(listing, paths, fault):
    import odb
    found = {}
    for path in paths:
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        if database.getChip() is None or database.getChip().getBlock() is None:
            raise RuntimeError(f"{path} holds no design")
        block = database.getChip().getBlock()
        if fault:
            swap_unapproved(database, block)
        found[path] = [inst.getMaster().getName() for inst in block.getInsts()]
        odb.dbDatabase.destroy(database)
    listing.write_text(json.dumps(found))


def stage_files(folder):
    if not folder.is_dir():
        fail(f"no build folder {folder}")
    files = sorted({path for pattern in STAGE_FILES for path in folder.glob(pattern)})
    if not files:
        fail(f"{folder}: no netlist or database of any stage")
    print(f"check_cells: {len(files)} files under {folder}: {' '.join(path.name for path in files)}")
    return files


KINDS = [
    ("flops", re.compile(r"^(DFF|SDF|ASYNC_DFF)")),
    ("latches", re.compile(r"^(DHL|DLL)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^(BUF|HB)")),
    ("physical", PHYSICAL),
    ("combinational", re.compile(r".")),
]


def write_stat(out, path, masters, cells, slvt, logic):
    counts = Counter()
    for master, count in cells.items():
        kind = next(name for name, pattern in KINDS if pattern.match(master))
        counts[kind] += count
    macros = sum(count for master, count in masters.items() if master.startswith("fakeregfile_"))
    blocks = sum(count for master, count in masters.items() if master not in cells and not master.startswith("fakeregfile_"))
    lines = [f"cells of {path}"]
    for name, _ in KINDS:
        lines.append(f"{name:<14} {counts[name]:>7}")
    lines.append(f"{'total':<14} {sum(cells.values()):>7}")
    lines.append(f"{'SLVT':<14} {slvt:>7}  {100.0 * slvt / logic if logic else 0.0:.1f}% of {logic} logic cells")
    lines.append(f"{'macros':<14} {macros:>7}")
    lines.append(f"{'partitions':<14} {blocks:>7}")
    out.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="*", type=Path)
    parser.add_argument("--stages", nargs="+", type=Path, default=[], metavar="FOLDER",
                        help="every netlist and database of every stage in each build folder")
    parser.add_argument("--approved", type=Path, default=Path("flow/cells/approved_cells.txt"))
    parser.add_argument("--stat", type=Path, help="write the cell count by kind of the one netlist here")
    parser.add_argument("--exclude", nargs="*", default=["fakeregfile_*", "transpose_partition"],
                        help="macros and hardened blocks, by module or master name")
    parser.add_argument("--fault", choices=["unapproved_swap"], help="swap one unapproved cell into each database")
    parser.add_argument("--list-masters", type=Path, help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.list_masters:
        list_masters(args.list_masters, [str(path) for path in args.netlists], args.fault)
        return

    netlists = list(args.netlists)
    for folder in args.stages:
        netlists += stage_files(folder)
    if not netlists:
        fail("no netlist given")

    if not args.approved.is_file():
        fail(f"no approved list at {args.approved}")
    approved = {line.strip() for line in args.approved.read_text().splitlines()
                if line.strip() and not line.startswith("#")}
    if not approved:
        fail(f"{args.approved} is empty")

    for path in netlists:
        if not path.is_file():
            fail(f"no netlist at {path}")
    databases = odb_masters([path for path in netlists if path.suffix == ".odb"], args.fault)

    failed = False
    for path in netlists:
        suffix = path.suffix
        if suffix in (".v", ".sv"):
            modules = verilog_masters(path)
        elif suffix == ".def":
            modules = def_masters(path)
        elif suffix == ".odb":
            modules = databases[path]
        else:
            fail(f"{path}: unknown netlist kind")

        def excluded(name):
            return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.exclude)

        # hierarchy within the file counts once per definition, and an
        # excluded block defined here is left out where it is instantiated
        instantiated = {master for instances in modules.values() for master in instances}
        masters = Counter()
        for module, instances in modules.items():
            if excluded(module) and module in instantiated:
                continue
            masters.update(master for master in instances if master not in modules)
        macros = sum(count for master, count in masters.items() if excluded(master))
        cells = Counter({master: count for master, count in masters.items() if not excluded(master)})
        if not cells:
            fail(f"{path}: no standard-cell instance")

        unapproved = Counter({master: count for master, count in cells.items() if master not in approved})
        logic = sum(count for master, count in cells.items() if not PHYSICAL.match(master))
        slvt = sum(count for master, count in cells.items()
                   if master.endswith("_ASAP7_75t_SL") and not PHYSICAL.match(master))
        share = 100.0 * slvt / logic if logic else 0.0
        verdict = "PASS"
        if unapproved or share > SLVT_LIMIT_PCT:
            verdict = "FAIL"
            failed = True
        print(f"check_cells: {verdict} {path}: {sum(cells.values())} cells, "
              f"{sum(unapproved.values())} unapproved, SLVT {slvt} of {logic} logic cells ({share:.1f}%, "
              f"limit {SLVT_LIMIT_PCT:.0f}%), {macros} macros and blocks left out")
        for master, count in sorted(unapproved.items()):
            print(f"  unapproved {master}: {count}")
        if args.stat:
            write_stat(args.stat, path, masters, cells, slvt, logic)

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
