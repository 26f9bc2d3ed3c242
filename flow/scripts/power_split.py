#!/usr/bin/env python3
# ============================================================================
# power_split.py
# Sign-off power of a run by instance kind
# ============================================================================

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

from instance_kinds import KINDS, def_instances, kind_of

SCRIPT = "power_split"

# Half a unit in the last digit of the figures that the report prints.
TOLERANCE_MW = 0.0005

# OpenSTA rounds each instance's total on its own, about 1e-7 of it.
ROW_TOLERANCE = 1e-6

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage"]

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# ---------------------------------------------------------------- groups
GROUPS = [
    ("clock-tree buffers", ["clock-tree buffers"]),
    ("registers", ["flops"]),
    ("clock gates", ["clock gates"]),
    ("logic", ["logic"]),
    ("hold buffers", ["hold buffers"]),
    ("repair buffers", ["repair buffers"]),
    ("port buffers", ["port buffers"]),
    ("scan-enable buffers", ["scan-enable buffers"]),
    ("taps and fill", ["taps", "fill"]),
    ("macros, Liberty", ["macros"]),
]
ASSUMED = "macros, assumed"

# Sign-off's own groups are shown beside the split and not judged, because
# sign-off sorts cells by rules of its own, not by these kinds.
SIGNOFF_GROUPS = [
    ("clock_power_mw", ["clock-tree buffers", "clock gates"]),
    ("sequential_power_mw", ["registers"]),
    ("combinational_power_mw", ["logic", "hold buffers", "repair buffers", "port buffers",
                                "scan-enable buffers", "taps and fill"]),
]

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]


def fail(message):
    print(f"{SCRIPT}: FAILED {message}")
    sys.exit(1)


# ---------------------------------------------------------------- configuration
def read_config(path):
    """Macro masters and the power that sign-off assumes for each instance of them."""
    if not Path(path).is_file():
        fail(f"missing sign-off configuration {path}")
    files = [Path(path)]
    macros = []
    assumed = {}
    def_path = None
    while files:
        current = files.pop(0)
        if not current.is_file():
            fail(f"missing included configuration {current}")
        try:
            config = tomllib.loads(current.read_text())
        except tomllib.TOMLDecodeError as error:
            fail(f"{current} is not TOML: {error}")
        include = config.get("include", [])
        files += [Path(name) for name in ([include] if isinstance(include, str) else include)]
        macros += [macro["name"] for macro in config.get("macro", [])]
        assumed.update(config.get("power", {}).get("macro_mw", {}))
        def_path = config.get("files", {}).get("def", def_path)
    if not macros:
        fail(f"{path} names no macro")
    for cell, value in assumed.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"power.macro_mw of {cell} is not a number: {value!r}")
    if def_path is None:
        fail(f"{path} names no layout under [files]")
    return macros, assumed, def_path


# ---------------------------------------------------------------- sign-off report
def read_report(path, def_path):
    if not path.is_file():
        fail(f"missing sign-off report {path}")
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"{path} has no power check: {error}")
    figures = {}
    for name in FIGURES:
        try:
            figures[name] = float(power["figures"][name]["value"])
        except (KeyError, TypeError, ValueError):
            fail(f"{path} gives no figure {name} in its power check")
    total_line = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), None)
    if total_line is None:
        fail(f"{path} has no total item in its power check")
    layout = report.get("inputs", {}).get(def_path)
    if layout is None:
        fail(f"{path} gives no sha256 for the layout {def_path}")
    return {"figures": figures, "total": total_line, "status": power.get("status"),
            "verdict": report.get("verdict"), "layout": layout}


# ---------------------------------------------------------------- instance table
def read_table(path, macros):
    if not path.is_file():
        fail(f"missing instance table {path}")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for column in COLUMNS:
            if column not in header:
                fail(f"{path} has no column {column}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}: {line.strip()}")
            name, cell, *values = (fields[position] for position in index)
            try:
                values = [float(value) for value in values]
            except ValueError:
                fail(f"{path}:{number}: a power is not a number: {line.strip()}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: a power is not finite: {line.strip()}")
            if not math.isclose(sum(values[:3]), values[3], rel_tol=ROW_TOLERANCE, abs_tol=1e-18):
                fail(f"{path}:{number}: total of {name} is not the sum of its parts")
            if name in rows:
                fail(f"{path}:{number}: {name} is listed twice")
            kind = kind_of(name, cell)
            known = cell in macros if kind == "macros" else KIT_CELL.search(cell) is not None
            if not known:
                fail(f"{path}:{number}: {name} is a {cell}, neither a kit cell nor a macro of the configuration, "
                     f"so its kind is unknown")
            rows[name] = (cell, kind, values)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def compare_layout(rows, def_path, table_path):
    """The table must hold exactly the components of the layout that sign-off read."""
    if not def_path.is_file():
        fail(f"missing layout {def_path}")
    placed = {name.replace("\\", ""): master for name, master in def_instances(def_path)}
    missing = sorted(set(placed) - set(rows))
    extra = sorted(set(rows) - set(placed))
    if missing:
        fail(f"{table_path} lacks {len(missing)} instances of {def_path}, {', '.join(missing[:3])} first")
    if extra:
        fail(f"{table_path} has {len(extra)} instances that {def_path} lacks, {', '.join(extra[:3])} first")
    swapped = sorted(name for name, (cell, _, _) in rows.items() if placed[name] != cell)
    if swapped:
        fail(f"{table_path} gives another cell than {def_path} for {len(swapped)} instances, {swapped[0]} first")


