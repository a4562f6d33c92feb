#!/usr/bin/env python3
"""Outline, aspect and channel check"""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    # run again inside OpenROAD, which carries the database module
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db

# outlines in um from the plan's floorplan table: the bank's at RTL freeze,
# the tally's and the die's as derived again from the reworked tally's netlist
# (the RTL freeze record, Outline of the reworked tally)
OUTLINES = {"pbm_bank": (83.484, 92.070), "pbm_tally": (224.100, 92.070), "pbm": (608.040, 130.140)}
OUTLINE_TOLERANCE = 0.02

# The requirements ask for about 5:1, read here as 4.5:1 to 5.5:1.
DIE_ASPECT = (4.5, 5.5)

# channels in um: the specification's limit between partitions, and the
# plan's pin column beside each macro pin edge
PARTITION_CHANNEL_MAX = 12.0
PIN_COLUMN = 10.0
PARTITION_ORDER = ["u_bank0", "u_bank1", "u_tally", "u_bank2", "u_bank3"]


def say(message):
    print(message, flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check the outline, aspect and channels of a level.")
    parser.add_argument("layout", help="a database, or a DEF read over the kit's LEFs")
    parser.add_argument("--lef", action="append", default=[], help="more LEFs for a DEF, such as partition abstracts")
    args = parser.parse_args()
    lefs = args.lef or (layout_db.partition_lefs() if args.layout.endswith(".def") else [])
    block = layout_db.load(args.layout, lefs)
    level = block.getName()
    unit = float(block.getDbUnitsPerMicron())
    failures = []

    # compare the outline and aspect with the plan
    die = block.getDieArea()
    width, height = die.dx() / unit, die.dy() / unit
    aspect = width / height
    say(f"FIGURE outline_width_um_{level} {width:.3f}")
    say(f"FIGURE outline_height_um_{level} {height:.3f}")
    say(f"FIGURE outline_aspect_{level} {aspect:.2f}")  # width over height
    if level not in OUTLINES:
        failures.append(f"no planned outline for {level}")
    else:
        planned_width, planned_height = OUTLINES[level]
        say(f"planned {planned_width:.3f} x {planned_height:.3f} um, aspect {planned_width / planned_height:.2f}")
        for name, value, planned in (("width", width, planned_width), ("height", height, planned_height)):
            if abs(value - planned) > OUTLINE_TOLERANCE * planned:
                failures.append(f"{name} {value:.3f} um is more than {100 * OUTLINE_TOLERANCE:.0f}% "
                                f"from the planned {planned:.3f} um")
    if level == "pbm" and not DIE_ASPECT[0] <= aspect <= DIE_ASPECT[1]:
        failures.append(f"die aspect {aspect:.2f}:1 is outside {DIE_ASPECT[0]}:1 to {DIE_ASPECT[1]}:1")

    blocks = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
    if not blocks:
        failures.append("no macro or partition placed")
    if level == "pbm":
        failures += partition_channels(blocks, die, unit)
    else:
        failures += macro_channels(level, blocks, die, unit)

    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    say(f"PASS: outline and channels of {level} in {args.layout}")


def partition_channels(partitions, die, unit):
    """Partitions stand in one row, west to east, with channels up to the limit."""
    failures = []
    names = [inst.getName() for inst in partitions]
    say(f"partitions west to east: {' '.join(names)}")
    if names != PARTITION_ORDER:
        failures.append(f"partition order {' '.join(names)}, planned {' '.join(PARTITION_ORDER)}")
    boxes = [inst.getBBox() for inst in partitions]
    say(f"FIGURE ring_region_um {(boxes[0].xMin() - die.xMin()) / unit:.3f}")
    for west, east, west_box, east_box in zip(names, names[1:], boxes, boxes[1:]):
        channel = (east_box.xMin() - west_box.xMax()) / unit
        say(f"FIGURE channel_um_{west}_{east} {channel:.3f}")
        if not 0 < channel <= PARTITION_CHANNEL_MAX:
            failures.append(f"channel {channel:.3f} um between {west} and {east}, limit {PARTITION_CHANNEL_MAX} um")
    say(f"FIGURE channel_um_{names[-1]}_east_edge {(die.xMax() - boxes[-1].xMax()) / unit:.3f}")
    say(f"FIGURE corridor_south_um {min(box.yMin() - die.yMin() for box in boxes) / unit:.3f}")
    say(f"FIGURE corridor_north_um {min(die.yMax() - box.yMax() for box in boxes) / unit:.3f}")
    return failures


def macro_channels(level, macros, die, unit):
    """Within a band, macros abut back to back or leave a pin column clear."""
    failures = []
    bands = {}
    for inst in macros:
        box = inst.getBBox()
        bands.setdefault("north" if box.yMin() + box.yMax() > die.yMin() + die.yMax() else "south", []).append(inst)
    for band, members in sorted(bands.items()):
        members.sort(key=lambda inst: inst.getBBox().xMin())
        edges = [(die.xMin(), None)]
        for inst in members:
            edges.append((inst.getBBox().xMin(), inst))
            edges.append((inst.getBBox().xMax(), inst))
        edges.append((die.xMax(), None))
        gaps = []
        for (left, west), (right, east) in zip(edges[0::2], edges[1::2]):
            gap = (right - left) / unit
            west_name = west.getName() if west else "west edge"
            east_name = east.getName() if east else "east edge"
            # each pin edge facing the gap needs its own column
            facing = (west is not None and pin_side(west) == "east") + (east is not None and pin_side(east) == "west")
            gaps.append(f"{gap:.3f}")
            if gap < 0:
                failures.append(f"{west_name} overlaps {east_name}")
            elif facing and gap < facing * PIN_COLUMN:
                failures.append(f"{gap:.3f} um in front of macro pins between {west_name} and {east_name}, "
                                f"planned {facing * PIN_COLUMN:g} um")
            elif not facing and west is not None and east is not None and 0 < gap < PIN_COLUMN:
                failures.append(f"{gap:.3f} um sliver between the backs of {west_name} and {east_name}")
        say(f"{band} band, west to east: " + ", ".join(
            f"{inst.getName()} {inst.getOrient()} pins {pin_side(inst)}" for inst in members))
        say(f"{band} band gaps from the west edge: {' '.join(gaps)} um")
        say(f"FIGURE macro_gaps_um_{level}_{band} {','.join(gaps)}")
    return failures


def pin_side(inst):
    """Say which edge of a placed macro holds its signal pins."""
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_box = iterm.getBBox()
        xs.append((pin_box.xMin() + pin_box.xMax()) / 2)
    if not xs:
        return "none"
    return "west" if sum(xs) / len(xs) < centre else "east"


if __name__ == "__main__":
    main()
