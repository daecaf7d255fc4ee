#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to OpenRCX extraction of the routed block."""

import argparse
import csv
import hashlib
import os
import re
import sys

import numpy as np

# A layer or via with less than this keeps the platform's value
MIN_LENGTH_SHARE = 0.002
MIN_NETS = 200

# A fit that explains less than this of the per-net spread means that the two
# net tables and the extraction do not describe the same wires
MIN_R_SQUARED = 0.9

# A weighted fit divides each net's error by its extracted value or the
# square root of it, with these floors, so that nets with almost no wire do
# not decide the fit
RELATIVE_FLOOR_OHM = 20.0
RELATIVE_FLOOR_FF = 0.2
WEIGHT_TEXT = {"root": "the square root of its extracted value", "relative": "its extracted value"}


def read_table(path):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        rows = {row["net"]: row for row in reader}
    if not rows:
        sys.exit(f"fit_rc: {path} holds no nets")
    return rows, reader.fieldnames


def read_platform(path):
    layers = {}
    wires = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["set_layer_rc"]:
                options = dict(zip(words[1::2], words[2::2]))
                name = options.get("-layer", options.get("-via"))
                layers[name] = (float(options.get("-resistance", "nan")),
                                float(options.get("-capacitance", "nan")))
            elif words[:1] == ["set_wire_rc"]:
                options = dict(zip(words[2::2], words[3::2]))
                wires[words[1].lstrip("-")] = (float(options["-resistance"]), float(options["-capacitance"]))
    return layers, wires


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def least_squares(matrix, target, what, weight=None):
    # With a weight per net, each net's error counts times its weight; the
    # R2 is of the unweighted error all the same
    if weight is None:
        weight = np.ones(len(target))
    coefficients, _, rank, _ = np.linalg.lstsq(matrix * weight[:, None], target * weight, rcond=None)
    if rank < matrix.shape[1]:
        sys.exit(f"fit_rc: the net tables do not determine every {what} coefficient")
    predicted = matrix @ coefficients
    residual = target - predicted
    spread = target - target.mean()
    r_squared = 1.0 - (residual @ residual) / (spread @ spread)
    if r_squared < MIN_R_SQUARED:
        sys.exit(f"fit_rc: {what} fit R2 {r_squared:.3f} is below {MIN_R_SQUARED}")
    return coefficients, predicted, r_squared


def through_origin(length, target):
    return float(length @ target / (length @ length))


