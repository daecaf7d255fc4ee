#!/usr/bin/env python3
"""Hand-off package against its manifest, or two packages against each other."""

import argparse
import hashlib
import itertools
import json
import os
import re
import shutil
import struct
import subprocess
import sys
import tempfile

TOP = "guadiana_ioc"
MODEL_KINDS = ["liberty_ss", "liberty_tt", "liberty_ff", "liberty_shift_ss", "liberty_shift_tt", "liberty_shift_ff"]
REQUIRED_KINDS = ["gds", "def", "netlist", "netlist_pg", "spef", "lef", *MODEL_KINDS, "sdc_func", "sdc_shift",
                  "cell_list", "setup_script", "setup_output", "rc_table", "stage_margins", "rc_correlation",
                  "chip_script"]
SIGNOFF_KINDS = ["signoff_report", "signoff_summary"]
HEADER_KEYS = ["commit", "working tree", "command", "threads", "signoff"]
TEXT_KINDS = {"def", "netlist", "netlist_pg", "spef", "spef_slow", "spef_fast", "lef", *MODEL_KINDS, "sdc_func", "sdc_shift", "cell_list", "setup_script", "setup_output", "rc_table", "stage_margins",
              "rc_correlation", "chip_script", "signoff_summary", "signoff_report"}

results = []


