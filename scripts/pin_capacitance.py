#!/usr/bin/env python3
"""Input pin capacitance of the block's timing models, by bus or against the driver's error."""

import argparse
import re
import sys


def pin_capacitances(path):
    pins = {}
    pin = None
    direction = {}
    with open(path) as library:
        for line in library:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', line)
            if match:
                pin = match.group(1).replace("\\", "")
                continue
            if re.match(r"\s*bus\s*\(", line):
                pin = None
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and pin and pin not in direction:
                direction[pin] = match.group(1)
                continue
            match = re.match(r"\s*capacitance\s*:\s*([-0-9.eE+]+)", line)
            if match and pin and pin not in pins:
                pins[pin] = float(match.group(1))
    inputs = {name: value for name, value in pins.items() if direction.get(name) == "input"}
    if not inputs:
        sys.exit(f"pin_capacitance: {path} has no input pin with a capacitance")
    return inputs


def buses(pins):
    table = {}
    for name, value in pins.items():
        bus = re.sub(r"\[\d+\]$", "", name)
        table.setdefault(bus, []).append(value)
    return table


def optimism_by_pin(path, mode, corners):
    """Largest optimism of any arc of each port, with the driver, by corner."""
    worst = {}
    with open(path) as report:
        header = report.readline().rstrip("\n").split("\t")
        if header[:8] != ["mode", "corner", "comparison", "port", "arc", "reference_ps", "model_ps", "optimism_ps"]:
            sys.exit(f"pin_capacitance: {path} is not a report of check_view_timing.py")
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != mode or fields[2] != "driver" or fields[1] not in corners or not fields[7]:
                continue
            key = (fields[3], fields[1])
            value = float(fields[7])
            if key not in worst or value > worst[key][0]:
                worst[key] = (value, fields[4])
    if not worst:
        sys.exit(f"pin_capacitance: {path} has no arc with the driver in mode {mode}")
    return worst


def compare(args):
    before = buses(pin_capacitances(args.before))
    after = buses(pin_capacitances(args.after))
    if set(before) != set(after):
        sys.exit(f"pin_capacitance: the models differ in buses: {sorted(set(before) ^ set(after))}")
    print("bus\tpins\tbefore_min_ff\tbefore_max_ff\tafter_min_ff\tafter_max_ff")
    for bus in sorted(before):
        print(f"{bus}\t{len(before[bus])}\t{min(before[bus]):.2f}\t{max(before[bus]):.2f}"
              f"\t{min(after[bus]):.2f}\t{max(after[bus]):.2f}")


def bins(args):
    pins = pin_capacitances(args.model)
    corners = args.corners.split(",")
    worst = optimism_by_pin(args.report, args.mode, corners)
    skipped = [prefix.rstrip("*") for prefix in args.skip]
    edges = [float(edge) for edge in args.edges.split(",")]
    print("\t".join(["pin_ff_from", "pin_ff_to", "inputs"] + [f"worst_{corner}_ps" for corner in corners]
                    + [f"over_{args.bar:g}_ps_{corners[0]}"]))
    for low, high in zip(edges, edges[1:]):
        names = [name for name, value in pins.items() if low <= value < high
                 and not any(name.startswith(prefix) for prefix in skipped) and (name, corners[0]) in worst]
        if not names:
            continue
        cells = [f"{low:g}", f"{high:g}", str(len(names))]
        for corner in corners:
            cells.append(f"{max(worst[(name, corner)][0] for name in names):.2f}")
        cells.append(str(sum(worst[(name, corners[0])][0] > args.bar for name in names)))
        print("\t".join(cells))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare", help="input pin capacitance of each bus in two models")
    command.add_argument("before", help="Liberty model of the start layout")
    command.add_argument("after", help="Liberty model of the changed layout")
    command.set_defaults(run=compare)
    command = commands.add_parser("bins", help="worst optimism with the driver by input pin capacitance")
    command.add_argument("model", help="Liberty model whose pin capacitances the report's arcs belong to")
    command.add_argument("report", help="TSV report of scripts/check_view_timing.py")
    command.add_argument("--mode", default="func")
    command.add_argument("--corners", default="SS,TT,FF")
    command.add_argument("--edges", default="0,1,2,3,4,5,6,8,10,15,30")
    command.add_argument("--bar", type=float, default=1.0)
    command.add_argument("--skip", nargs="*", default=[], help="port name prefixes left out")
    command.set_defaults(run=bins)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
