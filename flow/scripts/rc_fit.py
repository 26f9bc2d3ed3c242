#!/usr/bin/env python3
# ============================================================================
# rc_fit.py
# Fits the layer RC table to extraction of the routed block
# ============================================================================

import argparse
import hashlib
import sys
from pathlib import Path

import numpy as np

from net_tables import SIGNAL_CUTS, SIGNAL_LAYERS, InputError, fail, read_net_table, read_rc_table

SCRIPT = "rc_fit"

# ---------------------------------------------------------------- fit settings
MIN_NET_LENGTH_UM = 10.0
MIN_LAYER_NETS = 20
MIN_CUT_VIAS = 200
LAYER_MAJORITY = 0.5


def log_l1_fit(matrix, target, iterations=80):
    """Nonnegative coefficients that minimise the sum of |log(fit / target)|.

    The checks judge the median error and the share of nets within a band,
    so each net counts once, whatever its size. Least squares would let a
    few nets with little extracted capacitance pull the table. The log form
    puts the median ratio at one, which a plain relative L1 fit does not.
    Each step is a reweighted least-squares step of Gauss-Newton. A column
    that turns negative is dropped and the fit repeated.
    """
    scaled = matrix / target[:, None]
    active = list(range(matrix.shape[1]))
    while True:
        solution, *_ = np.linalg.lstsq(scaled[:, active], np.ones(len(target)), rcond=None)
        solution = np.maximum(solution, 1e-9)
        for _ in range(iterations):
            ratio = np.maximum(scaled[:, active] @ solution, 1e-9)
            residual = np.log(ratio)
            root = np.sqrt(1.0 / np.maximum(np.abs(residual), 1e-3))
            step, *_ = np.linalg.lstsq(scaled[:, active] / ratio[:, None] * root[:, None], -residual * root, rcond=None)
            solution = solution + step
        if (solution >= 0).all() or len(active) == 1:
            break
        active.pop(int(np.argmin(solution)))
    coefficients = np.zeros(matrix.shape[1])
    coefficients[active] = np.maximum(solution, 0)
    return coefficients


