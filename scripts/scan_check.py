#!/usr/bin/env python3
"""Scan shift, and load, capture and unload per clock, of a layout netlist in Verilator."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

# Cycles after the longest chain, and the last cycles at which every flop is read
EXTRA_CYCLES = 128
STATE_SAMPLES = 32
HALF_PERIOD_NS = 5
CAPTURE_SHOWN = 5


class CheckError(Exception):
    pass


def fail(message):
    print(f"scan-check: FAIL ({message})")
    sys.exit(1)


def plain(name):
    """Instance name without the escapes of the database or of Verilog."""
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name.strip())


def read_report(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            header = re.match(r"chain (\d+) (\S+) length (\d+) inversions (\d+)\s*$", line)
            if header:
                index, clock, length, inversions = header.groups()
                chains.append({"index": int(index), "clock": clock, "length": int(length),
                               "inversions": int(inversions), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(plain(line.strip()))
            else:
                raise CheckError(f"unexpected line in {path}: {line.strip()[:80]}")
    if not chains:
        raise CheckError(f"no chains in {path}")
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            raise CheckError(f"{path} lists chain {chain['index']} in place {position}")
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"chain {position} has length {chain['length']} but lists "
                             f"{len(chain['flops'])} flops")
    return chains


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b.*?;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise CheckError(f"no module {top} in {path}")
    ports = []
    instances = {}
    masters = set()
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\S+)$", statement)
        if declaration:
            direction, _, msb, lsb, name = declaration.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
            ports.append((direction, name, width))
            continue
        if re.match(r"(wire|assign|reg|supply0|supply1)\b", statement):
            continue
        instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise CheckError(f"cannot read this statement of {path}: {statement[:80]}")
        master, name, connections = instance.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
        instances[plain(name)] = (master, pins)
        masters.add(master)
    return ports, instances, masters


def lfsr_bits(seed, count):
    state = (seed * 0x9E37 + 0x1D) & 0xFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(state & 1)
    return bits


def stream_for(chain, cycles):
    """A walking one, then 0011 0101 four times, eight ones, then a sequence of the chain's own."""
    walking_one = [1] + [0] * 23
    pattern = [0, 0, 1, 1, 0, 1, 0, 1] * 4
    bits = walking_one + pattern + [1] * 8
    bits += lfsr_bits(chain + 1, cycles - len(bits))
    return bits[:cycles]


