#!/usr/bin/env python3
# ============================================================================
# grid_em.py : supply grid currents against the kit's density limits
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--shapes", required=True, help="supply shapes written by grid_em.tcl")
parser.add_argument("--ir", required=True, help="sign-off IR folder with NET.current.csv")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--liberty", required=True, help="Liberty file of the slow corner")
parser.add_argument("--activation", type=float, required=True, help="eV, for the temperature scaling")
parser.add_argument("--exponent", type=float, required=True, help="current exponent, ditto")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# SG13G2 Process Specification Rev. 1.2, section 2.15 Maximum Current
# Densities, with the conditions of Attachment A item A.v: average current,
# less than 0.01% failures in 11 years at 105 C. A metal line up to the
# narrow width carries the fixed current, a wider one the density times
# its width. Minimum widths are rules M1.a, Mn.a, TM1.a and TM2.a of the
# SG13G2 Layout Rules Rev. 0.4, sections 5.16, 5.17, 5.22 and 5.25. Every
# via layer has a single cut size (rules V1.a, Vn.a, TV1.a, TV2.a), so its
# limit is per cut.
SPEC_TEMPERATURE = 105.0

#            layer        min um  narrow um  narrow mA  mA/um   names
METALS = {"Metal1":    (0.16,   0.36,      0.36,       1.0,   "IMAXM1, JMAXM1"),
          "Metal2":    (0.20,   0.30,      0.60,       2.0,   "IMAXM2, JMAXM2"),
          "Metal3":    (0.20,   0.30,      0.60,       2.0,   "IMAXM3, JMAXM3"),
          "Metal4":    (0.20,   0.30,      0.60,       2.0,   "IMAXM4, JMAXM4"),
          "Metal5":    (0.20,   0.30,      0.60,       2.0,   "IMAXM5, JMAXM5"),
          "TopMetal1": (1.64,   None,      None,       15.0,  "JMAXM6"),
          "TopMetal2": (2.00,   None,      None,       16.0,  "JMAXM7")}

#          cut layer    lower        upper        mA/cut  name
CUTS = {"Via1":    ("Metal1",    "Metal2",    0.4,    "JMAXVIA1"),
        "Via2":    ("Metal2",    "Metal3",    0.4,    "JMAXVIA2"),
        "Via3":    ("Metal3",    "Metal4",    0.4,    "JMAXVIA3"),
        "Via4":    ("Metal4",    "Metal5",    0.4,    "JMAXVIA4"),
        "TopVia1": ("Metal5",    "TopMetal1", 1.4,    "JMAXTVIA1"),
        "TopVia2": ("TopMetal1", "TopMetal2", 10.0,   "JMAXTVIA2")}
CUT_OF = {(lower, upper): cut for cut, (lower, upper, _, _) in CUTS.items()}

BOLTZMANN_EV = 8.617333e-5


def lef_densities(path):
    """DCCURRENTDENSITY AVERAGE of every layer of the technology LEF."""
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    densities = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            densities[layer] = float(words[2].rstrip(";"))
    return densities


