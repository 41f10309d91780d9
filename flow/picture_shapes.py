import collections
import os
import re
import sys

import odb

database = os.environ["PICTURE_DB"]
units_out = os.environ["PICTURE_UNITS_SHAPES"]
clock_out = os.environ["PICTURE_CLOCK_SHAPES"]
if not os.path.exists(database):
    sys.exit(f"picture_shapes: {database} is missing")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# UNITS
# Instance prefixes of the netlist, first match wins.
UNITS = [
    ("lanes", "#1f5fbf", r"u_search_engine\.lanes\b"),
    ("post processor", "#41c3e6", r"u_search_engine\.post\b"),
    ("sample fetch", "#8c5ad2", r"u_search_engine\.fetch\b"),
    ("ring", "#d62728", r"u_search_engine\.ring\b"),
    ("tap path", "#ff8c14", r"u_search_engine\.taps?\b"),
    ("FFT", "#2ca02c", r"u_symbol_engine\.fft\b"),
    ("link quality", "#a5d22d", r"u_symbol_engine\.quality\b"),
    ("packet port", "#eb6eb9", r"u_(packet|report)_"),
    ("capture", "#8c564b", r"u_(capture|sample_fifo)"),
    ("configuration", "#f5d22d", r"u_config_regs\b"),
    ("control", "#1b7a6e", r"u_(window_controller|clock_control|search_engine\.sequencer)\b"),
]
CLOCK_CELL = re.compile(r"(clk_|clkbuf_|u_clock_control\.cg_\w+\.icg)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
# Nets above this many cells (scan enable, resets, tie nets) are not used to
# give a synthesized cell the unit of its neighbours.
FANOUT_LIMIT = 24


def unit_of(name):
    for number, (label, colour, pattern) in enumerate(UNITS):
        if re.match(pattern, name):
            return number
    return None


def is_physical(master):
    return master.isFiller() or master.isEndCap() or PHYSICAL.match(master.getName())


cells = []
macros = []
spares = collections.defaultdict(list)
for inst in block.getInsts():
    master = inst.getMaster()
    group = re.match(r"spare_(\d+)_", inst.getName())
    if master.isBlock():
        macros.append(inst)
    elif group:
        spares[int(group.group(1))].append(inst)
    elif not is_physical(master):
        cells.append(inst)
index = {inst.getName(): number for number, inst in enumerate(cells)}

# Clock cells are drawn apart. Every other cell takes the unit of its own
# name, then of its output net's name.
unit = [None] * len(cells)
clock = [False] * len(cells)
for number, inst in enumerate(cells):
    name = inst.getName()
    if CLOCK_CELL.match(name):
        clock[number] = True
        continue
    unit[number] = unit_of(name)
    if unit[number] is None:
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet():
                unit[number] = unit_of(iterm.getNet().getName())
                break
named = sum(value is not None for value in unit)

# Synthesized cells (_123456_, buffers) take the unit that most of their
# neighbours hold, weighted by one over the net size, one step
# through the netlist a round.
groups = []
groups_of = collections.defaultdict(list)
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    members = {index[iterm.getInst().getName()] for iterm in net.getITerms()
               if iterm.getInst().getName() in index}
    if 2 <= len(members) <= FANOUT_LIMIT:
        for member in members:
            groups_of[member].append(len(groups))
        groups.append(sorted(members))
rounds = 0
while True:
    updates = {}
    for number in range(len(cells)):
        if unit[number] is not None or clock[number]:
            continue
        score = collections.Counter()
        for group in groups_of[number]:
            weight = 1.0 / len(groups[group])
            for other in groups[group]:
                if unit[other] is not None:
                    score[unit[other]] += weight
        if score:
            updates[number] = score.most_common(1)[0][0]
    if not updates:
        break
    for number, value in updates.items():
        unit[number] = value
    rounds += 1
unplaced = sum(value is None and not flag for value, flag in zip(unit, clock))
print(f"picture_shapes: {len(cells)} cells, {named} by name, {rounds} rounds of neighbours, "
      f"{unplaced} without a unit, {sum(clock)} clock cells")
if named == 0:
    sys.exit("picture_shapes: no cell name matches a unit prefix")


# SHAPE FILES
class Shapes:
    def __init__(self, path):
        self.file = open(path, "w")
        self.file.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")

    def layer(self, name, fill, frame, legend=""):
        self.file.write(f"layer {name} {fill} {frame} {legend}\n")

    def legend(self, layer):
        self.file.write(f"legend {layer}\n")

    def box(self, layer, x0, y0, x1, y1):
        self.file.write(f"box {layer} {int(x0)} {int(y0)} {int(x1)} {int(y1)}\n")

    def text(self, layer, x, y, height, anchor, rotate, string):
        self.file.write(f"text {layer} {int(x)} {int(y)} {height} {anchor} {rotate} {string}\n")

    def close(self):
        self.file.close()


def macro_label(inst):
    name = inst.getName().replace("\\", "")
    number = re.findall(r"\[(\d+)\]", name)
    if ".ring." in name:
        return f"ring bank {number[0]}"
    if ".fft." in name:
        return f"FFT bank {number[0]}"
    if ".taps." in name:
        return "PSS taps"
    return name


def draw_macros(shapes, layer, text_layer, height, anchor):
    for inst in macros:
        box = inst.getBBox()
        shapes.box(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
        rotate = 90 if box.getDY() > box.getDX() else 0
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2 if anchor == "center" else box.yMax() - dbu
        shapes.text(text_layer, x, y, height, anchor, rotate, macro_label(inst))


def port_groups():
    groups = collections.defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            groups[re.sub(r"\[\d+\]$", "", bterm.getName())] += bpin.getBoxes()
    return groups


def edge_of(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    return "north"


units = Shapes(units_out)
units.layer("core", "#f2f2f2", "#000000", "")
units.box("core", die.xMin(), die.yMin(), die.xMax(), die.yMax())
for label, colour, pattern in UNITS:
    units.layer(label.replace(" ", "_"), colour, colour, label)
units.layer("clock", "#000000", "#000000", "clock tree")
units.layer("spare", "none", "#000000", "spare group")
units.layer("unplaced", "#c8c8c8", "#c8c8c8", "no unit found")
units.layer("macro", "#ffffff", "#202020", "")
units.layer("macro_text", "#000000", "#000000", "")
units.layer("port", "#000000", "#000000", "")
units.layer("clock_pin", "#d00000", "#d00000", "")
units.layer("port_text", "#000000", "#000000", "")
units.legend("port_text")
for number, inst in enumerate(cells):
    if clock[number]:
        layer = "clock"
    elif unit[number] is None:
        layer = "unplaced"
    else:
        layer = UNITS[unit[number]][0].replace(" ", "_")
    box = inst.getBBox()
    units.box(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
draw_macros(units, "macro", "macro_text", 3.0, "center")

# Each spare group is drawn as a 6 um square frame around its cells' center,
# because its 23 cells are too small to show at this scale. A group with a
# spare in use is filled.
def in_use(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.getSigType() in ("POWER", "GROUND") or net is None:
            continue
        if re.match(r"spare_\d+_tie_\d+_net$", net.getName()):
            continue
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            return True
    return False


used_groups = {group for group, insts in spares.items() if any(in_use(inst) for inst in insts)}
if used_groups:
    units.layer("spare_used", "#d00000", "#000000", "spare group in use")
for group, insts in spares.items():
    x = sum((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in insts) / len(insts)
    y = sum((inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 for inst in insts) / len(insts)
    layer = "spare_used" if group in used_groups else "spare"
    units.box(layer, x - 3 * dbu, y - 3 * dbu, x + 3 * dbu, y + 3 * dbu)

# Ports: a bar outside the die along each cluster of pins on an edge, and a
# mark on the clock pin.
FAMILIES = [(r"smp_", "smp_* (DFE)"), (r"fab_", "fab_* (L1 fabric)"), (r"scan_(in|out)", "scan_in, scan_out")]


def family_of(name):
    for pattern, label in FAMILIES:
        if re.match(pattern, name):
            return label
    return name


pins = collections.defaultdict(list)
for name, boxes in port_groups().items():
    if name == "core_clk":
        box = boxes[0]
        x = (box.xMin() + box.xMax()) / 2
        units.box("clock_pin", x - 2 * dbu, die.yMin() - 3.6 * dbu, x + 2 * dbu, die.yMin() + 2 * dbu)
        units.text("port_text", x, die.yMin() - 4.2 * dbu, 4.0, "below", 0, "core_clk")
        continue
    for box in boxes:
        edge = edge_of(box)
        across = edge in ("north", "south")
        low, high = (box.xMin(), box.xMax()) if across else (box.yMin(), box.yMax())
        pins[edge].append((low, high, family_of(name)))
bar = 1.5 * dbu
gap = 0.6 * dbu
space = 1.5 * dbu
for edge, entries in pins.items():
    entries.sort()
    clusters = [[entries[0]]]
    for entry in entries[1:]:
        if entry[0] - clusters[-1][-1][1] > 3 * dbu:
            clusters.append([])
        clusters[-1].append(entry)
    for cluster in clusters:
        low = cluster[0][0]
        high = max(max(entry[1] for entry in cluster), low + dbu)
        middle = (low + high) / 2
        label = ", ".join(sorted({entry[2] for entry in cluster}))
        if edge == "north":
            units.box("port", low, die.yMax() + gap, high, die.yMax() + gap + bar)
            units.text("port_text", middle, die.yMax() + gap + bar + space, 3.5, "above", 0, label)
        elif edge == "south":
            units.box("port", low, die.yMin() - gap - bar, high, die.yMin() - gap)
            units.text("port_text", middle, die.yMin() - gap - bar - space, 3.5, "below", 0, label)
        elif edge == "east":
            units.box("port", die.xMax() + gap, low, die.xMax() + gap + bar, high)
            units.text("port_text", die.xMax() + gap + bar + space, middle, 3.5, "right", 90, label)
        else:
            units.box("port", die.xMin() - gap - bar, low, die.xMin() - gap, high)
            units.text("port_text", die.xMin() - gap - bar - space, middle, 3.5, "left", 90, label)
units.close()

# CLOCK TRUNK
# The trunk runs from the core_clk pin through the clk_trunk_* and clk_pad_*
# buffers and ends at the regional gates and the free-branch buffers.
TRUNK = re.compile(r"clk_(trunk|pad)_\d+$")
trunk_nets = []
heads = []
pending = [block.findBTerm("core_clk").getNet()]
while pending:
    net = pending.pop(0)
    trunk_nets.append(net)
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if TRUNK.match(inst.getName()):
            pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
        else:
            heads.append(inst)
gates = [inst for inst in heads if re.match(r"u_clock_control\.cg_\w+\.icg$", inst.getName())]
if len(gates) != 7:
    sys.exit(f"picture_shapes: the trunk ends at {len(gates)} regional gates, expected seven")

trunk = Shapes(clock_out)
trunk.layer("outline", "none", "#000000", "")
trunk.layer("macro", "#ececec", "#a0a0a0", "")
trunk.layer("macro_text", "#808080", "#808080", "")
trunk.layer("trunk", "#c0392b", "#c0392b", "clk_trunk_* nets")
trunk.layer("pad", "#e67e22", "#e67e22", "clk_pad_* nets")
trunk.layer("buffer", "#000000", "#000000", "trunk buffer")
trunk.layer("gate", "#1f5fbf", "#1f5fbf", "regional gate")
trunk.layer("free", "#2ca02c", "#2ca02c", "free branch")
trunk.layer("clock_pin", "#d00000", "#d00000", "")
trunk.layer("label", "#000000", "#000000", "")
trunk.legend("label")
draw_macros(trunk, "macro", "macro_text", 2.5, "below")
trunk.box("outline", die.xMin(), die.yMin(), die.xMax(), die.yMax())

# Wires are drawn 1 um wide, because the trunk's own width is under a pixel.
half = 0.5 * dbu
segments = 0
for net in trunk_nets:
    layer = "trunk" if net.getName().startswith(("clk_trunk", "core_clk")) else "pad"
    wire = net.getWire()
    if wire is None:
        sys.exit(f"picture_shapes: trunk net {net.getName()} has no routing")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            box = shape.shape.getBox()
            if box.dx() >= box.dy():
                middle = (box.yMin() + box.yMax()) / 2
                trunk.box(layer, box.xMin(), middle - half, box.xMax(), middle + half)
            else:
                middle = (box.xMin() + box.xMax()) / 2
                trunk.box(layer, middle - half, box.yMin(), middle + half, box.yMax())
            segments += 1
print(f"picture_shapes: {len(trunk_nets)} trunk nets, {segments} wire segments, "
      f"{len(gates)} gates, {len(heads) - len(gates)} other branches")


def mark(layer, inst, size):
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    trunk.box(layer, x - size * dbu, y - size * dbu, x + size * dbu, y + size * dbu)
    return x, y


for inst in block.getInsts():
    if TRUNK.match(inst.getName()):
        mark("buffer", inst, 1.2)
for inst in heads:
    if inst in gates:
        x, y = mark("gate", inst, 2.2)
        label = re.search(r"(cg_\w+)\.icg", inst.getName()).group(1)
    else:
        x, y = mark("free", inst, 1.6)
        label = inst.getName().replace("clk_free_cg_", "free ")
    trunk.text("label", x, y, 4.5, "mark", 0, label)
box = block.findBTerm("core_clk").getBPins()[0].getBoxes()[0]
x = (box.xMin() + box.xMax()) / 2
trunk.box("clock_pin", x - 2 * dbu, die.yMin() - 3.6 * dbu, x + 2 * dbu, die.yMin() + 2 * dbu)
trunk.text("label", x, die.yMin() - 4.2 * dbu, 4.5, "below", 0, "core_clk")
trunk.close()
