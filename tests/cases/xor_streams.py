#!/usr/bin/env python3
"""Small A0 and B0 streams for the base-layer XOR"""

# The streams are generated at test time from two of the kit's cells, so that
# no kit file is copied into the repository.

import os
import sys

import klayout.db as db

KIT_GDS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds")
CELLS = ["INVx1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R"]
M1 = (19, 0)
V1 = (21, 0)
M2 = (20, 0)


def build(moved_upper, moved_m1):
    layout = db.Layout()
    layout.read(KIT_GDS)
    top = layout.create_cell("xor_case")
    unit = 1.0 / layout.dbu

    # place the two cells side by side
    x = 0
    for name in CELLS:
        cell = layout.cell(name)
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))
        x += cell.bbox().width()

    # draw two M1 rails and an M2 wire with a via at each end
    m1 = layout.layer(*M1)
    rail_y = [int(0.50 * unit), int(0.80 * unit)]
    if moved_m1:
        rail_y[1] += int(0.036 * unit)
    for y in rail_y:
        top.shapes(m1).insert(db.Box(0, y, x, y + int(0.018 * unit)))
    wire_y = int(0.30 * unit) + (int(0.036 * unit) if moved_upper else 0)
    top.shapes(layout.layer(*M2)).insert(db.Box(0, wire_y, x, wire_y + int(0.018 * unit)))
    via_x = [int(0.05 * unit), x - int(0.07 * unit) - (int(0.054 * unit) if moved_upper else 0)]
    for left in via_x:
        top.shapes(layout.layer(*V1)).insert(db.Box(left, wire_y, left + int(0.018 * unit), wire_y + int(0.018 * unit)))
    return layout, top


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/cases/xor"
    os.makedirs(folder, exist_ok=True)
    for name, moved_upper, moved_m1 in (("a0", False, False), ("b0_upper", True, False), ("b0_moved_m1", True, True)):
        layout, top = build(moved_upper, moved_m1)
        options = db.SaveLayoutOptions()
        options.select_cell(top.cell_index())
        path = os.path.join(folder, name + ".gds")
        layout.write(path, options)
        print(f"wrote {path}", flush=True)


if __name__ == "__main__":
    main()