def checkpoint_tag(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description="Fit layer RC values to extraction of the routed block.")
    parser.add_argument("--wires", required=True, help="routed and estimated wire per net")
    parser.add_argument("--extracted", required=True, help="extracted resistance and capacitance per net")
    parser.add_argument("--platform", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--checkpoint", required=True, help="the routed DEF that was extracted")
    parser.add_argument("--out", default="flow/rc_fitted.tcl", help="RC table to write (default %(default)s)")
    arguments = parser.parse_args()

    try:
        wires = read_net_table(arguments.wires, ["use", *[f"length_{layer}" for layer in SIGNAL_LAYERS],
                                                 *[f"vias_{cut}" for cut in SIGNAL_CUTS],
                                                 *[f"estimate_length_{layer}" for layer in SIGNAL_LAYERS],
                                                 *[f"estimate_lone_{layer}" for layer in SIGNAL_LAYERS],
                                                 *[f"estimate_crowded_{layer}" for layer in SIGNAL_LAYERS]])
        extracted = read_net_table(arguments.extracted, ["use", "resistance_ohm", "ground_ff", "coupling_ff"])
        platform = read_rc_table(arguments.platform)
        if not Path(arguments.checkpoint).is_file():
            raise InputError(f"missing checkpoint {arguments.checkpoint}")
    except InputError as error:
        fail(SCRIPT, error)

    # ---------------------------------------------------------------- matched nets
    # Both tables come from one checkpoint, so a net in one alone means that
    # they do not.
    differing = sorted(set(wires) ^ set(extracted))
    if differing:
        fail(SCRIPT, f"the tables disagree on {len(differing)} nets (first {differing[0]}): not from one checkpoint")
    names = sorted(wires)
    use = np.array([wires[name]["use"] for name in names])
    length = np.array([[wires[name][f"length_{layer}"] for layer in SIGNAL_LAYERS] for name in names])
    estimate_length = np.array([[wires[name][f"estimate_length_{layer}"] for layer in SIGNAL_LAYERS] for name in names])
    estimate_lone = np.array([[wires[name][f"estimate_lone_{layer}"] for layer in SIGNAL_LAYERS] for name in names])
    estimate_crowded = np.array([[wires[name][f"estimate_crowded_{layer}"] for layer in SIGNAL_LAYERS] for name in names])
    vias = np.array([[wires[name][f"vias_{cut}"] for cut in SIGNAL_CUTS] for name in names])
    resistance = np.array([extracted[name]["resistance_ohm"] for name in names])
    capacitance = np.array([extracted[name]["ground_ff"] + extracted[name]["coupling_ff"] for name in names])
    total = length.sum(axis=1)

    signal = (use == "signal") & (total >= MIN_NET_LENGTH_UM) & (capacitance > 0) & (resistance > 0)
    clock = (use == "clock") & (total >= MIN_NET_LENGTH_UM) & (capacitance > 0) & (resistance > 0)
    if signal.sum() < 100:
        fail(SCRIPT, f"only {signal.sum()} signal nets of {MIN_NET_LENGTH_UM:g} um or more to fit")
    if clock.sum() < 5:
        fail(SCRIPT, f"only {clock.sum()} clock nets of {MIN_NET_LENGTH_UM:g} um or more to fit")

    # ---------------------------------------------------------------- layer values
    # A layer is fitted only where enough nets run mostly on it. Others, and
    # cuts that few vias use, keep the platform's value and are marked so.
    majority = length.argmax(axis=1)
    share = length.max(axis=1) / np.maximum(total, 1e-9)
    layer_nets = [int((signal & (majority == index) & (share >= LAYER_MAJORITY)).sum())
                  for index in range(len(SIGNAL_LAYERS))]
    if not estimate_length[signal].any():
        fail(SCRIPT, "the estimate puts no length on any layer")
    fitted_layers = [index for index, count in enumerate(layer_nets) if count >= MIN_LAYER_NETS]
    cut_vias = vias[signal].sum(axis=0)
    fitted_cuts = [index for index, count in enumerate(cut_vias) if count >= MIN_CUT_VIAS]

    layer_r = {layer: platform["layer"][layer][0] for layer in SIGNAL_LAYERS}
    layer_c = {layer: platform["layer"][layer][1] for layer in SIGNAL_LAYERS}
    via_r = dict(platform["via"])

    # Unfitted layers and cuts stay in the model at the platform's value, and
    # their share is taken off the target first.
    #
    # Capacitance is fitted on the lengths that the global-route estimate
    # puts on each layer, which often differ from the router's, so that the
    # flow's estimate meets extraction. Each layer gets two values, for the
    # lone and the crowded share of its length as the estimate splits it, so
    # that the table carries the coupling that a wire meets at this block's
    # density. The table's plain value is their mean over the block, and the
    # two factors scale it. Resistance is fitted on the routed lengths and
    # vias, and so keeps its physical meaning.
    fixed_c = sum(estimate_length[signal][:, index] * layer_c[layer]
                  for index, layer in enumerate(SIGNAL_LAYERS) if index not in fitted_layers)
    c_matrix = np.hstack([estimate_lone[signal][:, fitted_layers], estimate_crowded[signal][:, fitted_layers]])
    c_values = log_l1_fit(c_matrix, capacitance[signal] - fixed_c)
    crowding = {}
    for position, index in enumerate(fitted_layers):
        layer = SIGNAL_LAYERS[index]
        lone, crowded = c_values[position], c_values[len(fitted_layers) + position]
        lone_length = estimate_lone[signal][:, index].sum()
        crowded_length = estimate_crowded[signal][:, index].sum()
        if lone_length + crowded_length <= 0 or lone + crowded <= 0:
            fail(SCRIPT, f"the estimate puts no length on {layer}, which the routing uses")
        layer_c[layer] = (lone * lone_length + crowded * crowded_length) / (lone_length + crowded_length)
        crowding[layer] = (lone / layer_c[layer], crowded / layer_c[layer], crowded_length / (lone_length + crowded_length))

    # Resistance in ohms, converted to kilohms for the table.
    fixed_r = sum(length[signal][:, index] * layer_r[layer] * 1000
                  for index, layer in enumerate(SIGNAL_LAYERS) if index not in fitted_layers)
    fixed_r = fixed_r + sum(vias[signal][:, index] * via_r.get(cut, 0.0) * 1000
                            for index, cut in enumerate(SIGNAL_CUTS) if index not in fitted_cuts)
    r_matrix = np.hstack([length[signal][:, fitted_layers], vias[signal][:, fitted_cuts]])
    r_values = log_l1_fit(r_matrix, resistance[signal] - fixed_r) / 1000
    for index, value in zip(fitted_layers, r_values[:len(fitted_layers)]):
        layer_r[SIGNAL_LAYERS[index]] = value
    for index, value in zip(fitted_cuts, r_values[len(fitted_layers):]):
        via_r[SIGNAL_CUTS[index]] = value

    # ---------------------------------------------------------------- wire values
    # The placement estimate has one value for all signal wires and one for
    # clock wires, with vias folded in. These are fitted by least squares on
    # whole-net resistance and capacitance, in which a net weighs by its
    # length. Per micron, short nets on M2 and M3 carry twice the resistance
    # of the long nets on M5 to M7, and the long nets carry the wire delay.
    # Counting each net once, as the layer fit does, made the post-CTS slack
    # about 40 ps pessimistic.
    wire = {}
    for kind, nets in (("signal", signal), ("clock", clock)):
        weight = (total[nets] ** 2).sum()
        r_value = (resistance[nets] * total[nets]).sum() / weight / 1000
        c_value = (capacitance[nets] * total[nets]).sum() / weight
        wire[kind] = (r_value, c_value)

    # ---------------------------------------------------------------- fit quality
    def spread(c_table, factors):
        lone = np.array([c_table[layer] * factors.get(layer, (1, 1, 0))[0] for layer in SIGNAL_LAYERS])
        crowded = np.array([c_table[layer] * factors.get(layer, (1, 1, 0))[1] for layer in SIGNAL_LAYERS])
        ratio = (estimate_lone[signal] @ lone + estimate_crowded[signal] @ crowded) / capacitance[signal] - 1
        return np.median(ratio) * 100, np.percentile(np.abs(ratio), 90) * 100

    platform_c = {layer: platform["layer"][layer][1] for layer in SIGNAL_LAYERS}
    print(f"rc_fit: {signal.sum()} signal nets and {clock.sum()} clock nets of {MIN_NET_LENGTH_UM:g} um or more "
          f"from {arguments.checkpoint}")
    print()
    print(f"{'layer':<6} {'nets':>6} {'R kohm/um':>11} {'platform':>11} {'change':>7}   "
          f"{'C fF/um':>9} {'platform':>9} {'change':>7}")
    for index, layer in enumerate(SIGNAL_LAYERS):
        r_platform, c_platform = platform["layer"][layer]
        note = "" if index in fitted_layers else "  platform value kept"
        r_change = f"{(layer_r[layer] / r_platform - 1) * 100:+6.1f}%" if r_platform else "    -"
        c_change = f"{(layer_c[layer] / c_platform - 1) * 100:+6.1f}%" if c_platform > 1e-6 else "    -"
        print(f"{layer:<6} {layer_nets[index]:>6} {layer_r[layer]:>11.5f} {r_platform:>11.5f} {r_change:>7}   "
              f"{layer_c[layer]:>9.5f} {c_platform:>9.5f} {c_change:>7}{note}")
    print()
    print(f"{'layer':<6} {'lone':>6} {'crowded':>8} {'crowded share':>14}")
    for layer, (lone, crowded, share) in crowding.items():
        print(f"{layer:<6} {lone:>6.3f} {crowded:>8.3f} {share * 100:>13.1f}%")
    print()
    print(f"{'via':<6} {'vias':>6} {'R kohm':>11} {'platform':>11} {'change':>7}")
    for index, cut in enumerate(SIGNAL_CUTS):
        if cut not in via_r:
            continue
        note = "" if index in fitted_cuts else "  platform value kept"
        print(f"{cut:<6} {int(cut_vias[index]):>6} {via_r[cut]:>11.5f} {platform['via'][cut]:>11.5f} "
              f"{(via_r[cut] / platform['via'][cut] - 1) * 100:+6.1f}%{note}")
    print()
    for kind in ("signal", "clock"):
        print(f"wire {kind:<6} R {wire[kind][0]:.5f} kohm/um (platform {platform['wire'][kind][0]:.5f}), "
              f"C {wire[kind][1]:.5f} fF/um (platform {platform['wire'][kind][1]:.5f})")
    for label, table, factors in (("platform", platform_c, {}), ("fitted", layer_c, crowding)):
        median, p90 = spread(table, factors)
        print(f"rc_fit: {label:<8} global-route estimate: median error {median:+.1f}%, 90% of nets within {p90:.1f}%")

    # ---------------------------------------------------------------- table
    out = Path(arguments.out)
    lines = [
        f"# Generated by flow/scripts/rc_fit.py (make rc-fit); do not edit.",
        f"# Fitted to OpenRCX extraction of {arguments.checkpoint} (sha256 {checkpoint_tag(arguments.checkpoint)}),",
        f"# {signal.sum()} signal nets and {clock.sum()} clock nets of {MIN_NET_LENGTH_UM:g} um or more.",
        "# Units: kilohm and fF per um, as the kit's Liberty.",
    ]
    kept = [SIGNAL_LAYERS[index] for index in range(len(SIGNAL_LAYERS)) if index not in fitted_layers]
    kept += [cut for index, cut in enumerate(SIGNAL_CUTS) if cut in via_r and index not in fitted_cuts]
    kept += [cut for cut in via_r if cut not in SIGNAL_CUTS]
    if kept:
        lines.append(f"# Platform values kept for {' '.join(kept)}, which the routing uses too little.")
    for layer in SIGNAL_LAYERS:
        lines.append(f"set_layer_rc -layer {layer:<3} -resistance {layer_r[layer]:<12.5E} -capacitance {layer_c[layer]:.5E}")
    for cut, value in via_r.items():
        lines.append(f"set_layer_rc -via   {cut:<3} -resistance {value:.5E}")
    for kind in ("signal", "clock"):
        lines.append(f"set_wire_rc -{kind:<6} -resistance {wire[kind][0]:<12.5E} -capacitance {wire[kind][1]:.5E}")
    lines.append("# Lone and crowded factors of each layer's capacitance, for estimates that split it so.")
    lines.append("set layer_crowding {" + " ".join(f"{layer} {lone:.4f} {crowded:.4f}"
                                                for layer, (lone, crowded, _) in crowding.items()) + "}")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    read_rc_table(out)
    print(f"rc_fit: wrote {out}")


if __name__ == "__main__":
    main()
