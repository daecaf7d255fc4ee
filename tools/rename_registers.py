#!/usr/bin/env python3
"""Copy a netlist with its registers renamed by a table of rules."""

import argparse
import re
import sys

PLACEHOLDER = re.compile(r"\[([A-Z])\]")
INDEX = re.compile(r"\[([^\]]*[A-Z][^\]]*)\]")


def read_rules(path):
    rules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"rename_registers: {path}:{number}: expected a name and its new name")
            source, target = fields
            names = PLACEHOLDER.findall(source)
            pattern = ""
            for part in re.split(r"(\[[A-Z]\])", source):
                pattern += r"\[(\d+)\]" if PLACEHOLDER.fullmatch(part) else re.escape(part)
            for expression in INDEX.findall(target):
                if not re.fullmatch(r"[0-9A-Z+*() ]+", expression) or set(re.findall(r"[A-Z]", expression)) - set(names):
                    sys.exit(f"rename_registers: {path}:{number}: bad index {expression}")
            rules.append((number, source, names, re.compile(r"\\" + pattern + r"(\$\S*)?(?=\s)"), target))
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("--record", help="each rule with the number of names it renamed")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    taken = set(re.findall(r"\\\S+", text))

    record = []
    for number, source, names, pattern, target in read_rules(args.rules):
        renamed = {}

        def rename(match):
            values = dict(zip(names, map(int, match.groups()[:len(names)])))
            name = INDEX.sub(lambda index: "[" + str(eval(index.group(1), {}, values)) + "]", target)
            new = "\\" + name + (match.group(len(names) + 1) or "")
            old = match.group(0)
            if renamed.setdefault(new, old) != old or new in taken:
                sys.exit(f"rename_registers: {args.rules}:{number}: {new} is taken")
            return new

        text, count = pattern.subn(rename, text)
        if not count:
            sys.exit(f"rename_registers: {args.rules}:{number}: nothing is named {source}")
        record.append(f"{source}\t{target}\t{len(renamed)}")

    with open(args.output, "w") as handle:
        handle.write(text)
    if args.record:
        with open(args.record, "w") as handle:
            handle.write("".join(line + "\n" for line in record))


if __name__ == "__main__":
    main()
