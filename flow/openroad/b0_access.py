"""Access points of the B0 route"""

import os

import odb
from openroad import Design, Tech

# The router reaches a pin only at its access points, and it shares one list
# of them among every instance of a master that it counts as one (a pin
# access index). Each instance with a pinned pin gets an index of its own
# here, so that its pins can be reached at their own A0 VIA12s alone. Tcl
# cannot make an access point (its index is a uint32_t that the Tcl binding
# does not take), so this step runs in Python.


def main():
    out_dir = os.environ["OUT_DIR"]
    tech = Tech()
    design = Design(tech)
    design.readDb(os.path.join(out_dir, "b0_patched.odb"))
    block = design.getBlock()
    layers = {name: block.getTech().findLayer(name) for name in ("M1", "M2", "M3")}
    vias = {name: block.getTech().findVia(name) for name in ("VIA12", "VIA23")}
    m3_tracks = sorted(block.findTrackGrid(layers["M3"]).getGridX())

    # Find the access points of every pin first. The spare outputs had only
    # their stubs in A0, which the router never reached, so they have none yet.
    script_dir = os.path.dirname(os.path.abspath(__file__))
    design.evalTclString(f"source {script_dir}/settings.tcl")
    design.evalTclString("set_routing_layers -signal $min_routing_layer-$max_routing_layer "
                         "-clock $min_routing_layer-$max_routing_layer")
    design.evalTclString("pin_access")

    # Read the pinned points, one pin and point a line, or m2 and a rectangle
    # of the pin's own M2 for a pin that is reached there only.
    pinned = {}
    with open(os.path.join(out_dir, "b0_pinned.txt")) as stream:
        for line in stream:
            fields = line.split()
            points = pinned.setdefault(fields[0], {}).setdefault(fields[1], [])
            if fields[2] == "m2":
                points.append(("m2", *map(int, fields[3:7])))
            else:
                points.append((int(fields[2]), int(fields[3])))
    with open(os.path.join(out_dir, "b0_route_nets.txt")) as stream:
        route_nets = set(stream.read().split())
    print(f"{sum(len(pins) for pins in pinned.values())} pinned pins on {len(pinned)} instances", flush=True)

    # Give every signal pin of each such instance a list at a new index. A pin
    # that is not pinned belongs to a held net, which the router leaves, so
    # one point at its centre serves. An instance with an unpinned pin on a
    # routed net keeps its shared index, and its pinned pins take the points
    # of every instance with that index.
    next_index = 1 + max(inst.getPinAccessIdx() for inst in block.getInsts())
    shared = {}
    own = 0
    for inst_name, pins in sorted(pinned.items()):
        inst = block.findInst(inst_name)
        origin = inst.getLocation()
        keeps_index = any(iterm.getNet() is not None and iterm.getNet().getName() in route_nets
                          and iterm.getMTerm().getName() not in pins for iterm in inst.getITerms()
                          if iterm.getMTerm().getSigType() not in ("POWER", "GROUND"))
        if keeps_index:
            for pin_name, points in pins.items():
                if points[0][0] == "m2":
                    raise SystemExit(f"{inst_name}/{pin_name} is reached on M2 but its instance keeps its index")
                mpin = single_mpin(inst, pin_name)
                key = (mpin.getId(), inst.getPinAccessIdx())
                relative = [(x - origin[0], y - origin[1]) for x, y in points]
                shared.setdefault(key, (mpin, inst.getPinAccessIdx(), []))[2].extend(relative)
            continue

        index = next_index
        next_index += 1
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            mpin = single_mpin(inst, mterm.getName())
            points = pins.get(mterm.getName())
            if points and points[0][0] == "m2":
                accesses = m2_accesses(block, inst, mpin, index, [point[1:] for point in points],
                                       layers, vias, m3_tracks)
            elif points:
                relative = sorted({(x - origin[0], y - origin[1]) for x, y in points})
                accesses = [m1_access(block, mpin, index, point, layers, vias) for point in relative]
            else:
                box = mpin.getBBox()
                centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
                accesses = [m1_access(block, mpin, index, centre, layers, vias)]
            iterm.setAccessPoint(mpin, accesses[0])
        inst.setPinAccessIdx(index)
        own += 1
    print(f"{own} instances with an index of their own", flush=True)

    # replace each shared list by the pinned points of its instances
    for mpin, index, points in shared.values():
        mpin.clearPinAccess(index)
        for point in sorted(set(points)):
            m1_access(block, mpin, index, point, layers, vias)
    print(f"{len(shared)} shared lists pinned", flush=True)

    design.writeDb(os.path.join(out_dir, "b0_access.odb"))
    print(f"wrote {os.path.join(out_dir, 'b0_access.odb')}", flush=True)


def single_mpin(inst, pin_name):
    mpins = inst.findITerm(pin_name).getMTerm().getMPins()
    if len(mpins) != 1:
        raise SystemExit(f"{inst.getName()}/{pin_name} has {len(mpins)} pin shapes")
    return mpins[0]


def m1_access(block, mpin, index, point, layers, vias):
    """An access point on M1 at a point relative to the instance, reached by
    a VIA12 from above."""
    access = odb.dbAccessPoint_create(block, mpin, index)
    access.setPoint(odb.Point(*point))
    access.setLayer(layers["M1"])
    access.setAccess(True, "UP")
    access.addTechVia(1, vias["VIA12"])
    return access


def m2_accesses(block, inst, mpin, index, rects, layers, vias, m3_tracks):
    """Access points on a pin's own M2, given as placed rectangles, where each
    M3 track crosses it, reached along M2 or by a VIA23 from above."""
    origin = inst.getLocation()
    accesses = []
    for x0, y0, x1, y1 in rects:
        y = (y0 + y1) // 2
        for x in m3_tracks:
            if x0 + 14 <= x <= x1 - 14:
                access = odb.dbAccessPoint_create(block, mpin, index)
                access.setPoint(odb.Point(x - origin[0], y - origin[1]))
                access.setLayer(layers["M2"])
                for direction in ("EAST", "WEST", "UP"):
                    access.setAccess(True, direction)
                access.addTechVia(1, vias["VIA23"])
                accesses.append(access)
    if not accesses:
        raise SystemExit(f"{inst.getName()}/{mpin.getMTerm().getName()} has no M3 track across its M2")
    return accesses

main()
