#!/usr/bin/env python3
# ============================================================================
# worst_paths.py
# Worst sign-off endpoints by mode, corner and path class
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SCRIPT = "worst_paths"

# ---------------------------------------------------------------- path classes
# A path is sorted by its end and start pins. The first rule that matches
# gives its class.
CLASSES = [
    ("scan", lambda start, end, mode: mode == "shift" or end.endswith("/SI") or start.startswith("scan_in")),
    ("port budget", lambda start, end, mode: "/" not in start or "/" not in end),
    ("crossing", lambda start, end, mode: "u_ring_node.u_request_fifo.storage" in start
        or "u_ring_node.u_response_fifo.storage" in start or ".first_stage" in end),
    ("macro read to compare", lambda start, end, mode: "/u_ram/" in start or start.split("/")[0].endswith("u_ram")),
    ("macro input", lambda start, end, mode: "/u_ram/" in end or end.split("/")[0].endswith("u_ram")),
    ("register to register", lambda start, end, mode: True),
]


def fail(message):
    print(f"{SCRIPT}: FAILED {message}")
    sys.exit(1)


def path_class(start, end, mode):
    for name, rule in CLASSES:
        if rule(start, end, mode):
            return name
    return "register to register"


def read_slacks(path):
    """(slack_ps, end, start, check) of every timed end of a sign-off timing table."""
    if not Path(path).is_file():
        fail(f"missing sign-off timing table {path}")
    rows = []
    closed = False
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        if fields[0] == "end":
            closed = True
        elif fields[0] == "slack":
            if len(fields) < 6:
                fail(f"{path}:{number}: unparsed slack row: {line}")
            try:
                value = float(fields[-3]) * 1000
            except ValueError:
                fail(f"{path}:{number}: slack is not a number: {line}")
            rows.append((value, fields[-2], fields[-1], fields[1]))
    if not closed:
        fail(f"{path} has no closing 'end' row, so it was cut off")
    if not rows:
        fail(f"{path} holds no slack row")
    return rows


def main():
    parser = argparse.ArgumentParser(description="List the worst sign-off endpoints with their path class.")
    parser.add_argument("--signoff", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    timing = Path(arguments.signoff) / "timing"
    lines = []
    for mode, corner, check, count in (("func", "SS", "max", arguments.count), ("func", "FF", "min", arguments.count),
                                       ("shift", "SS", "max", 1), ("shift", "FF", "min", 1)):
        rows = [row for row in read_slacks(timing / mode / corner / "sta.tsv") if row[3] == check]
        if not rows:
            fail(f"no {check} rows in {mode} at {corner}")
        ends = {}
        for slack, end, start, _ in sorted(rows):
            ends.setdefault(end, (slack, start))
        kind = "setup" if check == "max" else "hold"
        lines.append(f"{mode} {corner} {kind}, {len(ends)} endpoints, worst {count}:")
        for end, (slack, start) in list(ends.items())[:count]:
            lines.append(f"  {slack:+7.1f} ps  {path_class(start, end, mode):<22} {start} -> {end}")
        lines.append("")
    Path(arguments.report).write_text("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
