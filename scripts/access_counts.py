#!/usr/bin/env python3
"""Tables of the workload's access counts (make lp-access-counts) for the power estimates."""
import re
import sys
from collections import defaultdict

# Each macro model charges its clock pin this much on every edge, rising or falling (Liberty, TT)
CLOCK_EDGE_PJ = 1.345
PERIOD_NS = 1.142857

LINE = re.compile(r"^COUNT guadiana_ioc_tb\.dut\.(\S+)\.u_access_count edges (\d+) open (\d+) access (\d+)$")


def main(path):
    banks = []
    gates = defaultdict(lambda: [0, 0, 0])
    with open(path) as counts:
        for number, line in enumerate(counts, 1):
            match = LINE.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            name, edges, opened, accesses = match.group(1), *map(int, match.groups()[1:])
            if opened < accesses or opened > edges:
                sys.exit(f"{path}:{number}: {name} opens {opened} of {edges} edges for {accesses} accesses")
            if name.endswith(".u_bank"):
                banks.append((name, edges, opened, accesses))
            else:
                group = re.sub(r"\[\d+\]", "[*]", name)
                gates[group][0] += 1
                gates[group][1] += edges
                gates[group][2] += opened
    if len(banks) != 12:
        sys.exit(f"{path}: {len(banks)} SRAM wrappers counted, not 12")

    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - SRAM wrapper\n     - cycles\n     - enabled\n     - gate open\n     - clock energy saved (mW, estimate)")
    saved_total = 0.0
    for name, edges, opened, accesses in banks:
        saved = 2 * CLOCK_EDGE_PJ * (edges - opened) / edges / PERIOD_NS
        saved_total += saved
        print(f"   * - ``{name}``\n     - {edges}\n     - {accesses} ({100 * accesses / edges:.1f}%)\n"
              f"     - {opened} ({100 * opened / edges:.1f}%)\n     - {saved:.2f}")
    print(f"   * - all twelve\n     -\n     -\n     -\n     - {saved_total:.2f}\n")

    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - clock gates\n     - gates\n     - open share of edges")
    for group, (count, edges, opened) in sorted(gates.items()):
        print(f"   * - ``{group}``\n     - {count}\n     - {100 * opened / edges:.1f}%")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: access_counts.py COUNTS")
    main(sys.argv[1])
