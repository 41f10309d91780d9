import re
import sys

import odb


# PATCHES
# The decoder gives no patch rectangles to Python, so they are read in order
# from a DEF of the same database, whose writer walks each wire in the same
# order.
def def_rects(path, names):
    wanted = {re.sub(r"([\[\]])", r"\\\1", name): name for name in names}
    rects = {}
    current = None
    in_nets = False
    with open(path) as file:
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
    missing = set(names) - set(rects)
    if missing:
        sys.exit(f"wires: {path} lacks {' '.join(sorted(missing))}")
    return rects


def paths(wire, rects):
    """The wire as a list of paths, each a layer and its points, via or patch."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    result = []
    rects = list(rects)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            result.append({"layer": decoder.getLayer().getName(), "type": decoder.getWireType(),
                           "points": [], "via": None, "rect": None})
        elif opcode == odb.dbWireDecoder.POINT:
            result[-1]["points"].append((*decoder.getPoint(), None))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            result[-1]["points"].append(tuple(decoder.getPoint_ext()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            result[-1]["via"] = decoder.getTechVia().getName()
        elif opcode == odb.dbWireDecoder.RECT:
            result[-1]["rect"] = rects.pop(0)
        else:
            sys.exit(f"wires: opcode {opcode} on {wire.getNet().getName()} is not handled")
    if rects:
        sys.exit(f"wires: {wire.getNet().getName()} has fewer patches than the DEF")
    return result


def encode(net, items, tech):
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for item in items:
        encoder.newPath(tech.findLayer(item["layer"]), item["type"])
        for x, y, extension in item["points"]:
            if extension is None:
                encoder.addPoint(x, y)
            else:
                encoder.addPoint(x, y, extension)
        if item["via"]:
            encoder.addTechVia(tech.findVia(item["via"]))
        if item["rect"]:
            encoder.addRect(*item["rect"])
    encoder.end()
