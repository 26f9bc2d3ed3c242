#!/usr/bin/env python3
# ============================================================================
# run_lists.py
# File lists of the bench runs on a netlist
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

SCRIPT = "run_lists"
TIMESCALE = re.compile(r"`timescale\s+(\d+\s*[munpf]?s)\s*/\s*(\d+\s*[munpf]?s)")
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(message):
    print(f"{SCRIPT}: FAILED {message}")
    sys.exit(1)


def seconds(text):
    match = re.fullmatch(r"(\d+)\s*([munpf]?s)", text.strip())
    if not match:
        fail(f"unreadable time '{text}'")
    return int(match.group(1)) * UNITS[match.group(2)]


def main():
    parser = argparse.ArgumentParser(description="Write one simulator file list per bench run of the design description.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--only", default="", help="keep the runs whose name holds this text")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    clock = next((c for c in design["clocks"] if c["port"] == "clk"), None)
    if clock is None or not bench.get("plusargs"):
        fail(f"{arguments.design} gives no clk or no bench runs")
    for path in (arguments.netlist, arguments.cells):
        if not Path(path).is_file():
            fail(f"missing {path}")

    # Kit cells, macro and clock gate models, the netlist, then the bench
    sources = ["rtl/iqe_pkg.sv", arguments.cells] + sorted(str(p) for p in Path("tb/macros").glob("*.sv")) \
        + sorted(str(p) for p in Path("tb/cells").glob("*.sv")) + [arguments.netlist] + bench["files"]

    # A timescale directive holds for the files after it, so a coarser
    # precision ahead of the bench would round its clock period.
    precision = seconds(bench["timescale"].split("/")[1])
    for path in sources:
        for match in TIMESCALE.finditer(Path(path).read_text(errors="replace")):
            if seconds(match.group(2)) > precision:
                fail(f"{path} sets timescale {match.group(1)}/{match.group(2)}, coarser than the bench's "
                     f"{bench['timescale']}, which would round the clock period")
    out = Path(arguments.out)
    names = []
    for plusargs in bench["plusargs"]:
        name = re.sub(r"[^A-Za-z0-9=,_]", "", plusargs.replace(" ", ","))
        if arguments.only and arguments.only not in name:
            continue
        options = ["--timescale", bench["timescale"], "-nospecify"] + plusargs.split() \
            + [f"+period_ns={clock['period_ns']}"]
        (out / f"{name}.f").write_text("\n".join(options + sources) + "\n")
        names.append(name)
    if not names:
        fail(f"no run of {arguments.design} matches '{arguments.only}'")
    (out / "runs.txt").write_text("\n".join(names) + "\n")
    print(f"{SCRIPT}: {len(names)} runs on {arguments.netlist}")


if __name__ == "__main__":
    main()
