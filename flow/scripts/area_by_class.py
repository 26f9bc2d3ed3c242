#!/usr/bin/env python3
# ============================================================================
# area_by_class.py
# Cell area and Vt split of two layouts by path class
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import area_by_kind
from area_by_kind import VTS, read_components, read_sizes, summary
from instance_kinds import KINDS, kind_of
from path_classes import CLASSES, path_class

SCRIPT = "area_by_class"
HEADER = ["instance", "master", "slack_ps", "startpoint", "endpoint"]
TRAILER = re.compile(r"^# end (\d+) instances, (\d+) on paths \((\d+) by the worst path through them\), "
                     r"(\d+) endpoints enumerated from (\d+) paths, "
                     r"(\d+) of (\d+) timer endpoints unconstrained$")
LEFT_OUT = ("fill", "taps", "macros")
NO_PATH = "on no timed path"

# Clock-tree and hold buffers get rows of their own by kind, because neither
# is placed for setup. Every other standard cell takes the class of the
# worst path through it.
OWN_ROWS = ["clock-tree buffers", "hold buffers"]

# The readers of area_by_kind report under this script's name.
area_by_kind.SCRIPT = SCRIPT


def fail(message):
    print(f"{SCRIPT}: FAILED {message}")
    sys.exit(1)


# ---------------------------------------------------------------- readers
def read_table(path):
    if not Path(path).is_file():
        fail(f"missing cell table {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}:1: header is not {' '.join(HEADER)}")
    rows = {}
    trailer = None
    for number, line in enumerate(lines[1:], start=2):
        if trailer:
            fail(f"{path}:{number}: row after the closing row: {line}")
        if line.startswith("# end "):
            trailer = TRAILER.match(line)
            if not trailer:
                fail(f"{path}:{number}: unparsed closing row: {line}")
            continue
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
            fail(f"{path}:{number}: unparsed row: {line}")
        name, master, slack, start, end = fields
        if slack:
            try:
                float(slack)
            except ValueError:
                fail(f"{path}:{number}: slack is not a number: {line}")
        if bool(slack) != bool(start) or bool(slack) != bool(end):
            fail(f"{path}:{number}: slack, startpoint and endpoint are not all given or all empty: {line}")
        if name in rows:
            fail(f"{path}:{number}: instance {name} listed twice")
        rows[name] = (master, start, end)
    if not trailer:
        fail(f"{path} has no closing row, so it was cut off")
    written, on_paths = int(trailer.group(1)), int(trailer.group(2))
    listed_on_paths = sum(1 for _, start, _ in rows.values() if start)
    if written != len(rows) or on_paths != listed_on_paths:
        fail(f"{path} lists {len(rows)} instances, {listed_on_paths} on paths, where its closing row counts "
             f"{written} and {on_paths}")
    return rows, trailer


def check_components(rows, table, def_path):
    """The table must list exactly the DEF's components, each with its master."""
    components = read_components(def_path)
    masters = dict(components)
    missing = [name for name in masters if name not in rows]
    extra = [name for name in rows if name not in masters]
    changed = [name for name in masters if name in rows and rows[name][0] != masters[name]]
    faults = [f"{len(names)} {what} (first {names[0]})"
              for names, what in ((missing, "missing"), (extra, "extra"), (changed, "of another master")) if names]
    if faults:
        fail(f"{table} does not match the {len(components)} components of {def_path}: {', '.join(faults)}")
    return components


# ---------------------------------------------------------------- sums
def row_of(name, master, start, end):
    kind = kind_of(name, master)
    if kind in LEFT_OUT:
        return None
    if kind in OWN_ROWS:
        return kind
    if not start:
        return NO_PATH
    return path_class(start, end)


def class_sums(rows, sizes):
    sums = {}
    for name, (master, start, end) in rows.items():
        if master not in sizes:
            fail(f"no LEF size of {master}")
        row = row_of(name, master, start, end)
        if row is None:
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            fail(f"master {master} of {name} has no threshold voltage suffix")
        entry = sums.setdefault(row, [0, 0.0, dict.fromkeys(VTS.values(), 0.0)])
        entry[0] += 1
        entry[1] += sizes[master]
        entry[2][VTS[match.group(1)]] += sizes[master]
    return sums


def kind_totals(components, sizes):
    area, _, _ = summary(components, sizes)
    cells = sum(area[kind] for kind in KINDS if kind not in LEFT_OUT)
    return cells, area["macros"]


