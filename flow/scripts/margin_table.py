#!/usr/bin/env python3
# ============================================================================
# margin_table.py
# Stage setup margins against measured slack differences
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

UNCERTAINTY_PS = 35.0

# Where each stage reports its worst setup slack in functional mode at SS.
# Synthesis and the floorplan time with their margin inside the setup
# uncertainty, so the margin is added back; the other stages time at the
# constraints' 35 ps.
STAGES = [
    ("synthesis",    "1_synth/reports/estimate.rpt", r"slack (-?\d+(?:\.\d+)?)\s*$", "min", True),
    ("floorplan",    "2_floorplan/floorplan.log",    r"^floorplan: worst setup slack (-?\d+(?:\.\d+)?) ps", "last", True),
    ("place",        "3_place/place.log",            r"^worst slack max (-?\d+(?:\.\d+)?)", "last", False),
    ("cts",          "4_cts/cts.log",                r"^cts: func_slow\s+setup\s+(-?\d+(?:\.\d+)?)", "last", False),
    ("global route", "5_route/route.log",            r"^repaired: func_slow\s+setup\s+(-?\d+(?:\.\d+)?)", "last", False),
    ("final",        "6_final/finish.log",           r"^final: func_slow\s+setup\s+(-?\d+(?:\.\d+)?)", "last", False),
]


def fail(message):
    print(f"margin_table: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_margins(path):
    """Setup margins by stage. Rows of other checks are not measured here."""
    text = Path(path).read_text()
    block = re.search(r"set margin_table \{(.*?)\n\}", text, re.S)
    if not block:
        fail(f"{path} has no margin_table")
    margins = {}
    for line in block.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        row = re.match(r"^(\w+)\s+(setup|hold)\s+(\d+(?:\.\d+)?)\s+\{(.*)\}$", line)
        if not row:
            fail(f"{path}: margin line not understood: {line}")
        if row.group(2) == "setup":
            margins[row.group(1)] = (float(row.group(3)), row.group(4))
    return margins


def stage_slack(stages_dir, log, pattern, pick):
    path = stages_dir / log
    if not path.is_file():
        fail(f"missing stage log {path}")
    found = [float(match.group(1)) for match in re.finditer(pattern, path.read_text(), re.M)]
    if not found:
        fail(f"{path} reports no setup slack")
    return (min(found) if pick == "min" else found[-1]), path


def main():
    parser = argparse.ArgumentParser(description="Measured stage margins")
    parser.add_argument("--margins", required=True)
    parser.add_argument("--stages", required=True, help="build folder of the design's stages")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--run", required=True, help="run name and commits of the layout and its sign-off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not args.run.strip():
        fail("no run named")
    margins = read_margins(args.margins)
    stages_dir = Path(args.stages)

    # Sign-off must have read this very layout and netlist.
    report_path = Path(args.signoff_report)
    if not report_path.is_file():
        fail(f"missing sign-off report {report_path}")
    report = json.loads(report_path.read_text())
    for key in ("figures", "inputs"):
        if key not in report:
            fail(f"{report_path} has no {key}")
    checkpoints = {}
    for name, file in (("layout", "6_final/iqe.def"), ("netlist", "1_synth/iqe.v")):
        local = stages_dir / file
        read = [digest for path, digest in report["inputs"].items() if path.endswith(file)]
        if len(read) != 1:
            fail(f"{report_path} names no single {file}")
        if not local.is_file():
            fail(f"missing {local}")
        if sha256(local) != read[0]:
            fail(f"sign-off did not read this {name}: {local} differs from the one in {report_path}")
        checkpoints[name] = (local, read[0])
    if "setup_slack_func_SS_ns" not in report["figures"]:
        fail(f"{report_path} has no setup_slack_func_SS_ns")
    signoff = 1000.0 * report["figures"]["setup_slack_func_SS_ns"]

    rows = []
    for stage, log, pattern, pick, margin_inside in STAGES:
        slack, path = stage_slack(stages_dir, log, pattern, pick)
        margin, reason = margins.get(stage, (None, "no margin"))
        if stage not in margins and stage in ("synthesis", "floorplan", "place", "cts"):
            fail(f"{args.margins} gives no margin for {stage}")
        note = str(path.relative_to(stages_dir))
        if margin_inside:
            note += f", {slack:+.2f} at {UNCERTAINTY_PS + margin:.0f} ps"
            slack += margin
        rows.append((stage, margin, slack, note))
    for stage in margins:
        if stage not in [row[0] for row in rows]:
            fail(f"{args.margins} has a margin for {stage}, which no stage log gives")

    def number(value, sign=True):
        if value is None:
            return "-"
        return f"{value:+.2f}" if sign else f"{value:.0f}"

    lines = [
        "# Generated by flow/scripts/margin_table.py (make margin-table); do not edit.",
        f"# Run: {args.run}",
        f"# Layout: {checkpoints['layout'][0]} sha256 {checkpoints['layout'][1][:16]},"
        f" netlist sha256 {checkpoints['netlist'][1][:16]}, as sign-off read them",
        f"# Worst setup slack in functional mode at SS, ps, at the constraints' {UNCERTAINTY_PS:.0f} ps uncertainty.",
        "# Only the setup margins of flow/margins.tcl are measured here.",
        "# Difference is the stage's slack less sign-off's, so a positive one is optimism",
        "# that the stage's margin must cover. Margin left is the margin less the difference.",
        "#",
        f"# {'stage':<13}{'margin':>7}{'stage':>10}{'sign-off':>10}{'difference':>12}{'margin left':>13}  slack from",
    ]
    for stage, margin, slack, note in rows:
        difference = slack - signoff
        left = None if margin is None else margin - difference
        lines.append(
            f"{stage:<15}{number(margin, False):>7}{number(slack):>10}{number(signoff):>10}"
            f"{number(difference):>12}{number(left):>13}  {note}"
        )
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[8:]))
    print(f"margin_table: wrote {args.out}")


if __name__ == "__main__":
    main()
