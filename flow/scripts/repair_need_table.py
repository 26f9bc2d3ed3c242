#!/usr/bin/env python3
# ============================================================================
# repair_need_table.py
# Repair cells by placement reason and final need
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

SCRIPT = "repair_need_table"

NEED_COLUMNS = ["tree", "root", "cells", "inverters", "how", "kept", "fanout", "slack_before", "slack_after",
                "worst_setup", "slew_violations", "capacitance_violations", "fanout_violations", "needed_for",
                "cell_names"]
JOINT_COLUMNS = ["trial", "trees", "cells", "cells_left", "setup_slack", "hold_slack", "setup_tns",
                 "slew_violations", "capacitance_violations", "fanout_violations"]
JOINT_TRIALS = ["none", "all", "unneeded", "removable"]
REASONS = ["slew", "capacitance", "fanout", "setup"]
HOWS = ["none", "upstream", "sibling", "kept"]

NOT_SINGLY = "not needed singly"
TOGETHER = "removable together"
GONE = "gone by the final layout"
LATER = "added after placement"


def fail(message):
    print(f"{SCRIPT}: FAILED {message}")
    sys.exit(1)


def lines_of(path, what):
    if not Path(path).is_file():
        fail(f"missing {what} {path}")
    text = Path(path).read_text()
    if text and not text.endswith("\n"):
        fail(f"{path} is cut off in its last line")
    return text.splitlines()


def number(text, where):
    if text == "inf":
        return float("inf")
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")


def count(text, where):
    if not text.isdigit():
        fail(f"{where}: {text!r} is not a count")
    return int(text)


# ---------------------------------------------------------------- readers
def read_need(path):
    lines = lines_of(path, "need table")
    if not lines or lines[0].split("\t") != NEED_COLUMNS:
        fail(f"{path} does not start with the need table header")
    trees = {}
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if len(fields) != len(NEED_COLUMNS):
            fail(f"{where}: {len(fields)} fields, the header has {len(NEED_COLUMNS)}")
        row = dict(zip(NEED_COLUMNS, fields))
        reasons = [] if row["needed_for"] == "none" else row["needed_for"].split(",")
        if not set(reasons) <= set(REASONS):
            fail(f"{where}: unknown reason {row['needed_for']!r}")
        if row["how"] not in HOWS:
            fail(f"{where}: unknown removal {row['how']!r}")
        names = row["cell_names"].split()
        if len(names) != count(row["cells"], where) or count(row["inverters"], where) > len(names):
            fail(f"{where}: {len(names)} cell names for {row['cells']} cells and {row['inverters']} inverters")
        for fanout in row["fanout"].split(","):
            count(fanout, where)
        for key in ["slack_before", "slack_after", "worst_setup"]:
            number(row[key], where)
        for key in ["slew_violations", "capacitance_violations", "fanout_violations"]:
            count(row[key], where)
        if row["tree"] in trees:
            fail(f"{where}: tree {row['tree']} listed twice")
        if row["kept"] not in ["-"] + names or (row["kept"] != "-") != (row["how"] == "kept"):
            fail(f"{where}: kept cell {row['kept']!r} does not fit the removal {row['how']!r}")
        trees[row["tree"]] = {"cells": names, "reasons": reasons, "kept": row["kept"] != "-"}
    if not trees:
        fail(f"{path} lists no tree")
    return trees


def read_joint(path):
    lines = lines_of(path, "joint trial table")
    if not lines or lines[0].split("\t") != JOINT_COLUMNS:
        fail(f"{path} does not start with the joint trial header")
    trials = {}
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if len(fields) != len(JOINT_COLUMNS):
            fail(f"{where}: {len(fields)} fields, the header has {len(JOINT_COLUMNS)}")
        row = dict(zip(JOINT_COLUMNS, fields))
        for key in ["trees", "cells", "cells_left", "slew_violations", "capacitance_violations",
                    "fanout_violations"]:
            row[key] = count(row[key], where)
        for key in ["setup_slack", "hold_slack", "setup_tns"]:
            row[key] = number(row[key], where)
        trials[row["trial"]] = row
    if list(trials) != JOINT_TRIALS:
        fail(f"{path} holds the trials {' '.join(trials)}, not {' '.join(JOINT_TRIALS)}")
    return trials


