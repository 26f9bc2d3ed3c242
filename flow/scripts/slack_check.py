#!/usr/bin/env python3
# ============================================================================
# slack_check.py
# Post-CTS setup slack against sign-off, per endpoint
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import statistics
from pathlib import Path

from net_tables import fail

SCRIPT = "check_slack"

# ---------------------------------------------------------------- bars
# Each can be tightened from the environment, which the failure test uses.
ENDPOINTS = int(os.environ.get("SLACK_ENDPOINTS", 2000))
WITHIN_PS = float(os.environ.get("SLACK_WITHIN_PS", 60))
SHARE_PCT = float(os.environ.get("SLACK_SHARE_PCT", 95))
SETUP_ROLES = {"setup", "output setup"}


def worst_of(rows):
    worst = {}
    for endpoint, slack in rows:
        worst[endpoint] = min(slack, worst.get(endpoint, slack))
    return worst


def read_estimated(path):
    """{endpoint: slack ps} from a table of endpoint_slack.tcl."""
    path = Path(path)
    if not path.is_file():
        fail(SCRIPT, f"missing endpoint table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["endpoint", "role", "slack_ps"]:
        fail(SCRIPT, f"{path} has no header")
    rows = []
    closing = None
    for number, line in enumerate(lines[1:], start=2):
        if match := re.fullmatch(r"# end (\d+) endpoints", line):
            closing = int(match[1])
            continue
        fields = line.split("\t")
        if closing is not None or len(fields) != 3:
            fail(SCRIPT, f"{path}:{number}: unparsed line: {line}")
        try:
            slack = float(fields[2])
        except ValueError:
            fail(SCRIPT, f"{path}:{number}: unparsed line: {line}")
        if fields[1] in SETUP_ROLES:
            rows.append((fields[0], slack))
    if closing is None or closing != len(lines) - 2:
        fail(SCRIPT, f"{path} was cut off (no closing line or a wrong count)")
    if not rows:
        fail(SCRIPT, f"{path} holds no setup endpoint")
    return worst_of(rows)


def read_signoff(path):
    """{endpoint: slack ps} from the slack rows of a sign-off timing session.

    Sign-off writes one row for each path end, tab separated: slack, the
    side (max for setup), the check role, whether the end is a port, the
    slack in ns, the endpoint and the startpoint. The session's last row is
    'end', so a file without it was cut off.
    """
    path = Path(path)
    if not path.is_file():
        fail(SCRIPT, f"missing sign-off timing {path}")
    rows = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            fail(SCRIPT, f"{path}:{number}: unparsed slack row: {line}")
        try:
            slack = float(fields[4]) * 1000
        except ValueError:
            fail(SCRIPT, f"{path}:{number}: unparsed slack row: {line}")
        if fields[1] == "max" and fields[2] in SETUP_ROLES:
            rows.append((fields[5], slack))
    if not ended:
        fail(SCRIPT, f"{path} has no closing 'end' row, so it was cut off")
    if not rows:
        fail(SCRIPT, f"{path} holds no setup slack")
    return worst_of(rows)


def main():
    parser = argparse.ArgumentParser(description="Compare post-CTS and sign-off setup slack per endpoint.")
    parser.add_argument("--estimated", required=True, help="post-CTS endpoint table")
    reference = parser.add_mutually_exclusive_group(required=True)
    reference.add_argument("--signoff", help="sign-off timing session of func at the slow corner")
    reference.add_argument("--standin", help="endpoint table of the routed block's own extracted timing")
    parser.add_argument("--layout", help="final DEF that the sign-off run must have read")
    parser.add_argument("--signoff-report", help="report.json of that sign-off run")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    estimated = read_estimated(arguments.estimated)
    if arguments.signoff:
        signoff = read_signoff(arguments.signoff)
    else:
        print("check_slack: STAND-IN reference, the routed block's own extracted timing, not a sign-off run")
        signoff = read_estimated(arguments.standin)

    # A sign-off run of another layout would compare two designs, so the
    # DEF's content must match the one that the run recorded.
    if arguments.signoff:
        if not (arguments.layout and arguments.signoff_report):
            fail(SCRIPT, "--signoff needs --layout and --signoff-report")
        final = Path(arguments.layout)
        if not final.is_file():
            fail(SCRIPT, f"missing final checkpoint {final}")
        try:
            recorded = json.loads(Path(arguments.signoff_report).read_text())["inputs"]
        except (OSError, ValueError, KeyError) as error:
            fail(SCRIPT, f"no input list in {arguments.signoff_report}: {error}")
        digest = hashlib.sha256(final.read_bytes()).hexdigest()
        if recorded.get(str(final)) != digest:
            fail(SCRIPT, f"the sign-off run of {arguments.signoff_report} did not read {final} as it is now: "
                         "run sign-off on the current layout")

    if len(estimated) < ENDPOINTS:
        fail(SCRIPT, f"only {len(estimated)} setup endpoints after the clock tree, {ENDPOINTS} wanted")

    # ---------------------------------------------------------------- worst endpoints
    # An endpoint that sign-off does not time counts as a miss.
    worst = sorted(estimated, key=estimated.get)[:ENDPOINTS]
    lines = [f"endpoint\tcts_ps\tsignoff_ps\tdifference_ps"]
    differences = []
    unmatched = 0
    for endpoint in worst:
        if endpoint not in signoff:
            unmatched += 1
            lines.append(f"{endpoint}\t{estimated[endpoint]:.1f}\t-\t-")
            continue
        difference = estimated[endpoint] - signoff[endpoint]
        differences.append(difference)
        lines.append(f"{endpoint}\t{estimated[endpoint]:.1f}\t{signoff[endpoint]:.1f}\t{difference:+.1f}")
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    if not differences:
        fail(SCRIPT, f"none of the {ENDPOINTS} worst endpoints is in the sign-off timing: not the same design")

    within = sum(abs(difference) <= WITHIN_PS for difference in differences)
    share = within / ENDPOINTS * 100
    ordered = sorted(differences)
    print(f"check_slack: {ENDPOINTS} worst setup endpoints after the clock tree, "
          f"post-CTS {estimated[worst[0]]:+.1f} to {estimated[worst[-1]]:+.1f} ps")
    print(f"check_slack: post-CTS minus sign-off: median {statistics.median(ordered):+.1f} ps, "
          f"10% {ordered[int(0.1 * (len(ordered) - 1))]:+.1f} ps, 90% {ordered[int(0.9 * (len(ordered) - 1))]:+.1f} ps, "
          f"worst {max(ordered, key=abs):+.1f} ps")
    if unmatched:
        print(f"check_slack: {unmatched} of them are not timed by sign-off and count as misses")
    print(f"check_slack: {within} of {ENDPOINTS} ({share:.1f}%) within {WITHIN_PS:g} ps, bar {SHARE_PCT:g}%")
    if share < SHARE_PCT:
        print(f"check_slack: FAIL {share:.1f}% within {WITHIN_PS:g} ps is under {SHARE_PCT:g}%")
        raise SystemExit(1)
    print(f"check_slack: PASS")


if __name__ == "__main__":
    main()
