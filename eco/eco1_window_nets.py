# ECO 1, route B: the signal nets whose shapes cross a window round each new cell and each cell with a moved pin
#
# Arguments: the patched database, its DEF, the edit list (eco1_plan.py's), the window margin in global-route cells
# and the output list. Shapes are the nets' wire segments, patches and vias as the DEF gives them. Clock nets keep
# their wires and are not listed; nets without wires are routed anyway.
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_wiring import nets_section, shapes, wiring  # noqa: E402

db_file, def_file, edits_file, margin_gcells, out_file = sys.argv[1:6]
db = odb.dbDatabase.create()
odb.read_db(db, db_file)
block = db.getChip().getBlock()
tech = db.getTech()
xs = block.getGCellGrid().getGridX()
margin = int(margin_gcells) * (xs[1] - xs[0])

cells = [inst for inst in block.getInsts() if inst.getName().startswith("eco1_")]
for inst_name, pin in re.findall(r"^eco_rewire\s+\{?(\S+?)\}?\s+(\S+)\s+", open(edits_file).read(), re.M):
    inst = block.findInst(inst_name)
    if inst is None:
        sys.exit(f"window nets: no instance {inst_name}")
    cells.append(inst)
if not cells:
    sys.exit("window nets: no new or rewired cell")
windows = []
for inst in cells:
    box = inst.getBBox()
    windows.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))


def find_via(name):
    via = tech.findVia(name)
    return via if via is not None else block.findVia(name)


via_reach = {}


def via_box(name, x, y):
    if name not in via_reach:
        via = find_via(name)
        if via is None:
            sys.exit(f"window nets: unknown via {name}")
        boxes = via.getBoxes()
        via_reach[name] = (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
                           max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))
    x1, y1, x2, y2 = via_reach[name]
    return x + x1, y + y1, x + x2, y + y2


def crosses(x1, y1, x2, y2):
    return any(x1 <= wx2 and x2 >= wx1 and y1 <= wy2 and y2 >= wy1 for wx1, wy1, wx2, wy2 in windows)


layer_width = lambda name: tech.findLayer(name).getWidth()


def via_layers(name):
    via = find_via(name)
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


entries = nets_section(def_file)
names = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() != "SIGNAL" or net.getWire() is None:
        continue
    for shape in shapes(net.getName(), wiring(net.getName(), entries[net.getName()]), layer_width, via_layers):
        box = shape[2:] if shape[0] == "box" else via_box(*shape[1:])
        if crosses(*box):
            names.append(net.getName())
            break
names.sort()
with open(out_file, "w") as out:
    out.write("\n".join(names) + "\n")
print(f"window nets: {len(names)} signal nets cross {len(windows)} windows of {margin_gcells} global-route cells "
      f"({margin / 1000:.2f} um) round {' '.join(inst.getName() for inst in cells)}")
