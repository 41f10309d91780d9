import os
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wires import def_rects, encode, paths  # noqa: E402

env = os.environ
out = env["ECO_OUT"]
tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString(f"read_db {out}/edit.odb")
block = openroad.get_db().getChip().getBlock()

# LOST PINS
lost = {}
with open(os.path.join(out, "changed_pins.txt")) as file:
    for line in file:
        fields = line.split()
        if fields[0] == "lost":
            lost.setdefault(fields[1], []).append((fields[2], *(int(value) for value in fields[3:7])))


def on_pin(item, boxes):
    if item["layer"] != "M1":
        return False
    xs = [point[0] for point in item["points"]]
    ys = [point[1] for point in item["points"]]
    for _, x1, y1, x2, y2 in boxes:
        if min(xs) <= x2 and max(xs) >= x1 and min(ys) <= y2 and max(ys) >= y1:
            return True
    return False


# TRIM
# Each net keeps its wires but the vias, M1 wires and M1 patches that land on
# a pin that it lost. What is left of a branch to such a pin stays open at
# its end, which changes no other mask.
rects = def_rects(env["ECO_START_DEF"], list(lost))
db_tech = openroad.get_db().getTech()
with open(os.path.join(out, "trimmed.txt"), "w") as report:
    for name, boxes in lost.items():
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            sys.exit(f"trim_nets: {name} has no wires to trim")
        items = paths(net.getWire(), rects[name])
        kept = [item for item in items if not on_pin(item, boxes)]
        dropped = [item for item in items if on_pin(item, boxes)]
        pins_hit = [pin for pin, *box in boxes
                    if any(on_pin(item, [(pin, *box)]) for item in dropped)]
        if len(pins_hit) != len(boxes):
            sys.exit(f"trim_nets: {name} reaches only {pins_hit} of its lost pins")
        odb.dbWire.destroy(net.getWire())
        encode(net, kept, db_tech)
        for item in dropped:
            what = item["via"] or ("patch" if item["rect"] else "wire")
            report.write(f"{name} {item['layer']} {what} at {item['points'][0][0]} {item['points'][0][1]}\n")
        print(f"trim_nets: {name} drops {len(dropped)} of {len(items)} shapes on {' '.join(pins_hit)}")

design.evalTclString(f"write_db {out}/trimmed.odb")
design.evalTclString(f"write_def {out}/trimmed.def")