# ---------------------------------------------------------------- split
def split(rows, assumed):
    groups = {label: {"count": 0, "mw": [0.0] * 4} for label, _ in GROUPS}
    group_of = {kind: label for label, kinds in GROUPS for kind in kinds}
    assumed_by_cell = {}
    for cell, kind, values in rows.values():
        group = groups[group_of[kind]]
        group["count"] += 1
        for position, value in enumerate(values):
            group["mw"][position] += value * 1000
        if kind == "macros":
            count, _ = assumed_by_cell.get(cell, (0, 0.0))
            assumed_by_cell[cell] = (count + 1, float(assumed.get(cell, 0)))
    return groups, assumed_by_cell


def main():
    parser = argparse.ArgumentParser(description="Split the sign-off power figure of a run by instance kind.")
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run with its power check")
    parser.add_argument("--config", required=True, help="sign-off configuration that the run read")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    unsorted = [kind for kind in KINDS if kind not in {kind for _, kinds in GROUPS for kind in kinds}]
    if unsorted:
        fail(f"the kinds {', '.join(unsorted)} have no group")
    run = Path(arguments.signoff)
    macros, assumed, def_path = read_config(arguments.config)
    report = read_report(run / "report.json", def_path)
    table_path = run / "power" / "instances.tsv"
    rows = read_table(table_path, macros)
    compare_layout(rows, run / "layout" / "final.def", table_path)
    groups, assumed_by_cell = split(rows, assumed)
    figures = report["figures"]

    # ------------------------------------------------------------ reconciliation
    assumed_mw = sum(count * value for count, value in assumed_by_cell.values())
    cells_mw = [sum(group["mw"][position] for group in groups.values()) for position in range(4)]
    macro_mw = groups["macros, Liberty"]["mw"][3] + assumed_mw
    checks = [(f"{part}_power_mw", cells_mw[position]) for position, part in enumerate(PARTS)]
    checks += [("macro_power_mw", macro_mw), ("power_mw", cells_mw[3] + assumed_mw)]
    total_mw = figures["power_mw"]

    lines = [f"Power by instance kind of the sign-off run {run}",
             f"layout {def_path} sha256 {report['layout'][:16]}, verdict {report['verdict']}, "
             f"power check {report['status']}",
             f"sign-off total: {report['total']}", ""]
    lines.append(f"{'kind':<20} {'instances':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
    lines.append(f"{'':<20} {'':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'%':>7}")
    for label, _ in GROUPS:
        group = groups[label]
        lines.append(f"{label:<20} {group['count']:>9,} " + " ".join(f"{value:>9.3f}" for value in group["mw"])
                     + f" {100 * group['mw'][3] / total_mw:>7.2f}")
    macro_count = sum(count for count, _ in assumed_by_cell.values())
    lines.append(f"{ASSUMED:<20} {macro_count:>9,} {'.':>9} {'.':>9} {'.':>9} {assumed_mw:>9.3f}"
                 f" {100 * assumed_mw / total_mw:>7.2f}")
    lines.append(f"{'total':<20} {len(rows):>9,} " + " ".join(f"{value:>9.3f}" for value in cells_mw[:3])
                 + f" {cells_mw[3] + assumed_mw:>9.3f} {100 * (cells_mw[3] + assumed_mw) / total_mw:>7.2f}")

    lines += ["", "Macro power that sign-off adds to each macro instance (power.macro_mw), beside Liberty's:", ""]
    lines.append(f"{'macro':<20} {'instances':>9} {'each mW':>9} {'added mW':>9} {'Liberty mW':>10}")
    for cell, (count, value) in sorted(assumed_by_cell.items()):
        liberty = sum(values[3] for name, (master, _, values) in rows.items() if master == cell) * 1000
        lines.append(f"{cell:<20} {count:>9,} {value:>9.3f} {count * value:>9.3f} {liberty:>10.3f}")

    lines += ["", f"Split against sign-off's figures, which must agree within {TOLERANCE_MW} mW:", ""]
    lines.append(f"{'figure':<24} {'sign-off':>9} {'split':>9} {'difference':>10}")
    misses = []
    for name, value in checks:
        difference = round(value - figures[name], 4) + 0.0
        lines.append(f"{name:<24} {figures[name]:>9.3f} {value:>9.3f} {difference:>+10.4f}")
        if abs(value - figures[name]) > TOLERANCE_MW:
            misses.append(f"{name} {value:.4f} mW against sign-off's {figures[name]:.4f} mW")

    lines += ["", "Sign-off's own groups beside the kinds that make them, not judged:", ""]
    lines.append(f"{'figure':<24} {'sign-off':>9} {'split':>9} {'difference':>10}  kinds")
    for name, labels in SIGNOFF_GROUPS:
        value = sum(groups[label]["mw"][3] for label in labels)
        difference = round(value - figures[name], 4) + 0.0
        lines.append(f"{name:<24} {figures[name]:>9.3f} {value:>9.3f} {difference:>+10.4f}  "
                     + ", ".join(labels))

    lines += ["", "The table gives each instance's internal power as one figure, not by pin, so the registers' "
              "internal power at the clock pin cannot be taken from it."]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        fail("the split does not add up to sign-off's figures: " + "; ".join(misses))
    print(f"{SCRIPT}: PASS {len(rows):,} instances and {assumed_mw:.3f} mW of assumed macro power "
          f"add up to sign-off's {total_mw:.3f} mW")


if __name__ == "__main__":
    main()
