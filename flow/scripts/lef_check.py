#!/usr/bin/env python3
# ============================================================================
# lef_check.py
# Abstract LEF against its reference, section by section
# ============================================================================

import argparse
import sys
from collections import Counter


def fail(message):
    print(f"lef_check: FAILED {message}")
    sys.exit(1)


# ---------------------------------------------------------------- reading
# The sections are the header, the macro's own statements, each pin and each
# obstruction layer. Comment lines carry the writer's name and version and
# are skipped, and spacing within a line is not compared.
def read_lef(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    sections = {}
    key = "header"
    macro = None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        text = " ".join(words)
        if words[0] == "MACRO" and len(words) == 2:
            macro = f"macro {words[1]}"
            key = macro
        elif words[0] == "PIN" and macro:
            key = f"pin {words[1]}"
        elif words[0] == "OBS" and macro:
            key = "obs"
            continue
        elif key.startswith("obs") and words[0] == "LAYER":
            key = f"obs {words[1]}"
        elif key.startswith("obs") and words == ["END"]:
            key = macro
            continue
        sections.setdefault(key, []).append(text)
        if key.startswith("pin ") and words == ["END", key[4:]]:
            key = macro
    if macro is None:
        fail(f"{path} has no macro")
    if not any(name.startswith("pin ") for name in sections):
        fail(f"{path} has no pins")
    return sections


def main():
    parser = argparse.ArgumentParser(description="Abstract LEF against its reference")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    reference = read_lef(args.reference)
    block = read_lef(args.lef)

    # ---------------------------------------------------------------- comparison
    # The shapes of an obstruction layer are compared in any order.
    differences = []
    for name in sorted(set(reference) | set(block)):
        old = reference.get(name)
        new = block.get(name)
        if old is None or new is None:
            differences.append(f"{name}: only in {args.reference if new is None else args.lef}")
        elif name.startswith("obs "):
            gone = Counter(old) - Counter(new)
            added = Counter(new) - Counter(old)
            if gone or added:
                differences.append(f"{name}: {sum(gone.values())} shapes gone, {sum(added.values())} new")
        elif old != new:
            changed = sum(1 for a, b in zip(old, new) if a != b) + abs(len(old) - len(new))
            differences.append(f"{name}: {changed} lines differ")

    for line in differences[:40]:
        print(f"lef_check: {line}")
    if len(differences) > 40:
        print(f"lef_check: and {len(differences) - 40} more")
    if differences:
        fail(f"{len(differences)} sections of {args.lef} differ from {args.reference}")
    pins = sum(1 for name in reference if name.startswith("pin "))
    layers = sum(1 for name in reference if name.startswith("obs "))
    print(f"lef_check: {args.lef} equals {args.reference} ({pins} pins, obstructions on {layers} layers)")


if __name__ == "__main__":
    main()
