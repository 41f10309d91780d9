import os
import sys

import odb
import openroad

env = os.environ
out = env["ECO_OUT"]
changed = []
with open(os.path.join(out, "changed_nets.txt")) as file:
    for line in file:
        name, before, after = line.split()
        changed.append((name, int(before)))
new_nets = {name for name, before in changed if before == 0}
gained = []
with open(os.path.join(out, "changed_pins.txt")) as file:
    for line in file:
        fields = line.split()
        if fields[0] == "gained":
            gained.append((fields[1], fields[2]))

# SCRATCH SESSION
# The router moves neighbours and clock trunks even when their wires are
# FIXED, so it runs in a session of its own, read from the trimmed DEF, in
# which every net that keeps its wires is special and holds them as special
# wires.
tech = openroad.Tech()
design = openroad.Design(tech)
openroad.set_thread_count(int(env["THREADS"]))
for lef in env["ECO_LEFS"].split():
    design.evalTclString(f"read_lef {lef}")
design.evalTclString(f"read_def {out}/trimmed.def")
scratch = openroad.get_db()
block = scratch.getChip().getBlock()


def shapes(wire):
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    while itr.getNextPath(path):
        shape = odb.dbWirePathShape()
        while itr.getNextShape(shape):
            yield shape


def center(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# LEGS
# A net that gained a pin keeps its wires, so the pin is joined to the net's
# nearest other pin by a leg, a net of its own here, which copy_nets.py adds
# to the net's wires.
legs = []
for name, pin in gained:
    net = block.findNet(name)
    inst_name, _, term = pin.rpartition("/")
    iterm = block.findInst(inst_name).findITerm(term)
    new_pins = {other for net_name, other in gained if net_name == name}
    x, y = center(iterm)
    anchors = [other for other in net.getITerms()
               if f"{other.getInst().getName()}/{other.getMTerm().getName()}" not in new_pins]
    anchor = min(anchors, key=lambda other: abs(center(other)[0] - x) + abs(center(other)[1] - y))
    leg = odb.dbNet.create(block, f"{name}_leg_{len(legs)}")
    anchor_name = f"{anchor.getInst().getName()}/{anchor.getMTerm().getName()}"
    iterm.disconnect()
    iterm.connect(leg)
    anchor.disconnect()
    anchor.connect(leg)
    legs.append((leg.getName(), name, pin, anchor_name))
    print(f"route_nets: {pin} joins {name} at {anchor_name}")

# HELD NETS
routed = new_nets | {leg for leg, *_ in legs}
held = 0
boxes = 0
for net in block.getNets():
    name = net.getName()
    if net.isSpecial() or name in routed:
        continue
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire.create(net, "ROUTED")
        for item in shapes(wire):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox.create(swire, via, item.point.x(), item.point.y(), "NONE")
            else:
                odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            boxes += 1
        odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
print(f"route_nets: {held} nets held with {boxes} shapes, {len(routed)} to route")

# KEEP-OUTS
# Boxes where eco/check_nets.tcl found a rule broken against a held wire in
# an earlier attempt, which the router does not see against special wires.
keepout = os.path.join(out, "keepout.txt")
if os.path.exists(keepout):
    with open(keepout) as file:
        for line in file:
            layer, *box = line.split()
            odb.dbObstruction.create(block, scratch.getTech().findLayer(layer), *(int(value) for value in box))
            print(f"route_nets: keep-out on {layer} at {' '.join(box)}")

# ROUTING
# The routed nets are short and local, so they are kept to M1 to M3.
top = env.get("ECO_TOP_LAYER", "M3")
for command in [
    f"set_routing_layers -signal M2-{top}",
    "global_route -verbose",
    f"detailed_route -output_drc {out}/route_drc.rpt -verbose 1",
]:
    print(f"route_nets: {command}")
    design.evalTclString(command)
violations = int(design.evalTclString("drt::detailed_route_num_drvs"))
if violations:
    sys.exit(f"route_nets: {violations} routing violations, see {out}/route_drc.rpt")
for name in sorted(routed):
    if block.findNet(name).getWire() is None:
        sys.exit(f"route_nets: {name} was not routed")

with open(os.path.join(out, "legs.txt"), "w") as file:
    for leg in legs:
        file.write(" ".join(leg) + "\n")
odb.write_db(scratch, os.path.join(out, "scratch.odb"))
design.evalTclString(f"write_def {out}/scratch.def")
