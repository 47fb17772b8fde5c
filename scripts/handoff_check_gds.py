import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import pin_edge_rules, planned_edge, read_settings, slot  # noqa: E402


def fail(message):
    print(f"FAIL handoff gds: {message}")
    sys.exit(1)


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def instance_counts(cell):
    counts = {}
    iterator = cell.begin_instances_rec()
    while not iterator.at_end():
        name = iterator.inst_cell().name
        counts[name] = counts.get(name, 0) + 1
        iterator.next()
    return counts


# OUTLINE SETTINGS
# The outline, its slot and the pin edges come from the top's flow configuration.
settings = read_settings(config)
for name in ("TOP_OUTLINE", "TOP_SLOT", "PIN_EDGES"):
    if name not in settings:
        fail(f"{config} sets no {name}")
outline_kind = settings["TOP_OUTLINE"]
if outline_kind not in ("L", "rect"):
    fail(f"TOP_OUTLINE is {outline_kind}, not L or rect")
try:
    slot_width, slot_height = slot(settings)
    pin_rules = pin_edge_rules(settings["PIN_EDGES"])
except ValueError as error:
    fail(str(error))

# OUTLINE
# The outline from the routed DEF's header. The L's notch lies between the inner corner
# and the corner of the bounding box that the outline lacks, and the rectangle has none.
with open(def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("DIEAREA"):
            outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            break
    else:
        fail(f"no DIEAREA in {def_file}")
if len(outline) == 2:
    (x0, y0), (x1, y1) = outline
    outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
xs = [x for x, _ in outline]
ys = [y for _, y in outline]
bounds = db.DBox(min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
inner = [(x, y) for x, y in outline if x not in (min(xs), max(xs)) and y not in (min(ys), max(ys))]
missing = [corner for corner in [(min(xs), min(ys)), (min(xs), max(ys)), (max(xs), min(ys)), (max(xs), max(ys))]
           if corner not in outline]
if outline_kind == "rect":
    if len(outline) != 4 or missing:
        fail(f"the DEF's outline is no rectangle: {outline}")
    notch = None
else:
    if len(outline) != 6 or len(inner) != 1 or len(missing) != 1:
        fail(f"the DEF's outline is no L: {outline}")
    notch = db.DBox(inner[0][0] / units, inner[0][1] / units, missing[0][0] / units, missing[0][1] / units)

# Each edge of the outline is named by the side it faces, as PIN_EDGES names it, and an
# edge inside the bounding box belongs to the notch.
clockwise = sum(xa * yb - xb * ya for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1])) < 0
edges = []
for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]):
    if xa == xb:
        facing = "west" if (yb > ya) == clockwise else "east"
        inside = xa not in (min(xs), max(xs))
    else:
        facing = "north" if (xb > xa) == clockwise else "south"
        inside = ya not in (min(ys), max(ys))
    edges.append(("notch_" + facing if inside else facing, xa, ya, xb, yb))


def edge_of(box):
    """The edge that a box in DEF units touches from inside, or None."""
    left, bottom, right, top = box
    for name, xa, ya, xb, yb in edges:
        if xa == xb and xa in (left, right) and min(ya, yb) <= bottom and top <= max(ya, yb):
            return name
        if ya == yb and ya in (bottom, top) and min(xa, xb) <= left and right <= max(xa, xb):
            return name
    return None


def edge_text(edge):
    return re.sub(r"^notch_(.*)$", r"notch \1-facing", edge)

# STREAM
layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
if [cell.name for cell in tops] != [top_name]:
    fail(f"top cells {[cell.name for cell in tops]}, not {top_name} alone")
top = tops[0]
box = top.dbbox()
print(f"handoff gds {top_name}: {layout.cells()} cells, {len(list(layout.layer_indexes()))} layers, "
      f"extent {box.width():.3f} x {box.height():.3f} um")
if top.bbox().width() > round(slot_width / layout.dbu) or top.bbox().height() > round(slot_height / layout.dbu):
    fail(f"extent {box.width():.3f} x {box.height():.3f} um is outside the slot {slot_width:.3f} x {slot_height:.3f} um")
if not top.bbox().inside(bounds.to_itype(layout.dbu)):
    fail(f"the layout's extent {box} reaches beyond the die {bounds}")

# Nothing is drawn inside the L's notch, only along its edges.
if notch:
    inside = db.Region(notch.enlarged(-0.001, -0.001).to_itype(layout.dbu))
    drawn = 0
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec_overlapping(layer, notch.enlarged(-0.001, -0.001)))
        drawn += (region & inside).count()
    print(f"handoff gds notch: {notch.left:.3f}, {notch.bottom:.3f} to {notch.right:.3f}, {notch.top:.3f} um, "
          f"{drawn} shapes inside")
    if drawn:
        fail(f"{drawn} shapes inside the notch")
else:
    print(f"handoff gds outline: rectangle {bounds.width():.3f} x {bounds.height():.3f} um, no notch")

