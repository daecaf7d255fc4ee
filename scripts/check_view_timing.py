#!/usr/bin/env python3
"""Bounds the block's Liberty timing models by sign-off's timing of the routed block, port by port."""

import argparse
import concurrent.futures
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SESSION = os.path.join(HERE, "view_timing.tcl")
INTEGRATION_SDC = os.path.join(HERE, "handoff_sdc.tcl")

MODEL_CORNER = {"SS": "slow", "TT": "typ", "FF": "fast"}
# Which way a model may not be wrong: +1 if a larger model figure is the safe side.
SAFE_SIDE = {"setup": +1, "hold": +1, "late": +1, "early": -1, "insertion max": +1, "insertion min": -1}
UNCONSTRAINED = 1e9

failures = []


def verdict(name, ok, detail, binding=True):
    if not ok and binding:
        failures.append(name)
    print(f"{'PASS' if ok else 'FAIL' if binding else 'OVER'} {name}: {detail}", flush=True)


def sample(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


# Inputs

def signoff_libraries(script):
    found = re.search(r"^set ::so::libs \[list (.*)\]$", open(script).read(), re.M)
    if not found:
        raise ValueError(f"no library list in {script}")
    return shlex.split(found.group(1))


def model_path(folder, mode, corner):
    middle = "" if mode == "func" else f"_{mode}"
    return os.path.join(folder, f"guadiana_ioc{middle}_{MODEL_CORNER[corner]}.lib")


def digest(paths, setting=""):
    total = hashlib.sha256(setting.encode())
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                total.update(block)
    return total.hexdigest()


# Timing model: ports, and the clock tree tables

def liberty_group(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def read_model(path):
    text = open(path).read()
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if not cell:
        raise ValueError(f"no cell in {path}")
    pins = {}
    for found in re.finditer(r'^\s*pin\("?([^")]+)"?\)\s*\{\s*direction : (\w+);', text, re.M):
        pins[found.group(1)] = found.group(2)
    templates = {}
    for found in re.finditer(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}", text):
        index = re.search(r'index_1\s*\("([^"]*)"\)', found.group(2))
        templates[found.group(1)] = numbers(index.group(1)) if index else None
    trees = {}
    for start in re.finditer(r'^\s*pin\("?([^")]+)"?\)\s*\{\s*direction : input;\s*clock : true;', text, re.M):
        clock = start.group(1)
        body = liberty_group(text, start.start())
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group = liberty_group(body, timing.start())
            kind = re.search(r"timing_type : (\w+);", group)
            if not kind or kind.group(1) not in ("max_clock_tree_path", "min_clock_tree_path"):
                continue
            table = re.search(r"cell_rise\((\w+)\)\s*\{(.*?)\}", group, re.S)
            index = re.search(r'index_1\s*\("([^"]*)"\)', table.group(2))
            values = re.search(r'values\s*\((.*?)\);', table.group(2), re.S)
            axis = numbers(index.group(1)) if index else templates.get(table.group(1))
            if not axis or not values or len(axis) != len(numbers(values.group(1))):
                raise ValueError(f"cannot read the {kind.group(1)} table of {clock} in {path}")
            trees[(clock, kind.group(1).split("_")[0])] = (axis, numbers(values.group(1)))
    return cell.group(1), pins, trees


def listed_arcs(path, ports):
    """Timing groups of the given ports in a model, on their own pins or related to them."""
    text = open(path).read()
    found = []
    for port in ports:
        start = re.search(rf'^\s*pin\("?{re.escape(port)}"?\)\s*\{{', text, re.M)
        if start and re.search(r"timing\(\)\s*\{", liberty_group(text, start.start())):
            found.append(f"timing groups on {port}")
        if re.search(rf'related_pin : "(?:[^"]* )?{re.escape(port)}(?: [^"]*)?"', text):
            found.append(f"arcs related to {port}")
    return found


def interpolate(table, x):
    axis, values = table
    if len(axis) == 1:
        return values[0]
    index = max(0, min(len(axis) - 2, sum(1 for point in axis[1:-1] if point <= x)))
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def write_wrapper(cell, pins, folder):
    singles = [name for name in pins if not re.search(r"\[\d+\]$", name)]
    buses = {}
    for name, direction in pins.items():
        found = re.match(r"(\w+)\[(\d+)\]$", name)
        if found:
            buses.setdefault(found.group(1), (direction, []))[1].append(int(found.group(2)))
    names = singles + list(buses)
    lines = [f"// Wrapper around the {cell} timing model, written by scripts/check_view_timing.py",
             f"module chip ({', '.join(names)});"]
    lines += [f"  {pins[name]} {name};" for name in singles]
    for name, (direction, bits) in buses.items():
        if sorted(bits) != list(range(min(bits), max(bits) + 1)):
            raise ValueError(f"bus {name} of the model has gaps")
        lines.append(f"  {direction} [{max(bits)}:{min(bits)}] {name};")
    lines.append(f"  {cell} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    verilog = os.path.join(folder, "chip.v")
    open(verilog, "w").write("\n".join(lines) + "\n")

    # The wrapper only needs the macro to exist with its pins, so the pins sit in a row on one layer.
    lef = [f"# Abstract of the {cell} timing model's pins, written by scripts/check_view_timing.py",
           "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
           f"MACRO {cell}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  SIZE 100 BY 100 ;"]
    for index, (name, direction) in enumerate(pins.items()):
        x, y = 0.05 + 0.1 * (index % 900), 0.05 + 0.1 * (index // 900)
        lef += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
                "      LAYER M4 ;", f"        RECT {x:.3f} {y:.3f} {x + 0.02:.3f} {y + 0.02:.3f} ;",
                "    END", f"  END {name}"]
    lef += [f"END {cell}", "END LIBRARY"]
    macro = os.path.join(folder, "block.lef")
    open(macro, "w").write("\n".join(lef) + "\n")
    return verilog, macro


def load_list(text):
    loads = []
    for word in text.split(","):
        try:
            value = float(word)
        except ValueError:
            raise argparse.ArgumentTypeError(f"'{word}' is not a capacitance in fF")
        if value <= 0:
            raise argparse.ArgumentTypeError(f"an output load must be positive, not {word}")
        loads.append(f"{value:g}")
    return loads


# Sessions

def run_session(name, folder, env, timeout):
    out = os.path.join(folder, f"{name}.tsv")
    log = os.path.join(folder, f"{name}.log")
    env = dict(os.environ, VIEW_OUT=out, **env)
    started = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", SESSION],
                                    cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.time() - started
    complete = os.path.exists(out) and open(out).read().endswith("end\n")
    return name, status, complete, seconds, log


FIELDS = {"uncertainty": 3, "clock": 2, "reference": 2, "port": 2, "slew": 5, "held": 2, "clock_pin": 4,
          "clock_arrival": 9, "input": 9, "input_pin": 9, "input_clock": 10, "output": 9, "sink": 4, "slack": 5,
          "loaded_output": 10, "port_net": 6, "end": 0}
NEEDED = {"flat": ("uncertainty", "clock", "reference", "port", "slew", "clock_pin", "clock_arrival", "input",
                   "input_clock", "output", "sink", "slack"),
          "flat_pins": ("uncertainty", "clock", "port", "slew", "clock_pin", "clock_arrival", "input", "input_clock",
                        "output", "sink"),
          "model": ("uncertainty", "clock", "port", "slew", "clock_pin", "clock_arrival", "input", "input_pin",
                    "input_clock", "output")}


def read_session(path, side):
    data = {kind: [] for kind in FIELDS}
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        kind = words[0]
        if kind not in FIELDS or len(words) - 1 != FIELDS[kind]:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
        data[kind].append(words[1:])
    if len(data["end"]) != 1:
        raise ValueError(f"{path}: no end line")
    empty = [kind for kind in NEEDED[side] if not data[kind]]
    if empty:
        raise ValueError(f"{path}: no {', '.join(empty)} lines")
    return data


def read_signoff_facts(path):
    facts = {"slack": [], "sink": [], "reference": []}
    widths = {"slack": 6, "sink": 3, "reference": 3}
    words = [""]
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        if words[0] in facts:
            if len(words) - 1 != widths[words[0]]:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            facts[words[0]].append(words[1:])
    if words[0] != "end":
        raise ValueError(f"{path}: no end line")
    for kind, lines in facts.items():
        if not lines:
            raise ValueError(f"{path}: no {kind} lines")
    return facts


# Port figures, measured from the clock pin

def clock_constraints(data):
    periods = {clock: float(period) for clock, period in data["clock"]}
    margins = {(clock, check): float(value) for clock, check, value in data["uncertainty"]}
    clocks = {}
    for clock, period in periods.items():
        if (clock, "setup") not in margins or (clock, "hold") not in margins:
            raise ValueError(f"no setup and hold uncertainty on {clock}")
        clocks[clock] = {"period": period, "setup": margins[(clock, "setup")], "hold": margins[(clock, "hold")]}
    return clocks


def pin_frame(wrapper):
    """Times at the model's pins in the wrapper: the clocks' arrivals and each input's driving cell delay."""
    clocks = {}
    for port, pin, edge, limit, clock, launch, arrival, required, bound in wrapper["clock_arrival"]:
        if edge == "rise" and launch == "rise" and clock == port:
            clocks.setdefault(clock, {})["early" if limit == "min" else "late"] = float(arrival)
    for port, pin, late, early in wrapper["clock_pin"]:
        clocks.setdefault(port, {})["slew"] = {"max": float(late), "min": float(early)}
    for clock, times in clocks.items():
        if sorted(times) != ["early", "late", "slew"]:
            raise ValueError(f"no rising arrival and transition at the model's {clock} pin")
    starts = {}
    for port, pin, edge, limit, clock, launch, arrival, required, bound in wrapper["input"]:
        key = (port, edge, limit)
        starts[key] = max(starts.get(key, -UNCONSTRAINED), float(arrival))
    drives = {}
    for port, pin, edge, limit, clock, launch, arrival, required, bound in wrapper["input_pin"]:
        key = (port, edge, limit)
        drives[key] = max(drives.get(key, -UNCONSTRAINED), float(arrival) - starts[key])
    return {"clocks": clocks, "drives": drives}


def port_figures(data, frame, known, split=True):
    """Setup, hold and clock-to-output of each port by clock, in the wrapper's frame at the pins.

    With a driving cell, the times of either session count from the clock's source and the driving cell's
    input, before the pin. Adding the wrapper's driving cell delays puts both on the pins as a chip sees them.
    Without one, the frame is zero and the times are already at the pins.

    Inputs come under the clock that captures from them, from the session's pass with the paths to the other
    clocks cut, and outputs under the clock that launches them. With split off, the inputs come from the
    session's first pass over all clocks, under the name "all".
    """
    constraints = clock_constraints(data)
    clocks, drives = frame["clocks"], frame["drives"]
    figures = {}

    def keep(clock, port, arc, value, worse):
        arcs = figures.setdefault(clock, {}).setdefault(port, {})
        arcs[arc] = value if arc not in arcs else worse(arcs[arc], value)

    inputs = data["input_clock"] if split else [["all"] + words for words in data["input"]]
    for capture, port, pin, edge, limit, clock, launch, arrival, required, bound in inputs:
        if abs(float(required)) >= UNCONSTRAINED or port not in known:
            continue
        if (port, edge, limit) not in drives:
            raise ValueError(f"no driving cell delay of {port} in the wrapper")
        required = float(required) + drives[(port, edge, limit)]
        if clock == "unclocked":
            # A reset has no input delay, only a bound from its pin. Its figure is the part of that bound
            # that the block uses.
            if limit == "max" and bound:
                keep(capture, port, "setup", float(bound) - required, max)
            continue
        if launch != "rise":
            raise ValueError(f"{port} is launched by a falling edge of {clock}")
        timing, pin_times = constraints[clock], clocks[clock]
        if limit == "max":
            keep(capture, port, "setup", timing["period"] + pin_times["early"] - timing["setup"] - required, max)
        else:
            keep(capture, port, "hold", required - pin_times["late"] - timing["hold"], max)

    for port, pin, edge, limit, clock, launch, arrival, required, bound in data["output"]:
        if clock == "unclocked":
            continue
        if launch != "rise":
            raise ValueError(f"{port} is launched by a falling edge of {clock}")
        if limit == "max":
            keep(clock, port, "late", float(arrival) - clocks[clock]["late"], max)
        else:
            keep(clock, port, "early", float(arrival) - clocks[clock]["early"], min)
    return figures


def check_clock_split(label, data, frame, known, tolerance):
    """The inputs' figures by capture clock against those of the pass over all clocks.

    The worst over the clocks must give back the figure of the pass over all of them, so a cut that did not
    come off, or a pass that timed nothing, shows here.
    """
    split = port_figures(data, frame, known)
    merged = port_figures(data, frame, known, split=False).get("all", {})
    worst = {}
    captured = {}
    for clock, ports in split.items():
        for port, arcs in ports.items():
            for arc, value in arcs.items():
                if arc in ("setup", "hold"):
                    worst[(port, arc)] = max(worst.get((port, arc), -UNCONSTRAINED), value)
                    captured.setdefault(port, set()).add(clock)
    several = sorted(port for port, found in captured.items() if len(found) > 1)
    wanted = {(port, arc): value for port, arcs in merged.items() for arc, value in arcs.items()}
    lost = sorted(f"{port} {arc}" for port, arc in set(wanted) ^ set(worst))
    apart = max((abs(worst[key] - wanted[key]) for key in set(wanted) & set(worst)), default=0.0)
    crossing = sorted({f"{port} {clock} to {capture}" for capture, port, pin, edge, limit, clock, *rest
                       in data["input_clock"] if clock not in ("unclocked", capture)
                       and abs(float(rest[2])) < UNCONSTRAINED and port in known})
    verdict(f"{label} inputs by clock", not lost and apart <= tolerance,
            f"{len(wanted)} input arcs, largest difference from the pass over all clocks {apart:.4f} ps; "
            f"inputs captured by two clocks: {len(several)}{' (' + sample(several) + ')' if several else ''}, "
            f"launched by another clock: {len(crossing)}{' (' + sample(crossing, 3) + ')' if crossing else ''}"
            + (f"; not on both: {sample(lost, 3)}" if lost else ""))


def flat_insertion(data, frame, facts):
    sinks = {(clock, pin): (float(early), float(late)) for clock, pin, early, late in data["sink"]}
    spans = {}
    for clock, pin, value in facts["sink"]:
        early, late = sinks[(clock, pin)]
        low, high = spans.get(clock, (early, late))
        spans[clock] = (min(low, early), max(high, late))
    clocks = frame["clocks"]
    return {clock: {"insertion min": low - clocks[clock]["early"], "insertion max": high - clocks[clock]["late"]}
            for clock, (low, high) in spans.items()}


# Reference against sign-off's facts

def anchor(label, data, facts, tolerance):
    ours = {}
    for limit, role, slack, end, start in data["slack"]:
        ours.setdefault((limit, role, end, start), []).append(float(slack))
    worst = 0.0
    missing = []
    count = 0
    for limit, role, is_port, slack, end, start in facts["slack"]:
        if is_port != "1" and "/" in start:
            continue
        key = (limit, role, end, start)
        if not ours.get(key):
            missing.append(f"{limit} {end} from {start}")
            continue
        values = ours[key]
        nearest = min(values, key=lambda value: abs(value - float(slack) * 1000))
        values.remove(nearest)
        worst = max(worst, abs(nearest - float(slack) * 1000))
        count += 1
    verdict(f"{label} port slacks", not missing and worst <= tolerance,
            f"{count} of sign-off's slacks with a port as start or end compared, largest difference "
            f"{worst:.4f} ps" + (f", {len(missing)} not found: {sample(missing, 3)}" if missing else ""))

    sinks = {(clock, pin): (float(early) + float(late)) / 2 for clock, pin, early, late in data["sink"]}
    lost = [pin for clock, pin, value in facts["sink"] if (clock, pin) not in sinks]
    apart = max((abs(sinks[(clock, pin)] - float(value) * 1000) for clock, pin, value in facts["sink"]
                 if (clock, pin) in sinks), default=0.0)
    verdict(f"{label} clock sinks", not lost and apart <= tolerance,
            f"{len(facts['sink']) - len(lost)} sinks, largest difference {apart:.4f} ps"
            + (f", {len(lost)} not found: {sample(lost, 3)}" if lost else ""))

    chosen = {clock: pin for clock, pin in data["reference"]}
    wrong = [f"{clock} {pin}" for clock, pin, value in facts["reference"]
             if chosen.get(clock) != pin or abs(sinks.get((clock, pin), 1e9) - float(value) * 1000) > tolerance]
    verdict(f"{label} reference registers", not wrong,
            ", ".join(f"{clock} {pin}" for clock, pin, value in facts["reference"])
            + (f"; differ: {', '.join(wrong)}" if wrong else ""))


# Transitions at the pins

SLEWS = (("rise", "max"), ("rise", "min"), ("fall", "max"), ("fall", "min"))


def pin_slews(data):
    return {port: [float(value) for value in values] for port, *values in data["slew"]}


def write_pin_slews(slews, path):
    lines = ["# Transitions at the block's inputs under the mode's driving cell, "
             "written by scripts/check_view_timing.py"]
    for port, values in sorted(slews.items()):
        lines += [f"set_input_transition -{edge} -{limit} {value:.4f} [get_ports {{{port}}}]"
                  for (edge, limit), value in zip(SLEWS, values)]
    open(path, "w").write("\n".join(lines) + "\n")


def check_pin_slews(label, data, slews, tolerance):
    found = pin_slews(data)
    lost = sorted(set(slews) ^ set(found))
    apart = max((abs(value - given) for port in set(slews) & set(found)
                 for value, given in zip(found[port], slews[port])), default=0.0)
    verdict(f"{label} pin transitions", not lost and apart <= tolerance,
            f"{len(found)} inputs, largest difference from the driver's {apart:.4f} ps"
            + (f", not on both: {sample(lost, 3)}" if lost else ""))


def check_pin_frame(label, frame, tolerance):
    offsets = [abs(time) for times in frame["clocks"].values() for name, time in times.items() if name != "slew"]
    offsets += [abs(delay) for delay in frame["drives"].values()]
    largest = max(offsets, default=UNCONSTRAINED)
    verdict(f"{label} wrapper at the pins", largest <= tolerance,
            f"clock arrivals and input delays at the model's pins within {largest:.4f} ps of the ports")


# Outputs at other loads

def loaded(data, load):
    lines = [words[1:] for words in data["loaded_output"] if words[0] == load]
    if not lines:
        raise ValueError(f"no outputs timed at {load} fF")
    return dict(data, input=[], input_clock=[], output=lines)


def check_load_effect(label, base, moved, load, mode_load, tolerance):
    step = float(load) - float(mode_load)
    wrong = []
    count = 0
    for clock, ports in moved.items():
        for port, arcs in ports.items():
            count += 1
            if "late" not in arcs or "late" not in base.get(clock, {}).get(port, {}):
                continue
            change = arcs["late"] - base[clock][port]["late"]
            if (step > 0 and change <= 0) or (step < 0 and change >= 0) or (step == 0 and abs(change) > tolerance):
                wrong.append(f"{port} {clock}")
    way = "later" if step > 0 else "earlier" if step < 0 else "the same"
    verdict(f"{label} output load", not wrong,
            f"late clock-to-output {way} at {load} fF than at {mode_load} fF on "
            f"{count - len(wrong)} of {count} outputs" + (f", not on {sample(wrong, 3)}" if wrong else ""))


def port_nets(data):
    return {port: (driver, cell, float(distance), float(wire))
            for port, driver, cell, distance, wire, total in data["port_net"]}


# Report

def compare(label, mode, corner, comparison, reference, model, reference_ports, model_ports, held, rows, limit,
            binding, no_arcs=(), listed=()):
    only_reference = sorted(set(reference_ports) - set(model_ports))
    only_model = sorted(set(model_ports) - set(reference_ports))
    verdict(f"{label} ports", not only_reference and not only_model,
            f"{len(reference_ports)} in the reference, {len(model_ports)} in the model"
            + (f"; reference only: {sample(only_reference)}" if only_reference else "")
            + (f"; model only: {sample(only_model)}" if only_model else ""))

    # A port with arcs to two clocks is compared clock by clock, so that a larger figure to one clock can't
    # cover an optimistic one to the other.
    clocks = sorted(set(reference) | set(model))
    optimistic = []
    lacking = []
    unwanted = []
    arcs = 0
    for port in sorted(set(reference_ports) | set(model_ports)):
        if port in held:
            rows.append((mode, corner, comparison, port, "held", "", "", "", f"held at {held[port]}", ""))
            continue
        timed = [clock for clock in clocks if reference.get(clock, {}).get(port) or model.get(clock, {}).get(port)]
        if not timed:
            rows.append((mode, corner, comparison, port, "none", "", "", "", "no arc in either", ""))
            continue
        for clock in timed:
            ours, theirs = reference.get(clock, {}).get(port, {}), model.get(clock, {}).get(port, {})
            for arc in sorted(set(ours) | set(theirs)):
                reference_ps = f"{ours[arc]:.2f}" if arc in ours else ""
                model_ps = f"{theirs[arc]:.2f}" if arc in theirs else ""
                # A bound from a pin without arcs ends at the model's pin, so the wrapper gives it a figure
                # near zero. More than the limit means the model uses part of the bound.
                if port in no_arcs:
                    used = arc in theirs and abs(theirs[arc]) > limit
                    if used:
                        unwanted.append(f"{port} {arc} {clock} {theirs[arc]:.2f} ps")
                    rows.append((mode, corner, comparison, port, arc, reference_ps, model_ps, "",
                                 "FAIL the model uses the bound" if used else "no arc in the model, as listed",
                                 clock))
                    continue
                if arc not in theirs:
                    lacking.append(f"{port} {arc} {clock}")
                    rows.append((mode, corner, comparison, port, arc, reference_ps, "", "",
                                 "FAIL missing in the model" if binding else "missing in the model", clock))
                    continue
                if arc not in ours:
                    rows.append((mode, corner, comparison, port, arc, "", model_ps, "", "model only", clock))
                    continue
                optimism = SAFE_SIDE[arc] * (ours[arc] - theirs[arc])
                arcs += 1
                failed = optimism > limit
                if failed:
                    optimistic.append((optimism, port, f"{arc} {clock}"))
                rows.append((mode, corner, comparison, port, arc, reference_ps, model_ps, f"{optimism:+.2f}",
                             ("FAIL" if binding else "over") if failed else "", clock))
    names = sorted(port for port in no_arcs if port in set(reference_ports) | set(model_ports))
    verdict(f"{label} ports without arcs", not unwanted and not listed,
            f"{', '.join(names) or 'none'} listed; in the model's Liberty "
            f"{sample(listed, 3) if listed else 'no arc of them'}, {len(unwanted)} wrapper figures over {limit:g} ps"
            + (f" ({sample(unwanted, 3)})" if unwanted else ""))

    optimistic.sort(reverse=True)
    verdict(f"{label} arcs", not optimistic and not lacking,
            f"{arcs} compared clock by clock, {len(optimistic)} optimistic by more than {limit:g} ps"
            + (f", worst {optimistic[0][0]:.2f} ps on {optimistic[0][1]} {optimistic[0][2]}" if optimistic else "")
            + (f"; {len(lacking)} missing in the model: {sample(lacking, 3)}" if lacking else "")
            + f"; held: {', '.join(sorted(held)) or 'none'}", binding)

    # Worst arcs over the bar
    if optimistic:
        kinds = {}
        for optimism, port, arc in optimistic:
            kinds.setdefault(arc, []).append((optimism, port))
        by_arc = sorted(kinds.items(), key=lambda item: -item[1][0][0])
        print(f"  {label}, over {limit:g} ps by arc: "
              + ", ".join(f"{arc} {len(found)} (worst {found[0][1]} {found[0][0]:+.2f})" for arc, found in by_arc))
        print(f"  {label}, worst arcs: "
              + ", ".join(f"{port} {arc} {optimism:+.2f}" for optimism, port, arc in optimistic[:6]), flush=True)
    return arcs, len(optimistic)


def bus_table(rows, columns, column_of):
    worst = {}
    for row in rows:
        port, arc, optimism = row[3], f"{row[4]} {row[9]}", row[7]
        column = column_of(row)
        if not optimism or column is None:
            continue
        group = bus(port)
        key = (group, column)
        if key not in worst or float(optimism) > worst[key][0]:
            worst[key] = (float(optimism), arc)
    groups = sorted({group for group, column in worst}, key=lambda name: (not name.endswith("clk"), name))
    table = [["bus"] + columns]
    for group in groups:
        cells = [f"{worst[(group, column)][0]:+.1f} {worst[(group, column)][1]}" if (group, column) in worst
                 else "" for column in columns]
        table.append([group] + cells)
    return table


def add_distances(table, nets, column):
    table[0][1:1] = ["driver to pin (um)", f"port wire {column} (fF)"]
    for row in table[1:]:
        found = [net for port, net in nets.items() if bus(port) == row[0]]
        if found:
            row[1:1] = [f"{max(net[2] for net in found):.1f}", f"{max(net[3] for net in found):.2f}"]
        else:
            row[1:1] = ["", ""]


def write_port_nets(path, nets, rows, columns):
    worst = {}
    for mode, corner, kind, port, arc, ours, theirs, optimism, note, clock in rows:
        if optimism and kind.startswith("pins "):
            key = (port, f"{mode} {corner} {kind[5:]}")
            worst[key] = max(worst.get(key, -UNCONSTRAINED), float(optimism))
    first = next(iter(nets))
    header = ["port", "driver_pin", "driver_cell", "distance_um", f"wire_{first.replace(' ', '_')}_fF"]
    with open(path, "w") as handle:
        handle.write("\t".join(header + [f"optimism_{column.replace(' ', '_')}_ps" for column in columns]) + "\n")
        for port, (driver, cell, distance, wire) in sorted(nets[first].items()):
            handle.write("\t".join([port, driver, cell, f"{distance:.2f}", f"{wire:.3f}"]
                                   + [f"{worst[(port, column)]:+.2f}" if (port, column) in worst else ""
                                      for column in columns]) + "\n")


def write_rst(table, path, caption):
    cells = [[row[0] if row is table[0] else f"``{row[0]}``"] + row[1:] for row in table]
    widths = [max(len(row[index]) for row in cells) for index in range(len(cells[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [caption, "", rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    open(path, "w").write("\n".join(lines + [rule]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the block")
    parser.add_argument("--models", required=True, help="folder with the block's timing models")
    parser.add_argument("--out", required=True, help="folder for the sessions and the report")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder, for its technology LEF")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"), help="folder of the mode SDCs")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], choices=sorted(MODEL_CORNER))
    parser.add_argument("--threads", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--limit", type=float, default=2.0, help="optimism allowed on any arc (ps)")
    parser.add_argument("--tolerance", type=float, default=0.001,
                        help="difference allowed against sign-off's printed slacks and arrivals (ps)")
    parser.add_argument("--no-arcs", nargs="*", default=[], metavar="PORT",
                        help="ports that the models must carry no arc on; their reference figures are only reported")
    parser.add_argument("--driver", default="BUFx4_ASAP7_75t_L", help="driving cell of the mode SDCs")
    parser.add_argument("--load", default="5", help="output load of the mode SDCs (fF)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session may take")
    parser.add_argument("--bound-with-driver", action=argparse.BooleanOptionalAction, default=True,
                        help="fail on the arcs measured with the driver on every input, as on those at the pins "
                             "(the default); with --no-bound-with-driver they are only reported")
    parser.add_argument("--output-loads", type=load_list, default=[], metavar="FF,FF",
                        help="also compare clock-to-output at the pins with every output loaded by each of these "
                             "capacitances (fF) instead of the mode's load, in both sessions")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)

    # Every input must be there before any session starts.
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    odb = os.path.join(args.signoff, "layout", "final.odb")
    tech_lef = os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")
    needed = [odb, tech_lef, SESSION, INTEGRATION_SDC]
    for mode, corner in sessions:
        needed += [os.path.join(args.constraints, f"{mode}.sdc"),
                   os.path.join(args.signoff, "parasitics", f"{corner}.spef"),
                   os.path.join(args.signoff, "timing", mode, corner, "sta.tsv"),
                   os.path.join(args.signoff, "timing", mode, corner, "sta.tcl"),
                   model_path(args.models, mode, corner)]
    missing = [path for path in needed if not os.path.isfile(path)]
    missing += [tool for tool in ("openroad", "tclsh") if not shutil.which(tool)]
    if missing:
        verdict("inputs", False, f"missing: {', '.join(missing)}")
        return 1
    libraries = {}
    for mode, corner in sessions:
        libraries[(mode, corner)] = signoff_libraries(os.path.join(args.signoff, "timing", mode, corner, "sta.tcl"))
        absent = [path for path in libraries[(mode, corner)] if not os.path.isfile(path)]
        if absent:
            verdict("inputs", False, f"{mode} {corner}: sign-off's libraries missing: {', '.join(absent)}")
            return 1

    # Session settings
    settings = {}
    models = {}
    without = {}
    for mode, corner in sessions:
        folder = os.path.join(args.out, mode, corner)
        os.makedirs(folder, exist_ok=True)
        library_list = os.path.join(folder, "libraries.txt")
        open(library_list, "w").write("\n".join(libraries[(mode, corner)]) + "\n")
        spef = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
        sdc = os.path.join(args.constraints, f"{mode}.sdc")
        flat = {"VIEW_SIDE": "flat", "VIEW_LIBS": library_list, "VIEW_ODB": odb, "VIEW_SPEF": spef, "VIEW_SDC": sdc}

        model = model_path(args.models, mode, corner)
        try:
            models[(mode, corner)] = read_model(model)
            without[(mode, corner)] = listed_arcs(model, args.no_arcs)
            cell, pins, trees = models[(mode, corner)]
            verilog, macro = write_wrapper(cell, pins, folder)
        except (ValueError, AttributeError) as error:
            verdict(f"{mode} {corner} model", False, f"{model}: {error}")
            return 1
        integration = os.path.join(folder, f"{mode}_integration.sdc")
        made = subprocess.run(["tclsh", INTEGRATION_SDC, sdc, verilog, integration], capture_output=True, text=True)
        if made.returncode:
            verdict(f"{mode} {corner} integration SDC", False, made.stderr.strip() or made.stdout.strip())
            return 1
        wrapper = {"VIEW_SIDE": "model", "VIEW_LIBS": library_list, "VIEW_TECH_LEF": tech_lef,
                   "VIEW_MACRO_LEF": macro, "VIEW_MODEL": model, "VIEW_WRAPPER": verilog, "VIEW_TOP": "chip",
                   "VIEW_SDC": integration, "VIEW_LOAD": args.load}
        slews = os.path.join(folder, "pin_slews.tcl")
        loads = {"VIEW_OUTPUT_LOADS": " ".join(args.output_loads)} if args.output_loads else {}
        settings[(mode, corner)] = {"flat": flat, "model": dict(wrapper, VIEW_DRIVER=args.driver),
                                    "flat_pins": dict(flat, VIEW_SLEWS=slews, **loads),
                                    "model_pins": dict(wrapper, VIEW_SLEWS=slews, **loads)}

    # Sessions
    # The sessions at the pins wait for the transitions of their flat session with the driver. A flat session
    # is reused while the session script and every file it reads are unchanged, byte for byte.
    seconds = {}
    sums = {}
    pending = {}
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads))

    def start(name, mode, corner):
        folder, env = os.path.join(args.out, mode, corner), settings[(mode, corner)][name]
        if name.startswith("flat"):
            files = [SESSION, env["VIEW_SDC"], env["VIEW_ODB"], env["VIEW_SPEF"]] + libraries[(mode, corner)]
            sums[(name, mode, corner)] = digest(files + ([env["VIEW_SLEWS"]] if "VIEW_SLEWS" in env else []),
                                                env.get("VIEW_OUTPUT_LOADS", ""))
            tsv, stamp = os.path.join(folder, f"{name}.tsv"), os.path.join(folder, f"{name}.sum")
            if (os.path.exists(stamp) and open(stamp).read().strip() == sums[(name, mode, corner)]
                    and os.path.exists(tsv) and open(tsv).read().endswith("end\n")):
                print(f"{name} {mode} {corner}: reused {tsv}", flush=True)
                finish(name, mode, corner)
                return
            if os.path.exists(stamp):
                os.remove(stamp)
        pending[pool.submit(run_session, name, folder, env, args.timeout)] = (name, mode, corner)

    def finish(name, mode, corner):
        if name != "flat":
            return
        folder = os.path.join(args.out, mode, corner)
        try:
            write_pin_slews(pin_slews(read_session(os.path.join(folder, "flat.tsv"), "flat")),
                            settings[(mode, corner)]["flat_pins"]["VIEW_SLEWS"])
        except (OSError, ValueError) as error:
            verdict(f"{mode} {corner} pin transitions", False, str(error))
            return
        start("flat_pins", mode, corner)
        start("model_pins", mode, corner)

    for name in ("flat", "model"):
        for mode, corner in sessions:
            start(name, mode, corner)
    while pending:
        done, _ = concurrent.futures.wait(pending, return_when=concurrent.futures.FIRST_COMPLETED)
        for future in done:
            name, mode, corner = pending.pop(future)
            folder = os.path.join(args.out, mode, corner)
            _, status, complete, spent, log = future.result()
            seconds[(name, mode, corner)] = spent
            ok = status == 0 and complete
            print(f"{name} {mode} {corner}: {'done' if ok else 'FAILED'} in {spent:.0f} s, exit {status}, log {log}",
                  flush=True)
            if not ok:
                verdict(f"{name} {mode} {corner} session", False, f"exit {status}, see {log}")
                continue
            if name.startswith("flat"):
                open(os.path.join(folder, f"{name}.sum"), "w").write(sums[(name, mode, corner)] + "\n")
            finish(name, mode, corner)
    pool.shutdown()
    if failures:
        return 1

    # Comparison
    # At the pins, neither side has a driver, so the wrapper's clock arrivals and input delays at the model's
    # pins are zero and every figure counts from the clock pin. With the driver, both sides are read in the
    # wrapper's frame as before.
    rows = []
    counts = {}
    nets = {}
    comparisons = (("pins", "at the pins", "flat_pins", "model_pins", True),
                   ("driver", "with the driver", "flat", "model", args.bound_with_driver))
    for mode, corner in sessions:
        folder = os.path.join(args.out, mode, corner)
        label = f"{mode} {corner}"
        try:
            facts = read_signoff_facts(os.path.join(args.signoff, "timing", mode, corner, "sta.tsv"))
            anchored = read_session(os.path.join(folder, "flat.tsv"), "flat")
            anchor(label, anchored, facts, args.tolerance)
            slews = pin_slews(anchored)
            clocks = ", ".join(f"{clock} {slews[clock][0]:.1f}/{slews[clock][2]:.1f}" for clock, period
                               in anchored["clock"])
            others = [max(values) for port, values in slews.items() if port not in dict(anchored["clock"])]
            print(f"{label} transitions at the pins, late rise/fall: {clocks}, other inputs "
                  f"{min(others):.1f} to {max(others):.1f} ps", flush=True)

            sides = []
            for comparison, name, reference_name, model_name, binding in comparisons:
                if reference_name == "flat":
                    flat = anchored
                else:
                    flat = read_session(os.path.join(folder, f"{reference_name}.tsv"), "flat_pins")
                wrapped = read_session(os.path.join(folder, f"{model_name}.tsv"), "model")
                frame = pin_frame(wrapped)
                if comparison == "pins":
                    check_pin_slews(f"{label} flat", flat, slews, args.tolerance)
                    check_pin_slews(f"{label} wrapper", wrapped, slews, args.tolerance)
                    check_pin_frame(label, frame, args.tolerance)

                # The tree arcs come from the model's tables at the transition on the wrapper's clock pin.
                reference_ports = [port for port, direction in flat["port"]]
                model_ports = [port for port, direction in wrapped["port"]]
                check_clock_split(f"{label} {name} flat", flat, frame, set(model_ports), args.tolerance)
                check_clock_split(f"{label} {name} wrapper", wrapped, frame, set(model_ports), args.tolerance)
                reference = port_figures(flat, frame, set(model_ports))
                for clock, arcs in flat_insertion(flat, frame, facts).items():
                    reference.setdefault(clock, {}).setdefault(clock, {}).update(arcs)
                model = port_figures(wrapped, frame, set(model_ports))
                cell, pins, trees = models[(mode, corner)]
                for (clock, kind), table in trees.items():
                    slew = frame["clocks"][clock]["slew"][kind]
                    model.setdefault(clock, {}).setdefault(clock, {})[f"insertion {kind}"] = interpolate(table, slew)
                held = {port: value for port, value in flat["held"]}
                model_held = {port: value for port, value in wrapped["held"]}
                sides.append((comparison, f"{label} {name}", reference, model, reference_ports, model_ports, held,
                              model_held, binding))
                if comparison == "pins":
                    at_pins = (flat, wrapped, frame, reference, model)

            # Outputs at other loads, at the pins. The load-effect check makes sure both sessions took the load.
            if args.output_loads:
                flat, wrapped, frame, reference, model = at_pins
                nets[label] = port_nets(flat)
                outputs = [port for port, direction in flat["port"] if direction == "output"]
                model_outputs = [port for port, direction in wrapped["port"] if direction == "output"]
                unplaced = sorted(set(outputs) - set(nets[label]))
                if unplaced:
                    raise ValueError(f"no port net line for {sample(unplaced, 3)}")
            for load in args.output_loads:
                loaded_reference = port_figures(loaded(flat, load), frame, set())
                loaded_model = port_figures(loaded(wrapped, load), frame, set())
                check_load_effect(f"{label} flat", reference, loaded_reference, load, args.load, args.tolerance)
                check_load_effect(f"{label} wrapper", model, loaded_model, load, args.load, args.tolerance)
                sides.append((f"pins {load} fF", f"{label} at the pins, outputs at {load} fF", loaded_reference,
                              loaded_model, outputs, model_outputs, {}, {}, True))
        except (OSError, ValueError, KeyError) as error:
            verdict(f"{label} reading", False, str(error))
            continue

        for comparison, name, reference, model, reference_ports, model_ports, held, model_held, binding in sides:
            if comparison in ("pins", "driver"):
                verdict(f"{name} held ports", held == model_held,
                        f"reference {held or 'none'}, wrapper {model_held or 'none'}")
            counts[(comparison, label)] = compare(name, mode, corner, comparison, reference, model,
                                                  reference_ports, model_ports, held, rows, args.limit, binding,
                                                  args.no_arcs, without[(mode, corner)])

    report = os.path.join(args.out, "view_timing.tsv")
    with open(report, "w") as handle:
        handle.write("mode\tcorner\tcomparison\tport\tarc\treference_ps\tmodel_ps\toptimism_ps\tnote\tclock\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    columns = [f"{mode} {corner}" for mode, corner in sessions]
    tables = [("view_timing.rst", "at the pins, the same transition and load on both sides",
               bus_table(rows, columns, lambda row: f"{row[0]} {row[1]}" if row[2] == "pins" else None)),
              ("view_timing_driver.rst", f"with the {args.driver} driver on every input",
               bus_table(rows, columns, lambda row: f"{row[0]} {row[1]}" if row[2] == "driver" else None))]
    if args.output_loads:
        load_columns = [f"{column} {load} fF" for column in columns for load in args.output_loads]
        table = bus_table(rows, load_columns,
                          lambda row: f"{row[0]} {row[1]} {row[2][5:]}" if row[2].startswith("pins ") else None)
        add_distances(table, nets[columns[0]], columns[0])
        tables.append(("view_timing_loads.rst", "at the pins with other loads on every output", table))
        write_port_nets(os.path.join(args.out, "output_nets.tsv"), nets, rows, load_columns)
    for file_name, name, table in tables:
        widths = [max(len(row[index]) for row in table) for index in range(len(table[0]))]
        print(f"\nWorst optimism of each bus in ps {name}, with its arc (negative where every arc is pessimistic)")
        for row in table:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
        write_rst(table, os.path.join(args.out, file_name),
                  f"Worst optimism of each bus against sign-off {name} (ps, negative where every arc is "
                  f"pessimistic).")

    # Arcs over the bar
    kinds = sorted({kind for kind, label in counts}, key=lambda kind: (kind != "pins", kind != "driver",
                                                                     float(kind.split()[1]) if " " in kind else 0))
    print(f"\nArcs optimistic by more than {args.limit:g} ps, of those compared")
    print("comparison".ljust(22) + "".join(column.ljust(13) for column in columns))
    for kind in kinds:
        name = {"pins": "at the pins", "driver": "with the driver"}.get(kind, f"outputs at {kind[5:]}")
        print(name.ljust(22) + "".join((f"{counts[(kind, column)][1]}/{counts[(kind, column)][0]}"
                                        if (kind, column) in counts else "-").ljust(13) for column in columns))

    total = time.time() - started
    print(f"\nreport {report}, tables " + ", ".join(os.path.join(args.out, file_name) for file_name, name, table
                                                      in tables))
    print("session times: " + ", ".join(f"{name} {mode} {corner} {spent:.0f} s"
                                          for (name, mode, corner), spent in sorted(seconds.items())))
    print(f"{'FAIL' if failures else 'PASS'} view timing against sign-off in {total:.0f} s"
          + (f": {len(failures)} failed ({sample(failures, 8)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
