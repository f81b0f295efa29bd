#==============================================================================
# bad_fill.py : a filled GDS with fill where the block forbids it
#==============================================================================
# python3 tests/fill/bad_fill.py GOOD_GDS BAD_GDS
# Adds Metal3 fill inside the first SRAM, Activ fill over the first
# standard cell and one TopMetal2 fill shape.

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()

sram = next(instance for instance in top.each_inst() if instance.cell.name.startswith("RM_IHPSG13_"))
cell = next(instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_"))
centre = sram.dbbox().center()
top.shapes(layout.layer(30, 22)).insert(db.DBox(centre.x, centre.y, centre.x + 2.0, centre.y + 2.0))
box = cell.dbbox()
top.shapes(layout.layer(1, 22)).insert(db.DBox(box.left, box.bottom, box.left + 1.0, box.bottom + 1.0))
top.shapes(layout.layer(134, 22)).insert(db.DBox(100.0, 100.0, 110.0, 105.0))
layout.write(sys.argv[2])
print("bad_fill: wrote %s" % sys.argv[2])
