#!/usr/bin/env python3
# ============================================================================
# wirecap_check.py
# Estimated against extracted wire capacitance, per layer
# ============================================================================

import argparse
import os
import statistics

from net_tables import SIGNAL_LAYERS, InputError, fail, read_net_table

SCRIPT = "check_wirecap"

# ---------------------------------------------------------------- bars
# Each can be tightened from the environment, which the failure test uses.
MIN_NET_LENGTH_UM = float(os.environ.get("WIRECAP_MIN_LENGTH_UM", 20))
MEDIAN_PCT        = float(os.environ.get("WIRECAP_MEDIAN_PCT", 5))
BAND_PCT          = float(os.environ.get("WIRECAP_BAND_PCT", 15))
SHARE_PCT         = float(os.environ.get("WIRECAP_SHARE_PCT", 90))
LAYER_MAJORITY    = 0.5
CHECKED_LAYERS    = ["M2", "M3", "M4", "M5", "M6", "M7"]


def main():
    parser = argparse.ArgumentParser(description="Compare estimated and extracted wire capacitance per layer.")
    parser.add_argument("--wires", required=True, help="routed and estimated wire per net")
    parser.add_argument("--extracted", required=True, help="extracted capacitance per net")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        wires = read_net_table(arguments.wires, [*[f"length_{layer}" for layer in SIGNAL_LAYERS], "estimated_ff"])
        extracted = read_net_table(arguments.extracted, ["use", "ground_ff", "coupling_ff"])
    except InputError as error:
        fail(SCRIPT, error)
    if set(wires) != set(extracted):
        fail(SCRIPT, f"the tables disagree on {len(set(wires) ^ set(extracted))} nets: not from one checkpoint")

    # ---------------------------------------------------------------- nets by layer
    # A net counts for the layer that carries most of its routed length.
    errors = {layer: [] for layer in CHECKED_LAYERS}
    for name, row in wires.items():
        if extracted[name]["use"] != "signal":
            continue
        per_layer = {layer: row[f"length_{layer}"] for layer in SIGNAL_LAYERS}
        total = sum(per_layer.values())
        if total < MIN_NET_LENGTH_UM:
            continue
        layer = max(per_layer, key=per_layer.get)
        if layer not in errors or per_layer[layer] < LAYER_MAJORITY * total:
            continue
        wire = extracted[name]["ground_ff"] + extracted[name]["coupling_ff"]
        if wire <= 0:
            fail(SCRIPT, f"net {name} has {total:.1f} um of wire and no extracted capacitance")
        errors[layer].append(row["estimated_ff"] / wire - 1)

    # ---------------------------------------------------------------- table
    lines = [f"Signal nets of {MIN_NET_LENGTH_UM:g} um or more, by the layer with most of their length.",
             f"Bars: median error within {MEDIAN_PCT:g}%, {SHARE_PCT:g}% of nets within {BAND_PCT:g}%.",
             "",
             f"{'layer':<6} {'nets':>6} {'median':>8} {'within':>8} {'p10':>8} {'p90':>8}  verdict"]
    misses = []
    for layer in CHECKED_LAYERS:
        values = sorted(errors[layer])
        if not values:
            lines.append(f"{layer:<6} {0:>6} {'-':>8} {'-':>8} {'-':>8} {'-':>8}  FAIL")
            misses.append(f"{layer}: no net runs mostly on it")
            continue
        median = statistics.median(values) * 100
        within = sum(abs(value) * 100 <= BAND_PCT for value in values) / len(values) * 100
        low = values[int(0.1 * (len(values) - 1))] * 100
        high = values[int(0.9 * (len(values) - 1))] * 100
        passed = abs(median) <= MEDIAN_PCT and within >= SHARE_PCT
        lines.append(f"{layer:<6} {len(values):>6} {median:>+7.1f}% {within:>7.1f}% {low:>+7.1f}% {high:>+7.1f}%  "
                     f"{'PASS' if passed else 'FAIL'}")
        if not passed:
            misses.append(f"{layer}: median {median:+.1f}%, {within:.1f}% of {len(values)} nets within {BAND_PCT:g}%")

    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print()
    for miss in misses:
        print(f"check_wirecap: FAIL {miss}")
    if misses:
        print(f"check_wirecap: FAIL on {len(misses)} of {len(CHECKED_LAYERS)} layers")
        raise SystemExit(1)
    print(f"check_wirecap: PASS on all {len(CHECKED_LAYERS)} layers")


if __name__ == "__main__":
    main()
