#!/usr/bin/env python3
# ============================================================================
# area_by_kind.py
# Cell area and threshold voltage split of two layouts
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from instance_kinds import KINDS, kind_of

SCRIPT = "area_by_kind"
VTS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"{SCRIPT}: FAILED {message}")
    sys.exit(1)


# ---------------------------------------------------------------- readers
def read_sizes(tech):
    text = Path(tech).read_text()
    files = []
    for variable in ("cell_lefs", "macro_lefs"):
        match = re.search(r"^set\s+" + variable + r"\s+\{([^}]*)\}", text, re.MULTILINE)
        if not match:
            fail(f"{tech} sets no {variable}")
        files += match.group(1).split()
    sizes = {}
    for path in files:
        if not Path(path).is_file():
            fail(f"missing LEF {path}")
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def read_components(path):
    if not Path(path).is_file():
        fail(f"missing DEF {path}")
    components = []
    inside = False
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            inside = False
        elif inside and words[0] == "-":
            if len(words) < 3:
                fail(f"{path}:{number}: unparsed component: {line}")
            components.append((words[1].replace("\\", ""), words[2]))
    if not components:
        fail(f"{path} holds no components")
    return components


def summary(components, sizes):
    area = dict.fromkeys(KINDS, 0.0)
    count = dict.fromkeys(KINDS, 0)
    vt_count = dict.fromkeys(VTS.values(), 0)
    for name, master in components:
        if master not in sizes:
            fail(f"no LEF size of {master}")
        kind = kind_of(name, master)
        area[kind] += sizes[master]
        count[kind] += 1
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match and kind not in ("fill", "taps", "macros"):
            vt_count[VTS[match.group(1)]] += 1
    return area, count, vt_count


# ---------------------------------------------------------------- report
def main():
    parser = argparse.ArgumentParser(description="Compare cell area by instance kind and the Vt split of two layouts.")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--before", required=True, help="NAME=DEF")
    parser.add_argument("--after", required=True, help="NAME=DEF")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.tech)
    layouts = []
    for given in (arguments.before, arguments.after):
        if "=" not in given:
            fail(f"give NAME=DEF, not {given}")
        name, path = given.split("=", 1)
        layouts.append((name, path) + summary(read_components(path), sizes))

    (name_a, path_a, area_a, count_a, vt_a), (name_b, path_b, area_b, count_b, vt_b) = layouts
    lines = [f"{name_a}: {path_a}", f"{name_b}: {path_b}", "",
             "Cell area by kind in um2, fill and taps left out of the total:", "",
             f"{'kind':22s} {name_a + ' n':>12s} {name_b + ' n':>12s} {name_a + ' um2':>14s} {name_b + ' um2':>14s} {'change':>9s}"]
    totals = [0.0, 0.0]
    for kind in KINDS:
        lines.append(f"{kind:22s} {count_a[kind]:12,d} {count_b[kind]:12,d} {area_a[kind]:14.2f} {area_b[kind]:14.2f} "
                     f"{area_b[kind] - area_a[kind]:+9.2f}")
        if kind not in ("fill", "taps"):
            totals[0] += area_a[kind]
            totals[1] += area_b[kind]
    lines.append(f"{'total':22s} {'':12s} {'':12s} {totals[0]:14.2f} {totals[1]:14.2f} {totals[1] - totals[0]:+9.2f}")
    lines += ["", "Standard cells by threshold voltage (fill, taps and macros left out):", "",
              f"{'Vt':6s} {name_a:>14s} {name_b:>14s}"]
    all_a, all_b = sum(vt_a.values()), sum(vt_b.values())
    for vt in VTS.values():
        lines.append(f"{vt:6s} {vt_a[vt]:8,d} {100 * vt_a[vt] / all_a:4.1f}% {vt_b[vt]:8,d} {100 * vt_b[vt] / all_b:4.1f}%")
    text = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
