#!/usr/bin/env python3
"""Power breakdown of a sign-off power run, printed as reStructuredText tables."""

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

TOLERANCE = 0.005
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)")
FLOP = re.compile(r"^(SDF|DF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB)")
MACRO = re.compile(r"^fakeram")
UNIT = re.compile(r"^(g_slice\[\d+\]\.u_\w+|u_\w+)\.")

# Named rows of cells that the layout added; their order decides
NAMED_ROWS = [
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(rebuffer|load_slew)\d+$"), "repair buffers"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^port_buffer_"), "port isolation buffers"),
]


class BreakdownError(Exception):
    pass


def near(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference)


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
    figures = report.get("figures") or {}
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError(f"{path} lacks the figures {', '.join(missing)}")
    return figures


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f"{path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not line.endswith("\n"):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            name, cell, *numbers = [fields[position] for position in index]
            try:
                internal, switching, leakage, total = [float(text) for text in numbers]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: not a number in {numbers}")
            values = (internal, switching, leakage, total)
            # Liberty's internal power tables may hold small negative entries,
            # so a cell can come out a femtowatt below zero. Anything larger is
            # taken as a damaged row.
            if not name or not cell or not all(math.isfinite(value) and value >= -1e-12 for value in values):
                raise BreakdownError(f"{path}:{number}: bad row {fields}")
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
                raise BreakdownError(f"{path}:{number}: parts do not add up to total_w")
            if name in rows:
                raise BreakdownError(f"{path}:{number}: {name} listed twice")
            rows[name] = (cell, internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3)
    if not rows:
        raise BreakdownError(f"{path} has no instances")
    return rows


def split_connections(text):
    """Pin and net names of one instance's connection list."""
    pins = {}
    for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", text):
        expression = expression.strip("{} \n")
        nets = [net.strip().lstrip("\\").strip() for net in expression.split(",")] if expression else []
        pins[pin] = [net for net in nets if net]
    return pins