def read_tree_list(path, trees):
    names = []
    for line_number, line in enumerate(lines_of(path, "tree list"), 1):
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] not in trees or fields[1].split() != trees[fields[0]]["cells"]:
            fail(f"{path}:{line_number}: not a tree of the need table with its cells")
        names.append(fields[0])
    return names


def def_repair_cells(path):
    """Repair cells in the COMPONENTS section of a DEF, and the file's digest."""
    names = set()
    inside = False
    declared = seen = 0
    for line in lines_of(path, "DEF"):
        if line.startswith("COMPONENTS"):
            inside = True
            declared = int(line.split()[1])
        elif line.startswith("END COMPONENTS"):
            if seen != declared:
                fail(f"{path} declares {declared} components and holds {seen}")
            digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
            return names, digest
        elif inside and line.lstrip().startswith("- "):
            seen += 1
            words = line.split()
            if len(words) < 3:
                fail(f"{path}: component line {line!r} is cut")
            name = words[1].replace("\\", "")
            if re.match(r"^(rebuffer|load|split|wire|max_)", name) and re.match(r"^(BUF|INV|HB)", words[2]):
                names.add(name)
    fail(f"{path} has no complete COMPONENTS section")


def spef_digest(path):
    if not Path(path).is_file():
        fail(f"missing SPEF {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_mode(folder, layout):
    need = read_need(f"{folder}/need.tsv")
    joint = read_joint(f"{folder}/joint.tsv")
    unneeded = read_tree_list(f"{folder}/unneeded.tsv", need)
    removable = read_tree_list(f"{folder}/removable.tsv", need)
    if sorted(unneeded) != sorted(tree for tree, data in need.items() if not data["reasons"]):
        fail(f"{folder}/unneeded.tsv does not list exactly the trees that no trial found needed")
    if not set(removable) <= set(unneeded):
        fail(f"{folder}/removable.tsv lists trees that a single trial found needed")
    cells = [cell for data in need.values() for cell in data["cells"]]
    if len(set(cells)) != len(cells):
        fail(f"{folder}/need.tsv lists a cell in two trees")
    in_layout, digest = def_repair_cells(layout)
    if set(cells) != in_layout:
        fail(f"{folder}/need.tsv holds {len(cells)} repair cells and {layout} {len(in_layout)}, "
             f"{len(set(cells) ^ in_layout)} differ")
    # Taking out every tree leaves the inverters kept for polarity alone
    kept = sum(data["kept"] for data in need.values())
    for trial, left in [("none", len(cells)), ("all", kept)]:
        if joint[trial]["cells_left"] != left:
            fail(f"{folder}/joint.tsv: the trial {trial} leaves {joint[trial]['cells_left']} repair cells, "
                 f"not {left}")
    return {"need": need, "joint": joint, "removable": set(removable), "digest": digest}


# ---------------------------------------------------------------- classes
def reason_label(reasons):
    named = [reason for reason in REASONS if reason in reasons]
    if not named:
        return "none found"
    return named[0] if len(named) == 1 else ", ".join(named[:-1]) + " and " + named[-1]


def final_label(tree, mode):
    reasons = mode["need"][tree]["reasons"]
    if reasons:
        return "needed for " + reason_label(reasons)
    return TOGETHER if tree in mode["removable"] else NOT_SINGLY


def table(title, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]

    def line(items):
        return "  ".join(f"{item:<{width}}" if index == 0 else f"{item:>{width}}"
                         for index, (item, width) in enumerate(zip(items, widths)))

    return ["", title, "", line(header), line(["-" * width for width in widths])] + [line(row) for row in rows]


def tally(labels, need):
    """Trees and cells by label, largest first, with a total."""
    counts = {}
    for tree, label in labels.items():
        trees, cells = counts.get(label, (0, 0))
        counts[label] = (trees + 1, cells + len(need[tree]["cells"]))
    rows = [(label, *counts[label]) for label in sorted(counts, key=lambda label: -counts[label][1])]
    rows.append(("total", sum(row[1] for row in rows), sum(row[2] for row in rows)))
    return rows


def joint_rows(joint):
    names = {"none": "none (as laid)", "all": "every tree", "unneeded": "trees not needed singly",
             "removable": "removable together"}
    return [(names[trial], row["trees"], row["cells"], row["cells_left"], f"{row['setup_slack']:+.2f}",
             f"{row['hold_slack']:+.2f}", f"{row['setup_tns']:.2f}", row["slew_violations"],
             row["capacitance_violations"], row["fanout_violations"]) for trial, row in joint.items()]


def main():
    parser = argparse.ArgumentParser(description="Count repair cells by placement reason and final need.")
    parser.add_argument("--placement", required=True, help="folder of the trials on the placed block")
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--final", required=True, help="folder of the trials on the final block")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--spef", required=True, help="sign-off parasitics of the final trials")
    parser.add_argument("--signoff-report", required=True, help="report of the sign-off run that wrote the SPEF")
    parser.add_argument("--run", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    placed = read_mode(arguments.placement, arguments.placed_def)
    final = read_mode(arguments.final, arguments.final_def)
    spef = spef_digest(arguments.spef)

    # Parasitics of another layout would time a netlist that they do not fit
    try:
        recorded = json.loads(Path(arguments.signoff_report).read_text())["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no input list in {arguments.signoff_report}: {error}")
    if final["digest"] not in recorded.values():
        fail(f"the sign-off run of {arguments.signoff_report} did not read {arguments.final_def} as it is now")

    placed_cells = {cell: tree for tree, data in placed["need"].items() for cell in data["cells"]}
    final_cells = {cell: tree for tree, data in final["need"].items() for cell in data["cells"]}
    def short(path):
        return f"{Path(path).parent.name}/{Path(path).name}"

    lines = [f"Run: {arguments.run}",
             f"Placed layout: {short(arguments.placed_def)} sha256 {placed['digest'][:16]}, placement estimates",
             f"Final layout: {short(arguments.final_def)} sha256 {final['digest'][:16]}",
             f"Parasitics: {short(arguments.spef)} sha256 {spef[:16]}, placement estimates on the changed nets",
             f"Repair cells: {len(placed_cells)} in {len(placed['need'])} trees placed, "
             f"{len(final_cells)} in {len(final['need'])} trees on the final layout"]

    # ---------------------------------------------------------------- by reason
    placement_labels = {tree: reason_label(data["reasons"]) for tree, data in placed["need"].items()}
    lines += table("Placed repair cells by what their removal breaks at placement:",
                   ["placement reason", "trees", "cells"], tally(placement_labels, placed["need"]))

    final_labels = {tree: final_label(tree, final) for tree in final["need"]}
    lines += table("Final repair cells by what their removal breaks on sign-off parasitics:",
                   ["final need", "trees", "cells"], tally(final_labels, final["need"]))

    # ---------------------------------------------------------------- cross table
    # A cell of a needed tree counts once, whatever limits its tree breaks
    def final_column(cell):
        if cell not in final_cells:
            return GONE
        label = final_labels[final_cells[cell]]
        return "needed" if label.startswith("needed") else label

    columns = ["needed", NOT_SINGLY, TOGETHER, GONE]
    cross = {}
    for cell, tree in placed_cells.items():
        key = (placement_labels[tree], final_column(cell))
        cross[key] = cross.get(key, 0) + 1
    for cell in final_cells:
        if cell not in placed_cells:
            key = (LATER, final_column(cell))
            cross[key] = cross.get(key, 0) + 1
    rows_of = [row[0] for row in tally(placement_labels, placed["need"])[:-1]] + [LATER]
    rows = [(row, *[cross.get((row, column), 0) for column in columns]) for row in rows_of
            if any(cross.get((row, column)) for column in columns)]
    rows.append(("total", *[sum(row[index] for row in rows) for index in range(1, len(columns) + 1)]))
    lines += table("Repair cells by placement reason and by final need:", ["placement reason"] + columns, rows)

    # ---------------------------------------------------------------- joint trials
    header = ["trees out", "trees", "cells", "cells left", "setup ps", "hold ps", "TNS ps", "slew", "cap", "fanout"]
    lines += table("Joint trials at placement, on placement estimates (violation counts):",
                   header, joint_rows(placed["joint"]))
    lines += table("Joint trials on the final layout, on sign-off parasitics (violation counts):",
                   header, joint_rows(final["joint"]))

    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
