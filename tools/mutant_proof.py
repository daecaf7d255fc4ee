#!/usr/bin/env python3
"""Prove one mutant of a sign-off mutants folder equal to the original RTL with eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

VERDICTS = {0: "EQUIVALENT", 1: "DIFFERENT", 2: "UNDECIDED"}
SETTINGS = ("verilog_design1_top", "clock", "control_rule", "constants", "golden_x")
SELECT = re.compile(r"module signoff_select\(output \[(\d+):0\] on\);\n(.*?)endmodule\n", re.S)
LOWERING = """read_verilog -lib {boxes}
read_verilog {source}
hierarchy -top {top}
proc
flatten
techmap
delete t:$scopeinfo
opt_clean
write_verilog -noattr -noexpr {output}
"""


def fail(message):
    print(f"mutant_proof: {message}", file=sys.stderr)
    sys.exit(3)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def job_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.partition(":")
            if key in SETTINGS:
                settings[key] = value.strip()
    missing = [key for key in SETTINGS if key not in settings]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return settings


def fixed_select(text, number):
    found = SELECT.findall(text)
    if len(found) != 1:
        fail("expected exactly one module signoff_select in mutated.v")
    width = int(found[0][0]) + 1
    none = re.search(r"chosen = (\d+);", found[0][1])
    if not none:
        fail("signoff_select has no default mutant number")
    none = int(none.group(1))

    # 1 << none must clear every bit, or the original would carry a mutant
    if none < width:
        fail(f"default mutant number {none} selects a mutant of {width}")
    if number is None:
        number = none
    if number != none and not 0 <= number < width:
        fail(f"mutant {number} is outside 0..{width - 1}")
    value = 1 << number if number < width else 0
    body = f"module signoff_select(output [{width - 1}:0] on);\n  assign on = {width}'h{value:x};\nendmodule\n"
    return SELECT.sub(lambda match: body, text), none


def write_job(path, golden, candidate, libraries, settings, name, wall, threads, coarse):
    lines = ["input_paths:", f"  - {golden}", f"  - '{candidate}'"]
    lines.append(f"verilog_design1_top: {settings['verilog_design1_top']}")
    lines.append(f"verilog_design2_top: {settings['verilog_design1_top']}")
    lines.append("liberty_files:")
    lines += [f"  - 'in/lib/{os.path.basename(library)}'" for library in libraries]
    lines.append(f"golden_x: {settings['golden_x']}")
    if coarse:
        lines.append("coarse_cells: true")
    lines.append("fine_cells: both")
    for key in ("clock", "control_rule", "constants"):
        lines.append(f"{key}: {settings[key]}")
    lines += [f"report_json: '{name}.json'", f"log_file: '{name}.log'", "max_reported_differences: 64",
              f"budget_wall_s: {wall}", f"threads: {threads}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def verdict_line(log):
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if "Verdict:" in line]
    return lines[-1].split("] ", 3)[-1] if lines else None


# Names of registers
# The mutated design carries private register names only. Its registers come in the same order and widths
# as the flip-flops of the unmutated design in rtl.json beside it, whose cells are named after the RTL
# variable, so the two lists are zipped when they agree and left alone when they don't.
def register_names(mutants, text, top):
    path = os.path.join(mutants, "rtl.json")
    if not os.path.exists(path):
        return {}
    with open(path) as handle:
        module = json.load(handle)["modules"].get(top, {})
    netnames = module.get("netnames", {})
    flops = [(name, cell) for name, cell in module.get("cells", {}).items() if cell["type"] == "$dff"]
    widths = {name: int(msb) - int(lsb) + 1 if msb else 1
              for msb, lsb, name in re.findall(r"^\s*reg (?:\[(\d+):(\d+)\] )?(\S+);", text, re.M)}
    registers = re.findall(r"always @\(posedge \S+\)\n\s*(\S+) <=", text)
    if len(registers) != len(flops) or any(widths.get(register) != len(cell["connections"]["Q"])
                                            for register, (_, cell) in zip(registers, flops)):
        return {}
    names = {}
    for register, (cell_name, cell) in zip(registers, flops):
        variable = cell_name.split("$driver$", 1)[-1]
        bits = cell["connections"]["Q"]
        net = netnames.get(variable)
        labels = []
        for position, bit in enumerate(bits):
            if net and bit in net["bits"]:
                index = net["bits"].index(bit)
                if net.get("upto"):
                    index = len(net["bits"]) - 1 - index
                index += net.get("offset", 0)
                labels.append(variable if len(net["bits"]) == 1 else f"{variable}[{index}]")
            else:
                labels.append(variable if len(bits) == 1 else f"{variable} bit {position}")
        names[register] = labels
    return names


def point_name(point, names):
    match = re.fullmatch(r"(_\d+_)_reg(?:\[(\d+)\])?:(\w+)", point)
    if not match or match.group(1) not in names:
        return point
    labels = names[match.group(1)]
    bit = int(match.group(2) or 0)
    return f"{labels[bit]}:{match.group(3)}" if bit < len(labels) else point


def differences(report, names):
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing") or []
    lines = [f"points that differ: {diagnosis.get('failing_found', len(failing))}"]
    for entry in failing:
        values = entry.get("values")
        leaves = ", ".join(f"{point_name(leaf, names)}={value}" for leaf, value in (entry.get("leaves") or {}).items())
        lines.append(f"{point_name(entry['golden'], names)}  golden/mutant {values}  when {leaves or 'always'}")
    for suspect in diagnosis.get("suspects") or []:
        lines.append(f"suspect: {suspect.get('cell')} ({suspect.get('type')}) net {suspect.get('net')}")
    lines.append(f"why: {report.get('why')}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", required=True, help="folder with mutated.v and boxes.v")
    parser.add_argument("--number", required=True, help="mutant number, or 'none' for the original")
    parser.add_argument("--out", required=True)
    parser.add_argument("--job", default="tools/guadiana_ioc.eq.yaml", help="equivalence job to take settings from")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--wall", type=int, default=600)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    args = parser.parse_args()

    settings = job_settings(args.job)
    top = settings["verilog_design1_top"].strip("'\"")
    mutated = os.path.join(args.mutants, "mutated.v")
    boxes = os.path.realpath(os.path.join(args.mutants, "boxes.v"))
    with open(mutated) as handle:
        text = handle.read()

    # Fresh run folder, inputs one level down
    out = os.path.realpath(args.out)
    if os.path.isdir(out) and os.listdir(out) and not os.path.isdir(os.path.join(out, "in")):
        fail(f"{out} is neither empty nor an earlier run folder")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(os.path.join(out, "in", "lib"))
    for library in args.lib:
        shutil.copy(library, os.path.join(out, "in", "lib"))

    # Original and mutant with the selector fixed
    original, _ = fixed_select(text, None)
    mutant, _ = fixed_select(text, None if args.number == "none" else int(args.number))
    with open(os.path.join(out, "in", "original.v"), "w") as handle:
        handle.write(original)
    with open(os.path.join(out, "in", "mutant.v"), "w") as handle:
        handle.write(mutant)

    # Both lowered to Yosys gate cells the same way, so register names pair one to one
    for design in ("original", "mutant"):
        script = os.path.join(out, f"lower_{design}.ys")
        with open(script, "w") as handle:
            handle.write(LOWERING.format(boxes=boxes, source=f"in/{design}.v", top=top, output=f"in/{design}_gates.v"))
        if run([args.yosys, "-q", "-s", script], os.path.join(out, f"lower_{design}.log"), cwd=out):
            fail(f"lowering of the {design} failed, see {out}/lower_{design}.log")

    # The lowering is trusted only once the lowered original is proved equal to the reference writer's
    # word-level design of the same file.
    reference_command = [args.gatesyn, "ref", "--top", top, "--threads", str(args.threads),
                         "-o", "in/reference.v", "--findings", "in/reference.findings"]
    for library in args.lib:
        reference_command += ["--lib", f"in/lib/{os.path.basename(library)}"]
    if run(reference_command + ["in/original.v"], os.path.join(out, "reference_write.log"), cwd=out):
        fail(f"reference writer failed, see {out}/reference_write.log")
    write_job(os.path.join(out, "reference.yaml"), "['in/reference.v', 'in/reference.v.boxes']",
              "in/original_gates.v", args.lib, settings, "reference", args.wall, args.threads, coarse=True)
    status = run([args.eqcheck, "--config", "reference.yaml"], os.path.join(out, "reference_run.log"), cwd=out)
    if status != 0:
        fail(f"lowered original not proved equal to the reference (exit {status}), see {out}/reference_run.log")

    # Mutant against the original
    write_job(os.path.join(out, "proof.yaml"), "'in/original_gates.v'", "in/mutant_gates.v", args.lib, settings,
              "proof", args.wall, args.threads, coarse=False)
    start = time.monotonic()
    status = run([args.eqcheck, "--config", "proof.yaml"], os.path.join(out, "proof_run.log"), cwd=out)
    elapsed = time.monotonic() - start
    line = verdict_line(os.path.join(out, "proof_run.log"))
    if status not in VERDICTS or line is None or f"(exit {status})" not in line:
        fail(f"no verdict to read (exit {status}), see {out}/proof_run.log")
    if status == 0 and "register by register" not in line:
        fail(f"the pass does not claim registers paired one to one, see {out}/proof_run.log")
    verdict = VERDICTS[status]

    lines = [f"{verdict}\tmutant {args.number}\t{elapsed:.1f} s\t{line}"]
    if status:
        with open(os.path.join(out, "proof.json")) as handle:
            report = json.load(handle)
        if status == 1:
            lines += differences(report, register_names(args.mutants, original, top))
        else:
            lines.append(f"why: {report.get('why')}")
    with open(os.path.join(out, "verdict.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(status)


if __name__ == "__main__":
    main()
