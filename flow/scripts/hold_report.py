#!/usr/bin/env python3
# ============================================================================
# hold_report.py
# Hold terms of the hold buffer chains, by class
# ============================================================================

import argparse
import csv
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

SCRIPT = "hold_report"
SCENES = [("ff", "func"), ("ff", "shift"), ("ss", "func"), ("ss", "shift")]
NUMBERS = ["slack", "hold_time", "launch_clock", "capture_clock", "crpr", "data_delay", "buffer_delay"]
COLUMNS = ["corner", "mode", "chain", "class", "buffers", "endpoint", "startpoint"] + NUMBERS


def fail(message):
    print(f"{SCRIPT}: FAILED {message}")
    sys.exit(1)


def read_table(path, corner, mode):
    if not Path(path).is_file():
        fail(f"missing table {path}")
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            fail(f"{path} has columns {reader.fieldnames}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if (row["corner"], row["mode"]) != (corner, mode):
                fail(f"{path}:{number} is for {row['corner']} {row['mode']}, not {corner} {mode}")
            try:
                for key in NUMBERS:
                    row[key] = float(row[key])
                row["buffers"] = int(row["buffers"])
            except ValueError:
                fail(f"{path}:{number} cannot be parsed")
            # Skew as hold sees it: later capture and the pessimism credit
            row["skew"] = row["capture_clock"] - row["launch_clock"] + row["crpr"]
            row["logic_delay"] = row["data_delay"] - row["buffer_delay"]
            row["bare_slack"] = row["slack"] - row["buffer_delay"]
            rows.append(row)
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def start_kind(row):
    start = row["startpoint"]
    if "/" not in start:
        return "port"
    if start.endswith(("/QN", "/Q")):
        return "flop"
    if "fakeram" in start or "u_ram/" in start:
        return "macro"
    return "other"


def quantiles(values):
    values = sorted(values)
    count = len(values)
    return f"{values[count // 10]:7.1f} {statistics.median(values):7.1f} {values[(9 * count) // 10]:7.1f}"


def main():
    parser = argparse.ArgumentParser(description="Summarise hold terms of the hold buffer chains.")
    parser.add_argument("--table", action="append", default=[], metavar="CORNER:MODE=TSV")
    parser.add_argument("--run", required=True, help="run and commit that the tables come from")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    tables = {}
    for item in arguments.table:
        scene, _, path = item.partition("=")
        corner, _, mode = scene.partition(":")
        tables[(corner, mode)] = read_table(path, corner, mode)
    if sorted(tables) != sorted(SCENES):
        fail(f"need a table for each of {SCENES}, got {sorted(tables)}")

    # Every chain must be timed in shift mode, where scan_en is free
    chains = {row["chain"]: row for row in tables[("ff", "shift")]}
    buffers = {row["chain"]: row["buffers"] for rows in tables.values() for row in rows}

    lines = [f"Hold buffer chains of {arguments.run}", ""]
    lines.append("Each chain is timed at its worst endpoint (or through its head where it feeds logic")
    lines.append("alone), one corner and mode a session on the sign-off parasitics. Times in ps;")
    lines.append("columns give the 10th percentile, median and 90th percentile. Skew is capture less")
    lines.append("launch clock plus the reconvergence credit. Bare slack is the slack less the delay")
    lines.append("of the chain's own buffers.")
    lines.append("")

    classes = Counter(row["class"] for row in chains.values())
    total_chains = len(chains)
    total_buffers = sum(buffers[chain] for chain in chains)
    lines.append(f"{'class':<36} {'chains':>7} {'buffers':>8} {'a chain':>8}")
    for name, count in classes.most_common():
        chain_buffers = sum(buffers[chain] for chain, row in chains.items() if row["class"] == name)
        lines.append(f"{name:<36} {count:>7,} {chain_buffers:>8,} {chain_buffers / count:>8.2f}")
    lines.append(f"{'all':<36} {total_chains:>7,} {total_buffers:>8,} {total_buffers / total_chains:>8.2f}")
    lines.append("")

    starts = Counter(start_kind(row) for row in chains.values())
    lines.append("Chains start at: " + ", ".join(f"{kind} {count:,}" for kind, count in starts.most_common()))
    lines.append("")

    heading = f"{'scene':<10} {'n':>5}  {'slack':>23}  {'hold time':>23}  {'skew':>23}  {'logic delay':>23}  {'buffer delay':>23}  {'bare slack':>23}"
    for name, _ in classes.most_common():
        lines.append(f"-- {name}")
        lines.append(heading)
        for scene in SCENES:
            rows = [row for row in tables[scene] if row["class"] == name]
            if not rows:
                continue
            lines.append(f"{scene[0] + ' ' + scene[1]:<10} {len(rows):>5}  "
                         + "  ".join(quantiles([row[key] for row in rows])
                                     for key in ("slack", "hold_time", "skew", "logic_delay", "buffer_delay", "bare_slack")))
        lines.append("")

    # Binding scene and what the chains leave in hand there
    by_chain = defaultdict(dict)
    for scene, rows in tables.items():
        for row in rows:
            previous = by_chain[row["chain"]].get(scene)
            if previous is None or row["slack"] < previous["slack"]:
                by_chain[row["chain"]][scene] = row
    binding = Counter()
    bare_ok = Counter()
    for chain, scenes in by_chain.items():
        worst = min(scenes, key=lambda scene: scenes[scene]["slack"])
        binding[(scenes[worst]["class"], worst)] += 1
        if all(row["bare_slack"] >= 0 for row in scenes.values()):
            bare_ok[scenes[worst]["class"]] += 1
    lines.append("Scene with the least hold slack, by class:")
    for (name, scene), count in sorted(binding.items()):
        lines.append(f"  {name:<36} {scene[0]} {scene[1]:<6} {count:>6,}")
    lines.append("")
    lines.append("Chains whose endpoint meets hold in every scene without the chain's own buffers")
    lines.append("(delay taken out, loads left as they are):")
    for name, count in classes.most_common():
        lines.append(f"  {name:<36} {bare_ok[name]:>6,} of {count:,}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