def read_netlist(folder):
    path = os.path.join(folder, "layout", "final.v")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    found = re.search(r"^module\s+\w+\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise BreakdownError(f"{path} holds no module")
    inputs, outputs, cells = set(), set(), {}
    for statement in found.group(2).split(";"):
        words = statement.strip()
        declared = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$", words)
        instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", words, re.S)
        if declared:
            direction, _, high, low, name = declared.groups()
            if direction in ("input", "output"):
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in
                                                     range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                (inputs if direction == "input" else outputs).update(bits)
        elif instance:
            cells[instance.group(2).lstrip("\\")] = (instance.group(1), split_connections(instance.group(3)))
        elif words:
            raise BreakdownError(f"{path}: cannot read the statement '{words[:80]}'")
    if not cells:
        raise BreakdownError(f"{path} has no instances")
    return inputs, outputs, cells


def read_activity(folder):
    """Toggles per second and share of time high, by pin."""
    path = os.path.join(folder, "activity", "activity.tcl")
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    line_format = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("foreach {objects setter}"):
                break
            found = line_format.match(line.rstrip("\n"))
            if not found:
                raise BreakdownError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            try:
                rate, duty = float(found.group(2)), float(found.group(3))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: not a number")
            activity[found.group(1).replace("\\", "")] = (rate, duty)
        else:
            raise BreakdownError(f"{path} ends before its annotation loop")
    return activity


def fixed_macro_power(limits_path):
    try:
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle)
        figures = limits["power"]["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise BreakdownError(f"cannot read [power] macro_mw from {limits_path}: {error}")
    return {name: float(value) for name, value in figures.items()}


def base_of(name):
    """A register's name without its bit index and cell suffix."""
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", name))


def group_of(name):
    return re.sub(r"\[\d+\]", "[*]", base_of(name))


class Design:
    def __init__(self, inputs, outputs, cells):
        self.inputs = inputs
        self.outputs = outputs
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.clock_roots, self.clock_gate = self.trace_clocks()
        self.scan_tree = self.trace_scan_enable()

    def pin_net(self, name, pin):
        nets = self.cells[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def trace_clocks(self):
        """Root port and nearest clock gate of every net in the clock network."""
        roots, gates = {}, {}
        waiting = [(port, port, None) for port in ("core_clk", "reg_clk") if port in self.inputs]
        while waiting:
            net, root, gate = waiting.pop()
            if net in roots:
                continue
            roots[net], gates[net] = root, gate
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name][0]
                if REPEATER.match(cell) and pin == "A":
                    waiting.append((self.pin_net(name, "Y"), root, gate))
                elif GATE.match(cell) and pin == "CLK":
                    waiting.append((self.pin_net(name, "GCLK"), root, name))
        return roots, gates

    def trace_scan_enable(self):
        tree, waiting = set(), ["scan_en"]
        while waiting:
            net = waiting.pop()
            for name, pin in self.loads.get(net, []):
                if REPEATER.match(self.cells[name][0]) and pin == "A" and name not in tree:
                    tree.add(name)
                    waiting.append(self.pin_net(name, "Y"))
        return tree

    def is_clock_repeater(self, name):
        return bool(REPEATER.match(self.cells[name][0])) and self.pin_net(name, "Y") in self.clock_roots

    def endpoint(self, name, pin, forward):
        """Group label of a register, gate or macro pin, or None for one to pass through."""
        cell = self.cells[name][0]
        if MACRO.match(cell) or FLOP.match(cell) or GATE.match(cell):
            if forward and pin not in ("D", "ENA") and not MACRO.match(cell):
                return ""
            return base_of(name)
        return None

    def credit_logic(self, logic, forward):
        """Nearest register groups that each logic cell feeds (or, backward, is fed by)."""
        found = {}
        for start in logic:
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in found and not expanded:
                    continue
                neighbours = self.neighbours(name, forward)
                if not expanded:
                    found[name] = None
                    stack.append((name, True))
                    stack.extend((other, False) for other, _ in neighbours
                                 if other is not None and other not in found and self.passes(other))
                    continue
                best, labels = math.inf, collections.Counter()
                for other, pin in neighbours:
                    if other is None:
                        distance, counts = 1, collections.Counter({pin: 1})
                    else:
                        label = self.endpoint(other, pin, forward)
                        if label == "":
                            continue
                        if label is not None:
                            distance, counts = 1, collections.Counter({label: 1})
                        elif self.passes(other) and found.get(other):
                            distance, counts = found[other][0] + 1, found[other][1]
                        else:
                            continue
                    if distance < best:
                        best, labels = distance, collections.Counter(counts)
                    elif distance == best:
                        labels.update(counts)
                found[name] = (best, labels) if labels else ()
        result = {}
        for name in logic:
            if found.get(name):
                counts = found[name][1]
                result[name] = min(counts, key=lambda label: (-counts[label], label))
        return result

    def passes(self, name):
        cell = self.cells[name][0]
        return not (MACRO.match(cell) or FLOP.match(cell) or GATE.match(cell) or PHYSICAL.match(cell))

    def neighbours(self, name, forward):
        cell, pins = self.cells[name]
        found = []
        for pin, nets in pins.items():
            if (pin in OUTPUT_PINS) != forward:
                continue
            for net in nets:
                if forward:
                    found.extend(self.loads.get(net, []))
                    if net in self.outputs:
                        found.append((None, "output ports"))
                elif net in self.driver:
                    found.append(self.driver[net])
                elif net in self.inputs:
                    found.append((None, "input ports"))
        return found


def unit_of(name):
    found = UNIT.match(name)
    return found.group(1) if found else None


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for position, value in enumerate(row):
            lines.append(f"   {'*' if position == 0 else ' '} - {value}")
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value:.3f}"


def share(value, total):
    return f"{100 * value / total:.1f}%"


def add(sums, key, row):
    entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for position in range(4):
        entry[position + 1] += row[position + 1]


def power_rows(sums, total, name_title):
    ordered = sorted(sums.items(), key=lambda item: (-item[1][4], item[0]))
    rows = [[name, f"{entry[0]:,}", mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]), share(entry[4], total)]
            for name, entry in ordered]
    header = [name_title, "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)", "share"]
    return header, rows


