"""Read the GDS with KLayout and check its top cell and size: read_gds.py GDS TOP "DIE_AREA" """

import sys

import klayout.db as db

path, top, die = sys.argv[1], sys.argv[2], [float(v) for v in sys.argv[3].split()]
layout = db.Layout()
try:
    layout.read(path)
except Exception as error:
    sys.exit(f"READ gds FAIL {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    sys.exit(f"READ gds FAIL top cells {tops}, not {top}")
box = layout.top_cell().dbbox()
width, height = die[2] - die[0], die[3] - die[1]
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    sys.exit(f"READ gds FAIL top cell is {box.width()} x {box.height()} um, the die {width} x {height}")
print(f"READ gds ok top cell {top}, {box.width()} x {box.height()} um, {layout.cells()} cells,"
      f" {len(list(layout.layer_indexes()))} layers")
