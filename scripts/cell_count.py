#!/usr/bin/env python3
"""Cell counts from synthesis."""

import argparse
import re
import sys

FLAVOURS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}
PARTITIONS = ("pbm_bank", "pbm_tally")


def read_stat(path):
    """Return {cell type: (count, area)} of the first module in a Yosys stat report."""
    cells = {}
    started = False
    with open(path) as report:
        for line in report:
            if line.startswith("==="):
                if started:
                    break
                started = True
                continue
            match = re.match(r"\s+(\d+)\s+([-+.\dEe]+)\s+(\S+)$", line)
            if started and match and not match.group(3).endswith(("wires", "bits", "ports", "cells")):
                area = float(match.group(2)) if match.group(2) != "-" else 0.0
                cells[match.group(3)] = (int(match.group(1)), area)
    return cells


def summarize(cells):
    """Standard cells, flops, buffers, macros, area and threshold shares."""
    summary = {"cells": 0, "flops": 0, "buffers": 0, "macros": 0, "partitions": 0, "area": 0.0}
    flavours = dict.fromkeys(FLAVOURS.values(), 0)
    for name, (count, area) in cells.items():
        if name.startswith("fakeregfile"):
            summary["macros"] += count
            continue
        if name in PARTITIONS:
            summary["partitions"] += count
            continue
        summary["cells"] += count
        summary["area"] += area
        if name.startswith(("DFF", "SDF")):
            summary["flops"] += count
        if name.startswith("BUF"):
            summary["buffers"] += count
        suffix = name[name.rindex("_"):]
        if suffix in FLAVOURS:
            flavours[FLAVOURS[suffix]] += count
    total = max(summary["cells"], 1)
    summary.update({flavour: 100.0 * count / total for flavour, count in flavours.items()})
    return summary


def write_summary(stat, out):
    summary = summarize(read_stat(stat))
    lines = [f"{key} {value:.1f}" if isinstance(value, float) else f"{key} {value}" for key, value in summary.items()]
    with open(out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"cells: {stat}: {summary['cells']} cells, {summary['flops']} flops, {summary['buffers']} buffers, "
          f"{summary['macros']} macros, SLVT {summary['SLVT']:.1f}%")
    if summary["SLVT"] > 35.0:
        print("cells: SLVT above 35% of cells", file=sys.stderr)
        return 1
    return 0


def write_table(out, sizes):
    """One row per BANK_CELLS value: bank, tally and the top's own cells, and the block's total."""
    rows = ["BANK_CELLS  bank    tally   top own  block   macros"]
    for size in sorted(sizes, key=lambda pair: int(pair.split("=", 1)[0])):
        value, folder = size.split("=", 1)
        counts = {level: summarize(read_stat(f"{folder}/{level}/synth_stat.txt")) for level in ("pbm_bank", "pbm_tally", "pbm")}
        bank, tally, top = (counts[level]["cells"] for level in ("pbm_bank", "pbm_tally", "pbm"))
        macros = 4 * counts["pbm_bank"]["macros"] + counts["pbm_tally"]["macros"]
        rows.append(f"{value:<11} {bank:<7} {tally:<7} {top:<8} {4 * bank + tally + top:<7} {macros}")
    with open(out, "w") as table:
        table.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("summary", help="summary of one level")
    one.add_argument("stat")
    one.add_argument("out")
    table = commands.add_parser("table", help="trial table over sizes")
    table.add_argument("out")
    table.add_argument("sizes", nargs="+", help="VALUE=FOLDER, each folder holding the three levels")
    args = parser.parse_args()
    if args.command == "summary":
        return write_summary(args.stat, args.out)
    return write_table(args.out, args.sizes)


if __name__ == "__main__":
    sys.exit(main())
