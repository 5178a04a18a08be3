# ============================================================================
# layer_density.py : layer coverage of a GDS, whole die and windows
# ============================================================================

# Run as: klayout -b -r layer_density.py -rd gds=FILE -rd topcell=NAME
#         -rd report=FILE [-rd window=800 -rd step=400]
# Each layer's drawn and fill shapes are merged, and the slit layer is cut
# out, as in the kit's density rules. Coverage counts against the die, the
# layout's extent.

import os
import sys

import klayout.db as db


def fail(message):
    # KLayout's batch mode turns sys.exit into a zero exit status.
    sys.stderr.write(message + "\n")
    sys.stderr.flush()
    os._exit(1)

LAYERS = [
    ("Activ", 1),
    ("GatPoly", 5),
    ("Metal1", 8),
    ("Metal2", 10),
    ("Metal3", 30),
    ("Metal4", 50),
    ("Metal5", 67),
    ("TopMetal1", 126),
    ("TopMetal2", 134),
]
DRAWING, MASK, FILLER, SLIT = 0, 20, 22, 24

layout = db.Layout()
layout.read(gds)
top = layout.cell(topcell)
if top is None:
    fail(f"layer_density.py: no cell {topcell} in {gds}")

window = float(globals().get("window", 800))
step = float(globals().get("step", 400))
dbu = layout.dbu
die = top.bbox()
die_area = die.width() * die.height() * dbu * dbu


def region_of(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def windows():
    size = int(round(window / dbu))
    pitch = int(round(step / dbu))
    xs = list(range(die.left, max(die.right - size, die.left) + 1, pitch))
    ys = list(range(die.bottom, max(die.top - size, die.bottom) + 1, pitch))
    if xs[-1] + size < die.right:
        xs.append(die.right - size)
    if ys[-1] + size < die.top:
        ys.append(die.top - size)
    for x in xs:
        for y in ys:
            yield db.Box(x, y, min(x + size, die.right), min(y + size, die.top))


rows = []
for name, number in LAYERS:
    shapes = region_of(number, DRAWING) + region_of(number, FILLER)
    if name == "Activ":
        shapes += region_of(number, MASK)
    shapes.merge()
    shapes -= region_of(number, SLIT)
    covered = shapes.area() * dbu * dbu
    local = []
    for box in windows():
        area = box.width() * box.height() * dbu * dbu
        local.append(shapes.area(box) * dbu * dbu / area)
    rows.append((name, 100.0 * covered / die_area, 100.0 * min(local), 100.0 * max(local), len(local)))

with open(report, "w") as stream:
    stream.write(f"{gds} {topcell} die {die_area:.0f} um2, windows {window:.0f} um at {step:.0f} um\n")
    stream.write(f"{'layer':<10} {'global':>8} {'min_window':>11} {'max_window':>11} {'windows':>8}\n")
    for name, whole, low, high, count in rows:
        stream.write(f"{name:<10} {whole:7.2f}% {low:10.2f}% {high:10.2f}% {count:8d}\n")
print(open(report).read())
