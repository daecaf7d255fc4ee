#!/usr/bin/env python3
"""Copy of a stitched netlist with planted scan faults, to see the scan check fail."""

import argparse
import re
import sys


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def chain_flops(report):
    chains = {}
    current = None
    with open(report) as handle:
        for line in handle:
            header = re.match(r"chain (\d+) ", line)
            if header:
                current = int(header.group(1))
                chains[current] = []
            elif line.startswith("  ") and current is not None:
                chains[current].append(plain(line))
    return chains


def instance_span(text, name):
    """Start and end of the statement that instantiates name."""
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else name + " "
    start = text.find(" " + escaped)
    if start < 0:
        sys.exit(f"scan_damage: {name} is not in the netlist")
    return start, text.index(";", start) + 1


def si_net(text, name):
    start, end = instance_span(text, name)
    found = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not found:
        sys.exit(f"scan_damage: {name} has no SI pin")
    return found.group(1).strip()


def set_si(text, name, net):
    start, end = instance_span(text, name)
    statement = re.sub(r"\.SI\([^()]*\)", f".SI({net})", text[start:end])
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--skip", nargs=2, type=int, metavar=("CHAIN", "PLACE"),
                        help="take the flop at PLACE (from 1) out of the shift path")
    parser.add_argument("--swap", nargs=3, type=int, metavar=("CHAIN", "PLACE", "OTHER"),
                        help="exchange the names of two flops of a chain")
    parser.add_argument("--invert", nargs=2, type=int, metavar=("CHAIN", "PLACE"),
                        help="put an inverter into the link ahead of the flop at PLACE")
    parser.add_argument("--tie-se", nargs=2, type=int, metavar=("CHAIN", "PLACE"),
                        help="tie the SE pin of the flop at PLACE high")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    chains = chain_flops(args.report)
    with open(args.netlist) as handle:
        text = handle.read()

    if args.skip:
        chain, place = args.skip
        flops = chains[chain]
        text = set_si(text, flops[place], si_net(text, flops[place - 1]))
        print(f"chain {chain}: {flops[place - 1]} taken out of the shift path")

    if args.swap:
        chain, place, other = args.swap
        first, second = chains[chain][place - 1], chains[chain][other - 1]
        start, end = instance_span(text, first)
        head = text[start:end].replace(first, "\0", 1)
        text = text[:start] + head + text[end:]
        start, end = instance_span(text, second)
        text = text[:start] + text[start:end].replace(second, first, 1) + text[end:]
        text = text.replace("\0", second, 1)
        print(f"chain {chain}: places {place} and {other} exchanged ({first}, {second})")

    if args.invert:
        chain, place = args.invert
        flop = chains[chain][place - 1]
        net = si_net(text, flop)
        text = set_si(text, flop, "scan_damage_inverted")
        end = text.rindex("endmodule")
        text = (text[:end] + " wire scan_damage_inverted;\n"
                f" INVx1_ASAP7_75t_R scan_damage_inverter (.A({net}),\n    .Y(scan_damage_inverted));\n"
                + text[end:])
        print(f"chain {chain}: inverter ahead of {flop}")

    if args.tie_se:
        chain, place = args.tie_se
        flop = chains[chain][place - 1]
        start, end = instance_span(text, flop)
        statement, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b1)", text[start:end])
        if count != 1:
            sys.exit(f"scan_damage: {flop} has no SE pin")
        text = text[:start] + statement + text[end:]
        print(f"chain {chain}: SE of {flop} tied high")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