def write_models(args, masters, out_dir):
    """Cell models from the kit's Liberty, the clock gate model, and empty physical cells."""
    script = os.path.join(out_dir, "cells.ys")
    cells = os.path.join(out_dir, "cells.v")
    with open(script, "w") as handle:
        for liberty in args.liberty:
            handle.write(f"read_liberty -ignore_miss_func {liberty}\n")
        handle.write(f"write_verilog -noattr {cells}\n")
    log = os.path.join(out_dir, "cells.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"cell models could not be written, see {log}")

    # The reader skips a cell whose output has no function (the clock gates),
    # and every output of a model that the netlist uses must be driven.
    with open(cells) as handle:
        text = handle.read()
    modelled = set()
    for module in re.finditer(r"^module\s+(\S+?)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        name, body = module.groups()
        modelled.add(name)
        for output in re.findall(r"^\s*output\s+(\w+);", body, re.M):
            if name in masters and not re.search(r"^\s*assign\s+" + output + r"\s*=", body, re.M):
                raise CheckError(f"the Liberty model of {name} leaves {output} undriven")
    files = [cells]
    for model in args.models:
        with open(model) as handle:
            modelled |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
        files.append(model)

    # Clock gates of other sizes and flavours behave as the committed ICGx1 model
    extra = os.path.join(out_dir, "extra_cells.v")
    missing = []
    with open(extra, "w") as handle:
        for master in sorted(masters - modelled):
            if master.startswith("ICG") and "ICGx1_ASAP7_75t_R" in modelled:
                handle.write(f"module {master} (input ENA, input SE, input CLK, output GCLK);\n"
                             f"  ICGx1_ASAP7_75t_R gate (.ENA(ENA), .SE(SE), .CLK(CLK), .GCLK(GCLK));\n"
                             f"endmodule\n")
            elif re.match(r"(TAPCELL|FILLER|DECAP)", master):
                handle.write(f"module {master} ();\nendmodule\n")
            else:
                missing.append(master)
    if missing:
        raise CheckError(f"no model for {len(missing)} cells: {' '.join(missing[:6])}")
    files.append(extra)
    return files


def state_registers(cells_file, models, masters):
    """Registers to set in each scan flop model, and the SRAM models with their array and read register."""
    with open(cells_file) as handle:
        text = handle.read()
    for model in models:
        with open(model) as handle:
            text += "\n" + handle.read()
    bodies = dict(re.findall(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.S | re.M))

    flop_registers = {}
    srams = {}
    for master in sorted(masters):
        body = bodies.get(master, "")
        if "always" not in body:
            continue
        if master.startswith("SDF"):
            output = re.search(r"^\s*assign\s+QN\s*=\s*(\w+);", body, re.M)
            updates = re.findall(r"always\s*@\(posedge CLK\)\s*(\w+)\s*<=\s*(\w+);", body)
            if not output or output.group(1) not in dict(updates):
                raise CheckError(f"cannot find the state of {master} behind QN")
            state = dict(updates)[output.group(1)]
            flop_registers[master] = [register for register, value in updates if value == state]
            continue
        memory = re.search(r"^\s*reg\s*\[(\d+):0\]\s*(\w+)\s*\[0:(\d+)\];", body, re.M)
        read = re.search(r"^\s*output\s+reg\s*\[(\d+):0\]\s*(\w+)", body, re.M)
        if memory and read:
            srams[master] = {"width": int(memory.group(1)) + 1, "array": memory.group(2),
                             "depth": int(memory.group(3)) + 1, "output": read.group(2)}
        elif master.startswith("ICG"):
            continue
        else:
            raise CheckError(f"the capture cannot set the state of {master}")
    return flop_registers, srams


def write_bench(path, top, ports, chains, clocks, cycles, stimulus_file, capture):
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}{name};")
    lines += ["", f"  {top} dut (.*);", ""]

    # Chain contents in chain order, bit k-1 for the flop k links from scan_in,
    # and the D and CLK pins in the same order
    for vector, pin in (("chain", "QN"), ("data", "D"), ("clock", "CLK")):
        for chain in chains:
            lines.append(f"  logic [{chain['length'] - 1}:0] {vector}_{chain['index']};")
            for position, flop in enumerate(chain["flops"]):
                lines.append(f"  assign {vector}_{chain['index']}[{position}] = dut.\\{flop} .{pin};")
            lines.append("")

    flops = [flop for chain in chains for flop in chain["flops"]]
    load_cycles = capture["load_cycles"]
    input_width = sum(width for _, width in capture["inputs"])
    lines += [f"  logic [{len(chains) - 1}:0] stimulus [0:{cycles - 1}];",
              f"  logic [{len(chains) - 1}:0] load [0:{load_cycles - 1}];",
              f"  logic flop_state [0:{len(flops) - 1}];",
              f"  logic [{input_width - 1}:0] input_values [0:0];"]
    for index, (name, master) in enumerate(capture["srams"]):
        sram = capture["sram_models"][master]
        lines.append(f"  logic [{sram['width'] - 1}:0] sram_{index} [0:{sram['depth']}];")
    lines += ["  string mode, data;", "  int capture_clock;", ""]

    lines += ["  task automatic set_inputs;",
              "    $readmemb({data, \"/inputs.mem\"}, input_values);",
              "    {" + ", ".join(name for name, _ in capture["inputs"]) + "} = input_values[0];",
              "  endtask", ""]

    # The last word of each SRAM file is the read register
    lines.append("  task automatic set_srams;")
    for index, (name, master) in enumerate(capture["srams"]):
        sram = capture["sram_models"][master]
        lines += [f"    $readmemh({{data, \"/sram_{index}.mem\"}}, sram_{index});",
                  f"    for (int word = 0; word < {sram['depth']}; word++)",
                  f"      dut.\\{name} .{sram['array']}[word] = sram_{index}[word];",
                  f"    dut.\\{name} .{sram['output']} = sram_{index}[{sram['depth']}];"]
    lines += ["  endtask", ""]

    lines.append("  task automatic set_flops;")
    for position, flop in enumerate(flops):
        for register in capture["flop_registers"][capture["masters"][flop]]:
            lines.append(f"    dut.\\{flop} .{register} = flop_state[{position}];")
    lines += ["  endtask", ""]

    lines.append("  task automatic clear_gate_enables;")
    lines += [f"    force dut.\\{name} .SE = 1'b0;" for name in capture["gate_enables"]]
    lines += ["  endtask", ""]

    lines.append("  task automatic show_flops(string label);")
    lines += [f"    $display(\"FLOPS %s {chain['index']} %b\", label, chain_{chain['index']});" for chain in chains]
    lines += ["  endtask", ""]

    lines.append("  task automatic show_pins(string pin, string label);")
    for chain in chains:
        lines += [f"    if (pin == \"D\") $display(\"FLOPS %s {chain['index']} %b\", label, data_{chain['index']});",
                  f"    else $display(\"FLOPS %s {chain['index']} %b\", label, clock_{chain['index']});"]
    lines += ["  endtask", ""]

    lines.append("  task automatic set_capture_clock(logic level);")
    lines.append("    case (capture_clock)")
    lines += [f"      {index}: {clock} = level;" for index, clock in enumerate(clocks)]
    lines += ["      default: $fatal(1, \"no clock %0d\", capture_clock);", "    endcase", "  endtask", ""]

    # Shift
    lines += ["  task automatic shift;"]
    for direction, name, width in ports:
        if direction == "input" and name != "scan_in":
            lines.append(f"    {name} = {1 if name == 'scan_en' else 0};")
    lines += [f"    $readmemb(\"{stimulus_file}\", stimulus);",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      scan_in = stimulus[cycle];",
              f"      #{HALF_PERIOD_NS};"]
    lines += [f"      {clock} = 1;" for clock in clocks]
    lines += [f"      #{HALF_PERIOD_NS - 1};",
              "      $display(\"OUT %0d %b\", cycle, scan_out);",
              f"      if (cycle >= {cycles - STATE_SAMPLES}) begin"]
    lines += [f"        $display(\"STATE %0d {chain['index']} %b\", cycle, chain_{chain['index']});"
              for chain in chains]
    lines += ["      end", "      #1;"]
    lines += [f"      {clock} = 0;" for clock in clocks]
    lines += ["    end", "  endtask", ""]

    # Load, capture and unload through the chains
    def both(level):
        return " ".join(f"{clock} = {level};" for clock in clocks)

    lines += ["  task automatic load_capture_unload;",
              "    $readmemb({data, \"/load.mem\"}, load);",
              "    set_inputs();",
              f"    scan_en = 1; {both(0)}",
              f"    for (int cycle = 0; cycle < {load_cycles}; cycle++) begin",
              "      scan_in = load[cycle];",
              f"      #{HALF_PERIOD_NS}; {both(1)}",
              f"      #{HALF_PERIOD_NS}; {both(0)}",
              "    end",
              f"    #{HALF_PERIOD_NS};",
              "    show_flops(\"LOADED\");",
              "    set_srams();",
              "    set_inputs();",
              f"    #{HALF_PERIOD_NS}; scan_en = 0;",
              f"    #{HALF_PERIOD_NS}; set_capture_clock(1);",
              f"    #{HALF_PERIOD_NS}; set_capture_clock(0);",
              f"    #{HALF_PERIOD_NS}; scan_en = 1;",
              f"    for (int cycle = 0; cycle < {load_cycles}; cycle++) begin",
              f"      #{HALF_PERIOD_NS};",
              "      $display(\"UNLOAD %0d %b\", cycle, scan_out);",
              f"      {both(1)}",
              f"      #{HALF_PERIOD_NS}; {both(0)}",
              "    end",
              "  endtask", ""]

    # The next state is read at the D and CLK pins, so it does not depend on
    # the flops' SE pins, and the clock gates' SE pins are held low. The
    # falling edge at the start runs the gate latches once, because a latch
    # whose inputs never change keeps its random start value.
    lines += ["  task automatic set_and_pulse;",
              "    $readmemb({data, \"/flop_state.mem\"}, flop_state);",
              "    clear_gate_enables();",
              "    set_inputs();",
              f"    scan_en = 1; {both(1)}",
              f"    #{HALF_PERIOD_NS}; scan_en = 0; {both(0)}",
              f"    #{HALF_PERIOD_NS};",
              "    set_flops();",
              "    set_srams();",
              f"    #{HALF_PERIOD_NS};",
              "    show_flops(\"SET\");",
              "    show_pins(\"D\", \"D\");",
              "    show_pins(\"CLK\", \"CLK_LOW\");",
              "    set_capture_clock(1);",
              "    #1;",
              "    show_pins(\"CLK\", \"CLK_HIGH\");",
              f"    #{HALF_PERIOD_NS - 1}; set_capture_clock(0);",
              "  endtask", ""]

    lines += ["  initial begin",
              "    if (!$value$plusargs(\"mode=%s\", mode)) mode = \"shift\";",
              "    if (!$value$plusargs(\"data=%s\", data)) data = \".\";",
              "    if (!$value$plusargs(\"clock=%d\", capture_clock)) capture_clock = 0;",
              "    case (mode)",
              "      \"shift\": shift();",
              "      \"capture\": load_capture_unload();",
              "      \"reference\": set_and_pulse();",
              "      default: $fatal(1, \"unknown mode %s\", mode);",
              "    endcase",
              "    $display(\"SCAN_TB DONE\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def judge(chain, stream, outputs, states, cycles):
    """Problems of one chain: its output against the stream, then each flop."""
    length = chain["length"]
    parity = chain["inversions"] % 2
    problems = []

    def misses(lag, polarity):
        return sum(1 for cycle in range(lag - 1, cycles)
                   if outputs[cycle] != stream[cycle - lag + 1] ^ polarity)

    if misses(length, parity):
        found = [(lag, polarity) for lag in range(1, cycles - 16) for polarity in (0, 1)
                 if misses(lag, polarity) == 0]
        if not found:
            stuck = set(outputs[length - 1:])
            detail = f"scan_out stays at {stuck.pop()}" if len(stuck) == 1 else "no delay and polarity fit"
            problems.append(f"loses the pattern ({detail})")
        else:
            lag, polarity = found[0]
            if lag != length:
                problems.append(f"shifts through {lag} flops, expected {length}")
            if polarity != parity:
                problems.append(f"{'inverts' if polarity else 'does not invert'} the pattern, "
                                f"the stitching expects {'inversion' if parity else 'none'}")

    # Flop k holds the bit that entered k edges ago, inverted once per flop on the way
    wrong = []
    for position in range(length):
        expected = [stream[cycle - position] ^ ((position + 1) % 2) for cycle in sorted(states)]
        seen = [states[cycle][position] for cycle in sorted(states)]
        if seen != expected:
            wrong.append(position)
    if wrong:
        names = ", ".join(f"{position + 1} ({chain['flops'][position]})" for position in wrong[:3])
        problems.append(f"{len(wrong)} flops hold the wrong bits, first at places {names}")
    return problems


def write_capture_data(folder, chains, capture, seed):
    """Loaded state, load stream, input values and SRAM contents for one capture clock."""
    os.makedirs(folder, exist_ok=True)
    generator = random.Random(seed)
    state = [[generator.getrandbits(1) for _ in chain["flops"]] for chain in chains]

    # Flop k of a chain ends the load holding the bit shifted in k-1 cycles
    # before the last, inverted k times
    load_cycles = capture["load_cycles"]
    rows = []
    for cycle in range(load_cycles):
        row = []
        for chain in chains:
            position = load_cycles - 1 - cycle
            if position < chain["length"]:
                row.append(state[chain["index"]][position] ^ ((position + 1) % 2))
            else:
                row.append(generator.getrandbits(1))
        rows.append("".join(str(bit) for bit in reversed(row)))
    with open(os.path.join(folder, "load.mem"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    with open(os.path.join(folder, "flop_state.mem"), "w") as handle:
        handle.write("".join(f"{bit}\n" for bits in state for bit in bits))

    # Resets are held inactive
    word = ""
    for name, width in capture["inputs"]:
        if re.search(r"(rst|reset)_n$", name):
            word += "1" * width
        elif re.search(r"(rst|reset)$", name):
            word += "0" * width
        else:
            word += "".join(str(generator.getrandbits(1)) for _ in range(width))
    with open(os.path.join(folder, "inputs.mem"), "w") as handle:
        handle.write(word + "\n")

    for index, (name, master) in enumerate(capture["srams"]):
        sram = capture["sram_models"][master]
        digits = (sram["width"] + 3) // 4
        with open(os.path.join(folder, f"sram_{index}.mem"), "w") as handle:
            for _ in range(sram["depth"] + 1):
                handle.write(f"{generator.getrandbits(sram['width']):0{digits}x}\n")
    return {"folder": folder, "state": state}


def read_capture_log(path, chains):
    flops = {}
    unloaded = {}
    done = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["FLOPS"] and len(fields) == 4 and fields[2].isdigit():
                flops.setdefault(fields[1], {})[int(fields[2])] = fields[3][::-1]
            elif fields[:1] == ["UNLOAD"] and len(fields) == 3 and fields[1].isdigit():
                unloaded[int(fields[1])] = fields[2][::-1]
            elif line.strip() == "SCAN_TB DONE":
                done = True
            elif not line.startswith("- "):
                raise CheckError(f"unexpected line in {path}: {line.strip()[:80]}")
    if not done:
        raise CheckError(f"the run did not reach its end, see {path}")
    for label, states in flops.items():
        for chain in chains:
            if len(states.get(chain["index"], "")) != chain["length"]:
                raise CheckError(f"{path} gives no full state of chain {chain['index']} ({label})")
    return flops, unloaded


def judge_capture(chains, state, scan_run, reference_run):
    """Unloaded bits against the reference run's next state, flop by flop."""
    loaded, unloaded = scan_run[0].get("LOADED"), scan_run[1]
    set_state, data, low, high = (reference_run[0].get(label) for label in ("SET", "D", "CLK_LOW", "CLK_HIGH"))
    if not loaded or not set_state or not data or not low or not high:
        raise CheckError("a run printed no flop state")
    compared = clocked = changed = loaded_wrong = 0
    mismatches = []
    for chain in chains:
        index, length = chain["index"], chain["length"]
        for position, flop in enumerate(chain["flops"]):
            wanted = str(state[index][position])
            if set_state[index][position] != wanted:
                raise CheckError(f"the reference run did not take the state of {flop}")
            if loaded[index][position] != wanted:
                loaded_wrong += 1
            # A flop whose CLK pin rose takes the inverse of D at QN, any other holds
            edge = low[index][position] + high[index][position]
            if edge == "01":
                clocked += 1
                expected = {"0": "1", "1": "0"}.get(data[index][position], "x")
            elif edge in ("00", "11", "10"):
                expected = wanted
            else:
                expected = "x"
            changed += expected != wanted

            # The bit of flop k leaves scan_out after the flops behind it have
            # each inverted it once
            row = unloaded.get(length - 1 - position, "")
            seen = row[index] if len(row) > index and row[index] in "01" else "x"
            if seen != "x":
                seen = str(int(seen) ^ ((chain["inversions"] - 1 - position) % 2))
            compared += 1
            if expected not in "01" or seen != expected:
                mismatches.append((index, position + 1, flop, seen, expected))
    return compared, clocked, changed, mismatches, loaded_wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="Verilog netlist, or a DEF to write one from")
    parser.add_argument("--report", required=True, help="scan_chains.rpt of the stitch")
    parser.add_argument("--domains", required=True, help="clock and chain count pairs, as SCAN_DOMAINS")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--platform", help="the kit's platform folder, for a DEF")
    parser.add_argument("--top", default="guadiana_ioc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.error = fail
    args = parser.parse_args()

    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the PATH")
    for path in [args.netlist, args.report] + args.liberty + args.models:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    os.makedirs(args.out, exist_ok=True)

    try:
        # Netlist, written first when the input is a DEF
        netlist = args.netlist
        if netlist.endswith(".def"):
            if shutil.which("openroad") is None or not args.platform:
                fail("a DEF needs openroad and the platform folder")
            netlist = os.path.join(args.out, "netlist.v")
            if os.path.exists(netlist):
                os.remove(netlist)
            environment = dict(os.environ, ASAP7_PLATFORM=args.platform, NETLIST_DEF=args.netlist,
                               NETLIST_OUT=netlist)
            log = os.path.join(args.out, "netlist.log")
            with open(log, "w") as handle:
                status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                         os.path.join(os.path.dirname(__file__), "def_netlist.tcl")],
                                        env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
            if status != 0 or not os.path.isfile(netlist):
                fail(f"no netlist written from {args.netlist}, see {log}")

        chains = read_report(args.report)
        ports, instances, masters = read_netlist(netlist, args.top)

        # Chains per clock as the flow settings give them
        domains = args.domains.split()
        expected = [(domains[at], int(domains[at + 1])) for at in range(0, len(domains), 2)]
        counted = {}
        for chain in chains:
            counted[chain["clock"]] = counted.get(chain["clock"], 0) + 1
        if sorted(counted.items()) != sorted(expected):
            raise CheckError(f"the report has chains {counted}, the settings ask for {dict(expected)}")
        clocks = [clock for clock, _ in expected]

        port_names = {name: width for _, name, width in ports}
        for name in ["scan_en", "scan_in", "scan_out"] + clocks:
            if name not in port_names:
                raise CheckError(f"{args.top} has no port {name}")
        if port_names["scan_in"] != len(chains) or port_names["scan_out"] != len(chains):
            raise CheckError(f"scan_in and scan_out are not {len(chains)} bits wide")

        # Every scan flop of the netlist in exactly one chain
        scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDF")}
        listed = [flop for chain in chains for flop in chain["flops"]]
        unknown = [flop for flop in listed if flop not in scan_flops]
        if unknown:
            raise CheckError(f"{len(unknown)} chained flops are no scan flops of the netlist, "
                             f"first {unknown[0]}")
        if len(set(listed)) != len(listed):
            raise CheckError("a flop is listed twice in the report")
        if len(scan_flops) != len(listed):
            raise CheckError(f"{len(scan_flops) - len(listed)} of {len(scan_flops)} scan flops are in no chain")

        # Stimulus, bench and models
        cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
        streams = [stream_for(chain["index"], cycles) for chain in chains]
        stimulus = os.path.join(args.out, "stimulus.mem")
        with open(stimulus, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(streams[index][cycle]) for index in reversed(range(len(chains)))) + "\n")
        files = write_models(args, masters, args.out)

        # Capture data, one folder per clock
        flop_registers, sram_models = state_registers(files[0], args.models, masters)
        capture = {"load_cycles": max(chain["length"] for chain in chains),
                   "masters": {name: master for name, (master, _) in instances.items()},
                   "flop_registers": flop_registers, "sram_models": sram_models,
                   "srams": sorted((name, master) for name, (master, _) in instances.items()
                                   if master in sram_models),
                   "gate_enables": sorted(name for name, (master, pins) in instances.items()
                                          if master.startswith("ICG") and "SE" in pins),
                   "inputs": [(name, width) for direction, name, width in ports
                              if direction == "input" and name not in clocks + ["scan_en"]]}
        for index, clock in enumerate(clocks):
            capture[clock] = write_capture_data(os.path.join(args.out, f"capture_{clock}"), chains, capture,
                                                args.seed * 1000 + index)

        bench = os.path.join(args.out, "scan_tb.sv")
        write_bench(bench, args.top, ports, chains, clocks, cycles, os.path.abspath(stimulus), capture)
    except (CheckError, OSError) as error:
        fail(error)

    # Build, then one run from a random start state. The model is compiled
    # without optimisation, because the run takes about a second and -Os added
    # four minutes to the build.
    build_dir = os.path.join(args.out, "obj")
    shutil.rmtree(build_dir, ignore_errors=True)
    build_log = os.path.join(args.out, "build.log")
    command = ["verilator", "--binary", "--timing", "--threads", "1", "-j", str(args.jobs),
               "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "scan_tb", "-Mdir", build_dir, "-o", "scan_tb", bench, netlist] + files
    with open(build_log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the build timed out after {args.timeout} s, see {build_log}")
    if status != 0:
        with open(build_log) as handle:
            errors = [line.strip() for line in handle if line.startswith("%Error")]
        fail(f"the build failed, see {build_log}{': ' + errors[0] if errors else ''}")

    run_log = os.path.join(args.out, "run.log")
    with open(run_log, "w") as handle:
        try:
            status = subprocess.run([os.path.join(build_dir, "scan_tb"), "+verilator+rand+reset+2",
                                     f"+verilator+seed+{args.seed}"], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the simulation timed out after {args.timeout} s, see {run_log}")
    if status != 0:
        fail(f"the simulation exited with {status}, see {run_log}")

    # Outputs and flop contents per chain
    outputs = [[None] * cycles for _ in chains]
    states = [{} for _ in chains]
    done = False
    with open(run_log) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["OUT"]:
                cycle, bits = int(fields[1]), fields[2][::-1]
                for index in range(len(chains)):
                    outputs[index][cycle] = int(bits[index]) if bits[index] in "01" else None
            elif fields[:1] == ["STATE"]:
                cycle, index, bits = int(fields[1]), int(fields[2]), fields[3][::-1]
                states[index][cycle] = [int(bit) if bit in "01" else None for bit in bits]
            elif line.strip() == "SCAN_TB DONE":
                done = True
    if not done or any(None in chain_outputs for chain_outputs in outputs):
        fail(f"the simulation did not run to its end, see {run_log}")

    # Load, capture and unload per clock, against a second run that sets the
    # loaded state directly. That run has its own seed, so any state left
    # unset starts differently in the two.
    captures_failed = []
    capture_lines = []
    for index, clock in enumerate(clocks):
        folder = capture[clock]["folder"]
        logs = {}
        for mode, seed in (("capture", args.seed), ("reference", args.seed + 100)):
            logs[mode] = os.path.join(folder, f"{mode}.log")
            with open(logs[mode], "w") as handle:
                try:
                    status = subprocess.run([os.path.join(build_dir, "scan_tb"), "+verilator+rand+reset+2",
                                             f"+verilator+seed+{seed}", f"+mode={mode}",
                                             f"+data={os.path.abspath(folder)}", f"+clock={index}"],
                                            stdout=handle, stderr=subprocess.STDOUT,
                                            timeout=args.timeout).returncode
                except subprocess.TimeoutExpired:
                    fail(f"the {mode} run on {clock} timed out after {args.timeout} s, see {logs[mode]}")
            if status != 0:
                fail(f"the {mode} run on {clock} exited with {status}, see {logs[mode]}")
        try:
            result = judge_capture(chains, capture[clock]["state"], read_capture_log(logs["capture"], chains),
                                   read_capture_log(logs["reference"], chains))
        except CheckError as error:
            fail(f"{clock}: {error}")
        compared, clocked, changed, mismatches, loaded_wrong = result
        counts = (f"{compared} flops compared, {clocked} clocked, {changed} took a new value, {len(mismatches)} "
                  f"mismatch{'' if len(mismatches) == 1 else 'es'}")
        if loaded_wrong:
            counts += f", {loaded_wrong} loaded wrong"
        if mismatches or loaded_wrong:
            captures_failed.append(clock)
            capture_lines.append(f"FAIL capture on {clock}: {counts}")
            for chain, place, flop, seen, expected in mismatches[:CAPTURE_SHOWN]:
                capture_lines.append(f"  chain {chain} place {place} ({flop}): unloaded {seen}, expected {expected}")
        else:
            capture_lines.append(f"PASS capture on {clock}: {counts}")

    failed = 0
    for chain, stream in zip(chains, streams):
        problems = judge(chain, stream, outputs[chain["index"]], states[chain["index"]], cycles)
        kind = "inverting" if chain["inversions"] % 2 else "non-inverting"
        summary = f"chain {chain['index']} on {chain['clock']}: {chain['length']} flops, {kind}"
        if problems:
            failed += 1
            print(f"FAIL {summary}: {'; '.join(problems)}")
        else:
            print(f"PASS {summary}")

    for line in capture_lines:
        print(line)

    flops = sum(chain["length"] for chain in chains)
    if failed or captures_failed:
        missed = []
        if failed:
            missed.append(f"{failed} of {len(chains)} chains")
        if captures_failed:
            missed.append(f"capture on {' and '.join(captures_failed)}")
        print(f"scan-check: FAIL ({', '.join(missed)}, {os.path.basename(args.netlist)})")
        sys.exit(1)
    print(f"scan-check: PASS ({len(chains)} chains, {flops} flops, {cycles} shift cycles, "
          f"capture on {' and '.join(clocks)}, {os.path.basename(args.netlist)})")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
