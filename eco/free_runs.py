"""Runs of fill cells whose middle has no signal wire or via over it, for ECO 1's new cells.

usage: openroad -python free_runs.py DATABASE OUTPUT FILL_MASTER...

A new cell placed under existing M2 and M3 wires had no pin access that the router could reach without a short,
since the router keeps the wires of nets that it was not asked to route. Each line of OUTPUT gives a run's row y,
its x from and to (database units) and its orientation, for runs whose middle 16 sites are clear on M2, M3 and the
vias between M1 and M4.
"""
import sys

import odb

database, output, fill_masters = sys.argv[1], sys.argv[2], set(sys.argv[3:])
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
site = block.getRows()[0].getSite()
site_width, row_height = site.getWidth(), site.getHeight()
core = block.getCoreArea()
origin_x, origin_y = core.xMin(), core.yMin()
columns = (core.xMax() - origin_x) // site_width + 1
rows = (core.yMax() - origin_y) // row_height + 1
occupied = [bytearray(columns) for _ in range(rows)]

# Signal wires and vias, by site and row
blocking = {"M2", "M3", "V1", "V2", "V3"}
paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                layers = {layer.getName() for layer in (box.getTechVia().getBottomLayer(), box.getTechVia().getTopLayer())}
            else:
                layers = {box.getTechLayer().getName()}
            if not layers & blocking:
                continue
            row_from = max(0, (box.yMin() - origin_y) // row_height)
            row_to = min(rows - 1, (box.yMax() - origin_y) // row_height)
            column_from = max(0, (box.xMin() - origin_x) // site_width)
            column_to = min(columns - 1, (box.xMax() - origin_x) // site_width)
            for row in range(row_from, row_to + 1):
                occupied[row][column_from:column_to + 1] = b"\x01" * (column_to - column_from + 1)

# Runs of fill cells
fills = sorted((inst.getLocation()[1], inst.getLocation()[0], inst.getMaster().getWidth(), inst.getOrient())
               for inst in block.getInsts() if inst.getMaster().getName() in fill_masters)
runs = []
for y, x, width, orient in fills:
    if runs and runs[-1][0] == y and runs[-1][2] == x:
        runs[-1][2] = x + width
    else:
        runs.append([y, x, x + width, orient])

clear = 0
with open(output, "w") as out:
    for y, x0, x1, orient in runs:
        if x1 - x0 < 24 * site_width:
            continue
        row = (y - origin_y) // row_height
        middle = ((x0 + x1) // 2 - origin_x) // site_width
        if any(occupied[row][middle - 8:middle + 8]):
            continue
        out.write(f"{y} {x0} {x1} {orient}\n")
        clear += 1
print(f"free_runs.py: {len(runs)} runs of fill cells, {clear} of 24 sites or more with a clear middle")
