# ============================================================================
# def_changes.py
# Cells and nets that differ between two DEF files
# ============================================================================
#
# python3 def_changes.py --before ROUTED.def --after ECO.def --report FILE

import argparse
import re
import sys

SECTIONS = {"COMPONENTS": "components", "NETS": "nets", "SPECIALNETS": "special nets"}


def fail(message):
    print(f"def_changes: {message}")
    sys.exit(1)


# ---------------------------------------------------------------- reading
# Each statement of a section runs from "- NAME" to the line that ends with
# a semicolon. The count in the section header must match what was read.
def read_def(path):
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    sections = {}
    section = None
    expected = {}
    statement = []
    with text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS and len(words) >= 2 and words[1].isdigit():
                    section = words[0]
                    expected[section] = int(words[1])
                    sections[section] = {}
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    fail(f"{path}: {SECTIONS[section]} end inside a statement")
                section = None
                continue
            if words[0] == "-":
                if statement:
                    fail(f"{path}: statement without a semicolon before {words[1]}")
                statement = [line.strip()]
            elif statement:
                statement.append(line.strip())
            else:
                fail(f"{path}: line outside a statement: {line.strip()[:60]}")
            if line.rstrip().endswith(";"):
                body = " ".join(statement)
                sections[section][body.split()[1]] = body
                statement = []
    if section is not None:
        fail(f"{path}: {SECTIONS[section]} section was cut off")
    for name in SECTIONS:
        if name not in sections:
            fail(f"{path}: no {SECTIONS[name]} section")
        if len(sections[name]) != expected[name]:
            fail(f"{path}: {SECTIONS[name]} header gives {expected[name]}, read {len(sections[name])}")
    return sections


# Pins of a net come before its first property
def connections(body):
    return re.split(r"\s\+\s", body, maxsplit=1)[0]


def master(body):
    return body.split()[2]


# ---------------------------------------------------------------- comparison
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before = read_def(args.before)
    after = read_def(args.after)
    lines = []
    summary = []

    old, new = before["COMPONENTS"], after["COMPONENTS"]
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    common = sorted(set(old) & set(new))
    resized = [name for name in common if master(old[name]) != master(new[name])]
    moved = [name for name in common if old[name] != new[name] and master(old[name]) == master(new[name])]
    summary.append(f"cells {len(old)} -> {len(new)}: {len(added)} added, {len(removed)} removed, "
                   f"{len(resized)} resized, {len(moved)} moved")
    lines += [f"cell added    {name} {master(new[name])}" for name in added]
    lines += [f"cell removed  {name} {master(old[name])}" for name in removed]
    lines += [f"cell resized  {name} {master(old[name])} {master(new[name])}" for name in resized]
    lines += [f"cell moved    {name}" for name in moved]

    old, new = before["NETS"], after["NETS"]
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    common = sorted(set(old) & set(new))
    joined = [name for name in common if connections(old[name]) != connections(new[name])]
    rewired = [name for name in common if old[name] != new[name] and connections(old[name]) == connections(new[name])]
    summary.append(f"nets {len(old)} -> {len(new)}: {len(added)} added, {len(removed)} removed, "
                   f"{len(joined)} with other pins, {len(rewired)} with other wires only")
    lines += [f"net added     {name}" for name in added]
    lines += [f"net removed   {name}" for name in removed]
    lines += [f"net pins      {name}" for name in joined]
    lines += [f"net wires     {name}" for name in rewired]

    old, new = before["SPECIALNETS"], after["SPECIALNETS"]
    changed = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
    summary.append(f"special nets {len(old)} -> {len(new)}: {len(changed)} changed")
    lines += [f"special net   {name}" for name in changed]

    with open(args.report, "w") as report:
        report.write(f"# {args.before} against {args.after}\n")
        for line in summary + lines:
            report.write(line + "\n")
    for line in summary:
        print(f"def_changes: {line}")


if __name__ == "__main__":
    main()