def error_percentiles(predicted, target, mask):
    error = np.abs(predicted[mask] - target[mask]) / target[mask]
    return 100 * np.percentile(error, 50), 100 * np.percentile(error, 95)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="net table of the routed block, from extract.tcl")
    parser.add_argument("estimate", help="net table of the global-route estimate, from estimate_lengths.tcl")
    parser.add_argument("--platform-rc", required=True, help="the platform's set_layer_rc file")
    parser.add_argument("--source", required=True, help="routed DEF that was extracted")
    parser.add_argument("--table", required=True, help="fitted set_layer_rc file to write")
    parser.add_argument("--report", required=True, help="fit report to write")
    parser.add_argument("--command", default="make rc-fit", help="make target named in the table's first line")
    parser.add_argument("--error", choices=("absolute", "root", "relative"), default="absolute",
                        help="least squares of each net's error in ohm and fF (absolute), of its error over "
                             "the square root of its extracted value (root), or over the value itself "
                             "(relative); the latter two give the many short nets of a logic path some of "
                             "the weight that the few long nets take in an absolute fit")
    args = parser.parse_args()

    routed, routed_columns = read_table(args.routed)
    estimate, estimate_columns = read_table(args.estimate)
    platform_layers, platform_wires = read_platform(args.platform_rc)
    metals = [name for name in routed_columns if re.fullmatch(r"M\d+", name)]
    vias = [name for name in routed_columns if re.fullmatch(r"V[1-9]\d*", name)]
    for name in metals:
        for column in (f"{name}_c_um", f"{name}_r_um"):
            if column not in estimate_columns:
                sys.exit(f"fit_rc: {args.estimate} has no column {column}")
    for name in vias:
        if name not in estimate_columns:
            sys.exit(f"fit_rc: {args.estimate} has no column {name}")

    # Every routed net that the estimate also prices. Clock nets are in, since
    # the estimate prices them with the same layer values.
    names = [name for name in routed if name in estimate]
    missing = len(routed) - len(names)

    def column(table, keys):
        return np.array([[float(table[name][key]) for key in keys] for name in names])

    resistance = column(routed, ["resistance_ohm"])[:, 0]
    capacitance = column(routed, ["capacitance_ff"])[:, 0]
    c_lengths = column(estimate, [f"{name}_c_um" for name in metals])
    r_lengths = column(estimate, [f"{name}_r_um" for name in metals])
    via_counts = column(estimate, vias)
    routed_lengths = column(routed, metals)
    clock = np.array([routed[name]["use"] == "clock" for name in names])

    # Nets with wire but nothing extracted would pull every coefficient down
    usable = (c_lengths.sum(axis=1) > 0) & (resistance > 0) & (capacitance > 0)
    dropped = int((~usable).sum())
    resistance, capacitance = resistance[usable], capacitance[usable]
    c_lengths, r_lengths, via_counts = c_lengths[usable], r_lengths[usable], via_counts[usable]
    routed_lengths, clock = routed_lengths[usable], clock[usable]

    # Layers and vias with enough wire to be fitted
    total = c_lengths.sum()
    fitted_metals = [index for index in range(len(metals))
                     if c_lengths[:, index].sum() >= MIN_LENGTH_SHARE * total
                     and (c_lengths[:, index] > 0).sum() >= MIN_NETS]
    fixed_metals = [index for index in range(len(metals)) if index not in fitted_metals]

    # Vias keep the platform's values. The extraction takes its via resistance
    # from them, and the estimate's via counts follow its lengths too closely
    # to be fitted apart.
    fitted_vias = []
    fixed_vias = list(range(len(vias)))

    def platform_value(name, which):
        value = platform_layers.get(name, (float("nan"), float("nan")))[which]
        if np.isnan(value):
            sys.exit(f"fit_rc: {name} has too little wire to fit and the platform gives no value")
        return value

    # Wire on a layer too thin to fit is still charged, at the platform's
    # value. Less than a micron or a via in all is the estimate's rounding.
    fixed_resistance = np.zeros(len(resistance))
    fixed_capacitance = np.zeros(len(capacitance))
    for index in fixed_metals:
        if c_lengths[:, index].sum() >= 1.0:
            fixed_resistance += 1e3 * platform_value(metals[index], 0) * r_lengths[:, index]
            fixed_capacitance += platform_value(metals[index], 1) * c_lengths[:, index]
    for index in fixed_vias:
        if via_counts[:, index].sum() >= 1.0:
            fixed_resistance += 1e3 * platform_value(vias[index], 0) * via_counts[:, index]

    # Resistance in ohm per um and per via, capacitance in fF per um, against
    # the lengths and via counts that the estimate itself counts
    matrix = np.hstack([r_lengths[:, fitted_metals], via_counts[:, fitted_vias]])
    power = {"absolute": 0.0, "root": 0.5, "relative": 1.0}[args.error]
    weighted = power > 0
    r_weight = np.maximum(resistance, RELATIVE_FLOOR_OHM) ** -power if weighted else None
    c_weight = np.maximum(capacitance, RELATIVE_FLOOR_FF) ** -power if weighted else None
    r_coefficients, r_predicted, r_squared = least_squares(
        matrix, resistance - fixed_resistance, "resistance", r_weight)
    r_predicted += fixed_resistance
    c_coefficients, c_predicted, c_squared = least_squares(
        c_lengths[:, fitted_metals], capacitance - fixed_capacitance, "capacitance", c_weight)
    c_predicted += fixed_capacitance

    negative = [metals[index] for index, value in zip(fitted_metals, r_coefficients) if value <= 0]
    negative += [vias[index] for index, value in zip(fitted_vias, r_coefficients[len(fitted_metals):]) if value <= 0]
    negative += [metals[index] for index, value in zip(fitted_metals, c_coefficients) if value <= 0]
    if negative:
        sys.exit(f"fit_rc: fitted value not above zero on {', '.join(negative)}")

    layer_values = {}
    for position, index in enumerate(fitted_metals):
        layer_values[metals[index]] = (1e-3 * r_coefficients[position], c_coefficients[position], True)
    for index in fixed_metals:
        if metals[index] in platform_layers:
            layer_values[metals[index]] = (platform_value(metals[index], 0), platform_value(metals[index], 1), False)
    via_values = {}
    for position, index in enumerate(fitted_vias):
        via_values[vias[index]] = (1e-3 * r_coefficients[len(fitted_metals) + position], True)
    for index in fixed_vias:
        if vias[index] in platform_layers:
            via_values[vias[index]] = (platform_layers[vias[index]][0], False)

    # The same fit against the detailed routes' own lengths, for the report
    signal = ~clock
    physical = {}
    for index in range(len(metals)):
        if routed_lengths[signal, index].sum() >= MIN_LENGTH_SHARE * routed_lengths[signal].sum():
            physical[metals[index]] = index
    physical_c, _, physical_r2 = least_squares(
        routed_lengths[signal][:, list(physical.values())], capacitance[signal], "routed capacitance")

    # Placement estimate: the placer's Steiner length against extraction, so
    # the values carry the routing detour
    wire_values = {}
    for use in ("signal", "clock"):
        selected = [name for name in names if routed[name]["use"] == use
                    and float(routed[name]["steiner_um"]) > 0 and float(routed[name]["capacitance_ff"]) > 0]
        if len(selected) < 10:
            wire_values[use] = platform_wires[use] + (False,)
            continue
        length = np.array([float(routed[name]["steiner_um"]) for name in selected])
        wire_values[use] = (
            1e-3 * through_origin(length, np.array([float(routed[name]["resistance_ohm"]) for name in selected])),
            through_origin(length, np.array([float(routed[name]["capacitance_ff"]) for name in selected])),
            True)

    long_nets = c_lengths.sum(axis=1) >= 10.0
    r_median, r_95 = error_percentiles(r_predicted, resistance, long_nets)
    c_median, c_95 = error_percentiles(c_predicted, capacitance, long_nets)
    source = f"{os.path.basename(args.source)} (sha256 {file_digest(args.source)})"

    with open(args.table, "w") as table:
        table.write(f"# Generated by flow/rc/fit_rc.py ({args.command}) from OpenRCX extraction of {source}; "
                    f"do not edit\n")
        if weighted:
            table.write(f"# Layer values by least squares of each net's error over {WEIGHT_TEXT[args.error]}\n")
        table.write("# kohm/um and fF/um for wires, kohm for one via\n")
        kept = [name for name in metals if name in layer_values and not layer_values[name][2]]
        if kept:
            verbs = "carries no routed wire here and keeps" if len(kept) == 1 else "carry no routed wire here and keep"
            table.write(f"# {', '.join(kept)} {verbs} the platform's values\n")
        table.write("# The vias keep the platform's values, which the extraction itself uses\n")
        for name in metals:
            if name in layer_values:
                res, cap, _ = layer_values[name]
                table.write(f"set_layer_rc -layer {name} -resistance {res:.5E} -capacitance {cap:.5E}\n")
        for name in vias:
            if name in via_values:
                table.write(f"set_layer_rc -via {name} -resistance {via_values[name][0]:.5E}\n")
        for use in ("signal", "clock"):
            res, cap, _ = wire_values[use]
            table.write(f"set_wire_rc -{use} -resistance {res:.5E} -capacitance {cap:.5E}\n")

    with open(args.report, "w") as report:
        report.write(f"source {source}\n")
        report.write(f"least squares of each net's {args.error} error\n")
        report.write(f"nets fitted {len(resistance)} ({int(clock.sum())} clock), left out {dropped} with no "
                     f"extracted R or C or no estimated wire, {missing} not in the estimate\n")
        report.write(f"resistance fit R2 {r_squared:.4f}, per-net error median {r_median:.1f}% "
                     f"95th percentile {r_95:.1f}% (nets of 10 um and more)\n")
        report.write(f"capacitance fit R2 {c_squared:.4f}, per-net error median {c_median:.1f}% "
                     f"95th percentile {c_95:.1f}% (nets of 10 um and more)\n\n")
        report.write(f"{'layer':6} {'estimate_um':>12} {'routed_um':>10} {'ohm/um':>8} {'platform':>9} "
                     f"{'fF/um':>7} {'routed':>7} {'platform':>9}  source\n")
        for index, name in enumerate(metals):
            if name not in layer_values:
                continue
            res, cap, fitted = layer_values[name]
            base = platform_layers.get(name, (float("nan"), float("nan")))
            on_routes = (f"{physical_c[list(physical).index(name)]:7.4f}" if name in physical else f"{'-':>7}")
            report.write(f"{name:6} {c_lengths[:, index].sum():12.1f} {routed_lengths[:, index].sum():10.1f} "
                         f"{1e3 * res:8.2f} {1e3 * base[0]:9.2f} {cap:7.4f} {on_routes} {base[1]:9.4f}  "
                         f"{'fitted' if fitted else 'platform'}\n")
        report.write(f"\nrouted column: capacitance fitted to the detailed routes' lengths instead, signal "
                     f"nets, R2 {physical_r2:.4f}\n")
        report.write(f"\n{'via':6} {'estimate':>12} {'ohm':>8} {'platform':>9}  source\n")
        for index, name in enumerate(vias):
            if name not in via_values:
                continue
            res, fitted = via_values[name]
            base = platform_layers.get(name, (float("nan"),))[0]
            report.write(f"{name:6} {int(via_counts[:, index].sum()):12d} {1e3 * res:8.2f} {1e3 * base:9.2f}  "
                         f"{'fitted' if fitted else 'platform'}\n")
        report.write(f"\n{'wire':6} {'ohm/um':>8} {'platform':>9} {'fF/um':>7} {'platform':>9}  source\n")
        for use in ("signal", "clock"):
            res, cap, fitted = wire_values[use]
            base = platform_wires[use]
            report.write(f"{use:6} {1e3 * res:8.2f} {1e3 * base[0]:9.2f} {cap:7.4f} {base[1]:9.4f}  "
                         f"{'fitted to Steiner length' if fitted else 'platform'}\n")

    with open(args.report) as report:
        sys.stdout.write(report.read())


if __name__ == "__main__":
    main()
