#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Kit cell models renamed for every threshold voltage
# ============================================================================

import argparse
import os
import re
import sys

CELL_NAME = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.MULTILINE | re.DOTALL)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.MULTILINE | re.DOTALL)

# Physical-only cells carry no logic and get empty modules.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The kit's dff.v restates three flops for another simulator, so only the
# library files are read.
KIT_FILES = re.compile(r"^asap7sc7p5t_\w+_RVT_\w+\.v$")


def read_kit(folder):
    modules = {}
    primitives = {}
    for name in sorted(os.listdir(folder)):
        if not KIT_FILES.match(name):
            continue
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            body = match.group(0)
            kept = primitives.setdefault(match.group(1), body)
            if kept != body:
                sys.exit(f"cell_models: primitive {match.group(1)} differs between kit files")
    return modules, primitives


def used_cells(netlist):
    with open(netlist) as handle:
        text = handle.read()
    return sorted(set(CELL_NAME.findall(text)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--kit", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    modules, primitives = read_kit(args.kit)
    cells = used_cells(args.netlist)
    if not cells:
        sys.exit(f"cell_models: no ASAP7 cells found in {args.netlist}")

    # Primitives first and once each
    lines = ["`timescale 1ns/1ps", ""]
    for name in sorted(primitives):
        lines += [primitives[name], ""]

    # Cells under their own names
    missing = []
    for base, vt in cells:
        name = f"{base}_ASAP7_75t_{vt}"
        if PHYSICAL.match(base):
            lines += [f"module {name};", "endmodule", ""]
            continue
        body = modules.get(f"{base}_ASAP7_75t_R")
        if body is None:
            missing.append(name)
            continue
        body = re.sub(r"^module\s+\w+", f"module {name}", body, count=1)
        lines += ["`celldefine", body, "`endcelldefine", ""]

    if missing:
        sys.exit("cell_models: no kit model for " + " ".join(missing))

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cell_models: {len(cells)} cells and {len(primitives)} primitives in {args.output}")


if __name__ == "__main__":
    main()
