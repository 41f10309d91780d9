"""Routes the nets whose pins the ECO changed, with every other wire held, and
writes them into the edited database.

The router moves neighbours and clock trunks even when their wires are FIXED,
so the routing runs in a scratch session read from the edited DEF, in which
every other net is special and keeps its shapes as special wires. The new
wires are then copied into the edited database, which holds the release's
wires for every other net.
"""
import os
import sys

import odb
import openroad

env = os.environ
out = env["ECO_OUT"]
changed = set()
with open(os.path.join(out, "changed_nets.txt")) as file:
    for line in file:
        changed.add(line.split()[0])

# SCRATCH SESSION
tech = openroad.Tech()
design = openroad.Design(tech)
openroad.set_thread_count(int(env["THREADS"]))
for lef in env["ECO_LEFS"].split():
    design.evalTclString(f"read_lef {lef}")
design.evalTclString(f"read_def {out}/edit.def")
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


# HELD NETS
held = 0
boxes = 0
for net in block.getNets():
    name = net.getName()
    if net.isSpecial():
        continue
    wire = net.getWire()
    if name in changed:
        if wire is not None:
            sys.exit(f"route_nets: {name} still has wires in the edited DEF")
        continue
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
print(f"route_nets: {held} nets held with {boxes} shapes, {len(changed)} to route")

# ROUTING
# The changed nets are short and local, so they are kept to M1 to M3, which
# leaves every mask above M3 as the release has it.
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

# The scratch database and its DEF, whose patch rectangles the copy reads.
odb.write_db(scratch, os.path.join(out, "scratch.odb"))
design.evalTclString(f"write_def {out}/scratch.def")
