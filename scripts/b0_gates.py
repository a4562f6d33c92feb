#!/usr/bin/env python3
"""Cells added by a B0 change"""

import argparse
import collections
import fnmatch
import os
import sys

from cell_count import read_stat
from gate_netlist import fail, read_liberty, read_netlist, say


def show(name, a0, b0):
    """Print both counts by master and return the cells added."""
    added = sum(b0.values()) - sum(a0.values())
    for master in sorted(set(a0) | set(b0)):
        if a0.get(master, 0) != b0.get(master, 0):
            say(f"gates: {name}: {master} {a0.get(master, 0)} -> {b0.get(master, 0)}")
    flops = sum(count for master, count in b0.items() if master.startswith(("DFF", "SDF")))
    flops -= sum(count for master, count in a0.items() if master.startswith(("DFF", "SDF")))
    say(f"gates: {name}: A0 {sum(a0.values())} cells, B0 {sum(b0.values())} cells, "
        f"{added} added ({flops} flops, {added - flops} gates)")
    return added


def module_counts(stat):
    if not os.path.exists(stat):
        fail(f"no such report {stat}")
    counts = {master: count for master, (count, _) in read_stat(stat).items()}
    if not counts:
        fail(f"{stat}: no cells read")
    return counts


def cone_counts(path, patterns):
    """Count the logic cells in the fan-in of the D pins of matching registers."""
    if not os.path.exists(path):
        fail(f"no such netlist {path}")
    module = list(read_netlist(path).values())[0]
    masters = {master for master, _ in module.instances.values()}
    macros = {master for master in masters if master.startswith("fakeregfile")}
    liberty = read_liberty(masters - macros)
    missing = masters - macros - set(liberty)
    if missing:
        fail(f"{path}: no Liberty for {', '.join(sorted(missing)[:5])}")

    # driver and loads of every net, and which masters hold state
    alias = dict(module.assigns)
    driver = {}
    loads = collections.defaultdict(set)
    outputs = collections.defaultdict(list)
    for name, (master, pins) in module.instances.items():
        for pin, nets in pins.items():
            direction = "input" if master in macros else liberty[master]["pins"].get(pin, {}).get("direction")
            for net in nets:
                while net in alias:
                    net = alias[net]
                if direction == "output" and master not in macros:
                    driver[net] = name
                    outputs[name].append(net)
                elif direction == "input":
                    loads[net].add(name)
    for net, source in module.assigns:
        loads[source].add("assign " + net)
    for kind, bits in module.ports.values():
        if kind == "output":
            for net in bits:
                loads[net].add("port " + net)
    stateful = macros | {master for master in masters - macros if liberty[master]["state"]}

    # start from the matching registers' data pins
    registers = [name for name, (master, _) in module.instances.items()
                 if master in stateful and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if not registers:
        fail(f"{path}: no register matches {' '.join(patterns)}")
    say(f"gates: {path}: {len(registers)} registers match")
    pending = [net for name in registers for net in module.instances[name][1].get("D", [])]
    seen = set()
    while pending:
        net = pending.pop()
        while net in alias:
            net = alias[net]
        cell = driver.get(net)
        if cell is None or cell in seen:
            continue
        master, pins = module.instances[cell]
        if master in stateful:
            continue
        seen.add(cell)
        for pin, nets in pins.items():
            if liberty[master]["pins"].get(pin, {}).get("direction") == "input":
                pending += nets

    # Keep only the cells whose every load lies in the cone or is one of the
    # registers, so that a buffer shared with other logic does not count.
    own = set(seen)
    changed = True
    while changed:
        changed = False
        for cell in list(own):
            if any(load not in own and load not in registers for net in outputs[cell] for load in loads[net]):
                own.discard(cell)
                changed = True
    shared = len(seen) - len(own)
    say(f"gates: {path}: {len(seen)} cells in the cone, {shared} of them also feed other logic")
    return dict(collections.Counter(module.instances[cell][0] for cell in own))


def main():
    parser = argparse.ArgumentParser(description="Compare the cells of one change in its A0 and B0 synthesis.")
    sub = parser.add_subparsers(dest="kind", required=True)
    module = sub.add_parser("module", help="a module synthesized alone, from two Yosys stat reports")
    module.add_argument("name")
    module.add_argument("a0")
    module.add_argument("b0")
    cone = sub.add_parser("cone", help="the logic in front of some registers, from two level netlists")
    cone.add_argument("name")
    cone.add_argument("a0")
    cone.add_argument("b0")
    cone.add_argument("--register", action="append", required=True, help="instance pattern, * allowed")
    args = parser.parse_args()

    if args.kind == "module":
        show(args.name, module_counts(args.a0), module_counts(args.b0))
    else:
        show(args.name, cone_counts(args.a0, args.register), cone_counts(args.b0, args.register))
    return 0


if __name__ == "__main__":
    sys.exit(main())
