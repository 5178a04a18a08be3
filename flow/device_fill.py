# ============================================================================
# device_fill.py : Activ fill outside every cell, in the GDS
# ============================================================================

# Run as: klayout -b -r device_fill.py -rd gds=IN -rd out=OUT -rd topcell=NAME
#         -rd report=FILE -rd tile=3.4 -rd space=1.6 -rd cell_margin=1.1
#         -rd edge=2 -rd pin_margin=10
# The router's fill knows no device layers, so Activ fill is added to the
# streamed layout alone, as flat squares in the top cell. No square stands
# over a cell's outline or closer to it than the cell margin, which covers
# the Activ fill's spacing to GatPoly, Cont and NWell inside the cell.

import os
import sys
import time

import klayout.db as db


def fail(message):
    # KLayout's batch mode turns sys.exit into a zero exit status.
    sys.stderr.write(message + "\n")
    sys.stderr.flush()
    os._exit(1)

ACTIV_FILL = (1, 22)
PIN_DATATYPE = 2

start = time.time()
layout = db.Layout()
layout.read(gds)
top = layout.cell(topcell)
if top is None:
    fail(f"device_fill.py: no cell {topcell} in {gds}")

dbu = layout.dbu
tile = int(round(float(tile) / dbu))
pitch = tile + int(round(float(space) / dbu))
margin = int(round(float(cell_margin) / dbu))
pin_grow = int(round(float(pin_margin) / dbu))
die = top.bbox()
inner = die.enlarged(-int(round(float(edge) / dbu)), -int(round(float(edge) / dbu)))

# The metal fill of the database is streamed into a cell of its own, and
# stands in the top cell once that is flattened.
for instance in list(top.each_inst()):
    if instance.cell.name == f"{topcell}_DEF_FILL":
        instance.flatten()
for index in list(layout.each_cell_bottom_up()):
    if layout.cell(index).name == f"{topcell}_DEF_FILL" and layout.cell(index).parent_cells() == 0:
        layout.delete_cell(index)

# Keep-out: the outline of every cell that has devices, and the pins at
# the edges. Vias are cells of the stream too, and have none.
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0)]
device_layers = [layout.find_layer(*pair) for pair in DEVICE_LAYERS]
device_layers = [index for index in device_layers if index is not None]
has_devices = {}
keepout = db.Region()
for instance in top.each_inst():
    index = instance.cell_index
    if index not in has_devices:
        cell = layout.cell(index)
        has_devices[index] = any(not cell.bbox_per_layer(layer).empty() for layer in device_layers)
    if has_devices[index]:
        keepout.insert(instance.bbox())
cells = keepout.count()
keepout = keepout.sized(margin)

pins = db.Region()
for info in layout.layer_infos():
    if info.datatype == PIN_DATATYPE:
        pins += db.Region(top.shapes(layout.layer(info)))
border = db.Region(die) - db.Region(die.enlarged(-pin_grow, -pin_grow))
pins = pins.interacting(border)
keepout += pins.sized(pin_grow)

fill_layer = layout.layer(*ACTIV_FILL)
if not top.shapes(fill_layer).is_empty():
    fail(f"device_fill.py: {topcell} in {gds} already holds Activ fill")

# Squares on a grid over the free area
free = (db.Region(inner) - keepout).merged()
squares = db.Region()
for y in range(inner.bottom, inner.top - tile + 1, pitch):
    row = db.Region(db.Box(inner.left, y, inner.right, y + tile)) & free
    for part in row.each():
        box = part.bbox()
        if box.height() < tile:
            continue
        x = inner.left + ((box.left - inner.left + pitch - 1) // pitch) * pitch
        while x + tile <= box.right:
            squares.insert(db.Box(x, y, x + tile, y + tile))
            x += pitch
squares = squares.inside(free)

top.shapes(fill_layer).insert(squares)
layout.write(out)

die_area = die.width() * die.height() * dbu * dbu
fill_area = squares.area() * dbu * dbu
with open(report, "w") as stream:
    stream.write(f"Activ fill: {squares.count()} squares of {float(tile) * dbu:.2f} um, "
                 f"{fill_area:.0f} um2, {100.0 * fill_area / die_area:.2f}% of the die\n")
    stream.write(f"keep-out: {cells} cell outlines, {pins.count()} pin shapes\n")
    stream.write(f"fill time {time.time() - start:.1f} s\n")
print(open(report).read(), end="")
