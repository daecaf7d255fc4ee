#!/usr/bin/env python3
"""Clock and port timing tables of the integration notes, from the timing models and sign-off's facts."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

TOP = "guadiana_ioc"
CORNERS = [("slow", "SS"), ("typ", "TT"), ("fast", "FF")]
MODES = ["func", "shift"]
CLOCKS = ["core_clk", "reg_clk"]
EDGE = 20.0

# Tables of the functional mode: file, interface prefix
INTERFACES = [("port_dev", "dev_"), ("port_host", "host_"), ("port_sd", "sd_"), ("port_csr", "csr_")]
SCAN_BUSES = ["scan_in", "scan_out"]


class Failure(Exception):
    pass


def number(value):
    return f"{value:,.1f}".replace("-", "\u2212")


# Liberty model

def children(text):
    """(keyword, name, body) of every group one level down in text."""
    found = []
    header = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    braces = re.compile(r"[{}]")
    position = 0
    while True:
        match = header.search(text, position)
        if not match:
            return found
        depth = 1
        cursor = match.end()
        while depth:
            brace = braces.search(text, cursor)
            if not brace:
                raise Failure(f"unbalanced braces after {match.group(1)}({match.group(2)})")
            depth += 1 if brace.group() == "{" else -1
            cursor = brace.end()
        found.append((match.group(1), match.group(2), text[match.end():cursor - 1]))
        position = cursor


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def read_model(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such model")
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    libraries = children(text)
    if len(libraries) != 1 or libraries[0][0] != "library":
        raise Failure(f"{path}: not one Liberty library")
    library = libraries[0][2]
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)\s*;", library)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)\s*;", library)
    if not voltage or not temperature:
        raise Failure(f"{path}: no nominal voltage or temperature")
    templates, widths, cells = {}, {}, []
    for keyword, name, body in children(library):
        if keyword == "lu_table_template":
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
            templates[name] = [float(value) for value in index.group(1).split(",")] if index else None
        elif keyword == "type":
            widths[name] = (int(attribute(body, "bit_from")), int(attribute(body, "bit_to")))
        elif keyword == "cell" and name == TOP:
            cells.append(body)
    if len(cells) != 1:
        raise Failure(f"{path}: no cell {TOP}")

    ports, buses = {}, {}
    for keyword, name, body in children(cells[0]):
        if keyword == "pin":
            ports[name] = body
        elif keyword == "bus":
            bus_type = attribute(body, "bus_type")
            if bus_type not in widths:
                raise Failure(f"{path}: bus {name} of unknown type {bus_type}")
            buses[name] = (attribute(body, "direction"), widths[bus_type])
            for inner, pin, pin_body in children(body):
                if inner == "pin":
                    ports[pin] = pin_body

    model = {"path": path, "voltage": float(voltage.group(1)), "temperature": float(temperature.group(1)),
             "buses": buses, "directions": {pin: attribute(body, "direction") for pin, body in ports.items()},
             "clocks": {}}
    for clock in CLOCKS:
        if clock not in ports:
            raise Failure(f"{path}: no clock pin {clock}")
        arcs = {}
        for keyword, _, timing in children(ports[clock]):
            if keyword != "timing":
                continue
            tables = arcs.setdefault(attribute(timing, "timing_type"), {})
            for table, template, values in re.findall(r'(\w+)\s*\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]*)"', timing):
                tables[table] = (templates.get(template), [float(value) for value in values.split(",")])
        for kind in ("min_clock_tree_path", "max_clock_tree_path", "minimum_period"):
            if kind not in arcs:
                raise Failure(f"{path}: clock pin {clock} has no {kind} arc")
        model["clocks"][clock] = arcs
    return model


def at_edge(table):
    index, values = table
    if index is None:
        if len(values) != 1:
            raise Failure("a clock table without its template")
        return values[0]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= EDGE <= high:
            return first + (second - first) * (EDGE - low) / (high - low)
    raise Failure(f"a clock table does not span a {EDGE:.0f} ps edge")


def clock_figures(model, clock):
    arcs = model["clocks"][clock]
    try:
        earliest = min(at_edge(arcs["min_clock_tree_path"][edge]) for edge in ("cell_rise", "cell_fall"))
        latest = max(at_edge(arcs["max_clock_tree_path"][edge]) for edge in ("cell_rise", "cell_fall"))
        period = max(at_edge(arcs["minimum_period"][edge]) for edge in ("rise_constraint", "fall_constraint"))
    except KeyError as missing:
        raise Failure(f"{model['path']}: clock pin {clock} lacks the {missing} table")
    return earliest, latest, period


def wrapper(model, path):
    scalars = sorted(pin for pin in model["directions"] if "[" not in pin)
    names = scalars + sorted(model["buses"])
    lines = [f"module chip ({', '.join(names)});"]
    for pin in scalars:
        lines.append(f"  {model['directions'][pin]} {pin};")
    for bus, (direction, (first, last)) in sorted(model["buses"].items()):
        lines.append(f"  {direction} [{first}:{last}] {bus};")
    lines.append(f"  {TOP} block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Sign-off's facts

def read_facts(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such facts file")
    facts = {"periods": {}, "setup": {}, "hold": {}, "budgets": {}, "minimum": {}, "clock_of": {},
             "references": {}, "sinks": defaultdict(list), "ports": {}}
    for line_number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "clock":
            facts["periods"][fields[1]] = float(fields[2]) * 1000
        elif kind == "reference":
            facts["references"][fields[1]] = (fields[2], float(fields[3]) * 1000)
        elif kind == "sink":
            facts["sinks"][fields[1]].append(float(fields[3]) * 1000)
        elif kind == "port":
            facts["ports"][fields[1]] = (fields[2], len(fields) > 6 and fields[6] != "")
        elif kind == "sdc" and fields[1] == "set_clock_uncertainty":
            facts["setup" if fields[2] == "-setup" else "hold"][fields[4]] = float(fields[3]) * 1000
        elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            if fields[3] != "-clock" or fields[5] not in ("-max", "-min"):
                raise Failure(f"{path}:{line_number}: unparsed port delay")
            clock = fields[4].removeprefix("clocks:")
            port = fields[-1].removeprefix("ports:")
            facts["clock_of"][port] = clock
            facts["budgets" if fields[5] == "-max" else "minimum"][port] = float(fields[2]) * 1000
    for section, key in (("clock", "periods"), ("reference", "references"), ("sink", "sinks"), ("port", "ports"),
                         ("set_clock_uncertainty", "setup"), ("set_input_delay", "budgets")):
        if not facts[key]:
            raise Failure(f"{path}: no {section} lines")
    for clock in CLOCKS:
        for key in ("periods", "references", "sinks", "setup", "hold"):
            if clock not in facts[key]:
                raise Failure(f"{path}: no {key} of {clock}")
    if set(facts["budgets"]) != set(facts["minimum"]):
        raise Failure(f"{path}: a port with only one of its delays")
    return facts


# Model sessions

def session(model, mode, facts, folder, command):
    name = os.path.splitext(os.path.basename(model["path"]))[0]
    wrapper_path = os.path.join(folder, f"{name}.chip.v")
    ports_path = os.path.join(folder, f"{name}.ports.tsv")
    out_path = os.path.join(folder, f"{name}.slacks.tsv")
    log_path = os.path.join(folder, f"{name}.log")
    wrapper(model, wrapper_path)
    with open(ports_path, "w") as handle:
        for port in sorted(facts["budgets"]):
            handle.write(f"{port}\t{facts['clock_of'][port]}\n")
    if os.path.exists(out_path):
        os.remove(out_path)
    environment = dict(os.environ, PORT_TIMING_MODEL=model["path"], PORT_TIMING_WRAPPER=wrapper_path,
                       PORT_TIMING_PORTS=ports_path, PORT_TIMING_OUT=out_path,
                       PORT_TIMING_SCAN_EN="0" if mode == "func" else "1")
    with open(log_path, "w") as log:
        result = subprocess.run(command + [os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_timing.tcl")],
                                stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=1800)
    if result.returncode != 0 or not os.path.isfile(out_path):
        raise Failure(f"{name}: the timing session failed, see {log_path}")
    slacks = {}
    for line in open(out_path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise Failure(f"{out_path}: unparsed line {line.strip()}")
        port, direction, late, early = fields
        slacks[port] = (direction, slack(late, out_path), slack(early, out_path))
    if set(slacks) != set(facts["budgets"]):
        raise Failure(f"{out_path}: the session did not read every port")
    return slacks


def flat_session(label, facts, args, folder, command):
    out_path = os.path.join(folder, f"flat_{label}.tsv")
    log_path = os.path.join(folder, f"flat_{label}.log")
    if os.path.exists(out_path):
        os.remove(out_path)

    # The arrivals are read with 20 ps edges at the pins, as the models are,
    # so the constraints lose their drivers.
    sdc_path = os.path.join(folder, "flat.sdc")
    if not os.path.isfile(args.sdc):
        raise Failure(f"{args.sdc}: no such constraints")
    kept = [line for line in open(args.sdc) if not re.match(r"\s*set_driving_cell\b", line)]
    with open(sdc_path, "w") as handle:
        handle.writelines(kept)
    references = " ".join(f"{clock} {facts['references'][clock][0]}" for clock in CLOCKS)
    environment = dict(os.environ, PORT_TIMING_CORNER=label, PORT_TIMING_SIGNOFF=args.signoff,
                       PORT_TIMING_SDC=sdc_path, PORT_TIMING_REFERENCES=references, PORT_TIMING_OUT=out_path,
                       ASAP7_PLATFORM=args.platform)
    environment.pop("PORT_TIMING_MODEL", None)
    with open(log_path, "w") as log:
        result = subprocess.run(command + [os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_timing.tcl")],
                                stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=3600)
    if result.returncode != 0 or not os.path.isfile(out_path):
        raise Failure(f"flat session at {label} failed, see {log_path}")
    arrivals = {}
    for line in open(out_path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            raise Failure(f"{out_path}: unparsed line {line.strip()}")
        clock, register, early, late, mean = fields
        arrivals[clock] = (register, float(early), float(late), float(mean))
    if set(arrivals) != set(CLOCKS):
        raise Failure(f"{out_path}: not every clock's reference register")
    return arrivals


def slack(text, path):
    text = text.strip()
    if text in ("INF", "inf", "1e+30", ""):
        return None
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{path}: unparsed slack {text}")
    return None if abs(value) >= 1e29 else value


# Arcs and margins

PERIOD = 10000.0


def arcs_of(slacks, port):
    direction, late, early = slacks[port]
    if late is None or early is None:
        return None
    if direction == "input":
        return PERIOD - late, -early
    return PERIOD - late, early


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def rtl_order(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    return re.findall(r"\b(?:input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", text)


class Mode:
    def __init__(self, name, models, facts, slacks, arrivals):
        self.name = name
        self.models = models
        self.facts = facts
        self.slacks = slacks
        self.arrivals = arrivals

    def reference(self, corner, clock, side):
        """Early or late arrival of the clock at its reference register, from the flat session."""
        _, early, late, _ = self.arrivals[corner][clock]
        return late if side == "late" else early

    def margins(self, ports, setup_corner, hold_corner):
        """Worst arcs and least margins of a bus, with setup at one corner and hold at another."""
        setup, hold = self.facts[setup_corner], self.facts[hold_corner]
        rows = []
        for port in ports:
            clock = setup["clock_of"][port]
            setup_arc, _ = arcs_of(self.slacks[setup_corner], port)
            _, hold_arc = arcs_of(self.slacks[hold_corner], port)
            late = self.reference(setup_corner, clock, "late")
            early = self.reference(hold_corner, clock, "early")
            budget, floor = setup["budgets"][port], hold["minimum"][port]
            if self.slacks[setup_corner][port][0] == "input":
                setup_margin = setup["periods"][clock] - setup["setup"][clock] - late - budget - setup_arc
                hold_margin = early + floor - hold["hold"][clock] - hold_arc
                hold_worst = hold_arc
            else:
                setup_margin = setup["periods"][clock] + late - setup["setup"][clock] - budget - setup_arc
                hold_margin = hold_arc - early + floor - hold["hold"][clock]
                hold_worst = -hold_arc
            rows.append((port, setup_arc, hold_arc, hold_worst, setup_margin, hold_margin))
        least_setup = min(rows, key=lambda row: row[4])
        least_hold = min(rows, key=lambda row: row[5])
        return {"setup_arc": max(row[1] for row in rows), "hold_arc": max(rows, key=lambda row: row[3])[2],
                "setup_margin": least_setup[4], "setup_port": least_setup[0],
                "hold_margin": least_hold[5], "hold_port": least_hold[0]}


# Output

def list_table(header, rows):
    lines = [".. Written by make port-timing (scripts/port_timing.py), not by hand.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for position, cell in enumerate(row):
            lines.append(("   * - " if position == 0 else "     - ") + cell if cell else
                         ("   * -" if position == 0 else "     -"))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="folder of the six timing models")
    parser.add_argument("--signoff", required=True, help="sign-off's run folder of the same layout")
    parser.add_argument("--rtl", required=True, help="top RTL, for the order of the ports")
    parser.add_argument("--sdc", required=True, help="functional constraints of the block")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sta", default="sta -no_init -no_splash -threads 1 -exit",
                        help="command that runs one session on a model")
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -threads 1 -exit",
                        help="command that runs one session on sign-off's database")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    sessions = os.path.join(args.out, "sessions")
    os.makedirs(sessions, exist_ok=True)

    models, facts = defaultdict(dict), defaultdict(dict)
    for mode in MODES:
        for corner, label in CORNERS:
            name = f"{TOP}{'' if mode == 'func' else '_' + mode}_{corner}.lib"
            models[mode][label] = read_model(os.path.join(args.models, name))
            facts[mode][label] = read_facts(os.path.join(args.signoff, "timing", mode, label, "sta.tsv"))
            model_ports = set(models[mode][label]["directions"])
            layout_ports = set(facts[mode][label]["ports"])
            if model_ports != layout_ports:
                raise Failure(f"{name}: ports differ from sign-off's layout: "
                              + ", ".join(sorted(model_ports ^ layout_ports)[:5]))

    # The flat session reads the functional constraints only, which is enough
    # while shift mode takes the same reference registers.
    for _, label in CORNERS:
        if facts["shift"][label]["references"] != facts["func"][label]["references"]:
            raise Failure(f"shift mode at {label} takes other reference registers than func")

    slacks = defaultdict(dict)
    for mode in MODES:
        for _, label in CORNERS:
            slacks[mode][label] = session(models[mode][label], mode, facts[mode][label], sessions, args.sta.split())
            print(f"port_timing: read {models[mode][label]['path']}")

    # Which ports have arcs
    timed = {}
    for mode in MODES:
        found = {label: {port for port in slacks[mode][label] if arcs_of(slacks[mode][label], port) is not None}
                 for _, label in CORNERS}
        for label, ports in found.items():
            if ports != found["SS"]:
                raise Failure(f"{mode}: ports with arcs differ between SS and {label}: "
                              + ", ".join(sorted(ports ^ found["SS"])[:5]))
        layout = facts[mode]["SS"]
        required = {port for port, (_, met) in layout["ports"].items() if met and port in layout["budgets"]}
        lacking = sorted(required - found["SS"])
        if lacking:
            raise Failure(f"{mode}: ports without arcs in the models: {', '.join(lacking[:5])}"
                          + (f" and {len(lacking) - 5} more" if len(lacking) > 5 else ""))
        timed[mode] = found["SS"]

    arrivals = {}
    for _, label in CORNERS:
        arrivals[label] = flat_session(label, facts["func"][label], args, sessions, args.openroad.split())
        print(f"port_timing: read the reference registers at {label} in {args.signoff}")
    modes = {mode: Mode(mode, models[mode], facts[mode], slacks[mode], arrivals) for mode in MODES}
    for mode in MODES:
        modes[mode].timed = timed[mode]

    order = rtl_order(args.rtl)
    func = modes["func"]

    # Clocks
    rows = []
    for clock in CLOCKS:
        insertion, mean, period = [], [], []
        for _, label in CORNERS:
            earliest, latest, minimum = clock_figures(func.models[label], clock)
            sinks = func.facts[label]["sinks"][clock]
            insertion.append(f"{number(earliest)} to {number(latest)}")
            mean.append(number(sum(sinks) / len(sinks)))
            period.append(number(minimum))
        rows.append([f"``{clock}``", "insertion, earliest to latest"] + insertion)
        rows.append([f"``{clock}``", "mean at the registers"] + mean)
        rows.append([f"``{clock}``", "minimum period"] + period)
    header = ["clock", "figure (ps)"] + [
        f"{label}, {func.models[label]['voltage']:.2f} V, {func.models[label]['temperature']:.0f} C"
        for _, label in CORNERS]
    write(args.out, "clocks", list_table(header, rows))
    lines = ["mode\tcorner\tclock\tearliest\tlatest\tminimum_period"]
    for mode in modes.values():
        for _, label in CORNERS:
            for clock in CLOCKS:
                figures = clock_figures(mode.models[label], clock)
                lines.append(f"{mode.name}\t{label}\t{clock}\t" + "\t".join(f"{value:.1f}" for value in figures))
    write(args.out, "clocks.tsv", "\n".join(lines) + "\n")

    # Reference arrivals
    lines = ["corner\tclock\tregister\tmean_signoff\tmean_20ps\tearly_20ps\tlate_20ps"]
    for _, label in CORNERS:
        for clock in CLOCKS:
            register, early, late, mean = arrivals[label][clock]
            lines.append(f"{label}\t{clock}\t{register}\t{facts['func'][label]['references'][clock][1]:.1f}\t"
                         f"{mean:.1f}\t{early:.1f}\t{late:.1f}")
    write(args.out, "references.tsv", "\n".join(lines) + "\n")
    rows = []
    for clock in CLOCKS:
        for side in ("late", "early"):
            rows.append([f"``{clock}``", side] + [number(arrivals[label][clock][2 if side == "late" else 1])
                                                  for _, label in CORNERS])
    write(args.out, "references", list_table(["clock", "arrival (ps)"] + [label for _, label in CORNERS], rows))

    # Functional ports
    header = ["ports", "pins", "setup or clock-to-output, SS", "hold or clock-to-output, FF",
              "setup margin, SS", "hold margin, FF"]
    notes = ["table\tbus\tsetup_port\tsetup_margin\thold_port\thold_margin"]
    for table, prefix in INTERFACES:
        buses = defaultdict(list)
        for port in func.facts["SS"]["budgets"]:
            if port.startswith(prefix) and port in func.timed:
                buses[bus_of(port)].append(port)
        if not buses:
            raise Failure(f"func: no timed ports of {prefix}*")
        unknown = sorted(bus for bus in buses if bus not in order)
        if unknown:
            raise Failure(f"{', '.join(unknown)}: no port of {args.rtl}")
        ranked = sorted(buses, key=lambda bus: (func.slacks["SS"][buses[bus][0]][0] != "input", order.index(bus)))
        rows = []
        for bus in ranked:
            figures = func.margins(buses[bus], "SS", "FF")
            direction = func.slacks["SS"][buses[bus][0]][0]
            rows.append([f"``{bus}``", f"{len(buses[bus])} {'in' if direction == 'input' else 'out'}",
                         number(figures["setup_arc"]), number(figures["hold_arc"]),
                         number(figures["setup_margin"]), number(figures["hold_margin"])])
            notes.append(f"{table}\t{bus}\t{figures['setup_port']}\t{figures['setup_margin']:.1f}\t"
                         f"{figures['hold_port']}\t{figures['hold_margin']:.1f}")
        write(args.out, table, list_table(header, rows))
    write(args.out, "worst.tsv", "\n".join(notes) + "\n")

    # Shift mode: the scan ports of each clock, then the bus that leaves the least setup or hold margin
    # at each corner
    shift = modes["shift"]
    buses = defaultdict(list)
    for port in shift.timed:
        if port in shift.facts["SS"]["budgets"]:
            key = bus_of(port)
            if key in SCAN_BUSES:
                key = f"{key}[16]" if port.endswith("[16]") else f"{key}[15:0]"
            buses[key].append(port)
    for key in ("scan_in[15:0]", "scan_out[15:0]", "scan_in[16]", "scan_out[16]"):
        if key not in buses:
            raise Failure(f"shift: no arcs of {key}")
    figures = {}
    for key, ports in buses.items():
        figures[key] = {label: shift.margins(ports, label, label) for _, label in CORNERS}
    scan_keys = ["scan_in[15:0]", "scan_out[15:0]", "scan_in[16]", "scan_out[16]"]
    others = set()
    for _, label in CORNERS:
        rest = [key for key in figures if key not in scan_keys]
        others.add(min(rest, key=lambda key: figures[key][label]["setup_margin"]))
        others.add(min(rest, key=lambda key: figures[key][label]["hold_margin"]))
    others = sorted(others, key=lambda key: order.index(key) if key in order else len(order))
    rows = []
    for key in scan_keys + others:
        ports = buses[key]
        direction = shift.slacks["SS"][ports[0]][0]
        clock = shift.facts["SS"]["clock_of"][ports[0]]
        rows.append([f"``{key}``", f"{len(ports)} {'in' if direction == 'input' else 'out'}", f"``{clock}``"]
                    + [f"{number(figures[key][label]['setup_margin'])} / {number(figures[key][label]['hold_margin'])}"
                       for _, label in CORNERS])
    header = ["ports", "pins", "clock"] + [f"setup / hold margin, {label}" for _, label in CORNERS]
    write(args.out, "shift", list_table(header, rows))
    lines = ["bus\tcorner\tsetup_arc\thold_arc\tsetup_margin\tsetup_port\thold_margin\thold_port"]
    for key in sorted(figures):
        for _, label in CORNERS:
            entry = figures[key][label]
            lines.append(f"{key}\t{label}\t{entry['setup_arc']:.1f}\t{entry['hold_arc']:.1f}\t{entry['setup_margin']:.1f}"
                         f"\t{entry['setup_port']}\t{entry['hold_margin']:.1f}\t{entry['hold_port']}")
    write(args.out, "shift_all.tsv", "\n".join(lines) + "\n")


def write(folder, name, text):
    path = os.path.join(folder, name if "." in name else f"{name}.rst")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"port_timing: wrote {path}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"port_timing: FAIL {failure}")
