import sys

import klayout.db as db

# BAD INPUT
# One M6 box (60/0 in the platform's map) is drawn in a new cell that the engine's top cell
# places once, so that it lies one level down in the hierarchy.
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
probe = layout.create_cell("upper_metal_probe")
probe.shapes(layout.layer(60, 0)).insert(db.DBox(0, 0, 1.0, 0.064))
centre = top.dbbox().center()
top.insert(db.DCellInstArray(probe.cell_index(), db.DTrans(centre.x, centre.y)))
layout.write(sys.argv[2])
