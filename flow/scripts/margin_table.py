#!/usr/bin/env python3
# ============================================================================
# margin_table.py
# Stage margins against measured slack differences
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

UNCERTAINTY_PS = 35.0
HOLD_UNCERTAINTY_PS = 10.0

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


# Where each stage that repairs hold reports its worst hold slack at FF, in
# functional and shift mode; the least of the two is taken.
HOLD_STAGES = [
    ("cts",   "4_cts/cts.log",     r"^cts: (?:func|shift)_fast\s+setup\s+\S+\s+tns\s+\S+\s+hold\s+(-?\d+(?:\.\d+)?)"),
    ("route", "5_route/route.log", r"^repaired: (?:func|shift)_fast\s+setup\s+\S+\s+tns\s+\S+\s+hold\s+(-?\d+(?:\.\d+)?)"),
    ("eco",   "5_eco/eco.log",     r"^(?:before|after): (?:func|shift)_fast\s+setup\s+\S+\s+tns\s+\S+\s+hold\s+(-?\d+(?:\.\d+)?)"),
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


def in_build(path, build):
    """A path of the sign-off configuration, in the build folder of this run."""
    parts = Path(path).parts
    if parts and parts[0] == "build":
        return Path(build).joinpath(*parts[1:])
    return Path(path)


def read_margins(path):
    """Margins by check and stage."""
    text = Path(path).read_text()
    block = re.search(r"set margin_table \{(.*?)\n\}", text, re.S)
    if not block:
        fail(f"{path} has no margin_table")
    margins = {"setup": {}, "hold": {}}
    for line in block.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        row = re.match(r"^(\w+)\s+(setup|hold)\s+(\d+(?:\.\d+)?)\s+\{(.*)\}$", line)
        if not row:
            fail(f"{path}: margin line not understood: {line}")
        margins[row.group(2)][row.group(1)] = (float(row.group(3)), row.group(4))
    return margins


def stage_slack(stages_dir, log, pattern, pick, check="setup"):
    path = stages_dir / log
    if not path.is_file():
        fail(f"missing stage log {path}")
    found = [float(match.group(1)) for match in re.finditer(pattern, path.read_text(), re.M)]
    if not found:
        fail(f"{path} reports no {check} slack")
    if pick == "last two":
        return min(found[-2:]), path
    return (min(found) if pick == "min" else found[-1]), path


def main():
    parser = argparse.ArgumentParser(description="Measured stage margins")
    parser.add_argument("--margins", required=True)
    parser.add_argument("--stages", required=True, help="build folder of the design's stages")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration of the stage folder")
    parser.add_argument("--build", required=True, help="build folder that the configuration's build/ paths stand for")
    parser.add_argument("--run", required=True, help="run name and commits of the layout and its sign-off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not args.run.strip():
        fail("no run named")
    margins = read_margins(args.margins)
    stages_dir = Path(args.stages)

    # Sign-off report and configuration
    report_path = Path(args.signoff_report)
    if not report_path.is_file():
        fail(f"missing sign-off report {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_path} is not JSON: {error}")
    for key in ("name", "figures", "inputs"):
        if key not in report:
            fail(f"{report_path} has no {key}")
    config_path = Path(args.config)
    if not config_path.is_file():
        fail(f"missing sign-off configuration {config_path}")
    try:
        config = tomllib.loads(config_path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{config_path} is not TOML: {error}")

    # The run of another configuration can still name this layout, as an
    # ECO's run names its start, so the configuration is matched first.
    if report["name"] != config_path.stem:
        fail(f"{report_path} is a sign-off run of configuration {report['name']}, not of {config_path.stem}")

    # Sign-off must have read this layout and netlist, at this place
    checkpoints = {}
    for name, key, file in (("layout", "def", "6_final/iqe.def"), ("netlist", "synth", "1_synth/iqe.v")):
        local = stages_dir / file
        if not local.is_file():
            fail(f"missing {local}")
        named = config.get("files", {}).get(key)
        if not named:
            fail(f"{config_path} names no {key} file")
        if in_build(named, args.build).resolve() != local.resolve():
            fail(f"configuration {config_path.stem} signs off the {name} {named}, not {local} of this stage folder")
        if named not in report["inputs"]:
            fail(f"{report_path} does not name the {name} {named} among its inputs")
        if sha256(local) != report["inputs"][named]:
            fail(f"sign-off did not read this {name}: {local} differs from {named} in {report_path}")
        checkpoints[name] = (local, report["inputs"][named])
    for figure in ("setup_slack_func_SS_ns", "hold_slack_func_FF_ns", "hold_slack_shift_FF_ns"):
        if figure not in report["figures"]:
            fail(f"{report_path} has no {figure}")
    signoff = 1000.0 * report["figures"]["setup_slack_func_SS_ns"]
    signoff_hold = 1000.0 * min(report["figures"]["hold_slack_func_FF_ns"], report["figures"]["hold_slack_shift_FF_ns"])

    rows = []
    for stage, log, pattern, pick, margin_inside in STAGES:
        slack, path = stage_slack(stages_dir, log, pattern, pick)
        margin, reason = margins["setup"].get(stage, (None, "no margin"))
        if stage not in margins["setup"] and stage in ("synthesis", "floorplan", "place", "cts"):
            fail(f"{args.margins} gives no margin for {stage}")
        note = str(path.relative_to(stages_dir))
        if margin_inside:
            note += f", {slack:+.2f} at {UNCERTAINTY_PS + margin:.0f} ps"
            slack += margin
        rows.append((stage, margin, slack, note))
    for stage in margins["setup"]:
        if stage not in [row[0] for row in rows]:
            fail(f"{args.margins} has a setup margin for {stage}, which no stage log gives")

    hold_rows = []
    for stage, log, pattern in HOLD_STAGES:
        if stage not in margins["hold"]:
            fail(f"{args.margins} gives no hold margin for {stage}")
        # The ECO stage prints its timing before and, if it repaired, after
        slack, path = stage_slack(stages_dir, log, pattern, "last two", "hold")
        hold_rows.append((stage, margins["hold"][stage][0], slack, str(path.relative_to(stages_dir))))
    for stage in margins["hold"]:
        if stage not in [row[0] for row in hold_rows]:
            fail(f"{args.margins} has a hold margin for {stage}, which no stage log gives")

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
    lines += [
        "#",
        f"# Worst hold slack at FF, the less of functional and shift mode, ps, at the constraints'",
        f"# {HOLD_UNCERTAINTY_PS:.0f} ps hold uncertainty, after the stage's repair. A positive difference is",
        "# optimism that the stage's hold margin must cover.",
        "#",
        f"# {'stage':<13}{'margin':>7}{'stage':>10}{'sign-off':>10}{'difference':>12}{'margin left':>13}  slack from",
    ]
    for stage, margin, slack, note in hold_rows:
        difference = slack - signoff_hold
        lines.append(
            f"{stage:<15}{number(margin, False):>7}{number(slack):>10}{number(signoff_hold):>10}"
            f"{number(difference):>12}{number(margin - difference):>13}  {note}"
        )
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[7:]))
    print(f"margin_table: wrote {args.out}")


if __name__ == "__main__":
    main()
