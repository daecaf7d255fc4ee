#!/usr/bin/env python3
"""Settle bound, reach and electrical limits of the scan_en tree on sign-off's extraction."""

import argparse
import concurrent.futures
import glob
import gzip
import os
import re
import subprocess
import sys

CORNERS = ["SS", "TT", "FF"]


class CheckError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def liberty_limits(platform, signoff_dir, corner):
    """max_transition and max_capacitance of every pin, by cell and pin name."""
    files = []
    for group in ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]:
        for flavor in ["RVT", "LVT", "SLVT"]:
            pattern = f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_*.lib*"
            found = sorted(glob.glob(os.path.join(platform, "lib/NLDM", pattern)))
            if not found:
                raise CheckError(f"no Liberty file {pattern} in {platform}")
            files.append(found[0])
    limits = {}
    for path in files:
        default = None
        cell = pin = None
        for line in open_text(path):
            words = line.strip()
            match = re.match(r"default_max_transition\s*:\s*([\d.]+)", words)
            if match:
                default = float(match.group(1))
                continue
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", words)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", words)
            if match and cell:
                pin = match.group(1)
                limits.setdefault((cell, pin), {"max_transition": default})
                continue
            match = re.match(r"(max_transition|max_capacitance)\s*:\s*([\d.]+)", words)
            if match and cell and pin:
                limits[(cell, pin)][match.group(1)] = float(match.group(2))
        if default is None:
            raise CheckError(f"{path} has no default_max_transition")
    return limits


def run_corner(corner, args, out_dir):
    log = os.path.join(out_dir, f"{corner}.log")
    environment = dict(os.environ, SE_CORNER=corner, SE_SIGNOFF_DIR=args.signoff, ASAP7_PLATFORM=args.platform,
                       SE_SDC=args.sdc)
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                 os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_enable_timing.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout).returncode
    if status != 0:
        raise CheckError(f"the timer stopped at {corner} (exit {status}), see {log}")
    return log


def parse(log):
    tree = {"expected": None, "nets": [], "repeaters": [], "ends": [], "worst": [], "loops": [], "done": False}
    current = None
    for line in open(log):
        line = line.rstrip("\n")
        fields = line.split("\t")
        kind = fields[0]
        if kind == "expected":
            tree["expected"] = int(fields[1])
        elif kind == "net":
            current = {"name": fields[1], "level": int(fields[2]), "driver": fields[3], "cell": fields[4],
                       "slew": None if fields[5] == "-" else float(fields[5]), "loads": int(fields[6]),
                       "capacitance": None}
            tree["nets"].append(current)
        elif line.startswith(" Total capacitance:"):
            if current is None:
                raise CheckError(f"{log}: capacitance before any net")
            current["capacitance"] = max(float(value) for value in line.split(":")[1].strip().split("-"))
        elif kind == "repeater":
            tree["repeaters"].append({"pin": fields[1], "cell": fields[2], "port": fields[3], "slew": float(fields[4]),
                                      "level": int(fields[5])})
        elif kind == "end":
            tree["ends"].append({"pin": fields[1], "cell": fields[2], "port": fields[3], "slew": float(fields[4]),
                                 "level": int(fields[5]), "slack": float(fields[6])})
        elif kind == "worst":
            tree["worst"].append((float(fields[1]), fields[2], float(fields[3])))
        elif kind == "loop":
            tree["loops"].append(fields[1])
        elif kind == "done":
            tree["done"] = True
    if not tree["done"] or tree["expected"] is None:
        raise CheckError(f"{log} ends before the tree was written")
    if any(net["capacitance"] is None for net in tree["nets"]):
        raise CheckError(f"{log}: a net of the tree has no capacitance line")
    return tree