def slow_temperature(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        head = handle.read(20000)
    found = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", head)
    if not found:
        raise Unreadable(f"{path} gives no nom_temperature")
    return float(found.group(1))


# The kit states its limits at 105 C only. They are moved to the slow
# corner's temperature by Black's equation at equal lifetime, with the
# activation energy and current exponent that make measure passes.
def temperature_factor(celsius):
    hot = celsius + 273.15
    spec = SPEC_TEMPERATURE + 273.15
    return math.exp(arguments.activation / (arguments.exponent * BOLTZMANN_EV)
                    * (1.0 / hot - 1.0 / spec))


def metal_limit(layer, width):
    """Limit in mA at 105 C, and whether the width is below the layer's minimum.

    A shape below the minimum width, which only a damaged layout has, gets
    the density times its width, as the technology LEF gives it."""
    minimum, narrow, narrow_ma, density, _ = METALS[layer]
    below = width < minimum - 1e-9
    if narrow is not None and not below and width <= narrow + 1e-9:
        return narrow_ma, below
    return density * width, below


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

# Coordinates are held in units of 0.1 nm, the resolution of the current
# file, so that a node on a shape's edge compares exactly.
SCALE = 10000
BUCKET = 2 * SCALE
SLACK = 100


def units(text):
    return int(round(float(text) * SCALE))


class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, item, box):
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.buckets[(bx, by)].append(item)

    def near(self, x, y):
        return self.buckets.get((x // BUCKET, y // BUCKET), ())


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def read_shapes(path, nets):
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    metal = defaultdict(Index)
    vias = defaultdict(Index)
    counts = defaultdict(int)
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            if words[0] in ("wire", "pin", "cell"):
                kind, net, layer = words[:3]
                box = tuple(units(value) for value in words[3:7])
                metal[(net, layer)].add((box, f"{kind} {words[7]}"), box)
            elif words[0] == "via":
                kind, net, cut, lower, upper = words[:5]
                x, y = units(words[5]), units(words[6])
                box = tuple(units(value) for value in words[7:11])
                cuts = int(words[11])
                if cuts < 1 or CUT_OF.get((lower, upper)) != cut:
                    raise ValueError(f"via {words[12]} has {cuts} cuts on {cut}")
                item = (box, cuts, (x, y))
                vias[(net, lower, upper)].add(item, box)
            else:
                raise ValueError(f"unknown record {words[0]}")
        except (ValueError, IndexError) as error:
            raise Unreadable(f"{path} line {number}: {error}")
        counts[words[1]] += 1
    for net in nets:
        if not counts[net]:
            raise Unreadable(f"{path} holds no shape of {net}")
    return metal, vias


# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

def segment_width(index, x0, y0, x1, y1):
    """Width in units of the metal that carries a segment, and its shape kind.

    Where several shapes hold the whole segment, the widest one is taken,
    since the metal there is at least that wide. A segment that leaves its
    shape, such as the step from a rail into a cell's pin, takes the
    narrower side of each shape at its two ends, and the narrower end."""
    mid_x, mid_y = (x0 + x1) // 2, (y0 + y1) // 2
    whole = [entry for entry in index.near(mid_x, mid_y)
             if inside(entry[0], x0, y0) and inside(entry[0], x1, y1)]
    if whole and (x0 == x1) != (y0 == y1):
        across = 2 if y0 == y1 else 1
        box, kind = max(whole, key=lambda entry: entry[0][across + 1] - entry[0][across - 1])
        return box[across + 1] - box[across - 1], kind

    ends = []
    for x, y in ((x0, y0), (x1, y1)):
        holding = [entry for entry in index.near(x, y) if inside(entry[0], x, y)]
        if not holding:
            return None, None
        box, kind = max(holding, key=lambda entry: min(entry[0][2] - entry[0][0],
                                                       entry[0][3] - entry[0][1]))
        ends.append((min(box[2] - box[0], box[3] - box[1]), kind))
    return min(ends)


def via_cuts(vias, net, lower, upper, x0, y0, x1, y1):
    """Cut count of the via array behind a via segment, and the candidate count.

    The solver joins a via to the nearest node of each wire that it lands
    on, which may lie outside the via, but the via's centre stays within
    the box spanned by its two nodes. Where two arrays fit, the one with
    fewer cuts is taken."""
    index = vias.get((net, lower, upper))
    if index is None:
        return None, 0
    left, right = min(x0, x1) - SLACK, max(x0, x1) + SLACK
    bottom, top = min(y0, y1) - SLACK, max(y0, y1) + SLACK
    found = {}
    for bx in range(left // BUCKET, right // BUCKET + 1):
        for by in range(bottom // BUCKET, top // BUCKET + 1):
            for item in index.buckets.get((bx, by), ()):
                x, y = item[2]
                if left <= x <= right and bottom <= y <= top:
                    found[id(item)] = item
    if not found:
        return None, 0
    return min(found.values(), key=lambda item: item[1]), len(found)


# ----------------------------------------------------------------------------
# Currents
# ----------------------------------------------------------------------------

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def check_net(net, metal, vias, factor, worst, notes):
    path = Path(arguments.ir) / f"{net}.current.csv"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    rows = 0
    used = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\r\n").split(",")
        if header != HEADER:
            raise Unreadable(f"{path} has the header {header}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\r\n").split(",")
            try:
                if len(words) != 7:
                    raise ValueError(f"{len(words)} fields")
                layer0, layer1 = words[0], words[3]
                x0, y0, x1, y1 = units(words[1]), units(words[2]), units(words[4]), units(words[5])
                amperes = abs(float(words[6]))
                if not math.isfinite(amperes):
                    raise ValueError("current is not a number")
            except ValueError as error:
                raise Unreadable(f"{path} line {number}: {error}")
            rows += 1
            milliamps = amperes * 1000.0
            where = f"({words[1]}, {words[2]})-({words[4]}, {words[5]})"

            if layer0 == layer1:
                if layer0 not in METALS:
                    raise Unreadable(f"{path} line {number}: no limit for layer {layer0}")
                width, kind = segment_width(metal[(net, layer0)], x0, y0, x1, y1)
                if width is None:
                    raise Unreadable(f"{path} line {number}: no {net} shape on {layer0} holds {where}")
                microns = width / SCALE
                spec_ma, below = metal_limit(layer0, microns)
                if below:
                    notes[(net, layer0, "below minimum width")] += 1
                key, size = (net, layer0), f"{microns:.3f} um"
            else:
                if layer0 not in ORDER or layer1 not in ORDER:
                    raise Unreadable(f"{path} line {number}: no limit between {layer0} and {layer1}")
                if ORDER.index(layer0) > ORDER.index(layer1):
                    layer0, layer1, x0, y0, x1, y1 = layer1, layer0, x1, y1, x0, y0
                cut = CUT_OF.get((layer0, layer1))
                if cut is None:
                    raise Unreadable(f"{path} line {number}: no via layer between {layer0} and {layer1}")
                array, candidates = via_cuts(vias, net, layer0, layer1, x0, y0, x1, y1)
                if array is None:
                    raise Unreadable(f"{path} line {number}: no {net} via on {cut} at {where}")
                used.add(id(array))
                cuts = array[1]
                if candidates > 1:
                    notes[(net, cut, "via rows with two or more arrays")] += 1
                spec_ma = CUTS[cut][2] * cuts
                kind = "via array"
                key, size = (net, cut), f"{cuts} cuts"

            limit = spec_ma * factor
            ratio = milliamps / limit
            entry = worst.get(key)
            if entry is None:
                worst[key] = [ratio, milliamps, size, limit, kind, where, 1]
            else:
                entry[6] += 1
                if ratio > entry[0]:
                    entry[:6] = [ratio, milliamps, size, limit, kind, where]
    if rows == 0:
        raise Unreadable(f"{path} has no rows")

    # A via that no row names carries no current in the solver's network
    for (owner, lower, upper), index in vias.items():
        if owner != net:
            continue
        arrays = {id(item) for items in index.buckets.values() for item in items}
        if arrays - used:
            notes[(net, CUT_OF[(lower, upper)], "vias without a row")] += len(arrays - used)
    return rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def layer_rank(key):
    name = key[1]
    for position, metal_name in enumerate(ORDER):
        if name == metal_name:
            return 2 * position
        if name in CUTS and CUTS[name][0] == metal_name:
            return 2 * position + 1
    return 99


lines = []
failed = 0


def result(ok, item, figure, limit):
    global failed
    line = f"{'PASS' if ok else 'FAIL':<4}  {item:<52} {figure:>12}   limit {limit}"
    lines.append(line)
    print(f"MEASURE {line}")
    failed += 0 if ok else 1


try:
    densities = lef_densities(arguments.tech_lef)
    for name, (_, _, _, density, _) in METALS.items():
        if densities.get(name) != density:
            raise Unreadable(f"{arguments.tech_lef} gives {name} {densities.get(name)} mA/um, "
                             f"the process specification {density}")
    for name, (_, _, per_cut, _) in CUTS.items():
        if densities.get(name) != per_cut:
            raise Unreadable(f"{arguments.tech_lef} gives {name} {densities.get(name)} mA per cut, "
                             f"the process specification {per_cut}")
    celsius = slow_temperature(arguments.liberty)
    factor = temperature_factor(celsius)
    metal, vias = read_shapes(arguments.shapes, arguments.nets)
    worst = {}
    notes = defaultdict(int)
    totals = {net: check_net(net, metal, vias, factor, worst, notes) for net in arguments.nets}
except Unreadable as error:
    print(f"MEASURE FAIL  grid current density, {arguments.level}: {error}")
    Path(arguments.report).write_text(f"FAILED {arguments.level} grid current density: {error}\n")
    sys.exit(2)

table = [f"Grid current density of {arguments.level} from the sign-off static IR run "
         f"({', '.join(f'{net} {rows} rows' for net, rows in totals.items())}).",
         f"Limits are the kit's at {SPEC_TEMPERATURE:.0f} C times {factor:.3f} for the slow corner's "
         f"{celsius:.0f} C (activation {arguments.activation} eV, exponent {arguments.exponent}).",
         "",
         f"{'net':<5} {'layer':<10} {'rows':>7} {'worst mA':>10} {'carried by':>11} "
         f"{'limit mA':>9} {'ratio':>7}  {'segment, um':<46} shape"]
for key in sorted(worst, key=lambda key: (key[0], layer_rank(key))):
    ratio, milliamps, size, limit, kind, where, count = worst[key]
    table.append(f"{key[0]:<5} {key[1]:<10} {count:>7} {milliamps:>10.4f} {size:>11} "
                 f"{limit:>9.3f} {ratio:>7.3f}  {where:<46} {kind}")
for (net, layer, what), count in sorted(notes.items()):
    table.append(f"note: {net} {layer}, {count} {what}")

table += ["",
          "Limits of SG13G2 Process Specification Rev. 1.2, section 2.15 Maximum Current Densities "
          "(average current, Attachment A item A.v),",
          "with the minimum widths of SG13G2 Layout Rules Rev. 0.4, sections 5.16, 5.17, 5.22 and 5.25.",
          "",
          f"{'layer':<10} {'parameters':<18} {'at 105 C':<36} at {celsius:.0f} C"]
for name in sorted({key[1] for key in worst}, key=lambda name: layer_rank((None, name))):
    if name in METALS:
        minimum, narrow, narrow_ma, density, names = METALS[name]
        rule = f"{density:g} mA/um from {minimum:g} um"
        scaled = f"{density * factor:.3f} mA/um"
        if narrow is not None:
            rule = f"{narrow_ma:g} mA to {narrow:g} um, {density:g} mA/um wider"
            scaled = f"{narrow_ma * factor:.3f} mA, {density * factor:.3f} mA/um"
    else:
        _, _, per_cut, names = CUTS[name]
        rule, scaled = f"{per_cut:g} mA per cut", f"{per_cut * factor:.3f} mA per cut"
    table.append(f"{name:<10} {names:<18} {rule:<36} {scaled}")
table.append("")
print("\n".join(table))

for key in sorted(worst, key=lambda key: (key[0], layer_rank(key))):
    ratio, milliamps, size, limit, kind, where, count = worst[key]
    result(ratio <= 1.0, f"{key[0]} {key[1]} current density, {arguments.level}", f"{ratio:.3f}",
           f"1.000 ({milliamps:.4f} mA in {size} against {limit:.3f} mA at {where})")

summary = f"{arguments.level} grid current density: {len(worst)} items, {failed} failed"
lines.append(f"{'FAILED' if failed else 'PASSED'} {summary}")
print(f"MEASURE {lines[-1]}")
Path(arguments.report).write_text("\n".join(table + lines) + "\n")
sys.exit(1 if failed else 0)
