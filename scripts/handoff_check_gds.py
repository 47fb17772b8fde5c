import re
import sys

import klayout.db as db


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


# OUTLINE
# The L from the routed DEF's header, and its notch between the inner corner and the
# corner of the bounding box that the outline lacks.
with open(def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("DIEAREA"):
            outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            break
    else:
        fail(f"no DIEAREA in {def_file}")
xs = [x for x, _ in outline]
ys = [y for _, y in outline]
bounds = db.DBox(min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
inner = [(x, y) for x, y in outline if x not in (min(xs), max(xs)) and y not in (min(ys), max(ys))]
missing = [corner for corner in [(min(xs), min(ys)), (min(xs), max(ys)), (max(xs), min(ys)), (max(xs), max(ys))]
           if corner not in outline]
if len(outline) != 6 or len(inner) != 1 or len(missing) != 1:
    fail(f"the DEF's outline is no L: {outline}")
notch = db.DBox(inner[0][0] / units, inner[0][1] / units, missing[0][0] / units, missing[0][1] / units)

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
if not box.inside(bounds):
    fail(f"the layout's extent {box} reaches beyond the die {bounds}")

# Nothing is drawn inside the notch, only along its edges.
inside = db.Region(notch.enlarged(-0.001, -0.001).to_itype(layout.dbu))
drawn = 0
for layer in layout.layer_indexes():
    region = db.Region(top.begin_shapes_rec_overlapping(layer, notch.enlarged(-0.001, -0.001)))
    drawn += (region & inside).count()
print(f"handoff gds notch: {notch.left:.3f}, {notch.bottom:.3f} to {notch.right:.3f}, {notch.top:.3f} um, "
      f"{drawn} shapes inside")
if drawn:
    fail(f"{drawn} shapes inside the notch")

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
# The abstract read as KLayout reads a LEF: its obstructions must leave the notch free.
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
over = blocked & db.Region(notch.to_itype(abstract.dbu))
print(f"handoff gds lef {top_name}: extent {cell.dbbox().width():.3f} x {cell.dbbox().height():.3f} um, "
      f"{pins} pin shapes, {over.count()} obstructions over the notch")
if not over.is_empty():
    fail(f"the LEF's obstructions cover {over.area() * abstract.dbu ** 2:.1f} um2 of the notch")

print("PASS handoff gds")
