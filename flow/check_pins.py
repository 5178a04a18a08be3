#!/usr/bin/env python3
# ============================================================================
# check_pins.py : pin boxes of a DEF or abstract against the pin plan
# ============================================================================

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


class PinError(Exception):
    pass


# ----------------------------------------------------------------------------
# Coordinates
# ----------------------------------------------------------------------------

# Every coordinate is held in nanometres, the database unit of both levels,
# so that boxes compare exactly.
def nanometres(text, where):
    try:
        value = Decimal(text) * 1000
    except InvalidOperation:
        raise PinError(f"{where}: '{text}' is not a number")
    if value != value.to_integral_value():
        raise PinError(f"{where}: {text} um is off the 1 nm grid")
    return int(value)


def microns(value):
    return f"{Decimal(value) / 1000:.3f}"


def box_text(box):
    return "(" + " ".join(microns(value) for value in box) + ")"


def touches(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


def overlaps(first, second):
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


def meets_outline(box, outline):
    return (box[0] == outline[0] or box[1] == outline[1]
            or box[2] == outline[2] or box[3] == outline[3])


def inside(box, outline):
    return (box[0] >= outline[0] and box[1] >= outline[1]
            and box[2] <= outline[2] and box[3] <= outline[3])


# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------

PLAN_COLUMNS = ["pin", "layer", "x_min", "y_min", "x_max", "y_max"]


def read_plan(path):
    pins = {}
    header = None
    try:
        handle = open(path)
    except OSError as error:
        raise PinError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            where = f"{path}:{number}"
            if not line or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split(",")]
            if header is None:
                if fields != PLAN_COLUMNS:
                    raise PinError(f"{where}: header is not {','.join(PLAN_COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(PLAN_COLUMNS) or not fields[0] or not fields[1]:
                raise PinError(f"{where}: cannot parse '{line}'")
            name, layer = fields[0], fields[1]
            box = tuple(nanometres(field, where) for field in fields[2:])
            if box[0] >= box[2] or box[1] >= box[3]:
                raise PinError(f"{where}: {name} has an empty box")
            if name in pins:
                raise PinError(f"{where}: {name} is listed twice")
            pins[name] = (layer, box)
    if header is None:
        raise PinError(f"{path}: no header line")
    if not pins:
        raise PinError(f"{path}: no pins")
    return pins


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

# DEF orientations as (x, y) -> (a*x + b*y, c*x + d*y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FW": (0, -1, -1, 0), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0),
}


