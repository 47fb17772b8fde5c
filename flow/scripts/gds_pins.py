# PIN SHAPES
# The stream puts pin shapes on their own datatype alone, and the router's
# wires stop just short of the block's edge. The shapes are copied onto the
# drawn metal, so that the top's wires meet metal at every pin.
import klayout.db as db

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != int(pin_datatype):
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1
layout.write(target)
print(f"PINS copied {copied} pin shapes to the drawn layers of {target}")
