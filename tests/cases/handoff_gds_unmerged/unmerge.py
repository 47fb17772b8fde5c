# The top's stream as it stands before the merge: the partition's cell is empty.
import klayout.db as db

layout = db.Layout()
layout.read(source)
cell = layout.cell(partition)
cell.prune_subcells()
cell.clear()
layout.write(target)