# PIN EDGES
# Each signal pin of the LEF is labelled in the stream, on its edge of PIN_EDGES. Its
# edge is that of the pin shape under its label.
supplies = set()
signals = set()
pin = None
with open(lef) as stream:
    for line in stream:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            signals.add(pin)
        elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
            supplies.add(pin)
signals -= supplies
scale = layout.dbu * units
on_edge = {}
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if info.datatype != int(label_datatype):
        continue
    shapes = top.shapes(layout.layer(info.layer, int(pin_datatype)))
    for label in top.shapes(layer).each():
        if not label.is_text() or label.text.string in supplies:
            continue
        name = label.text.string
        point = label.text.trans.disp
        boxes = [shape.bbox() for shape in shapes.each_touching(db.Box(point, point))]
        if not boxes:
            fail(f"pin {name} has no shape on datatype {pin_datatype} under its label")
        sides = {edge_of(tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top)))
                 for box in boxes}
        planned = planned_edge(pin_rules, name)
        if planned is None:
            fail(f"pin {name} matches no pattern of PIN_EDGES")
        if None in sides or len(sides) != 1:
            fail(f"pin {name} touches no single edge of the outline in the stream")
        if sides != {planned}:
            fail(f"pin {name} is on the {edge_text(sides.pop())} edge in the stream, where PIN_EDGES has {planned}")
        on_edge[planned] = on_edge.get(planned, 0) + 1
        signals.discard(name)
print(f"handoff gds pins: {sum(on_edge.values())} labelled, by edge: "
      + ", ".join(f"{edge_text(edge)} {count}" for edge, count in sorted(on_edge.items())))
if signals:
    fail(f"{len(signals)} signal pins of the LEF without a label in the stream: {' '.join(sorted(signals)[:10])}")

# PARTITIONS AND SRAMS
# Each partition's cell must hold the partition's own routed stream, and every SRAM
# must be placed under its macro's name. The merge adds the kit's and the partition's
# copies of a standard cell together, so a cell may hold each of its shapes twice.
counts = instance_counts(top)
partition_cell = layout.cell(partition)
if partition_cell is None or counts.get(partition, 0) != int(partitions):
    fail(f"{counts.get(partition, 0)} instances of {partition}, not {partitions}")
merged = shape_count(layout, partition_cell)
if merged == 0 or partition_cell.child_instances() == 0:
    fail(f"{partition} is empty: the partition's stream is not merged")
own = db.Layout()
own.read(partition_gds)
own_top = own.top_cell()
expected = shape_count(own, own_top)
print(f"handoff gds {partition}: {counts[partition]} instances, {merged} shapes and "
      f"{partition_cell.child_instances()} instances in its cell, "
      f"{expected} and {own_top.child_instances()} in the partition's own stream")
if merged != expected or partition_cell.child_instances() != own_top.child_instances():
    fail(f"{partition} differs from the partition's own stream")
doubled = 0
for own_cell in own.each_cell():
    if own_cell.cell_index() == own_top.cell_index():
        continue
    cell = layout.cell(own_cell.name)
    if cell is None:
        fail(f"{own_cell.name} of the partition's stream is missing")
    held, kit = shape_count(layout, cell), shape_count(own, own_cell)
    if held == 2 * kit and kit > 0:
        doubled += 1
    elif held != kit:
        fail(f"{own_cell.name} holds {held} shapes, {kit} in the partition's stream")
print(f"handoff gds cells: {own.cells() - 1} below {partition}, {doubled} of them with each shape twice")

for entry in srams.split(","):
    name, number = entry.split("=")
    cell = layout.cell(name)
    placed = counts.get(name, 0)
    if cell is None or placed != int(number):
        fail(f"{placed} instances of {name}, not {number}")
    print(f"handoff gds {name}: {placed} instances, {shape_count(layout, cell)} shapes")

# LEF
# The abstract read as KLayout reads a LEF: its obstructions must leave the L's notch free.
abstract = db.Layout()
options = db.LoadLayoutOptions()
options.lefdef_config = db.LEFDEFReaderConfiguration()
abstract.read(lef, options)
cell = abstract.cell(top_name)
if cell is None:
    fail(f"no macro {top_name} in {lef}")
pins = 0
blocked = db.Region()
for layer in abstract.layer_indexes():
    info = abstract.get_info(layer)
    if info.name.endswith(".PIN"):
        pins += cell.shapes(layer).size()
    if info.name.endswith(".OBS"):
        blocked += db.Region(cell.shapes(layer))
if notch:
    over = blocked & db.Region(notch.to_itype(abstract.dbu))
    print(f"handoff gds lef {top_name}: extent {cell.dbbox().width():.3f} x {cell.dbbox().height():.3f} um, "
          f"{pins} pin shapes, {over.count()} obstructions over the notch")
    if not over.is_empty():
        fail(f"the LEF's obstructions cover {over.area() * abstract.dbu ** 2:.1f} um2 of the notch")
else:
    print(f"handoff gds lef {top_name}: extent {cell.dbbox().width():.3f} x {cell.dbbox().height():.3f} um, "
          f"{pins} pin shapes")

print("PASS handoff gds")
