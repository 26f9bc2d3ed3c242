#!/usr/bin/env python3
# ============================================================================
# instance_kinds.py
# Instance count by kind at each stage
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SCRIPT = "instance_kinds"

KINDS = ["logic", "flops", "clock gates", "macros", "clock-tree buffers", "scan-enable buffers",
         "hold buffers", "repair buffers", "port buffers", "taps", "fill"]

# ---------------------------------------------------------------- classes
# Masters decide the cells that synthesis and the floorplan place. The
# buffers that later stages add are told apart by the name prefix that each
# step gives them.
MASTER_KINDS = [
    (r"^(FILLER|DECAP)", "fill"),
    (r"^TAPCELL", "taps"),
    (r"^fakeram", "macros"),
    (r"^ICG", "clock gates"),
    (r"^(DFF|SDF|DHL|DLL)", "flops"),
]
NAME_KINDS = [
    (r"^clkbuf", "clock-tree buffers"),
    (r"^scan", "scan-enable buffers"),
    (r"^hold", "hold buffers"),
    (r"^port", "port buffers"),
    (r"^(rebuffer|load|split|wire|max_)", "repair buffers"),
]


def fail(message):
    print(f"{SCRIPT}: FAILED {message}")
    sys.exit(1)


def kind_of(name, master):
    for pattern, kind in MASTER_KINDS:
        if re.match(pattern, master):
            return kind
    if re.match(r"^(BUF|INV|HB)", master):
        for pattern, kind in NAME_KINDS:
            if re.match(pattern, name):
                return kind
    return "logic"


def count(pairs):
    counts = dict.fromkeys(KINDS, 0)
    for name, master in pairs:
        counts[kind_of(name, master)] += 1
    return counts


# ---------------------------------------------------------------- readers
def netlist_instances(path):
    """Cell instances of a mapped Verilog netlist."""
    text = Path(path).read_text()
    pairs = re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(", text, re.M)
    pairs = [(name, master) for master, name in pairs if master not in ("module", "input", "output", "wire")]
    if not pairs:
        fail(f"no cell instance in {path}")
    return pairs


def def_instances(path):
    """Components of a DEF, with the count that its COMPONENTS line gives."""
    pairs = []
    expected = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                pairs.append((words[1], words[2]))
    if expected is None:
        fail(f"{path} has no COMPONENTS section")
    if expected != len(pairs):
        fail(f"{path} declares {expected} components and lists {len(pairs)}")
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Count instances by kind at each stage.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF", help="a stage's DEF")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    columns = []
    if not Path(arguments.netlist).is_file():
        fail(f"missing netlist {arguments.netlist}")
    columns.append(("synthesis", count(netlist_instances(arguments.netlist))))
    for item in arguments.stage:
        name, _, path = item.partition("=")
        if not path or not Path(path).is_file():
            fail(f"missing DEF for stage {name}: {path}")
        columns.append((name, count(def_instances(path))))

    width = max(len(kind) for kind in KINDS + ["without fill", "total"])
    lines = [f"{'kind':<{width}} " + " ".join(f"{name:>11}" for name, _ in columns)]
    for kind in KINDS:
        lines.append(f"{kind:<{width}} " + " ".join(f"{counts[kind]:>11,}" for _, counts in columns))
    lines.append(f"{'without fill':<{width}} " + " ".join(
        f"{sum(counts.values()) - counts['fill']:>11,}" for _, counts in columns))
    lines.append(f"{'total':<{width}} " + " ".join(f"{sum(counts.values()):>11,}" for _, counts in columns))
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
