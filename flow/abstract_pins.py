#!/usr/bin/env python3
# ============================================================================
# abstract_pins.py : pin wires of a block abstract as port shapes
# ============================================================================

import argparse
import sys
from decimal import Decimal

from check_abstract import AbstractError, read_spacing


def read_pin_wires(path):
    units = None
    pins = {}
    wires = {}
    metal = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] == "die":
                continue
            if fields[0] == "units" and len(fields) == 2:
                units = int(fields[1])
            elif fields[0] in ("pin", "wire") and len(fields) == 7:
                box = tuple(int(value) for value in fields[3:])
                shapes = pins if fields[0] == "pin" else wires
                shapes.setdefault((fields[1], fields[2]), []).append(box)
            elif fields[0] == "metal" and len(fields) == 6:
                metal.setdefault(fields[1], []).append(tuple(int(value) for value in fields[2:]))
            else:
                raise AbstractError(f"{path}:{number}: cannot read '{line.strip()}'")
    if units is None or not pins:
        raise AbstractError(f"{path}: no units or no pins")
    return units, pins, wires, metal


def to_microns(box, units):
    return " ".join(str(Decimal(value) / Decimal(units)) for value in box)


def subtract(box, cut):
    x1, y1, x2, y2 = box
    cx1, cy1, cx2, cy2 = cut
    if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
        return [box]
    pieces = []
    if cy1 > y1:
        pieces.append((x1, y1, x2, cy1))
    if cy2 < y2:
        pieces.append((x1, cy2, x2, y2))
    low, high = max(y1, cy1), min(y2, cy2)
    if cx1 > x1:
        pieces.append((x1, low, cx1, high))
    if cx2 < x2:
        pieces.append((cx2, low, x2, high))
    return pieces


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(box, window):
    x1, y1 = max(box[0], window[0]), max(box[1], window[1])
    x2, y2 = min(box[2], window[2]), min(box[3], window[3])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


def near_pin(pins, wires, reach):
    """The part of each pin wire within reach of its own pin"""
    joined = {}
    for (name, layer), boxes in wires.items():
        windows = [(x1 - reach, y1 - reach, x2 + reach, y2 + reach)
                   for (pin, _), pin_boxes in pins.items() if pin == name
                   for x1, y1, x2, y2 in pin_boxes]
        for box in boxes:
            parts = [part for part in (clip(box, window) for window in windows) if part]
            if parts:
                joined.setdefault((name, layer), []).extend(parts)
    return joined


def main():
    parser = argparse.ArgumentParser(description="pin wires of a block abstract as port shapes")
    parser.add_argument("--lef", required=True, help="abstract as the router wrote it")
    parser.add_argument("--pin-wires", required=True, help="pin_wires.tcl output")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--reach", required=True, type=Decimal,
                        help="microns of pin wire from the pin that join the port")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        spacing = read_spacing(args.tech)
        units, pins, wires, metal = read_pin_wires(args.pin_wires)
        wires = near_pin(pins, wires, int(args.reach * units))
        with open(args.lef) as handle:
            lines = handle.read().splitlines()

        # Port shapes
        # The pin wire within reach of its pin joins the pin's port on its
        # layer, after the shapes that the router wrote there. The rest of the
        # wire stays an obstruction, because the next level's router may take
        # the far end of a long port as its way in and route across the
        # block's blocked area to it.
        written = set()
        result = []
        pin = layer = None
        in_port = False
        for line in lines:
            words = line.split()
            if in_port and words[:1] in (["LAYER"], ["END"]) and (pin, layer) in wires \
                    and (pin, layer) not in written:
                result.extend(f"        RECT  {to_microns(box, units)} ;" for box in wires[pin, layer])
                written.add((pin, layer))
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["PORT"] and pin is not None:
                in_port = True
            elif words[:1] == ["LAYER"] and in_port:
                layer = words[1]
            elif words[:1] == ["END"] and in_port:
                in_port = False
                layer = None
            elif words[:1] == ["END"] and words[1:] == [pin]:
                pin = None
            result.append(line)
        missing = sorted(f"{name} {layer}" for name, layer in set(wires) - written)
        if missing:
            raise AbstractError(f"{args.lef}: no port on the layer of {', '.join(missing[:5])}")

        # Obstructions
        # The router writes each layer's obstruction as the closed outline of
        # its shapes, so it reaches the pin's own wire. Whatever stands closer
        # to a port shape than the layer's spacing is cut away, and the metal
        # of other nets and cells in that band is given back. Only the pin's
        # own wire stays uncovered there, where no other net can come.
        cuts = {}
        for (name, layer), boxes in list(pins.items()) + list(wires.items()):
            gap = round(spacing[layer] * units)
            cuts.setdefault(layer, []).extend(
                (x1 - gap, y1 - gap, x2 + gap, y2 + gap) for x1, y1, x2, y2 in boxes)
        start = next(number for number, line in enumerate(result) if line.split() == ["OBS"])
        end = next(number for number in range(start, len(result)) if result[number].split() == ["END"])
        obstruction = {}
        order = []
        layer = None
        for line in result[start + 1:end]:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
                order.append(layer)
                obstruction.setdefault(layer, [])
            elif words[0] == "RECT" and layer is not None and len(words) == 6:
                obstruction[layer].append(tuple(round(float(value) * units) for value in words[1:5]))
            else:
                raise AbstractError(f"{args.lef}: cannot read obstruction line '{line.strip()}'")
        body = []
        for layer in order:
            boxes = obstruction[layer]
            for cut in cuts.get(layer, []):
                boxes = [piece for box in boxes for piece in subtract(box, cut)]
            boxes += [box for box in metal.get(layer, [])
                      if any(overlaps(box, cut) for cut in cuts.get(layer, []))]
            body.append(f"    LAYER {layer} ;")
            body.extend(f"     RECT  {to_microns(box, units)} ;" for box in boxes)
        result[start + 1:end] = body
    except (AbstractError, OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        print(f"abstract_pins: {error!r}", file=sys.stderr)
        return 2

    with open(args.out, "w") as handle:
        handle.write("\n".join(result) + "\n")
    moved = sum(len(boxes) for boxes in wires.values())
    print(f"abstract_pins: {moved} wire shapes joined the ports of {len(wires)} of {len(pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