# ---------------------------------------------------------------- report
def row_order(names):
    listed = [name for name, _ in CLASSES if name in names]
    others = sorted(name for name in names if name not in listed + OWN_ROWS + [NO_PATH])
    return listed + others + [name for name in OWN_ROWS + [NO_PATH] if name in names]


def main():
    parser = argparse.ArgumentParser(description="Compare cell area and the Vt split of two layouts by path class.")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--before", required=True, help="NAME=TSV of class_cells.tcl")
    parser.add_argument("--before-def", required=True, help="final DEF of the before layout")
    parser.add_argument("--after", required=True, help="NAME=TSV of class_cells.tcl")
    parser.add_argument("--after-def", required=True, help="final DEF of the after layout")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.tech)
    layouts = []
    for given, def_path in ((arguments.before, arguments.before_def), (arguments.after, arguments.after_def)):
        if "=" not in given:
            fail(f"give NAME=TSV, not {given}")
        name, table = given.split("=", 1)
        rows, trailer = read_table(table)
        components = check_components(rows, table, def_path)
        sums = class_sums(rows, sizes)
        cells, macros = kind_totals(components, sizes)
        total = sum(area for _, area, _ in sums.values())
        if abs(total - cells) > 1e-6 * max(cells, 1.0):
            fail(f"{table} sums to {total:.3f} um2 of standard cells where area_by_kind counts {cells:.3f} um2 "
                 f"in {def_path}")
        layouts.append((name, table, def_path, trailer, sums, cells, macros))

    (name_a, _, _, _, sums_a, cells_a, macros_a), (name_b, _, _, _, sums_b, cells_b, macros_b) = layouts
    empty = [0, 0.0, dict.fromkeys(VTS.values(), 0.0)]
    order = row_order(set(sums_a) | set(sums_b))
    width = max(len(name) for name in order + ["total"])

    lines = []
    for name, table, def_path, trailer, _, _, _ in layouts:
        lines += [f"{name}: {table}", f"  components of {def_path}",
                  f"  {int(trailer.group(4)):,} endpoints enumerated from {int(trailer.group(5)):,} setup paths, "
                  f"{int(trailer.group(6))} of {int(trailer.group(7)):,} timer endpoints unconstrained, "
                  f"{int(trailer.group(3)):,} cells classed by the worst path through them"]

    # ---------------------------------------------------------------- area
    lines += ["", "Standard-cell area by path class in um2, fill, taps and macros left out:", "",
              f"{'class':{width}s} {name_a + ' n':>14s} {name_b + ' n':>14s} {name_a + ' um2':>16s} "
              f"{name_b + ' um2':>16s} {'change':>10s}"]
    for row in order:
        a, b = sums_a.get(row, empty), sums_b.get(row, empty)
        lines.append(f"{row:{width}s} {a[0]:14,d} {b[0]:14,d} {a[1]:16.2f} {b[1]:16.2f} {b[1] - a[1]:+10.2f}")
    count_a, count_b = sum(s[0] for s in sums_a.values()), sum(s[0] for s in sums_b.values())
    lines.append(f"{'total':{width}s} {count_a:14,d} {count_b:14,d} {cells_a:16.2f} {cells_b:16.2f} "
                 f"{cells_b - cells_a:+10.2f}")

    # ---------------------------------------------------------------- threshold voltage
    columns = [(name, vt) for name in (name_a, name_b) for vt in VTS.values()]
    column_width = max(10, max(len(f"{name} {vt}") for name, vt in columns))
    lines += ["", "The same area by threshold voltage in um2:", "",
              f"{'class':{width}s} " + " ".join(f"{name + ' ' + vt:>{column_width}s}" for name, vt in columns)]
    vt_totals = [0.0] * len(columns)
    for row in order:
        values = [area for sums in (sums_a, sums_b) for area in sums.get(row, empty)[2].values()]
        vt_totals = [total + value for total, value in zip(vt_totals, values)]
        lines.append(f"{row:{width}s} " + " ".join(f"{value:{column_width}.2f}" for value in values))
    lines.append(f"{'total':{width}s} " + " ".join(f"{total:{column_width}.2f}" for total in vt_totals))
    shares = [100 * total / cells for total, cells in zip(vt_totals, [cells_a] * len(VTS) + [cells_b] * len(VTS))]
    lines.append(f"{'share':{width}s} " + " ".join(f"{share:{column_width - 1}.1f}%" for share in shares))

    lines += ["", f"The standard cells and the macros ({macros_a:.2f} and {macros_b:.2f} um2) make up "
              f"area_by_kind's totals of {cells_a + macros_a:.2f} and {cells_b + macros_b:.2f} um2."]
    text = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
