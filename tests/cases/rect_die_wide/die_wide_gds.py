# The rectangle widened to 350.048 um, 48 nm more than its slot, in a copy of the top's
# stream: its die boundary (235/0) reaches further east.
import sys

import klayout.db as db

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
boundary = top.shapes(layout.layer(235, 0))
if boundary.is_empty():
    print(f"no die boundary on 235/0 in {source}")
    sys.exit(1)
for shape in list(boundary.each()):
    box = shape.dbbox()
    shape.dpolygon = db.DPolygon(db.DBox(box.left, box.bottom, 350.048, box.top))
layout.write(target)
