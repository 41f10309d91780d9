import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wires import def_rects, encode, paths  # noqa: E402

out = os.environ["ECO_OUT"]
new_nets = []
with open(os.path.join(out, "changed_nets.txt")) as file:
    for line in file:
        name, before, after = line.split()
        if int(before) == 0:
            new_nets.append(name)
legs = []
with open(os.path.join(out, "legs.txt")) as file:
    for line in file:
        legs.append(line.split())

scratch = odb.dbDatabase.create()
odb.read_db(scratch, os.path.join(out, "scratch.odb"))
source = scratch.getChip().getBlock()
target = odb.dbDatabase.create()
odb.read_db(target, os.path.join(out, "trimmed.odb"))
block = target.getChip().getBlock()
tech = target.getTech()

# NEW NETS AND LEGS
# A new net takes the scratch wires whole. A leg's wires are added to those
# of the net that it joins, which keeps every one of its own.
routed = new_nets + [leg for leg, *_ in legs]
routed_rects = def_rects(os.path.join(out, "scratch.def"), routed)
joined = [net for _, net, *_ in legs]
kept_rects = def_rects(os.path.join(out, "trimmed.def"), joined)
items = {}
for name in new_nets:
    items[name] = []
for name in joined:
    items[name] = paths(block.findNet(name).getWire(), kept_rects[name])
for name in new_nets:
    items[name] += paths(source.findNet(name).getWire(), routed_rects[name])
for leg, name, *_ in legs:
    items[name] += paths(source.findNet(leg).getWire(), routed_rects[leg])

with open(os.path.join(out, "routed_nets.txt"), "w") as report:
    for name, net_items in items.items():
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        encode(net, net_items, tech)
        layers = sorted({item["layer"] for item in net_items} |
                        {item["via"] for item in net_items if item["via"]})
        line = f"{name} {len(net_items)} paths on {' '.join(layers)}"
        print(f"copy_nets: {line}")
        report.write(line + "\n")

odb.write_db(target, os.path.join(out, "routed.odb"))
