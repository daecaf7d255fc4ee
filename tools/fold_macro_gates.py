#!/usr/bin/env python3
"""Copy a netlist with the clock gates in front of macros folded into the macros' enables."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}


def instances(body):
    """Yield (start, end, cell, name, pins) for each cell instance of a module body."""
    position = 0
    for piece in body.split(";"):
        end = position + len(piece)
        match = STATEMENT.match(piece)
        if match and match.group(1) not in KEYWORDS:
            pins = dict(CONNECTION.findall(match.group(3)))
            yield position, end, match.group(1), match.group(2), pins
        position = end + 1


def write_instance(cell, name, pins):
    # An escaped name ends at white space, so it keeps a space before the bracket
    lines = ",\n".join(f"    .{pin}({net} )" if net.startswith("\\") else f"    .{pin}({net})"
                       for pin, net in pins.items())
    return f"\n  {cell} {name} (\n{lines}\n  )"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", required=True, help="macro cell, as CELL/CLOCK/ENABLE")
    parser.add_argument("--gate", default="ICG", help="start of the clock gate cells' names")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--record", help="one line for each macro: folded or left, and why")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    macros = {}
    for item in args.macro:
        cell, clock, enable = item.split("/")
        macros[cell] = (clock, enable)

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.compile(r"\bmodule\s+" + re.escape(args.top) + r"\s*\(.*?\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"fold_macro_gates: no module {args.top} in {args.netlist}")
    body_start = match.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    found = list(instances(body))

    # Clock gates by their output net, and every reader of each net
    gates = {}
    readers = {}
    for start, end, cell, name, pins in found:
        if cell.startswith(args.gate) and {"GCLK", "CLK", "ENA", "SE"} <= pins.keys():
            gates[pins["GCLK"]] = (start, name, pins)
        for pin, net in pins.items():
            if pin != "GCLK" or not cell.startswith(args.gate):
                readers.setdefault(net, []).append((name, pin))

    # Each gated macro gets its gate's clock, and its enable is ANDed with the gate's
    edits = []
    record = []
    folded_gates = set()
    folded_macros = set()
    macro_count = 0
    for start, end, cell, name, pins in found:
        if cell not in macros:
            continue
        macro_count += 1
        clock, enable = macros[cell]
        if clock not in pins or enable not in pins:
            sys.exit(f"fold_macro_gates: {name} lacks pin {clock} or {enable}")
        clock_net = pins[clock]
        if clock_net not in gates:
            record.append(f"left\t{name}\t{clock} on {clock_net}, no clock gate")
            continue
        _, gate_name, gate_pins = gates[clock_net]
        index = len(edits)
        open_net, enable_net = f"fold_open_{index}", f"fold_enable_{index}"
        new_pins = dict(pins)
        new_pins[clock] = gate_pins["CLK"]
        new_pins[enable] = enable_net
        cells = (
            f"\n  wire {open_net};\n  wire {enable_net};"
            + write_instance(args.or_cell, f"fold_or_{index}", {"A": gate_pins["ENA"], "B": gate_pins["SE"], "Y": open_net})
            + ";"
            + write_instance(args.and_cell, f"fold_and_{index}", {"A": pins[enable], "B": open_net, "Y": enable_net})
            + ";"
            + write_instance(cell, name, new_pins)
        )
        edits.append((start, end, cells))
        folded_gates.add(clock_net)
        folded_macros.add(name)
        record.append(f"folded\t{name}\t{gate_name}: {enable} & ({gate_pins['ENA']} | {gate_pins['SE']})")

    if not macro_count:
        sys.exit(f"fold_macro_gates: no instance of {', '.join(macros)} in {args.top}")

    # A gate that now drives nothing goes
    for net in folded_gates:
        start, name, pins = gates[net]
        if all(reader in folded_macros for reader, pin in readers.get(net, [])):
            edits.append((start, body.find(";", start) + 1, ""))

    for start, end, replacement in sorted(edits, reverse=True):
        body = body[:start] + replacement + body[end:]
    text = text[:body_start] + body + text[body_end:]

    with open(args.output, "w") as handle:
        handle.write(text)
    if args.record:
        with open(args.record, "w") as handle:
            handle.write("".join(line + "\n" for line in record))


if __name__ == "__main__":
    main()
