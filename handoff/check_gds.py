import os
import sys

import klayout.db as db


def fail(message):
    print(f"check_gds: FAIL {message}")
    sys.exit(1)


path, width, height, macro_list, physical = sys.argv[1:6]
design = os.environ["DESIGN_NAME"]
with open(macro_list) as handle:
    macros = set(handle.read().split())

layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, expected {design} alone")
top = layout.top_cell()
box = top.dbbox()
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - float(width)) > 1e-3 \
        or abs(box.height() - float(height)) > 1e-3:
    fail(f"extent {box}, outline 0 0 {width} {height}")
print(f"check_gds: {design} extent {box.width():.3f} x {box.height():.3f} um, as the outline")

# cells without any shape
empty = set()
for cell in layout.each_cell():
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    if shapes == 0 and cell.child_cells() == 0:
        empty.add(cell.name)
if empty != macros:
    fail(f"empty cells {sorted(empty)}, macros {sorted(macros)}")
print(f"check_gds: the macros are empty cells, named only: {', '.join(sorted(empty))}")

# fill, decap and tap cells placed
count = 0
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith(("FILLER", "DECAP", "TAPCELL")):
        count += instance.size()
if count != int(physical):
    fail(f"{count} fill, decap and tap instances, the database {physical}")
print(f"check_gds: {count} fill, decap and tap instances, as in the database")
print("check_gds: PASS")
