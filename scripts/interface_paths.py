#!/usr/bin/env python3
"""Worst input and output paths of each interface in sign-off's timing reports."""

import argparse
import os
import re
import sys

# Interface of a port: the part of its name before the first underscore
INTERFACES = {"dev": "device", "host": "host", "sd": "shootdown", "csr": "register",
              "scan": "scan", "core": "reset", "reg": "reset"}


def interface(port):
    return INTERFACES.get(port.split("_", 1)[0], "other")


def worst_paths(signoff, mode, corner, side):
    path = os.path.join(signoff, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        sys.exit(f"interface_paths: {path} is missing")
    with open(path) as report:
        lines = [line.rstrip("\n").split("\t") for line in report]
    ports = {fields[1] for fields in lines if fields[0] == "port"}
    worst = {}
    for fields in lines:
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) < 7:
            sys.exit(f"interface_paths: {path}: unparsed slack line: {' '.join(fields)}")
        slack = float(fields[4]) * 1000.0
        endpoint, startpoint = fields[5], fields[6]
        if startpoint in ports:
            key = (interface(startpoint), "input")
        elif endpoint in ports:
            key = (interface(endpoint), "output")
        else:
            continue
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, startpoint, endpoint)
    if not ports:
        sys.exit(f"interface_paths: {path} lists no port")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sign-off folder of the start layout")
    parser.add_argument("--after", required=True, help="sign-off folder of the changed layout")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    print("interface\tdirection\tcheck\tcorner\tbefore_ps\tafter_ps\tbefore_path\tafter_path")
    for side, check, corner in (("max", "setup", "SS"), ("min", "hold", "FF")):
        before = worst_paths(args.before, args.mode, corner, side)
        after = worst_paths(args.after, args.mode, corner, side)
        for key in sorted(set(before) | set(after)):
            cells = []
            for table in (before, after):
                cells.append(f"{table[key][0]:.1f}" if key in table else "-")
            paths = []
            for table in (before, after):
                paths.append(f"{table[key][1]} -> {table[key][2]}" if key in table else "-")
            print("\t".join([key[0], key[1], check, corner] + cells + paths))


if __name__ == "__main__":
    main()