def place_box(box, origin, orientation):
    a, b, c, d = ORIENTATIONS[orientation]
    corners = [(a * x + b * y, c * x + d * y) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    xs = [x + origin[0] for x, _ in corners]
    ys = [y + origin[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def def_statements(path, section):
    """Statements of one DEF section, as word lists, with the DEF's units"""
    try:
        text = open(path).read()
    except OSError as error:
        raise PinError(f"{path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise PinError(f"{path}: no UNITS DISTANCE MICRONS line")
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;",
                    text, re.M)
    if not die:
        raise PinError(f"{path}: no rectangular DIEAREA")
    match = re.search(rf"^\s*{section}\s+(\d+)\s*;(.*?)^\s*END\s+{section}\b", text, re.M | re.S)
    if not match:
        raise PinError(f"{path}: no {section} section")
    statements = [part.split() for part in match.group(2).split(";") if part.strip()]
    if len(statements) != int(match.group(1)):
        raise PinError(f"{path}: {section} announces {match.group(1)} entries and holds {len(statements)}")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), statements


def read_def_pins(path):
    """Signal pins of a DEF: name -> list of (layer, box) in nanometres"""
    units, die, statements = def_statements(path, "PINS")
    if 1000 % units:
        raise PinError(f"{path}: {units} units per micron do not fall on the 1 nm grid")
    scale = 1000 // units
    pins = {}
    for words in statements:
        if len(words) < 2 or words[0] != "-":
            raise PinError(f"{path}: cannot parse pin statement '{' '.join(words[:6])}'")
        name = words[1]
        supply = False
        ports = []
        shapes = []
        origin = orientation = None
        index = 2
        try:
            while index < len(words):
                word = words[index]
                if word != "+":
                    raise PinError(f"{path}: pin {name}: unexpected '{word}'")
                keyword = words[index + 1]
                index += 2
                if keyword == "PORT":
                    if shapes or origin is not None:
                        ports.append((shapes, origin, orientation))
                    shapes, origin, orientation = [], None, None
                elif keyword in ("NET", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY",
                                 "GROUNDSENSITIVITY"):
                    index += 1
                elif keyword == "SPECIAL":
                    supply = True
                elif keyword == "USE":
                    supply = supply or words[index] in ("POWER", "GROUND")
                    index += 1
                elif keyword == "LAYER":
                    layer = words[index]
                    index += 1
                    while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        index += 2
                    numbers = [words[index + offset] for offset in (1, 2, 5, 6)]
                    if words[index] != "(" or words[index + 3] != ")" or words[index + 4] != "(" \
                            or words[index + 7] != ")":
                        raise PinError(f"{path}: pin {name}: cannot parse LAYER {layer}")
                    box = tuple(int(value) * scale for value in numbers)
                    shapes.append((layer, (min(box[0], box[2]), min(box[1], box[3]),
                                           max(box[0], box[2]), max(box[1], box[3]))))
                    index += 8
                elif keyword in ("PLACED", "FIXED", "COVER"):
                    if words[index] != "(" or words[index + 3] != ")":
                        raise PinError(f"{path}: pin {name}: cannot parse {keyword}")
                    origin = (int(words[index + 1]) * scale, int(words[index + 2]) * scale)
                    orientation = words[index + 4]
                    if orientation not in ORIENTATIONS:
                        raise PinError(f"{path}: pin {name}: orientation {orientation}")
                    index += 5
                elif keyword in ("POLYGON", "VIA"):
                    if not supply:
                        raise PinError(f"{path}: pin {name}: {keyword} shapes are not read")
                    while index < len(words) and words[index] != "+":
                        index += 1
                else:
                    raise PinError(f"{path}: pin {name}: unknown keyword '{keyword}'")
        except (IndexError, ValueError):
            raise PinError(f"{path}: cannot parse pin {name}")
        ports.append((shapes, origin, orientation))
        if supply:
            continue
        if name in pins:
            raise PinError(f"{path}: pin {name} appears twice")
        placed = []
        for shapes, origin, orientation in ports:
            if shapes and origin is None:
                raise PinError(f"{path}: pin {name} has a shape and no placement")
            placed += [(layer, place_box(box, origin, orientation)) for layer, box in shapes]
        pins[name] = placed
    return tuple(value * scale for value in die), pins


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path):
    """Outline and signal pin ports of the one macro of an abstract"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PinError(f"{path}: {error.strerror}")
    macro = size = None
    origin = (0, 0)
    pins = {}
    pin = layer = use = None
    shapes = []
    in_port = False
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        where = f"{path}:{number}"
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise PinError(f"{where}: a second macro")
            macro = words[1]
        elif macro is None:
            continue
        elif pin is None:
            if words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise PinError(f"{where}: cannot parse SIZE")
                size = (nanometres(words[1], where), nanometres(words[3], where))
            elif words[0] == "ORIGIN":
                origin = (nanometres(words[1], where), nanometres(words[2], where))
            elif words[0] == "PIN":
                pin, use, shapes = words[1], None, []
            elif words[0] == "END" and words[1:2] == [macro]:
                break
        elif in_port:
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise PinError(f"{where}: cannot parse RECT of pin {pin}")
                box = [nanometres(value, where) for value in values]
                shapes.append((layer, (min(box[0], box[2]), min(box[1], box[3]),
                                       max(box[0], box[2]), max(box[1], box[3]))))
            elif words[0] == "END":
                in_port = False
            elif words[0] in ("POLYGON", "VIA"):
                if use not in ("POWER", "GROUND"):
                    raise PinError(f"{where}: pin {pin}: {words[0]} shapes are not read")
            elif words[0] not in ("WIDTH", "CLASS"):
                raise PinError(f"{where}: pin {pin}: cannot parse '{line.strip()}'")
        elif words[0] == "PORT":
            in_port, layer = True, None
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "END" and words[1:2] == [pin]:
            if use not in ("POWER", "GROUND"):
                if pin in pins:
                    raise PinError(f"{where}: pin {pin} appears twice")
                pins[pin] = [(name, (box[0] + origin[0], box[1] + origin[1],
                                     box[2] + origin[0], box[3] + origin[1]))
                             for name, box in shapes]
            pin = None
    if macro is None:
        raise PinError(f"{path}: no MACRO")
    if size is None:
        raise PinError(f"{path}: macro {macro} has no SIZE")
    if pin is not None or in_port:
        raise PinError(f"{path}: pin {pin} is not closed")
    if not pins:
        raise PinError(f"{path}: macro {macro} has no signal pins")
    return macro, (0, 0, size[0], size[1]), pins


# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------

def compare_names(plan, found):
    missing = sorted(set(plan) - set(found))
    extra = sorted(set(found) - set(plan))
    return missing, extra


def compare_def(plan, pins):
    """Pins that differ, each with its reason"""
    missing, extra = compare_names(plan, pins)
    moved = {}
    for name in missing:
        moved[name] = "missing from the DEF"
    for name in extra:
        moved[name] = "not in the pin plan"
    for name in sorted(set(plan) & set(pins)):
        layer, box = plan[name]
        shapes = pins[name]
        if len(shapes) != 1:
            moved[name] = f"{len(shapes)} shapes in the DEF, one expected"
        elif shapes[0][0] != layer:
            moved[name] = f"on {shapes[0][0]}, plan {layer}"
        elif shapes[0][1] != box:
            moved[name] = f"at {box_text(shapes[0][1])}, plan {box_text(box)}"
    return moved


# Port shapes connect on one layer where they touch, and across adjacent
# layers where they overlap, since the abstract carries no cut shapes.
def connected(shapes, start, order):
    reached = {start}
    frontier = [start]
    while frontier:
        current = frontier.pop()
        layer, box = shapes[current]
        for index, (other_layer, other_box) in enumerate(shapes):
            if index in reached:
                continue
            if other_layer == layer:
                joined = touches(box, other_box)
            else:
                joined = (layer in order and other_layer in order
                          and abs(order[layer] - order[other_layer]) == 1
                          and overlaps(box, other_box))
            if joined:
                reached.add(index)
                frontier.append(index)
    return reached


def compare_lef(plan, outline, pins, order):
    missing, extra = compare_names(plan, pins)
    moved = {}
    for name in missing:
        moved[name] = "missing from the abstract"
    for name in extra:
        moved[name] = "not in the pin plan"
    for name in sorted(set(plan) & set(pins)):
        layer, box = plan[name]
        shapes = pins[name]
        outside = [shape for _, shape in shapes if not inside(shape, outline)]
        if outside:
            moved[name] = f"port shape {box_text(outside[0])} leaves the outline"
            continue
        edge = [index for index, (shape_layer, shape) in enumerate(shapes)
                if shape_layer == layer and meets_outline(shape, outline)]
        if len(edge) != 1:
            moved[name] = f"{len(edge)} {layer} shapes at the outline, one expected"
            continue
        if shapes[edge[0]][1] != box:
            moved[name] = f"at {box_text(shapes[edge[0]][1])}, plan {box_text(box)}"
            continue
        loose = set(range(len(shapes))) - connected(shapes, edge[0], order)
        if loose:
            shape_layer, shape = shapes[min(loose)]
            moved[name] = f"{shape_layer} port shape {box_text(shape)} does not reach the pin"
    return moved


def report(label, count, moved, show):
    if moved:
        print(f"FAIL   {label}: {len(moved)} of {count} pins differ from the plan")
        for name in sorted(moved)[:show]:
            print(f"       {name}: {moved[name]}")
        if len(moved) > show:
            print(f"       and {len(moved) - show} more")
    else:
        print(f"PASS   {label}: {count} pins as planned")
    return moved


def main():
    parser = argparse.ArgumentParser(description="Pin boxes against the pin plan")
    parser.add_argument("--plan", required=True, help="pin file of the level")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="DEF to compare")
    parser.add_argument("--lef", action="append", default=[], help="abstract to compare")
    parser.add_argument("--layers", default="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2",
                        help="routing layers from the bottom")
    parser.add_argument("--show", type=int, default=20, help="differences listed per item")
    args = parser.parse_args()
    if not args.defs and not args.lef:
        parser.error("name at least one --def or --lef")

    order = {layer: index for index, layer in enumerate(args.layers.split())}
    moved = {}
    failed = False
    try:
        plan = read_plan(args.plan)
        print(f"plan   {args.plan}: {len(plan)} signal pins")
    except PinError as error:
        print(f"FAIL   {error}")
        print("pins moved: plan unreadable")
        return 1

    for path in args.defs:
        try:
            die, pins = read_def_pins(path)
            result = compare_def(plan, pins)
        except PinError as error:
            print(f"FAIL   {error}")
            failed = True
            continue
        report(f"DEF {path}", len(pins), result, args.show)
        moved.update(result)

    for path in args.lef:
        try:
            macro, outline, pins = read_lef(path)
            result = compare_lef(plan, outline, pins, order)
        except PinError as error:
            print(f"FAIL   {error}")
            failed = True
            continue
        report(f"LEF {path} ({macro})", len(pins), result, args.show)
        moved.update(result)

    if moved:
        print("pins moved: " + " ".join(sorted(moved)))
    elif failed:
        print("pins moved: not known, an input could not be read")
    else:
        print("pins moved: none")
    return 1 if moved or failed else 0


if __name__ == "__main__":
    sys.exit(main())
