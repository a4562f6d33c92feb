#!/usr/bin/env python3
"""Cells added by a B0 change"""

import argparse
import os
import sys

from cell_count import read_stat
from gate_netlist import fail, say


def module_counts(stat):
    if not os.path.exists(stat):
        fail(f"no such report {stat}")
    counts = {master: count for master, (count, _) in read_stat(stat).items()}
    if not counts:
        fail(f"{stat}: no cells read")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Compare one module's cells in its A0 and B0 synthesis.")
    parser.add_argument("name")
    parser.add_argument("a0", help="Yosys stat report of the module synthesized alone from A0")
    parser.add_argument("b0", help="the same from B0")
    args = parser.parse_args()

    # print both counts by master, then the cells added
    a0 = module_counts(args.a0)
    b0 = module_counts(args.b0)
    for master in sorted(set(a0) | set(b0)):
        if a0.get(master, 0) != b0.get(master, 0):
            say(f"gates: {args.name}: {master} {a0.get(master, 0)} -> {b0.get(master, 0)}")
    added = sum(b0.values()) - sum(a0.values())
    flops = sum(count for master, count in b0.items() if master.startswith(("DFF", "SDF")))
    flops -= sum(count for master, count in a0.items() if master.startswith(("DFF", "SDF")))
    say(f"gates: {args.name}: A0 {sum(a0.values())} cells, B0 {sum(b0.values())} cells, "
        f"{added} added ({flops} flops, {added - flops} gates)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
