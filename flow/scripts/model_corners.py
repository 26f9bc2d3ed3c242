#!/usr/bin/env python3
# ============================================================================
# model_corners.py
# Clock-to-output arcs of the timing models across corners
# ============================================================================

import argparse
import re
import statistics
import sys
from pathlib import Path

SCRIPT = "model_corners"
CORNERS = ("ss", "tt", "ff")
TABLES = ("cell_rise", "cell_fall")


def fail(message):
    print(f"{SCRIPT}: FAILED {message}")
    sys.exit(1)


# ---------------------------------------------------------------- reader
# A model written with several corners loaded takes the slow corner's
# clock-to-output at the fast one, which hides hold misses at the top. Each
# output arc is keyed by pin, related pin and its place among the pin's
# arcs, so that the three models must list the same arcs.
def groups(text, start):
    """Body of the brace group that opens at or after start, and its end."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position], position + 1
    fail("unbalanced braces")


def numbers(text, where):
    found = []
    for item in re.findall(r'"([^"]*)"', text):
        for field in item.split(","):
            try:
                found.append(float(field))
            except ValueError:
                fail(f"{where}: value '{field}' is not a number")
    if not found:
        fail(f"{where}: empty list")
    return found


def read_templates(text, path):
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body, _ = groups(text, match.end() - 1)
        variables = re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body)
        indices = dict(re.findall(r"index_(\d)\s*\(([^)]*)\)", body))
        templates[match.group(1)] = [(name, numbers(indices[number], f"{path}: template {match.group(1)}"))
                                     for number, name in sorted(variables) if number in indices]
    return templates


# A table as a function of the clock's transition and the output load
class Table:
    def __init__(self, axes, entries, where):
        self.axes = dict(axes)
        if set(self.axes) not in ({"input_net_transition", "total_output_net_capacitance"},
                                  {"total_output_net_capacitance"}):
            fail(f"{where}: table over {' and '.join(self.axes)}")
        self.order = [name for name, _ in axes]
        shape = [len(index) for _, index in axes]
        size = 1
        for length in shape:
            size *= length
        if len(entries) != size:
            fail(f"{where}: {len(entries)} values for a table of {' by '.join(map(str, shape))}")
        self.shape = shape
        self.entries = entries

    def range(self, axis):
        index = self.axes.get(axis)
        return (index[0], index[-1]) if index else None

    def at(self, transition, load):
        point = {"input_net_transition": transition, "total_output_net_capacitance": load}
        weights = []
        for name in self.order:
            index = self.axes[name]
            value = point[name]
            upper = next((i for i in range(1, len(index)) if index[i] >= value), len(index) - 1)
            lower = upper - 1
            share = (value - index[lower]) / (index[upper] - index[lower])
            weights.append(((lower, 1 - share), (upper, share)))
        total = 0.0
        if len(weights) == 1:
            for position, weight in weights[0]:
                total += weight * self.entries[position]
        else:
            for row, row_weight in weights[0]:
                for column, column_weight in weights[1]:
                    total += row_weight * column_weight * self.entries[row * self.shape[1] + column]
        return total


def read_table(body, table, templates, where):
    match = re.search(table + r"\s*\(\s*(\w+)\s*\)\s*\{", body)
    if not match:
        fail(f"{where}: no {table} table")
    inner, _ = groups(body, match.end() - 1)
    if match.group(1) not in templates:
        fail(f"{where}: {table} names the unknown template {match.group(1)}")
    axes = list(templates[match.group(1)])
    for number, text in re.findall(r"index_(\d)\s*\(([^)]*)\)", inner):
        axes[int(number) - 1] = (axes[int(number) - 1][0], numbers(text, f"{where}: {table} index"))
    entries = re.search(r"values\s*\(((?:[^()])*)\)", inner)
    if not entries:
        fail(f"{where}: {table} has no values")
    return Table(axes, numbers(entries.group(1), f"{where}: {table}"), f"{where}: {table}")


def read_model(path):
    if not Path(path).is_file():
        fail(f"missing timing model {path}")
    text = Path(path).read_text()
    if not text.rstrip().endswith("}"):
        fail(f"{path} does not close its library group, so it was cut off")
    templates = read_templates(text, path)
    arcs = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        pin = match.group(1)
        body, _ = groups(text, match.end() - 1)
        if not re.search(r"direction\s*:\s*output\s*;", body):
            continue
        place = 0
        position = 0
        while True:
            timing = re.compile(r"\btiming\s*\(\s*\)\s*\{").search(body, position)
            if not timing:
                break
            arc, position = groups(body, timing.end() - 1)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", arc)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', arc)
            if not kind or not related:
                fail(f"{path}: pin {pin} has a timing group without timing_type or related_pin")
            if kind.group(1) != "rising_edge":
                continue
            key = (pin, related.group(1), place)
            place += 1
            arcs[key] = {table: read_table(arc, table, templates, f"{path}: pin {pin}") for table in TABLES}
    if not arcs:
        fail(f"{path} holds no clock-to-output arc")
    return arcs


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Compare the timing models' clock-to-output arcs across corners.")
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"timing model at {corner.upper()}")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    models = {corner: read_model(getattr(arguments, corner)) for corner in CORNERS}
    keys = set(models["ss"])
    for corner in ("tt", "ff"):
        if set(models[corner]) != keys:
            missing = sorted(keys ^ set(models[corner]))
            fail(f"the {corner.upper()} model lists other clock-to-output arcs than the SS model (first {missing[0]})")

    # Each table is read at the corners and the middle of the range that the
    # three corners share, since their index points differ. Every reading
    # must fall strictly from SS to TT to FF.
    faults = []
    ratios = {"tt": [], "ff": []}
    for key in sorted(keys):
        for table in TABLES:
            tables = [models[corner][key][table] for corner in CORNERS]
            ranges = {}
            for axis in ("input_net_transition", "total_output_net_capacitance"):
                spans = [entry.range(axis) for entry in tables]
                if any(span is None for span in spans):
                    ranges[axis] = [0.0]
                    continue
                low, high = max(span[0] for span in spans), min(span[1] for span in spans)
                if low > high:
                    fail(f"pin {key[0]} {table}: the corners share no {axis} range")
                ranges[axis] = [low, (low + high) / 2, high]
            for transition in ranges["input_net_transition"]:
                for load in ranges["total_output_net_capacitance"]:
                    s, t, f = (entry.at(transition, load) for entry in tables)
                    if not f < t < s:
                        faults.append(f"pin {key[0]} arc {key[2]} {table} at {transition:g} ps, {load:g} fF: "
                                      f"SS {s:.2f}, TT {t:.2f}, FF {f:.2f} ps")
                    ratios["tt"].append(t / s)
                    ratios["ff"].append(f / s)

    lines = [f"{len(keys)} clock-to-output arcs of {len({key[0] for key in keys})} output pins, "
             f"{len(ratios['ff'])} readings a corner"]
    for name, path in ((corner, getattr(arguments, corner)) for corner in CORNERS):
        lines.append(f"  {name.upper()}: {path}")
    lines.append("")
    lines.append("Delay against SS:   median    lowest   highest")
    for corner in ("tt", "ff"):
        lines.append(f"  {corner.upper()}             {statistics.median(ratios[corner]):8.3f} "
                     f"{min(ratios[corner]):9.3f} {max(ratios[corner]):9.3f}")
    lines.append("")
    lines += faults[:20]
    if len(faults) > 20:
        lines.append(f"... and {len(faults) - 20} more")
    text = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(text)
    print(text, end="")
    if faults:
        fail(f"{len(faults)} clock-to-output readings do not fall from SS to TT to FF")
    print(f"{SCRIPT}: pass, every clock-to-output reading falls from SS to TT to FF")


if __name__ == "__main__":
    main()
