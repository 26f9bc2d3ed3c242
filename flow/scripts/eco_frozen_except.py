#!/usr/bin/env python3
# ============================================================================
# eco_frozen_except.py
# Frozen-check exceptions of the ECO from its patch report
# ============================================================================
"""Rewrites the except list of the [frozen] table in a sign-off
configuration, between its two marker lines, from the ECO patch's report
of removed cells and the added flip-flop patterns."""

import argparse
import re
import sys
from pathlib import Path

BEGIN = "# except list: written by flow/scripts/eco_frozen_except.py, do not edit"
END = "# end of except list"
ADDED_FLOPS = ["u_decode.g_head*.leaf_q$_DFF_P_", "u_match.g_slot*.u_slot.leaf$_DFF_P_",
               "u_match.u_scan_ctrl.history_leaf*$_DFF_P_"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, help="removed.rpt of the ECO patch")
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    names = []
    for line in Path(args.removed).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0] != "removed":
            sys.exit(f"eco_frozen_except: unparsed line '{line}'")
        names.append(fields[1])
    if not names:
        sys.exit("eco_frozen_except: no removed cell in the report")

    text = Path(args.config).read_text()
    pattern = re.compile(re.escape(BEGIN) + r"\n.*?" + re.escape(END), re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"eco_frozen_except: {args.config} needs exactly one marked except list")
    items = ADDED_FLOPS + sorted(names)
    body = "except = [\n" + "".join(f'  "{name}",\n' for name in items) + "]"
    text = pattern.sub(lambda _: f"{BEGIN}\n{body}\n{END}", text)
    Path(args.config).write_text(text)
    print(f"eco_frozen_except: {len(names)} removed cells and {len(ADDED_FLOPS)} flop patterns")


if __name__ == "__main__":
    main()
