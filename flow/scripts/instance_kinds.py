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


# ---------------------------------------------------------------- hold chains
def def_connections(path):
    """Masters and, for each net, its (instance, pin) pairs, from a DEF."""
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
                current = None
            elif section == "components" and line.lstrip().startswith("- "):
                words = line.split()
                masters[words[1]] = words[2]
            elif section == "nets":
                # The pins come first in a net's statement. After the first
                # "+" come its wires, whose points look alike: ( x y ).
                if line.lstrip().startswith("- "):
                    current = line.split()[1]
                    nets[current] = []
                    in_pins = True
                if current is not None:
                    if in_pins:
                        text = line.split("+")[0]
                        nets[current] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                        in_pins = "+" not in line
                    if ";" in line:
                        current = None
    if not nets:
        fail(f"{path} has no NETS section")
    return masters, nets


def hold_chains(path):
    """Chains of hold buffers, grouped by the loads that they reach."""
    masters, nets = def_connections(path)
    output_net = {}
    input_net = {}
    driver = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance.startswith("hold") and pin == "Y":
                output_net[instance] = net
            elif instance.startswith("hold") and pin == "A":
                input_net[instance] = net
            if pin in ("Y", "Q", "QN") or instance == "PIN":
                driver[net] = instance

    def walk(buffer):
        buffers, loads, stack = 0, [], [buffer]
        while stack:
            current = stack.pop()
            buffers += 1
            for instance, pin in nets.get(output_net.get(current), []):
                if instance == current:
                    continue
                if instance.startswith("hold") and pin == "A":
                    stack.append(instance)
                else:
                    loads.append((instance, pin))
        return buffers, loads

    def load_kind(instance, pin):
        master = masters.get(instance, "")
        if master.startswith("fakeram"):
            return "a macro input"
        if pin == "SI":
            return "a scan input"
        if re.match(r"^(DFF|SDF)", master):
            return "a flop data input"
        if instance == "PIN":
            return "an output port"
        return "other logic"

    groups = {}
    starts = {}
    for buffer in output_net:
        source = driver.get(input_net.get(buffer), "")
        if source.startswith("hold"):
            continue
        buffers, loads = walk(buffer)
        kinds = " and ".join(sorted({load_kind(*load) for load in loads})) or "no load"
        chains, total = groups.get(kinds, (0, 0))
        groups[kinds] = (chains + 1, total + buffers)
        master = masters.get(source, "")
        start = "port" if source == "PIN" else "flop" if re.match(r"^(DFF|SDF)", master) else "logic"
        starts[start] = starts.get(start, 0) + 1
    if sum(total for _, total in groups.values()) != len(output_net):
        fail(f"hold chains of {path} do not account for all {len(output_net)} hold buffers")
    return groups, starts


def main():
    parser = argparse.ArgumentParser(description="Count instances by kind at each stage.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF", help="a stage's DEF")
    parser.add_argument("--hold-chains", metavar="DEF", help="trace the hold buffer chains of this DEF")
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
    if arguments.hold_chains:
        if not Path(arguments.hold_chains).is_file():
            fail(f"missing DEF {arguments.hold_chains}")
        groups, starts = hold_chains(arguments.hold_chains)
        lines += ["", f"Hold buffer chains of {arguments.hold_chains}, by the loads that they reach:", ""]
        lines.append(f"{'loads':<48} {'chains':>7} {'buffers':>8}")
        for kinds, (chains, buffers) in sorted(groups.items(), key=lambda item: -item[1][1]):
            lines.append(f"{kinds:<48} {chains:>7,} {buffers:>8,}")
        lines.append("chains start at " + ", ".join(f"{name} {count:,}" for name, count in sorted(starts.items())))
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