def verdict(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def sample(names, count=4):
    names = list(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_manifest(path):
    header = {}
    rows = {}
    columns = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                key, tab, value = line[2:].partition("\t")
                if tab:
                    header[key] = value
                continue
            fields = line.split("\t")
            if columns is None:
                columns = fields
                if columns != ["path", "kind", "bytes", "sha256", "source"]:
                    raise ValueError(f"{path}:{number}: unexpected columns {columns}")
                continue
            if len(fields) != 5 or not fields[2].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[3]):
                raise ValueError(f"{path}:{number}: cannot read '{line[:80]}'")
            if fields[0] in rows:
                raise ValueError(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = {"kind": fields[1], "bytes": int(fields[2]), "sha256": fields[3], "source": fields[4]}
    missing = [key for key in HEADER_KEYS if key not in header]
    if columns is None or missing:
        raise ValueError(f"{path}: no column line" if columns is None else f"{path}: no header line {sample(missing)}")
    return header, rows


# Files against the manifest

def check_files(package, header, rows):
    missing, empty, wrong = [], [], []
    for name, row in rows.items():
        path = os.path.join(package, name)
        if not os.path.isfile(path):
            missing.append(name)
        elif os.path.getsize(path) == 0:
            empty.append(name)
        elif os.path.getsize(path) != row["bytes"]:
            wrong.append(f"{name} {os.path.getsize(path)} bytes, manifest {row['bytes']}")
        elif sha256(path) != row["sha256"]:
            wrong.append(f"{name} sha256 {sha256(path)[:12]}, manifest {row['sha256'][:12]}")
    verdict("files", not (missing or empty or wrong),
            f"{len(rows) - len(missing) - len(empty) - len(wrong)} of {len(rows)} listed files match their size and "
            f"sha256; {len(missing)} missing{' (' + sample(missing) + ')' if missing else ''}, {len(empty)} empty"
            f"{' (' + sample(empty) + ')' if empty else ''}, {len(wrong)} differ{' (' + sample(wrong) + ')' if wrong else ''}")

    found = []
    for folder, _, names in os.walk(package):
        found += [os.path.relpath(os.path.join(folder, name), package) for name in names]
    unlisted = sorted(name for name in found if name != "manifest.tsv" and name not in rows)
    verdict("unlisted", not unlisted,
            f"{len(unlisted)} package files not in the manifest"
            f"{' (' + sample(unlisted) + ')' if unlisted else ''}")

    kinds = {row["kind"] for row in rows.values()}
    absent = [kind for kind in REQUIRED_KINDS if kind not in kinds]
    verdict("kinds", not absent,
            f"{len(REQUIRED_KINDS) - len(absent)} of {len(REQUIRED_KINDS)} required kinds listed"
            f"{'; none of ' + ', '.join(absent) if absent else ''}")

    # Sign-off's report must be of this DEF and GDS, since the parasitics and
    # the models are its own
    present = [kind for kind in SIGNOFF_KINDS if kind in kinds]
    if not header["signoff"].startswith("included"):
        verdict("signoff", False, f"header '{header['signoff']}', sign-off files listed: {sample(present) or 'none'}")
        return
    if present != SIGNOFF_KINDS:
        verdict("signoff", False, f"header says included, but the manifest lists {sample(present) or 'no sign-off file'}")
        return
    report_name = next(name for name, row in rows.items() if row["kind"] == "signoff_report")
    try:
        report = json.load(open(os.path.join(package, report_name)))
    except (OSError, ValueError) as error:
        verdict("signoff", False, f"cannot read {report_name}: {error}")
        return
    # An ECO level's report also lists the frozen table's start DEF, so the
    # layout is looked up by the path that the package copied it from.
    inputs = report.get("inputs", {})
    mismatched = []
    for kind in ("def", "gds"):
        row = next(row for row in rows.values() if row["kind"] == kind)
        read = inputs.get(row["source"])
        if read != row["sha256"]:
            mismatched.append(f"{kind.upper()} ({'not in the report' if read is None else 'sha256 ' + read[:12]})")
    verdict("signoff", not mismatched,
            f"SIGNOFF {report.get('verdict')}; the report read "
            f"{'this DEF and GDS' if not mismatched else 'another ' + ', '.join(mismatched)}")


# Integration SDC read in OpenROAD against the package's abstract and slow model
SDC_SESSION = """\
read_lef {tech_lef}
read_lef {package}/{top}.lef
read_liberty {package}/{model}.lib
read_verilog {work}/wrapper.v
link_design handoff_top
read_sdc {package}/{top}_{mode}.sdc
write_sdc -no_timestamp {work}/{mode}.sdc
"""


def netlist_ports(path):
    ports = []
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*endmodule", line):
                break
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", line)
            if found:
                ports.append((found.group(1), found.group(2), found.group(3), found.group(4)))
    if not ports:
        raise ValueError(f"no ports in {path}")
    return ports


def port_bits(ports):
    bits = []
    for _, high, low, name in ports:
        if high is None:
            bits.append(name)
        else:
            bits += [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
    return bits


def written_ports(path):
    constrained = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        command = line.split(" ", 1)[0]
        names = re.findall(r"get_ports \{([^}]*)\}|get_ports (\S+?)\]", line)
        ports = [name for group in names for name in (group[0].split() or [group[1]]) if name]
        if command in ("create_clock", "set_case_analysis"):
            for port in ports:
                constrained.setdefault(port, set()).add("all")
        elif command == "set_max_delay" and " -from " in line:
            start = line.split(" -from ", 1)[1].split(" -to ", 1)[0]
            for group in re.findall(r"get_ports \{([^}]*)\}", start):
                for port in group.split():
                    constrained.setdefault(port, set()).add("all")
        elif command in ("set_input_delay", "set_output_delay"):
            side = "max" if " -max" in line else "min" if " -min" in line else "both"
            for port in ports:
                constrained.setdefault(port, set()).add(side)
    return constrained


def check_sdc(package, rows, tech_lef, modes):
    if shutil.which("openroad") is None:
        verdict("sdc_load", False, "openroad is not on the PATH")
        return
    netlist = next((name for name, row in rows.items() if row["kind"] == "netlist"), None)
    if netlist is None or not os.path.isfile(os.path.join(package, netlist)):
        verdict("sdc_load", False, "no netlist in the package to take the ports from")
        return
    ports = netlist_ports(os.path.join(package, netlist))
    with tempfile.TemporaryDirectory(prefix="handoff_sdc_") as work:
        with open(os.path.join(work, "wrapper.v"), "w") as handle:
            handle.write(f"module handoff_top ({', '.join(name for *_, name in ports)});\n")
            for way, high, low, name in ports:
                handle.write(f"  {way} {'[' + high + ':' + low + '] ' if high else ''}{name};\n")
            connections = ", ".join(f".{name}({name})" for *_, name in ports)
            handle.write(f"  {TOP} u_block ({connections});\nendmodule\n")
        # Each mode is read in a session of its own
        for mode in modes:
            script = os.path.join(work, f"{mode}.tcl")
            with open(script, "w") as handle:
                model = f"{TOP}_slow" if mode == "func" else f"{TOP}_{mode}_slow"
                handle.write(SDC_SESSION.format(tech_lef=tech_lef, package=os.path.abspath(package), top=TOP,
                                                model=model, work=work, mode=mode))
            try:
                session = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                         capture_output=True, text=True, timeout=600)
            except subprocess.TimeoutExpired:
                verdict(f"sdc_load_{mode}", False, "the OpenROAD session timed out after 600 s")
                continue
            log = session.stdout + session.stderr
            complaints = [line.strip() for line in log.splitlines()
                          if re.search(r"\b(Warning|Error|ERROR|WARNING)\b", line)]
            verdict(f"sdc_load_{mode}", session.returncode == 0 and not complaints,
                    f"OpenROAD read {TOP}_{mode}.sdc on the package's LEF and {model}.lib (exit {session.returncode}, "
                    f"{len(complaints)} warnings or errors{': ' + sample(complaints, 2) if complaints else ''})")
        bits = port_bits(ports)
        for mode in modes:
            written = os.path.join(work, f"{mode}.sdc")
            if not os.path.isfile(written):
                verdict(f"sdc_ports_{mode}", False, "OpenROAD wrote no constraints back")
                continue
            constrained = written_ports(written)
            loose = [bit for bit in bits if not ("all" in constrained.get(bit, ())
                                                 or {"max", "min"} <= constrained.get(bit, set())
                                                 or "both" in constrained.get(bit, ()))]
            verdict(f"sdc_ports_{mode}", not loose,
                    f"{len(bits) - len(loose)} of {len(bits)} ports constrained as OpenROAD wrote the mode back"
                    f"{'; without: ' + sample(loose) if loose else ''}")


# Two packages: every file that differs, and whether a GDS differs only in its dates

def gds_records(path):
    with open(path, "rb") as handle:
        while True:
            head = handle.read(4)
            if len(head) < 4:
                return
            length, kind = struct.unpack(">HH", head)
            yield kind >> 8, handle.read(length - 4)


def compare_gds(first, second):
    dated = 0
    for index, (one, other) in enumerate(zip(gds_records(first), gds_records(second))):
        if one == other:
            continue
        # BGNLIB and BGNSTR open with two dates of six words each
        if one[0] == other[0] and one[0] in (0x01, 0x05) and one[1][24:] == other[1][24:]:
            dated += 1
            continue
        return f"content differs at record {index}"
    if sum(1 for _ in gds_records(first)) != sum(1 for _ in gds_records(second)):
        return "record counts differ"
    return f"same records apart from the dates of {dated} BGNLIB and BGNSTR records"


def compare_text(first, second):
    lines = 0
    first_difference = None
    with open(first, errors="replace") as one, open(second, errors="replace") as other:
        for number, (left, right) in enumerate(itertools.zip_longest(one, other, fillvalue=""), 1):
            if left != right:
                lines += 1
                if first_difference is None:
                    first_difference = (number, left.rstrip()[:100], right.rstrip()[:100])
    if first_difference is None:
        return "same lines"
    number, left, right = first_difference
    return f"{lines} lines differ, first at line {number}: '{left}' against '{right}'"


def compare(package, other):
    _, ours = read_manifest(os.path.join(package, "manifest.tsv"))
    _, theirs = read_manifest(os.path.join(other, "manifest.tsv"))
    same = 0
    for name in sorted(set(ours) | set(theirs)):
        if name not in ours or name not in theirs:
            print(f"ONLY {name}: in {package if name in ours else other} alone")
            continue
        if ours[name]["sha256"] == theirs[name]["sha256"]:
            same += 1
            continue
        detail = ""
        left, right = os.path.join(package, name), os.path.join(other, name)
        if os.path.isfile(left) and os.path.isfile(right):
            if ours[name]["kind"] == "gds":
                detail = "; " + compare_gds(left, right)
            elif ours[name]["kind"] in TEXT_KINDS:
                detail = "; " + compare_text(left, right)
        print(f"DIFF {name}: {ours[name]['bytes']} and {theirs[name]['bytes']} bytes, sha256 "
              f"{ours[name]['sha256'][:12]} and {theirs[name]['sha256'][:12]}{detail}")
    total = len(set(ours) | set(theirs))
    print(f"handoff-compare: {'PASS' if same == total else 'FAIL'} ({same} of {total} files identical)")
    sys.exit(0 if same == total else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("package")
    parser.add_argument("--tech-lef", help="technology LEF for reading the integration SDC in OpenROAD")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--against", help="another package to compare file by file")
    args = parser.parse_args()
    try:
        if args.against:
            compare(args.package, args.against)
        else:
            header, rows = read_manifest(os.path.join(args.package, "manifest.tsv"))
            print(f"manifest: {len(rows)} files, commit {header['commit'][:12]} ({header['working tree']}), "
                  f"made by '{header['command']}'")
            check_files(args.package, header, rows)
            if not args.tech_lef:
                verdict("sdc_load", False, "no technology LEF given")
            else:
                check_sdc(args.package, rows, args.tech_lef, args.modes.split())
    except (OSError, ValueError, StopIteration) as error:
        print(f"FAIL read: {error}")
        print("handoff-check: FAIL (an input could not be read)")
        sys.exit(1)
    failed = results.count(False)
    print(f"handoff-check: {'PASS' if not failed else 'FAIL'} ({len(results) - failed} passed, {failed} failed)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
