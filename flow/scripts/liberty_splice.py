#!/usr/bin/env python3
"""Takes the pins bounded without clock latency from a model written with ideal clocks.

A reset pin is bounded by a set_max_delay with -ignore_clock_latency, but the
model writer subtracts the block's clock insertion from its setup arc, so a
chip that applies the same bound would give the pin some 300 ps too much.
The model written with ideal clocks states the arc as the data delay plus the
setup time, which the bound needs.

A port given with --no-arcs is not spliced. It keeps its pin group and loses
every arc, and the script fails if an arc of it is left in the model.
"""
import argparse
import os
import re
import sys

MARKER = "/* Arcs written with ideal clocks, for the bound that ignores clock latency:"
DROPPED = "/* No arcs on"


def latency_free_pins(sdc_path):
    pins = []
    text = open(sdc_path).read().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "set_max_delay" or "-ignore_clock_latency" not in words:
            continue
        found = re.search(r"-from \[get_ports \{?([^}\]]+)\}?\]", line)
        if found:
            pins += found.group(1).split()
    return pins


def pin_groups(lines):
    groups = {}
    index = 0
    while index < len(lines):
        match = re.match(r'\s*pin\("?([^")]+)"?\) \{', lines[index])
        if not match:
            index += 1
            continue
        start = index
        depth = 0
        while True:
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
        groups[match.group(1)] = (start, index)
    return groups


def timing_groups(lines, start, end):
    """Line spans of the timing() groups between start and end."""
    spans = []
    index = start
    while index < end:
        if not re.match(r"\s*timing\(\) \{", lines[index]):
            index += 1
            continue
        first = index
        depth = 0
        while True:
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
        spans.append((first, index))
    return spans


def arcs_left(lines, pins):
    """Arcs of the given pins still in a model: their own timing groups and those related to them."""
    groups = pin_groups(lines)
    left = []
    for pin in pins:
        start, end = groups[pin]
        if timing_groups(lines, start, end):
            left.append(f"{pin} has timing groups")
    for number, line in enumerate(lines, 1):
        found = re.match(r'\s*related_pin : "([^"]*)"', line)
        if found:
            left += [f"line {number} is related to {pin}" for pin in pins if pin in found.group(1).split()]
    return left


def templates(lines):
    found = {}
    index = 0
    while index < len(lines):
        match = re.match(r"\s*lu_table_template\((\w+)\) \{", lines[index])
        if not match:
            index += 1
            continue
        start = index
        while "}" not in lines[index]:
            index += 1
        index += 1
        found[match.group(1)] = (start, index)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="timing model, rewritten in place")
    parser.add_argument("ideal", help="the same model written with ideal clocks")
    parser.add_argument("--sdc", required=True, help="constraints the models were written with")
    parser.add_argument("--no-arcs", nargs="*", default=[], metavar="PORT",
                        help="ports that keep their pin group but lose every arc, and are not spliced")
    args = parser.parse_args()

    dropped = args.no_arcs
    pins = [pin for pin in latency_free_pins(args.sdc) if pin not in dropped]
    if not pins:
        sys.exit(f"liberty_splice: {args.sdc} bounds no port without clock latency")
    lines = open(args.liberty).read().split("\n")
    ideal = open(args.ideal).read().split("\n")
    if any(line.startswith(MARKER) or line.startswith(DROPPED) for line in lines[:5]):
        sys.exit(f"liberty_splice: {args.liberty} is spliced already")
    ours, theirs = pin_groups(lines), pin_groups(ideal)
    missing = [pin for pin in pins if pin not in ours or pin not in theirs]
    missing += [pin for pin in dropped if pin not in ours]
    if missing:
        sys.exit(f"liberty_splice: no pin group for {', '.join(missing)} in both models")

    # The table templates are numbered in each model on its own, so the ones
    # that the taken groups use come along under names of their own.
    their_templates = templates(ideal)
    our_templates = templates(lines)
    if not our_templates:
        sys.exit(f"liberty_splice: no table templates in {args.liberty}")
    used = set()

    def rename(match):
        name = match.group(2)
        if name not in their_templates:
            sys.exit(f"liberty_splice: template {name} is not defined in {args.ideal}")
        used.add(name)
        return f"{match.group(1)}(ideal_{name})"

    # Later groups first, so the earlier line numbers stay valid
    changed = []
    removed = 0
    for pin in sorted(pins + dropped, key=lambda name: ours[name][0], reverse=True):
        start, end = ours[pin]
        if pin in dropped:
            for first, last in reversed(timing_groups(lines, start, end)):
                del lines[first:last]
                removed += 1
            continue
        group = ideal[theirs[pin][0]:theirs[pin][1]]
        if not any("setup_rising" in line or "setup_falling" in line for line in group):
            sys.exit(f"liberty_splice: pin {pin} has no setup arc in {args.ideal}")
        group = [re.sub(r"(\w+)\((template_\d+)\)", rename, line) for line in group]
        lines[start:end] = group
        changed.append(pin)

    last = max(end for _, end in our_templates.values())
    added = []
    for name in sorted(used, key=lambda name: int(name.split("_")[1])):
        start, end = their_templates[name]
        added += [ideal[start].replace(f"({name})", f"(ideal_{name})")] + ideal[start + 1:end]
    lines[last:last] = added

    lines.insert(1, f"{MARKER} {', '.join(sorted(changed))}. */")
    if dropped:
        lines.insert(2, f"{DROPPED} {', '.join(sorted(dropped))}, which the chip times by a rule of its own. */")
        left = arcs_left(lines, dropped)
        if left:
            sys.exit(f"liberty_splice: arcs left in {args.liberty}: {'; '.join(left[:5])}")
    with open(args.liberty + ".new", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(args.liberty + ".new", args.liberty)
    print(f"liberty_splice: {args.liberty}: arcs of {', '.join(sorted(changed))} taken from {args.ideal}"
          + (f"; {removed} timing groups of {', '.join(sorted(dropped))} dropped, none left" if dropped else ""))


if __name__ == "__main__":
    main()
