# obs_valid moved from the rectangle's north edge to its east edge, halfway up, in a copy
# of the top's stream: its label (datatype 2) and the pin shapes under it (datatype 251).
import sys

import klayout.db as db

PIN = "obs_valid"
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
extent = top.bbox()
moved = 0
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if info.datatype != 2:
        continue
    for label in list(top.shapes(layer).each()):
        if not label.is_text() or label.text.string != PIN:
            continue
        point = label.text.trans.disp
        pins = list(top.shapes(layout.layer(info.layer, 251)).each_touching(db.Box(point, point)))
        if not pins:
            continue
        box = pins[0].bbox()
        shift = db.Trans(extent.right - box.right, extent.center().y - box.center().y)
        for shape in pins + [label]:
            shape.transform(shift)
        moved += 1
if moved == 0:
    print(f"no label {PIN} over a pin shape in {source}")
    sys.exit(1)
layout.write(target)
