#!/usr/bin/env python3
# ============================================================================
# eco_lef_check.py
# Abstract LEF of the ECO against release 1.1
# ============================================================================
"""python3 eco_lef_check.py --released RELEASE.lef --eco ECO.lef"""

import argparse
import sys


# ---------------------------------------------------------------- reading
# A LEF is split into its header, the macro's own statements, one section
# a pin and one an obstruction layer. Comment lines carry the writer's
# name and are left out.
def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"eco_lef_check: cannot read {path}: {error.strerror}")
        sys.exit(1)
    sections = {}
    key = "header"
    for line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if words[0] == "MACRO":
            key = f"macro {words[1]}"
        elif words[0] == "PIN":
            key = f"pin {words[1]}"
        elif words[0] == "OBS":
            key = "obs"
            continue
        elif key.startswith("obs") and words[0] == "LAYER":
            key = f"obs {words[1]}"
        elif words[0] == "END" and len(words) == 2 and key == f"pin {words[1]}":
            sections.setdefault(key, []).append(text)
            key = "macro"
            continue
        sections.setdefault(key, []).append(text)
    if not any(name.startswith("pin ") for name in sections):
        print(f"eco_lef_check: {path} has no pins")
        sys.exit(1)
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--eco", required=True)
    args = parser.parse_args()

    released = read_lef(args.released)
    eco = read_lef(args.eco)
    differences = []
    for name in sorted(set(released) | set(eco)):
        old = released.get(name)
        new = eco.get(name)
        if old is None or new is None:
            differences.append(f"{name}: only in the {'ECO' if old is None else 'released'} LEF")
            continue
        if name.startswith("obs "):
            old_set, new_set = set(old), set(new)
            if old_set != new_set:
                differences.append(f"{name}: {len(old_set - new_set)} shapes gone, {len(new_set - old_set)} new")
        elif old != new:
            changed = sum(1 for a, b in zip(old, new) if a != b) + abs(len(old) - len(new))
            differences.append(f"{name}: {changed} lines differ")

    pins = sum(1 for name in released if name.startswith("pin "))
    for line in differences[:40]:
        print(f"eco_lef_check: {line}")
    if differences:
        print(f"eco_lef_check: FAILED {len(differences)} sections differ from {args.released}")
        sys.exit(1)
    print(f"eco_lef_check: {args.eco} equals {args.released} ({pins} pins, obstructions on "
          f"{sum(1 for name in released if name.startswith('obs '))} layers)")


if __name__ == "__main__":
    main()