def breakdown(folder, limits_path, top):
    figures = read_report(folder)
    rows = read_instances(folder)
    inputs, outputs, cells = read_netlist(folder)
    activity = read_activity(folder)
    fixed = fixed_macro_power(limits_path)
    out = []

    # Totals against the report
    sums = [sum(row[position] for row in rows.values()) for position in (1, 2, 3, 4)]
    for value, figure in zip(sums, ["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
        if not near(value, figures[figure]):
            raise BreakdownError(f"instances add up to {value:.4f} mW against {figure} = {figures[figure]:.4f}")
    macros = {name: row for name, row in rows.items() if MACRO.match(row[0])}
    unknown = sorted({row[0] for row in macros.values()} - set(fixed))
    if unknown:
        raise BreakdownError(f"no [power] macro_mw for {', '.join(unknown)}")
    fixed_total = sum(fixed[row[0]] for row in macros.values())
    macro_liberty = sum(row[4] for row in macros.values())
    if not near(macro_liberty + fixed_total, figures["macro_power_mw"]):
        raise BreakdownError(f"macros add up to {macro_liberty + fixed_total:.4f} mW against macro_power_mw = "
                             f"{figures['macro_power_mw']:.4f}")
    if not near(sums[3] + fixed_total, figures["power_mw"]):
        raise BreakdownError(f"instances and fixed macro power add up to {sums[3] + fixed_total:.4f} mW against "
                             f"power_mw = {figures['power_mw']:.4f}")
    groups = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    if not near(sum(figures[name] for name in groups), figures["power_mw"]):
        raise BreakdownError("the report's groups do not add up to power_mw")
    cell_figure = figures["power_mw"] - figures["macro_power_mw"]
    cell_total = sums[3] - macro_liberty
    if not near(cell_total, cell_figure):
        raise BreakdownError(f"standard cells add up to {cell_total:.4f} mW against power_mw - macro_power_mw = "
                             f"{cell_figure:.4f}")

    # Netlist against the power table
    logical = {name for name, row in rows.items() if not PHYSICAL.match(row[0]) or row[0].startswith("TIE")}
    absent = sorted(set(cells) - set(rows))
    if absent:
        raise BreakdownError(f"{len(absent)} netlist instances have no power row, first {absent[0]}")
    extra = sorted(logical - set(cells))
    if extra:
        raise BreakdownError(f"{len(extra)} power rows are not in the netlist, first {extra[0]}")
    design = Design(inputs, outputs, cells)

    # Report's groups and kinds
    total = figures["power_mw"]
    out.append(table("Power by group (report figures)", ["group", "power (mW)", "share"],
                     [["clock", mw(figures["clock_power_mw"]), share(figures["clock_power_mw"], total)],
                      ["sequential", mw(figures["sequential_power_mw"]), share(figures["sequential_power_mw"], total)],
                      ["combinational", mw(figures["combinational_power_mw"]),
                       share(figures["combinational_power_mw"], total)],
                      ["macro", mw(figures["macro_power_mw"]), share(figures["macro_power_mw"], total)],
                      ["total", mw(total), "100.0%"]]))
    out.append(table("Power by kind (report figures and fixed macro power)", ["kind", "power (mW)", "share"],
                     [["internal", mw(figures["internal_power_mw"]), share(figures["internal_power_mw"], total)],
                      ["switching", mw(figures["switching_power_mw"]), share(figures["switching_power_mw"], total)],
                      ["leakage", mw(figures["leakage_power_mw"]), share(figures["leakage_power_mw"], total)],
                      ["fixed macro power ([power] macro_mw)", mw(fixed_total), share(fixed_total, total)],
                      ["total", mw(total), "100.0%"]]))

    # Macros
    cycles = activity_cycles(activity, figures)
    macro_rows, enable_rows = [], []
    for name in sorted(macros):
        cell, internal, switching, leakage, liberty = macros[name]
        enable = activity.get(f"{name}.ce_in")
        write = activity.get(f"{name}.we_in")
        if enable is None or write is None:
            raise BreakdownError(f"no activity for the ce_in and we_in pins of {name}")
        whole = liberty + fixed[cell]
        macro_rows.append([f"``{name}``", cell, mw(internal), mw(switching), mw(leakage), mw(liberty),
                           mw(fixed[cell]), mw(whole), share(fixed[cell], whole)])
        enable_rows.append([f"``{name}``", f"{enable[1] * cycles:,.0f}", share(enable[1], 1),
                            f"{enable[0] * figures['workload_ns'] * 1e-9:,.0f}", f"{write[1] * cycles:,.0f}"])
    liberty_total = [sum(macros[name][position] for name in macros) for position in (1, 2, 3, 4)]
    macro_rows.append(["total", "", *[mw(value) for value in liberty_total], mw(fixed_total),
                       mw(liberty_total[3] + fixed_total), share(fixed_total, liberty_total[3] + fixed_total)])
    out.append(table("Macro power, Liberty and fixed figure", ["instance", "macro", "internal (mW)",
                     "switching (mW)", "leakage (mW)", "Liberty (mW)", "fixed (mW)", "total (mW)", "fixed share"],
                     macro_rows))
    out.append(table(f"Macro enables over the workload ({cycles:,.0f} core_clk cycles)",
                     ["instance", "ce_in high (cycles)", "ce_in high", "ce_in toggles", "we_in high (cycles)"],
                     enable_rows))

    # Classify standard cells
    logic = [name for name in cells if classify(design, name) == "logic"]
    # Logic that feeds no register is credited to the registers that feed it
    credited = design.credit_logic(logic, forward=True)
    loose = [name for name in logic if credited.get(name, "output ports") == "output ports"]
    backward = design.credit_logic(loose, forward=False)
    units, kinds, group_power = {}, {}, {}
    for name, row in rows.items():
        cell = row[0]
        if MACRO.match(cell):
            continue
        row_class = classify(design, name) if name in cells else "physical"
        add(kinds, cell_kind(design, name, cell), row)
        if row_class == "physical":
            unit = "tie, tap, fill and decap cells"
        elif row_class == "logic":
            label = credited.get(name)
            if label in (None, "output ports"):
                label = backward.get(name, label)
            else:
                add(group_power, (group_of(label), "logic"), row)
            if label is None:
                unit = "logic with no register or port"
            elif label in ("input ports", "output ports"):
                unit = "logic between ports"
            else:
                unit = unit_of(label + ".")
        elif row_class == "unit":
            unit = unit_of(name)
            add(group_power, (group_of(name), "flops" if FLOP.match(cell) else "other"), row)
        else:
            unit = row_class
        add(units, unit, row)
    counted = sum(entry[4] for entry in units.values())
    if not near(counted, cell_total):
        raise BreakdownError(f"the unit table adds up to {counted:.4f} mW of {cell_total:.4f}")
    header, unit_rows = power_rows(units, cell_total, "unit or cells")
    unit_rows.append(["total", f"{sum(entry[0] for entry in units.values()):,}",
                      *[mw(sum(entry[position] for entry in units.values())) for position in (1, 2, 3, 4)], "100.0%"])
    out.append(table("Standard-cell power by unit", header, unit_rows))
    header, kind_rows = power_rows(kinds, cell_total, "cell kind")
    out.append(table("Standard-cell power by cell kind", header, kind_rows))

    # Register groups
    flops = [name for name in cells if FLOP.match(cells[name][0])]
    members = collections.defaultdict(list)
    for name in flops:
        members[group_of(name)].append(name)
    ranked = []
    for group, names in members.items():
        flop_entry = group_power.get((group, "flops"), [0, 0, 0, 0, 0])
        logic_entry = group_power.get((group, "logic"), [0, 0, 0, 0, 0])
        ranked.append((flop_entry[4] + logic_entry[4], group, names, flop_entry, logic_entry))
    ranked.sort(key=lambda item: (-item[0], item[1]))
    group_rows, load_rows = [], []
    for whole, group, names, flop_entry, logic_entry in ranked[:top]:
        gated = sum(1 for name in names if design.clock_gate.get(design.pin_net(name, "CLK")))
        group_rows.append([f"``{group}``", f"{len(names):,}", f"{gated:,}", mw(flop_entry[4]), f"{logic_entry[0]:,}",
                           mw(logic_entry[4]), mw(whole), share(whole, cell_total)])
        load_rows.append([f"``{group}``", *register_activity(activity, names, cycles, figures)])
    out.append(table(f"Largest register groups ({min(top, len(ranked))} of {len(ranked)})",
                     ["register group", "flops", "gated flops", "flops (mW)", "logic cells", "logic (mW)",
                      "total (mW)", "share"], group_rows))
    out.append(table(f"Register group activity over the workload ({cycles:,.0f} core_clk cycles)",
                     ["register group", "clock edges per flop and cycle", "D changes per flop and kcycle",
                      "Q changes per flop and kcycle", "Q changes of the group per kcycle", "flops that changed"],
                     load_rows))

    # Free-running groups, the candidates for new gates
    free = []
    for group, names in members.items():
        ungated = [name for name in names if not design.clock_gate.get(design.pin_net(name, "CLK"))]
        if ungated:
            free.append((sum(rows[name][4] for name in ungated), group, ungated))
    free.sort(key=lambda item: (-item[0], item[1]))
    free_rows = [[f"``{group}``", f"{len(names):,}", mw(power),
                  *register_activity(activity, names, cycles, figures)[2:]] for power, group, names in free[:top]]
    listed = sum(len(names) for _, _, names in free[:top])
    out.append(table(f"Free-running register groups ({listed:,} of {sum(len(item[2]) for item in free):,} flops, "
                     f"{min(top, len(free))} of {len(free)} groups)",
                     ["register group", "flops", "flops (mW)", "Q changes per flop and kcycle",
                      "Q changes of the group per kcycle", "flops that changed"], free_rows))

    # Clock gating
    gating, gate_groups = {}, {}
    for name, row in rows.items():
        if name not in cells:
            continue
        cell = row[0]
        if FLOP.match(cell):
            gate = design.clock_gate.get(design.pin_net(name, "CLK"), None)
            if design.pin_net(name, "CLK") not in design.clock_roots:
                raise BreakdownError(f"the clock pin of {name} is not reached from a clock port")
            add(gating, "flops behind a clock gate" if gate else "flops on a free-running clock", row)
            if gate:
                add(gate_groups, (group_of(gate), "flops"), row)
        elif GATE.match(cell):
            add(gating, "clock gates", row)
            add(gate_groups, (group_of(name), "gates"), row)
        elif design.is_clock_repeater(name):
            gate = design.clock_gate.get(design.pin_net(name, "Y"))
            add(gating, "clock buffers after a gate" if gate else "clock buffers ahead of the gates", row)
    header, gating_rows = power_rows(gating, cell_total, "flops or cells")
    out.append(table("Clock-gated and free-running flops", header, gating_rows))
    gate_rows = []
    for group in sorted({key[0] for key in gate_groups}):
        gates = [name for name in cells if GATE.match(cells[name][0]) and group_of(name) == group]
        opened = sum(activity_of(activity, f"{name}.GCLK")[0] for name in gates) / 2 * figures["workload_ns"] * 1e-9
        flop_entry = gate_groups.get((group, "flops"), [0, 0, 0, 0, 0])
        gate_rows.append([f"``{group}``", f"{len(gates)}", f"{flop_entry[0]:,}",
                          share(opened / len(gates), cycles), mw(flop_entry[4])])
    out.append(table("Clock gates", ["gate group", "gates", "flops behind them", "clock on (cycles)",
                                     "flops (mW)"], gate_rows))
    return "\n".join(out)


def classify(design, name):
    cell = design.cells[name][0]
    if PHYSICAL.match(cell):
        return "physical"
    if design.is_clock_repeater(name):
        return "clock tree buffers"
    if name in design.scan_tree:
        return "scan-enable repeaters"
    for pattern, row in NAMED_ROWS:
        if pattern.match(name):
            return row
    if unit_of(name) and (FLOP.match(cell) or GATE.match(cell) or MACRO.match(cell)):
        return "unit"
    return "logic"


def cell_kind(design, name, cell):
    if FLOP.match(cell):
        return "flip-flops"
    if GATE.match(cell):
        return "clock gates"
    if PHYSICAL.match(cell):
        return "tie, tap, fill and decap cells"
    if REPEATER.match(cell):
        return "clock buffers and inverters" if name in design.cells and design.is_clock_repeater(name) \
            else "other buffers and inverters"
    return "combinational"


def activity_of(activity, pin):
    if pin not in activity:
        raise BreakdownError(f"no activity for {pin}")
    return activity[pin]


def activity_cycles(activity, figures):
    rate = activity_of(activity, "core_clk")[0]
    cycles = rate * figures["workload_ns"] * 1e-9 / 2
    if cycles < 1:
        raise BreakdownError("core_clk does not toggle in the activity")
    return cycles


def register_activity(activity, names, cycles, figures):
    seconds = figures["workload_ns"] * 1e-9
    edges = sum(activity_of(activity, f"{name}.CLK")[0] for name in names) * seconds / 2
    data = sum(activity_of(activity, f"{name}.D")[0] for name in names) * seconds
    changes = [activity_of(activity, f"{name}.QN")[0] * seconds for name in names]
    moved = sum(1 for count in changes if count >= 0.5)
    count = len(names)
    return [f"{edges / count / cycles:.3f}", f"{1000 * data / count / cycles:.1f}",
            f"{1000 * sum(changes) / count / cycles:.1f}", f"{1000 * sum(changes) / cycles:.1f}", share(moved, count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run with the power check")
    parser.add_argument("--limits", default="signoff/guadiana_ioc.limits.toml", help="file with [power] macro_mw")
    parser.add_argument("--top", type=int, default=25, help="register groups to list")
    args = parser.parse_args()
    try:
        print(breakdown(args.run, args.limits, args.top), end="")
    except BreakdownError as error:
        print(f"power-breakdown: FAIL ({error})", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
