#!/usr/bin/env python3
"""Assemble the hand-off package of the routed block and write its manifest."""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tomllib

TOP = "guadiana_ioc"

# Layout of the routed block: package name, kind, file in the final folder
BLOCK_FILES = [
    (f"{TOP}.gds", "gds", f"{TOP}.gds"),
    (f"{TOP}.def", "def", f"{TOP}.def"),
    (f"{TOP}.v", "netlist", f"{TOP}.v"),
    (f"{TOP}.pg.v", "netlist_pg", f"{TOP}.pg.v"),
    (f"{TOP}.lef", "lef", f"{TOP}.lef"),
]

# Timing models on sign-off's parasitics: package name, kind, file in the models folder
MODEL_FILES = [
    (f"{TOP}{mode}_{corner}.lib", f"liberty{kind}_{name}", f"{TOP}{mode}_{corner}.lib")
    for mode, kind in (("", ""), ("_shift", "_shift"))
    for corner, name in (("slow", "ss"), ("typ", "tt"), ("fast", "ff"))
]

# Sign-off extracts the block once and times every corner on that file, so
# the package holds it once, as long as the three copies are equal.
SPEF_CORNERS = ["SS", "TT", "FF"]

# Flow deliverables: package name, kind, file under the technology output or the repository
TECH_FILES = [
    ("flow/tech/dont_use.txt", "cell_list", "dont_use.txt"),
    ("flow/tech/clock_buffers.txt", "cell_list", "clock_buffers.txt"),
    ("flow/tech/clock_inverters.txt", "cell_list", "clock_inverters.txt"),
    ("flow/tech/clock_gates.txt", "cell_list", "clock_gates.txt"),
    ("flow/tech/tech.mk", "setup_output", "tech.mk"),
    ("flow/tech/tech.tcl", "setup_output", "tech.tcl"),
]
REPOSITORY_FILES = [
    ("flow/tech/make_tech.py", "setup_script", "flow/tech/make_tech.py"),
    ("flow/rc/fitted_rc.tcl", "rc_table", "flow/rc/fitted_rc.tcl"),
    ("flow/runs/stage_margins.rst", "stage_margins", "runs/stage_margins.rst"),
    ("flow/runs/rc_correlation.rst", "rc_correlation", "runs/rc_correlation.rst"),
    ("flow/trial/abstract_split.py", "chip_script", "flow/trial/abstract_split.py"),
]

