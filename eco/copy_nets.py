"""Copies the wires of the nets that eco/route_nets.py routed from the scratch
database into the edited one, which holds the release's wires for every other
net.

The decoder gives no patch rectangles to Python, so they are read in order
from the scratch DEF, whose writer walks each wire in the same order.
"""
import os
import re
import sys

import odb

out = os.environ["ECO_OUT"]
changed = []
with open(os.path.join(out, "changed_nets.txt")) as file:
    for line in file:
        changed.append(line.split()[0])


# PATCHES FROM THE SCRATCH DEF
def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


rects = {}
wanted = {def_name(name): name for name in changed}
with open(os.path.join(out, "scratch.def")) as file:
    in_nets = False
    current = None
    for line in file:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = wanted.get(match.group(1))
            if current is not None:
                rects[current] = []
        if current is not None:
            for found in re.finditer(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line):
                rects[current].append(tuple(int(value) for value in found.groups()))
            if line.rstrip().endswith(";"):
                current = None
missing = [name for name in changed if name not in rects]
if missing:
    sys.exit(f"copy_nets: the scratch DEF lacks {' '.join(missing)}")

scratch = odb.dbDatabase.create()
odb.read_db(scratch, os.path.join(out, "scratch.odb"))
source_block = scratch.getChip().getBlock()
target = odb.dbDatabase.create()
odb.read_db(target, os.path.join(out, "edit.odb"))
target_block = target.getChip().getBlock()
target_tech = target.getTech()


def copy_wire(source, net, patches):
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    patches = list(patches)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = target_tech.findLayer(decoder.getLayer().getName())
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, decoder.getWireType())
            elif opcode == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
            else:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            if via is None:
                sys.exit(f"copy_nets: no via {decoder.getTechVia().getName()} in the edited database")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.VIA:
            via = target_block.findVia(decoder.getVia().getName())
            if via is None:
                sys.exit(f"copy_nets: the router made via {decoder.getVia().getName()}, "
                         "which the edited database lacks")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            if not patches:
                sys.exit(f"copy_nets: {net.getName()} has more patches than the scratch DEF")
            encoder.addRect(*patches.pop(0))
        else:
            sys.exit(f"copy_nets: opcode {opcode} on {net.getName()} is not copied")
    encoder.end()
    if patches:
        sys.exit(f"copy_nets: {net.getName()} has fewer patches than the scratch DEF")


def wire_layers(wire):
    names = set()
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    while itr.getNextPath(path):
        item = odb.dbWirePathShape()
        while itr.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                names.update([via.getBottomLayer().getName(), via.getTopLayer().getName()])
                for box in via.getBoxes():
                    names.add(box.getTechLayer().getName())
            else:
                names.add(shape.getTechLayer().getName())
    return sorted(names)


with open(os.path.join(out, "routed_nets.txt"), "w") as report:
    for name in changed:
        source = source_block.findNet(name)
        net = target_block.findNet(name)
        if source is None or net is None or source.getWire() is None:
            sys.exit(f"copy_nets: {name} was not routed")
        if net.getWire() is not None:
            sys.exit(f"copy_nets: {name} has wires in the edited database")
        copy_wire(source.getWire(), net, rects[name])
        line = f"{name} {' '.join(wire_layers(net.getWire()))}"
        print(f"copy_nets: {line}")
        report.write(line + "\n")

odb.write_db(target, os.path.join(out, "routed.odb"))