def judge(corner, tree, limits, report):
    failures = []
    ends = tree["ends"]
    foreign = [end for end in ends if end["port"] != "SE"]
    flops = sum(1 for end in ends if end["cell"].startswith("SDFH"))
    gates = sum(1 for end in ends if end["cell"].startswith("ICG"))
    if foreign:
        failures.append(f"{len(foreign)} loads of the tree are not SE pins, first {foreign[0]['pin']}")
    if len(ends) != tree["expected"] or flops + gates != tree["expected"]:
        failures.append(f"the tree reaches {flops} flop and {gates} clock gate SE pins of {tree['expected']}")
    if tree["loops"]:
        failures.append(f"the tree comes back to {tree['loops'][0]}")

    # Settle bound
    slack = min(end["slack"] for end in ends)
    late = [end for end in ends if end["slack"] < 0]
    if late:
        failures.append(f"{len(late)} SE pins miss the settle bound, worst {slack:+.1f} ps at {late[0]['pin']}")

    # Liberty limits
    worst_slew = (0.0, None, None)
    worst_load = (0.0, None, None, None)
    for pin in tree["repeaters"] + ends:
        limit = limits.get((pin["cell"], pin["port"]), {}).get("max_transition")
        if limit is None:
            failures.append(f"no max_transition for {pin['cell']}/{pin['port']}")
            continue
        if pin["slew"] / limit > worst_slew[0]:
            worst_slew = (pin["slew"] / limit, pin, limit)
        if pin["slew"] > limit:
            failures.append(f"slew {pin['slew']:.1f} ps over {limit:.0f} ps at {pin['pin']}")
    for net in tree["nets"]:
        if net["driver"] == "scan_en":
            continue
        cell, port = net["cell"], net["driver"].split("/")[-1]
        entry = limits.get((cell, port), {})
        for name, value in (("max_transition", net["slew"]), ("max_capacitance", net["capacitance"])):
            if entry.get(name) is None:
                failures.append(f"no {name} for {cell}/{port}")
            elif value > entry[name]:
                failures.append(f"{name} {value:.1f} over {entry[name]:.1f} at {net['driver']}")
        if entry.get("max_capacitance") and net["capacitance"] / entry["max_capacitance"] > worst_load[0]:
            worst_load = (net["capacitance"] / entry["max_capacitance"], net, entry["max_capacitance"], cell)

    depth = max(end["level"] for end in ends)
    shallow = min(end["level"] for end in ends)
    fanout = max(net["loads"] for net in tree["nets"])
    report.write(f"== {corner}\n")
    report.write(f"SE pins reached: {flops} scan flops and {gates} clock gates, {len(ends)} of {tree['expected']}\n")
    report.write(f"repeaters: {len(tree['repeaters'])}, nets: {len(tree['nets'])}, depth {shallow} to {depth}, "
                 f"largest fanout {fanout}\n")
    report.write(f"settle bound: worst slack {slack:+.2f} ps\n")
    ratio, pin, limit = worst_slew
    report.write(f"worst slew: {pin['slew']:.2f} ps at {pin['pin']} ({pin['cell']}), limit {limit:.0f} ps\n")
    ratio, net, limit, cell = worst_load
    report.write(f"worst load: {net['capacitance']:.2f} fF on {net['name']} driven by {net['driver']} ({cell}), "
                 f"limit {limit:.2f} fF\n")
    if not tree["worst"]:
        failures.append("the timer found no path from scan_en")
    else:
        report.write(f"latest arrival: {max(arrival for _, _, arrival in tree['worst']):.2f} ps\n")
    report.write("ten worst settle slacks and arrivals (ps):\n")
    listed = []
    for value, endpoint, arrival in tree["worst"]:
        if endpoint not in [name for _, name, _ in listed]:
            listed.append((value, endpoint, arrival))
    for value, endpoint, arrival in listed[:10]:
        report.write(f"  {value:+8.2f}  {arrival:8.2f}  {endpoint}\n")
    for failure in failures:
        report.write(f"FAIL {corner}: {failure}\n")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the level")
    parser.add_argument("--sdc", required=True, help="shift mode constraints")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
            logs = dict(zip(CORNERS, pool.map(lambda corner: run_corner(corner, args, args.out), CORNERS)))
        failures = []
        with open(os.path.join(args.out, "report.txt"), "w") as report:
            for corner in CORNERS:
                tree = parse(logs[corner])
                failures += judge(corner, tree, liberty_limits(args.platform, args.signoff, corner), report)
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"scan-enable-check: FAIL ({error})")
        sys.exit(1)
    print(open(os.path.join(args.out, "report.txt")).read(), end="")
    if failures:
        print(f"scan-enable-check: FAIL ({len(failures)} findings)")
        sys.exit(1)
    print("scan-enable-check: PASS")


if __name__ == "__main__":
    main()