MODES = ["func", "shift"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(repository, *args):
    result = subprocess.run(["git", "--no-optional-locks", "-C", repository, *args],
                            capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"git {' '.join(args)} failed in {repository}: {result.stderr.strip()}")
    return result.stdout


# Sign-off's summary goes in only when its report read exactly the package's
# DEF and GDS, by checksum.
def signoff_match(report_path, config_path, repository, sums):
    if not os.path.isfile(report_path):
        return None, f"no report in {os.path.dirname(report_path)}"
    report = json.load(open(report_path))
    with open(config_path, "rb") as handle:
        files = tomllib.load(handle).get("files", {})
    if report.get("verdict") == "PARTIAL" or report.get("not_run"):
        return None, f"the report is of a partial run ({len(report.get('not_run', []))} checks not run)"
    inputs = report.get("inputs", {})
    for kind in ("def", "gds"):
        if kind not in files:
            return None, f"the sign-off configuration names no {kind} file"
        read = inputs.get(files[kind]) or inputs.get(os.path.join(repository, files[kind]))
        if read is None:
            return None, f"the report lists no checksum of {files[kind]}"
        if read != sums[kind]:
            return None, f"the report read a different {kind.upper()} (sha256 {read[:12]}, package {sums[kind][:12]})"
    return report, f"SIGNOFF {report.get('verdict')}, report read this package's DEF and GDS"


def signoff_summary(report):
    lines = [f"signoff {report.get('version')} {report.get('name')}: SIGNOFF {report.get('verdict')}"]
    by_status = {}
    for name, check in report.get("checks", {}).items():
        by_status.setdefault(check.get("status"), []).append(name)
    lines.append("checks: " + ", ".join(f"{len(names)} {status}" for status, names in
                                        sorted(by_status.items(), key=lambda item: -len(item[1]))))
    for status, names in sorted(by_status.items()):
        if status != "pass":
            lines.append(f"{status}: {', '.join(names)}")
    lines.append("inputs:")
    lines.extend(f"  {path}  {digest}" for path, digest in sorted(report.get("inputs", {}).items()))
    lines.append("figures:")
    lines.extend(f"  {name}  {value}" for name, value in sorted(report.get("figures", {}).items()))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True, help="folder to fill, holding the integration SDC already")
    parser.add_argument("--final", required=True, help="final folder of the flow")
    parser.add_argument("--models", required=True, help="folder of the timing models")
    parser.add_argument("--tech", required=True, help="output folder of the technology set-up")
    parser.add_argument("--signoff", required=True, help="sign-off's run folder")
    parser.add_argument("--signoff-config", required=True)
    parser.add_argument("--repository", default=".")
    parser.add_argument("--command", required=True, help="the make command that built the package")
    parser.add_argument("--threads", required=True, help="thread settings of the flow")
    parser.add_argument("--repository-file", nargs=3, action="append", default=[],
                        metavar=("NAME", "KIND", "SOURCE"),
                        help="a file of the repository for the package, in place of the entry of the same "
                             "package name, or added; repeatable")
    args = parser.parse_args()

    spef = {corner: os.path.join(args.signoff, "parasitics", f"{corner}.spef") for corner in SPEF_CORNERS}
    absent = [path for path in spef.values() if not os.path.isfile(path)]
    if absent:
        sys.exit("handoff_manifest: sign-off's parasitics are missing: " + ", ".join(absent))
    spef_sums = {corner: sha256(path) for corner, path in spef.items()}
    if len(set(spef_sums.values())) != 1:
        sys.exit("handoff_manifest: sign-off's parasitics differ between corners: "
                 + ", ".join(f"{corner} {digest[:12]}" for corner, digest in spef_sums.items()))

    entries = [(name, kind, os.path.join(args.final, source)) for name, kind, source in BLOCK_FILES]
    entries += [(f"{TOP}.spef", "spef", spef["SS"])]
    entries += [(name, kind, os.path.join(args.models, source)) for name, kind, source in MODEL_FILES]
    entries += [(f"{TOP}_{mode}.sdc", f"sdc_{mode}", os.path.join(args.package, f"{TOP}_{mode}.sdc")) for mode in MODES]
    entries += [(name, kind, os.path.join(args.tech, source)) for name, kind, source in TECH_FILES]
    repository_files = list(REPOSITORY_FILES)
    for name, kind, source in args.repository_file:
        if kind not in {entry_kind for _, entry_kind, _ in REPOSITORY_FILES}:
            sys.exit(f"handoff_manifest: --repository-file {name}: kind {kind} is not a repository file's kind")
        repository_files = [entry for entry in repository_files if entry[0] != name] + [(name, kind, source)]
    entries += [(name, kind, os.path.join(args.repository, source)) for name, kind, source in repository_files]
    missing = [source for _, _, source in entries if not os.path.isfile(source) or not os.path.getsize(source)]
    if missing:
        sys.exit("handoff_manifest: missing or empty: " + ", ".join(missing))

    commit = git(args.repository, "rev-parse", "HEAD").strip()
    changed = [line for line in git(args.repository, "status", "--porcelain").splitlines() if line.strip()]

    rows = []
    sums = {}
    for name, kind, source in entries:
        target = os.path.join(args.package, name)
        if kind.startswith("sdc_"):
            digest = sha256(target)
            origin = f"constraints/{kind[4:]}.sdc through scripts/handoff_sdc.tcl"
        else:
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)
            digest = sha256(target)
            if digest != sha256(source):
                sys.exit(f"handoff_manifest: {target} differs from {source} after the copy")
            origin = os.path.relpath(source, args.repository)
            if kind == "spef":
                origin += ", equal to " + " and ".join(f"{corner}.spef" for corner in SPEF_CORNERS[1:])
        sums[kind] = digest
        rows.append((name, kind, os.path.getsize(target), digest, origin))

    # The parasitics and the models are sign-off's, so its report must be of
    # this layout.
    report, reason = signoff_match(os.path.join(args.signoff, "report.json"), args.signoff_config,
                                   os.path.abspath(args.repository), sums)
    if report is None:
        sys.exit(f"handoff_manifest: sign-off's run does not serve this package: {reason}")
    report_source = os.path.join(args.signoff, "report.json")
    for name, kind in (("signoff/report.json", "signoff_report"), ("signoff/summary.txt", "signoff_summary")):
        target = os.path.join(args.package, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if kind == "signoff_report":
            shutil.copyfile(report_source, target)
            source = os.path.relpath(report_source, args.repository)
        else:
            with open(target, "w") as handle:
                handle.write(signoff_summary(report))
            source = "summary of " + os.path.relpath(report_source, args.repository)
        rows.append((name, kind, os.path.getsize(target), sha256(target), source))
    signoff_line = f"included: {reason}"

    dirty = f"dirty, {len(changed)} paths differ from HEAD" if changed else "clean"
    header = [
        "# Guadiana-IOC hand-off package",
        "# Generated by scripts/handoff_manifest.py (make handoff); rerun it instead of editing",
        f"# commit\t{commit}",
        f"# working tree\t{dirty}",
        f"# command\t{args.command}",
        f"# threads\t{args.threads}",
        f"# signoff\t{signoff_line}",
        "path\tkind\tbytes\tsha256\tsource",
    ]
    manifest = os.path.join(args.package, "manifest.tsv")
    with open(manifest, "w") as handle:
        handle.write("\n".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    total = sum(row[2] for row in rows)
    print(f"handoff_manifest: {len(rows)} files, {total:,} bytes in {args.package}; commit {commit[:7]} ({dirty});"
          f" sign-off {signoff_line}")


if __name__ == "__main__":
    main()
