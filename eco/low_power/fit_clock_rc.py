#!/usr/bin/env python3
"""Scale factors that price clock nets apart in the global-route estimate of release 1.3.

The fitted RC table (flow/rc/fitted_rc.tcl) gives one resistance and one
capacitance per layer, fitted over all routed nets, of which clock nets are
about one in a hundred. This script prices the clock nets of a routed block
with that table, from the lengths and via counts that the estimate itself
counts (flow/rc/estimate_lengths.tcl), and compares them with OpenRCX
extraction of the same block (flow/rc/extract.tcl). The ratio of the clock
nets' extracted total to their estimated total, for resistance and for
capacitance, is written as a Tcl file that eco/low_power/clock_rc.tcl reads.
Signal nets are compared the same way for the report only.
"""

import argparse
import csv
import hashlib
import os
import re
import sys

import numpy as np

# Fewer clock nets than this, or a scale outside these bounds, means that the
# tables do not describe the same block
MIN_CLOCK_NETS = 100
SCALE_BOUNDS = (0.5, 2.0)


def read_table(path):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        rows = {row["net"]: row for row in reader}
    if not rows:
        sys.exit(f"fit_clock_rc: {path} holds no nets")
    return rows, reader.fieldnames


def read_rc_table(path):
    layers = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["set_layer_rc"]:
                options = dict(zip(words[1::2], words[2::2]))
                name = options.get("-layer", options.get("-via"))
                layers[name] = (float(options.get("-resistance", "nan")),
                                float(options.get("-capacitance", "nan")))
    if not layers:
        sys.exit(f"fit_clock_rc: {path} holds no set_layer_rc line")
    return layers


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="net table of the routed block, from flow/rc/extract.tcl")
    parser.add_argument("estimate", help="net table of the global-route estimate, from flow/rc/estimate_lengths.tcl")
    parser.add_argument("--table", required=True, help="the fitted RC table that the estimate uses")
    parser.add_argument("--source", required=True, help="routed DEF that was extracted")
    parser.add_argument("--out", required=True, help="Tcl file of the two clock scale factors to write")
    parser.add_argument("--report", required=True, help="report to write")
    args = parser.parse_args()

    routed, routed_columns = read_table(args.routed)
    estimate, estimate_columns = read_table(args.estimate)
    layers = read_rc_table(args.table)
    metals = [name for name in routed_columns if re.fullmatch(r"M\d+", name)]
    vias = [name for name in routed_columns if re.fullmatch(r"V[1-9]\d*", name)]
    for name in metals:
        for column in (f"{name}_c_um", f"{name}_r_um"):
            if column not in estimate_columns:
                sys.exit(f"fit_clock_rc: {args.estimate} has no column {column}")
    for name in vias:
        if name not in estimate_columns:
            sys.exit(f"fit_clock_rc: {args.estimate} has no column {name}")

    # A layer or via that the table leaves out must carry no estimated wire.
    # Less than a micron or a via in all is the estimate's rounding, as in
    # flow/rc/fit_rc.py.
    for name in metals + vias:
        if name in layers:
            continue
        columns = [f"{name}_c_um", f"{name}_r_um"] if name in metals else [name]
        used = sum(float(row[column]) for row in estimate.values() for column in columns)
        if used >= 1.0:
            sys.exit(f"fit_clock_rc: {args.table} has no value for {name}, which the estimate uses ({used:.1f})")
    metals = [name for name in metals if name in layers]
    vias = [name for name in vias if name in layers]

    names = [name for name in routed if name in estimate]
    rows = []
    for name in names:
        extracted_r = float(routed[name]["resistance_ohm"])
        extracted_c = float(routed[name]["capacitance_ff"])
        row = estimate[name]
        estimated_c = sum(layers[m][1] * float(row[f"{m}_c_um"]) for m in metals)
        estimated_r = 1e3 * (sum(layers[m][0] * float(row[f"{m}_r_um"]) for m in metals)
                             + sum(layers[v][0] * float(row[v]) for v in vias))
        wire = sum(float(row[f"{m}_c_um"]) for m in metals)
        if extracted_r <= 0 or extracted_c <= 0 or estimated_r <= 0 or estimated_c <= 0:
            continue
        rows.append((routed[name]["use"], wire, extracted_r, extracted_c, estimated_r, estimated_c))

    def figures(use):
        selected = [row for row in rows if row[0] == use]
        wire = np.array([row[1] for row in selected])
        er, ec, pr, pc = (np.array([row[k] for row in selected]) for k in (2, 3, 4, 5))
        long_nets = wire >= 10.0
        return {
            "count": len(selected),
            "wire": wire.sum(),
            "r_scale": er.sum() / pr.sum(),
            "c_scale": ec.sum() / pc.sum(),
            "r_median": 100 * np.median((pr[long_nets] - er[long_nets]) / er[long_nets]),
            "c_median": 100 * np.median((pc[long_nets] - ec[long_nets]) / ec[long_nets]),
            "long": int(long_nets.sum()),
        }

    clock = figures("clock")
    signal = figures("signal")
    if clock["count"] < MIN_CLOCK_NETS:
        sys.exit(f"fit_clock_rc: only {clock['count']} clock nets, {MIN_CLOCK_NETS} needed")
    for key in ("r_scale", "c_scale"):
        if not SCALE_BOUNDS[0] <= clock[key] <= SCALE_BOUNDS[1]:
            sys.exit(f"fit_clock_rc: clock {key} {clock[key]:.3f} outside {SCALE_BOUNDS}")

    source = f"{os.path.basename(args.source)} (sha256 {file_digest(args.source)})"
    table = f"{os.path.basename(args.table)} (sha256 {file_digest(args.table)})"
    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/low_power/fit_clock_rc.py (make lp-rc-clock-fit) from OpenRCX extraction of\n"
                  f"# {source} and the table {table}; do not edit\n")
        out.write("# Extracted over estimated totals of the clock nets, for resistance and capacitance\n")
        out.write(f"set ::lp_clock_rc_scale [dict create resistance {clock['r_scale']:.4f} "
                  f"capacitance {clock['c_scale']:.4f}]\n")

    with open(args.report, "w") as report:
        report.write(f"source {source}\ntable {table}\n\n")
        report.write(f"{'nets':7} {'count':>6} {'wire_um':>10} {'R ext/est':>10} {'C ext/est':>10} "
                     f"{'R median err':>13} {'C median err':>13}  (errors: estimate against extraction, "
                     f"nets of 10 um and more)\n")
        for use, data in (("clock", clock), ("signal", signal)):
            report.write(f"{use:7} {data['count']:6d} {data['wire']:10.1f} {data['r_scale']:10.4f} "
                         f"{data['c_scale']:10.4f} {data['r_median']:+12.1f}% {data['c_median']:+12.1f}%\n")
    with open(args.report) as report:
        sys.stdout.write(report.read())


if __name__ == "__main__":
    main()
