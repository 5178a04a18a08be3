# ============================================================================
# check_gds.py : routed vias of the DEF present in its GDS
# ============================================================================

# A GDS streamed with LEF paths that do not resolve keeps its wires and the
# grid's own vias but loses the router's vias, with only a warning. Every
# via that the DEF places must therefore give at least one cut in the GDS,
# counted outside the library cells.
import re
import sys

import klayout.db as kdb

CUT_LAYERS = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0), "TopVia1": (125, 0)}
LIBRARY_PREFIXES = ("sg13g2_", "RM_IHPSG13_")

# Hardened blocks named with -rd blocks are left out like library cells
LIBRARY_PREFIXES += tuple(globals().get("blocks", "").split())

# Cut layer of every via that the technology LEF and the DEF define
via_cut = {}
name = None
with open(tech_lef) as lef:
    for line in lef:
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            name = words[1]
        elif name and len(words) >= 2 and words[0].upper() == "LAYER" and words[1] in CUT_LAYERS:
            via_cut[name] = words[1]
        elif name and words[:2] == ["END", name]:
            name = None

with open(def_file) as design:
    text = design.read()
vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
if vias:
    for block in vias.group(1).split(";"):
        match = re.search(r"-\s+(\S+).*?\+ LAYERS \S+ (\S+) \S+", block, re.S)
        if match and match.group(2) in CUT_LAYERS:
            via_cut[match.group(1)] = match.group(2)

# Vias placed on nets and supply nets
placed = dict.fromkeys(CUT_LAYERS, 0)
for section in ("SPECIALNETS", "NETS"):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if body is None:
        continue
    for token in re.findall(r"\)\s+([A-Za-z]\w*)", body.group(1)):
        if token in via_cut:
            placed[via_cut[token]] += 1

# Cuts in the GDS
layout = kdb.Layout()
layout.read(gds)
top = layout.cell(topcell)
if top is None:
    print(f"check_gds: {gds} has no cell {topcell}")
    sys.exit(1)
library = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(LIBRARY_PREFIXES)]

failed = False
for layer_name, (layer, datatype) in CUT_LAYERS.items():
    index = layout.find_layer(layer, datatype)
    cuts = 0
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(library)
        while not shapes.at_end():
            cuts += 1
            shapes.next()
    verdict = "ok" if cuts >= placed[layer_name] else "MISSING"
    print(f"check_gds: {layer_name:8s} {placed[layer_name]:9d} vias in the DEF {cuts:9d} cuts in the GDS  {verdict}")
    if cuts < placed[layer_name]:
        failed = True

if sum(placed.values()) == 0:
    print(f"check_gds: {def_file} places no via that the LEF or the DEF defines")
    failed = True

if failed:
    print(f"check_gds: {gds} has lost vias of {def_file}")
    sys.exit(1)
