#!/usr/bin/env python3
"""Partition utilization and SLVT share of a placed partition."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="reports/instances.tsv of a placed partition")
    parser.add_argument("--util-max", type=float, default=0.56,
                        help="largest utilization, spares included (fraction)")
    parser.add_argument("--slvt-max", type=float, default=0.35,
                        help="largest share of SLVT cells (fraction)")
    args = parser.parse_args()

    # read the header and the instance list
    header = {}
    rows = []
    with open(args.instances) as listing:
        for line in listing:
            if line.startswith("#"):
                key, value = line[1:].split()
                header[key] = float(value)
            elif not line.startswith("name\t"):
                rows.append(line.rstrip("\n").split("\t"))

    # sum cells, taps and macros
    cell_area = tap_area = macro_area = 0.0
    cells = slvt = 0
    for name, master, kind, area in rows:
        area = float(area)
        if kind.startswith("BLOCK"):
            macro_area += area
        elif kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
            tap_area += area
        else:
            cell_area += area
            cells += 1
            if master.endswith("_SL"):
                slvt += 1
    spare_area = header["spare_share"] * cell_area
    used = cell_area + spare_area + tap_area + macro_area
    utilization = used / header["core_um2"]
    share = slvt / cells if cells else 0.0

    print(f"cells {cells}, {cell_area:.1f} um2; spares reserved {spare_area:.1f} um2; "
          f"taps {tap_area:.1f} um2; macros {macro_area:.1f} um2; core {header['core_um2']:.1f} um2")
    print(f"FIGURE utilization_pct {100 * utilization:.1f}")
    print(f"FIGURE slvt_share_pct {100 * share:.1f}")

    # compare with the limits
    failed = False
    if utilization > args.util_max:
        print(f"FAIL: utilization {100 * utilization:.1f}% is over {100 * args.util_max:.1f}%")
        failed = True
    if share > args.slvt_max:
        print(f"FAIL: SLVT share {100 * share:.1f}% is over {100 * args.slvt_max:.1f}%")
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
