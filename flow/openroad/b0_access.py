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
    m1 = block.getTech().findLayer("M1")
    via12 = block.getTech().findVia("VIA12")

    # Find the access points of every pin first. The spare outputs had only
    # their stubs in A0, which the router never reached, so they have none yet.
    script_dir = os.path.dirname(os.path.abspath(__file__))
    design.evalTclString(f"source {script_dir}/settings.tcl")
    design.evalTclString("set_routing_layers -signal $min_routing_layer-$max_routing_layer "
                         "-clock $min_routing_layer-$max_routing_layer")
    design.evalTclString("pin_access")

    # read the pinned points, one pin and point a line
    pinned = {}
    with open(os.path.join(out_dir, "b0_pinned.txt")) as stream:
        for line in stream:
            inst_name, pin_name, x, y = line.split()
            pinned.setdefault(inst_name, {}).setdefault(pin_name, []).append((int(x), int(y)))
    with open(os.path.join(out_dir, "b0_route_nets.txt")) as stream:
        route_nets = set(stream.read().split())
    print(f"{sum(len(pins) for pins in pinned.values())} pinned pins on {len(pinned)} instances", flush=True)

    # A pin that draws its own V1 keeps the access points that the router
    # found for it on M2, so its instance keeps its shared index too, and
    # its pinned pins take the points of every instance with that index.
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
                mpin = single_mpin(inst, pin_name)
                key = (mpin.getId(), inst.getPinAccessIdx())
                relative = [(x - origin[0], y - origin[1]) for x, y in points]
                shared.setdefault(key, (mpin, inst.getPinAccessIdx(), []))[2].extend(relative)
            continue

        # Give every signal pin of the instance a list at the new index. A pin
        # that is not pinned belongs to a held net, which the router leaves,
        # so one point at its centre serves.
        index = next_index
        next_index += 1
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            mpin = single_mpin(inst, mterm.getName())
            if mterm.getName() in pins:
                points = [(x - origin[0], y - origin[1]) for x, y in pins[mterm.getName()]]
            else:
                box = mpin.getBBox()
                points = [((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)]
            accesses = [make_access(block, mpin, index, point, m1, via12) for point in sorted(set(points))]
            iterm.setAccessPoint(mpin, accesses[0])
        inst.setPinAccessIdx(index)
        own += 1
    print(f"{own} instances with an index of their own", flush=True)

    # replace each shared list by the pinned points of its instances
    for mpin, index, points in shared.values():
        mpin.clearPinAccess(index)
        for point in sorted(set(points)):
            make_access(block, mpin, index, point, m1, via12)
    print(f"{len(shared)} shared lists pinned", flush=True)

    design.writeDb(os.path.join(out_dir, "b0_access.odb"))
    print(f"wrote {os.path.join(out_dir, 'b0_access.odb')}", flush=True)


def single_mpin(inst, pin_name):
    mpins = inst.findITerm(pin_name).getMTerm().getMPins()
    if len(mpins) != 1:
        raise SystemExit(f"{inst.getName()}/{pin_name} has {len(mpins)} pin shapes")
    return mpins[0]


def make_access(block, mpin, index, point, m1, via12):
    """An access point on M1 at a point relative to the instance, reached by
    a VIA12 from above."""
    access = odb.dbAccessPoint_create(block, mpin, index)
    access.setPoint(odb.Point(*point))
    access.setLayer(m1)
    access.setAccess(True, "UP")
    access.addTechVia(1, via12)
    return access


main()
