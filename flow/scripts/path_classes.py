#!/usr/bin/env python3
# ============================================================================
# path_classes.py
# Setup endpoints under a bound, counted by path class
# ============================================================================

import argparse
import collections
import sys
from pathlib import Path

SCRIPT = "path_classes"


def unit(name):
    return name.split(".")[0].split("/")[0]


# ---------------------------------------------------------------- classes
# The classes of the speed grade's starting list come first, then the port
# paths, then the rest by start and end unit. The first rule that matches
# gives the class.
CLASSES = [
    ("rst_n", lambda start, end: start == "rst_n"),
    ("AXI ready to load enable", lambda start, end: start.startswith("axi_") and start.endswith("ready")),
    ("other input port", lambda start, end: "/" not in start),
    ("output port", lambda start, end: "/" not in end),
    ("slot drain count to head valid", lambda start, end: "drain_count" in start and unit(end) == "u_decode"),
    ("inside the match array", lambda start, end: unit(start) == "u_match" and unit(end) == "u_match"),
    ("match array to head arbiter", lambda start, end: unit(start) == "u_match" and unit(end) == "u_head_arb"),
    ("inside fetch", lambda start, end: unit(start) == "u_fetch" and unit(end) == "u_fetch"),
    ("registers to prefetch", lambda start, end: unit(start) == "u_regs" and unit(end) == "u_prefetch"),
]


def path_class(start, end):
    for name, rule in CLASSES:
        if rule(start, end):
            return name
    return f"{unit(start)} to {unit(end)}"


def fail(message):
    print(f"{SCRIPT}: FAILED {message}")
    sys.exit(1)


def read_signoff_table(path):
    """Worst setup row of each endpoint of a sign-off timing table."""
    if not Path(path).is_file():
        fail(f"missing sign-off timing table {path}")
    worst = {}
    closed = False
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        if fields[0] == "end":
            closed = True
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) < 6:
            fail(f"{path}:{number}: unparsed slack row: {line}")
        try:
            slack = float(fields[-3]) * 1000
        except ValueError:
            fail(f"{path}:{number}: slack is not a number: {line}")
        end, start = fields[-2], fields[-1]
        if end not in worst or slack < worst[end][0]:
            worst[end] = (slack, end, start)
    if not closed:
        fail(f"{path} has no closing 'end' row, so it was cut off")
    if not worst:
        fail(f"{path} holds no setup row")
    return list(worst.values())


def read_table(path):
    if not Path(path).is_file():
        fail(f"missing endpoint table {path}")
    rows = []
    closed = False
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if number == 1 and line.startswith("endpoint\t"):
            continue
        if line.startswith("# end "):
            closed = True
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}:{number}: unparsed row: {line}")
        try:
            slack = float(fields[2])
        except ValueError:
            fail(f"{path}:{number}: slack is not a number: {line}")
        rows.append((slack, fields[0], fields[1]))
    if not closed:
        fail(f"{path} has no closing row, so it was cut off")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Count setup endpoints under a bound by path class.")
    parser.add_argument("table", help="endpoint, startpoint and slack in ps, tab-separated")
    parser.add_argument("--signoff", action="store_true", help="the table is a sign-off run's timing table")
    parser.add_argument("--bound", type=float, default=124.0)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    table = read_signoff_table(arguments.table) if arguments.signoff else read_table(arguments.table)
    rows = [row for row in table if row[0] < arguments.bound]
    classes = collections.defaultdict(list)
    for slack, end, start in rows:
        classes[path_class(start, end)].append((slack, end, start))

    lines = [f"{len(rows)} endpoints under {arguments.bound:g} ps in {arguments.table}", "",
             f"{'class':36s} {'count':>6s} {'worst_ps':>9s}  worst endpoint"]
    for name, members in sorted(classes.items(), key=lambda item: -len(item[1])):
        slack, end, start = min(members)
        lines.append(f"{name:36s} {len(members):6d} {slack:9.1f}  {end} from {start}")
    text = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
