#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import math
import os
import sys

try:
    import odb
except ImportError:
    # run again inside OpenROAD, which carries the database module
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db

SPARE_PREFIX = "spare_"
SPARE_FLOP = "SDFHx1_ASAP7_75t_L"
SPARE_GATES = ["INVx2_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L", "AOI21x1_ASAP7_75t_L",
               "OAI21x1_ASAP7_75t_L", "AOI22x1_ASAP7_75t_L", "XOR2x1_ASAP7_75t_L"]
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

# the B0 stages that need a spare group close by
B0_STAGES = {"pbm_bank": ["u_arbiter"], "pbm_tally": ["u_compare"], "pbm": []}


def say(message):
    print(message, flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a placed level.")
    parser.add_argument("database", help="a placed or routed database (3_spares.odb or later), or a DEF")
    parser.add_argument("--lef", action="append", default=[], help="more LEFs for a DEF, such as partition abstracts")
    parser.add_argument("--share", type=float, default=2.0, help="least spare share of instances, percent")
    parser.add_argument("--square", type=float, default=30.0, help="side of a square of rows, um")
    parser.add_argument("--step", type=float, default=3.0, help="step of the sliding square, um")
    parser.add_argument("--sliding", action="store_true",
                        help="fail on a sliding square without every kind, not only on a tile")
    parser.add_argument("--exempt", type=float, default=0.5,
                        help="a square with less than this fraction of rows is exempt")
    parser.add_argument("--b0-distance", type=float, default=10.0, help="um from a B0 stage to a group")
    parser.add_argument("--routed", action="store_true",
                        help="fail when the database holds no routing, instead of leaving the pin vias out")
    args = parser.parse_args()
    lefs = args.lef or (layout_db.partition_lefs() if args.database.endswith(".def") else [])
    block = layout_db.load(args.database, lefs)
    level = block.getName()
    unit = float(block.getDbUnitsPerMicron())
    failures = []

    # count the spares against every instance but taps and fill
    instances = [inst for inst in block.getInsts()
                 if not inst.getMaster().getName().startswith(PHYSICAL_ONLY)]
    spares = [inst for inst in instances if inst.getName().startswith(SPARE_PREFIX)]
    share = 100.0 * len(spares) / len(instances)
    say(f"{len(spares)} spare cells of {len(instances)} instances (taps and fill not counted)")
    say(f"FIGURE spare_share_pct_{level} {share:.2f}")
    if share < args.share:
        failures.append(f"spare share {share:.2f}% is under {args.share}%")

    # group the spares by their index and name the kinds in each
    groups = {}
    for inst in spares:
        index = inst.getName().split("_")[1]
        groups.setdefault(index, []).append(inst)
    kinds = [SPARE_FLOP] + SPARE_GATES
    incomplete = [index for index, members in groups.items()
                  if not set(kinds) <= {inst.getMaster().getName() for inst in members}]
    say(f"{len(groups)} spare groups, {len(incomplete)} without every kind")
    if incomplete:
        failures.append(f"{len(incomplete)} spare groups lack a kind, for example spare_{incomplete[0]}")

    # check that every spare flop is clocked and on a chain
    flops = [inst for inst in spares if inst.getMaster().getName() == SPARE_FLOP]
    loose = []
    for inst in flops:
        problem = flop_problem(inst)
        if problem:
            loose.append(f"{inst.getName()} {problem}")
    say(f"{len(flops) - len(loose)} of {len(flops)} spare flops clocked from clk, enabled from scan_en "
        "and linked to a chain on both sides")
    for problem in loose[:10]:
        say(f"  {problem}")
    say(f"FIGURE spare_flops_off_chain_{level} {len(loose)}")
    if loose:
        failures.append(f"{len(loose)} spare flops not clocked or not on a chain")

    # look for a spare flop and every gate kind in each square of rows
    rows = [row.getBBox() for row in block.getRows()]
    core = block.getCoreArea()
    centres = {kind: [] for kind in kinds}
    for inst in spares:
        box = inst.getBBox()
        kind = inst.getMaster().getName()
        if kind in centres:
            centres[kind].append(((box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit))
    x0, y0, x1, y1 = core.xMin() / unit, core.yMin() / unit, core.xMax() / unit, core.yMax() / unit
    for name, step in (("tiled", args.square), ("sliding", args.step)):
        squares, exempt, misses = 0, 0, []
        for left, bottom, right, top in windows(x0, y0, x1, y1, args.square, step, name == "tiled"):
            covered = row_area(rows, unit, left, bottom, right, top)
            fraction = covered / ((right - left) * (top - bottom))
            if fraction < args.exempt:
                exempt += 1
                if name == "tiled":
                    say(f"  square at ({left:.1f}, {bottom:.1f}) exempt, {100 * fraction:.0f}% rows")
                continue
            squares += 1
            missing = [kind.split("_")[0] for kind in kinds
                       if not any(left <= x < right and bottom <= y < top for x, y in centres[kind])]
            if missing:
                misses.append(f"({left:.1f}, {bottom:.1f}) lacks {' '.join(missing)}")
        say(f"{name} {args.square:g} um squares: {squares} checked, {exempt} exempt under "
            f"{100 * args.exempt:.0f}% rows, {len(misses)} without every spare kind")
        for miss in misses[:10]:
            say(f"  square at {miss}")
        say(f"FIGURE spare_square_misses_{name}_{level} {len(misses)}")
        if misses and (name == "tiled" or args.sliding):
            failures.append(f"{len(misses)} {name} squares without every spare kind")

    # find a spare group near each B0 stage's cells
    group_centres = {}
    for index, members in groups.items():
        boxes = [inst.getBBox() for inst in members]
        group_centres[index] = (sum(box.xMin() + box.xMax() for box in boxes) / 2 / len(boxes) / unit,
                                sum(box.yMin() + box.yMax() for box in boxes) / 2 / len(boxes) / unit)
    for stage in B0_STAGES.get(level, []):
        named, connected = stage_cells(block, stage)
        if not connected:
            failures.append(f"no cell of the B0 stage {stage}")
            continue
        for label, cells in (("named", named), ("connected", connected)):
            if not cells:
                continue
            cx = sum((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in cells) / len(cells) / unit
            cy = sum((inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 for inst in cells) / len(cells) / unit
            index, distance = min(((index, math.hypot(x - cx, y - cy)) for index, (x, y) in group_centres.items()),
                                  key=lambda pair: pair[1])
            say(f"{stage}: {len(cells)} {label} cells, centroid ({cx:.1f}, {cy:.1f}) um, "
                f"nearest group spare_{index} at {distance:.1f} um")
            say(f"FIGURE spare_b0_distance_{stage}_{label}_um {distance:.1f}")
            if distance > args.b0_distance:
                failures.append(f"the nearest spare group is {distance:.1f} um from the {label} cells of "
                                f"{stage}, over {args.b0_distance:g} um")

    # Look for a VIA12 on every signal pin of every spare. B0 may change V1
    # and above only, so each pin must already hold its via and a legal M1.
    if any(net.getWire() is not None for net in block.getNets()):
        pins, bare, past = spare_pin_vias(block, spares)
        say(f"{pins - len(bare)} of {pins} spare signal pins hold a VIA12 with a legal M1 enclosure")
        for problem in bare[:10]:
            say(f"  {problem}")
        say(f"FIGURE spare_pins_without_via_{level} {len(bare)}")
        # Count the pins whose via's M1 stands past the pin, since a B0 route
        # that moves such a via changes M1. This is a figure, not a failure.
        say(f"{len(past)} spare pins hold their VIA12 with its M1 partly past the pin, such as "
            f"{', '.join(past[:3]) or 'none'}")
        say(f"FIGURE spare_pins_via_past_pin_{level} {len(past)}")
        if bare:
            failures.append(f"{len(bare)} spare pins without a VIA12 and a legal M1 enclosure")
    elif args.routed:
        failures.append(f"{args.database} holds no routing, so the spare pin vias can't be checked")
    else:
        say("spare pin vias not checked: the database holds no routing")

    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    say(f"PASS: spares of {level} in {args.database}")


def windows(x0, y0, x1, y1, size, step, tiled):
    """Yield the corners and sides of each square: equal tiles no larger than
    the square, or a square sliding by the step."""
    for bottom, height in spans(y0, y1, size, step, tiled):
        for left, width in spans(x0, x1, size, step, tiled):
            yield left, bottom, left + width, bottom + height


def spans(low, high, size, step, tiled):
    if tiled:
        count = math.ceil((high - low) / size - 1e-6)
        width = (high - low) / count
        return [(low + index * width, width) for index in range(count)]
    count = max(0, math.floor((high - low - size) / step + 1e-6)) + 1
    starts = [low + index * step for index in range(count)]
    if starts[-1] + size < high - 1e-6:
        starts.append(high - size)
    return [(start, min(size, high - low)) for start in starts]


def row_area(rows, unit, left, bottom, right, top):
    area = 0.0
    for box in rows:
        width = min(right, box.xMax() / unit) - max(left, box.xMin() / unit)
        height = min(top, box.yMax() / unit) - max(bottom, box.yMin() / unit)
        if width > 0 and height > 0:
            area += width * height
    return area


def flop_problem(inst):
    """Say what keeps a spare flop off the clock or the chain, if anything."""
    net = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    if not reaches_port(net.get("CLK"), "clk"):
        return "is not clocked from clk"
    if not reaches_port(net.get("SE"), "scan_en"):
        return "has no scan enable from scan_en"
    if not reaches_chain(net.get("SI"), backward=True):
        return "has no chain link into SI"
    if not reaches_chain(net.get("QN"), backward=False):
        return "has no chain link out of QN"
    return ""


def signal_pins(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return inputs, outputs


def reaches_port(net, port):
    """Follow a net back through buffers, inverters and clock gates to a port."""
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return False
        inst = drivers[0].getInst()
        clock = inst.findITerm("CLK")
        inputs, _ = signal_pins(inst)
        if clock is not None and inst.getMaster().getName().startswith("ICG"):
            net = clock.getNet()
        elif len(inputs) == 1:
            net = inputs[0].getNet()
        else:
            return False
    return False


def reaches_chain(net, backward):
    """Follow a chain link through buffers and inverters to a scan flop or scan port."""
    frontier = [net]
    for _ in range(256):
        if not frontier:
            return False
        net = frontier.pop()
        if net is None:
            continue
        if any(bterm.getName().startswith("scan_in" if backward else "scan_out") for bterm in net.getBTerms()):
            return True
        terms = [iterm for iterm in net.getITerms() if (iterm.isOutputSignal() if backward else iterm.isInputSignal())]
        for iterm in terms:
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().getName().startswith("SDFH") and pin == ("QN" if backward else "SI"):
                return True
            inputs, outputs = signal_pins(inst)
            if len(inputs) == 1 and len(outputs) == 1 and not inst.getMaster().isSequential():
                frontier.append(inputs[0].getNet() if backward else outputs[0].getNet())
    return False


def spare_pin_vias(block, spares):
    """Count the spares' signal pins, and name each one that lacks a VIA12.
    A pin holds one when the cell draws its own V1 (the pin reaches M2), or
    when a via of its net has its cut on the pin's M1 and the via's M1, merged
    with the pin, meets the technology LEF's minimum area."""
    m1 = block.getDataBase().getTech().findLayer("M1")
    cut = m1.getUpperLayer()
    least = m1.getArea() * block.getDbUnitsPerMicron() ** 2
    vias = {}
    pins = 0
    bare = []
    past = []
    for inst in spares:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pins += 1
            name = f"{inst.getName()}/{iterm.getMTerm().getName()} ({inst.getMaster().getName()})"
            geometries = iterm.getGeometries()
            if any(layer == cut for layer, _ in geometries):
                continue
            net = iterm.getNet()
            if net is None:
                bare.append(f"{name} has no net")
                continue
            shapes = [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()) for layer, rect in geometries if layer == m1]
            if net.getName() not in vias:
                vias[net.getName()] = wire_vias(net, m1, cut)
            landed = [enclosure for cut_box, enclosure in vias[net.getName()]
                      if any(overlap(cut_box, shape) for shape in shapes)]
            if not landed:
                bare.append(f"{name} has no VIA12 on its M1")
            elif not any(union_area(shapes + [enclosure]) >= least for enclosure in landed):
                bare.append(f"{name} has M1 below the minimum area of {m1.getArea() * 1e6:.0f} nm2 at its VIA12")
            elif not any(covered(enclosure, shapes) for enclosure in landed):
                past.append(name)
    return pins, bare, past


def wire_vias(net, m1, cut):
    """The cut and the M1 enclosure of each via from M1 in a net's wire."""
    found = []
    if net.getWire() is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                continue
            via = shape.shape.getTechVia() or shape.shape.getVia()
            x, y = shape.shape.getViaXY()
            boxes = {box.getTechLayer().getName(): (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                     for box in via.getBoxes()}
            if cut.getName() in boxes and m1.getName() in boxes:
                found.append((boxes[cut.getName()], boxes[m1.getName()]))
    return found


def covered(box, shapes):
    """Whether the shapes together cover the box."""
    clipped = [(max(box[0], shape[0]), max(box[1], shape[1]), min(box[2], shape[2]), min(box[3], shape[3]))
               for shape in shapes]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    return bool(clipped) and union_area(clipped) == (box[2] - box[0]) * (box[3] - box[1])


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def union_area(rects):
    """Area covered by a few rectangles, by strips between their x edges."""
    edges = sorted({rect[0] for rect in rects} | {rect[2] for rect in rects})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                area += (high - low) * (right - left)
                top = high
            elif high > top:
                area += (high - top) * (right - left)
                top = high
    return area


def stage_cells(block, stage):
    """Cells named after a stage, and those with a pin on one of its named nets."""
    named = [inst for inst in block.getInsts() if inst.getName().startswith(stage + ".")
             and not inst.getMaster().isBlock()]
    connected = set(named)
    for net in block.getNets():
        if net.getName().startswith(stage + ".") and not net.isSpecial():
            for iterm in net.getITerms():
                if not iterm.getInst().getMaster().isBlock():
                    connected.add(iterm.getInst())
    return named, sorted(connected, key=lambda inst: inst.getName())


if __name__ == "__main__":
    main()
