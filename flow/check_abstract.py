#!/usr/bin/env python3
# ============================================================================
# check_abstract.py : obstruction spacing to the pins of an abstract
# ============================================================================

import argparse
import sys


class AbstractError(Exception):
    pass


def read_spacing(path):
    """Smallest spacing of every routing layer, in microns"""
    spacing = {}
    layer = kind = None
    in_table = False
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and layer is None and len(words) == 2:
                layer, kind, in_table = words[1], None, False
            elif layer is None:
                continue
            elif words[0] == "END" and words[1:] == [layer]:
                layer = None
            elif words[0] == "TYPE":
                kind = words[1]
            elif kind != "ROUTING":
                continue
            elif words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "WIDTH":
                values = [float(value) for value in words[2:] if value != ";"]
                spacing[layer] = min(values + [spacing.get(layer, values[0])])
                in_table = words[-1] != ";"
            elif in_table and words[0] == "PARALLELRUNLENGTH":
                continue
            elif words[0] == "SPACING" and len(words) == 3:
                spacing[layer] = min(float(words[1]), spacing.get(layer, float(words[1])))
            else:
                in_table = False
    if not spacing:
        raise AbstractError(f"{path}: no routing layer spacing")
    return spacing


def read_abstract(path):
    pins = {}
    obstruction = {}
    pin = layer = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "PIN" and section is None:
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "ports": []}
            elif words[0] == "USE" and pin is not None and section is None:
                pins[pin]["use"] = words[1]
            elif words[0] == "PORT" and pin is not None:
                section, layer = "port", None
            elif words[0] == "OBS" and pin is None:
                section, layer = "obs", None
            elif section and words == ["END"]:
                section = None
            elif section and words[0] == "LAYER":
                layer = words[1]
            elif section and words[0] == "RECT" and layer and len(words) == 6 and words[5] == ";":
                box = tuple(float(value) for value in words[1:5])
                if section == "port":
                    pins[pin]["ports"].append((layer, box))
                else:
                    obstruction.setdefault(layer, []).append(box)
            elif section:
                raise AbstractError(f"{where}: cannot read '{line.strip()}'")
            elif words[0] == "END" and pin is not None and words[1:] == [pin]:
                pin = None
    if not pins:
        raise AbstractError(f"{path}: no pins")
    if not obstruction:
        raise AbstractError(f"{path}: no obstructions")
    return pins, obstruction


def squared_gap(a, b):
    """Squared distance of two boxes in whole nanometres"""
    a, b = [round(value * 1000) for value in a], [round(value * 1000) for value in b]
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return dx * dx + dy * dy


def main():
    parser = argparse.ArgumentParser(description="obstruction spacing to the pins of an abstract")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--show", type=int, default=10, help="failing pins listed")
    args = parser.parse_args()

    try:
        spacing = read_spacing(args.tech)
        pins, obstruction = read_abstract(args.lef)
        signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        unknown = {layer for pin in signals.values() for layer, _ in pin["ports"]} - set(spacing)
        if unknown:
            raise AbstractError(f"no spacing for layer {', '.join(sorted(unknown))}")
    except (AbstractError, OSError, ValueError, IndexError) as error:
        print(f"FAIL   abstract read                 {error}")
        return 2

    # Corners count by their diagonal distance
    failing = []
    empty = [name for name, pin in signals.items() if not pin["ports"]]
    for name in sorted(signals):
        worst = None
        for layer, port in signals[name]["ports"]:
            limit = round(spacing[layer] * 1000) ** 2
            for box in obstruction.get(layer, []):
                gap = squared_gap(port, box)
                if gap < limit and (worst is None or gap < worst[0]):
                    worst = (gap, layer, box)
        if worst:
            failing.append((name, worst))

    for name, (gap, layer, box) in failing[:args.show]:
        coordinates = " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in box)
        print(f"FAIL   {name:<30} {layer} obstruction ({coordinates}) at {gap ** 0.5 / 1000:.3f} um, "
              f"minimum {spacing[layer]:g} um")
    if len(failing) > args.show:
        print(f"FAIL   {len(failing) - args.show} more pins")
    if empty:
        print(f"FAIL   pins without a port shape     {len(empty)}, such as {empty[0]}")
    verdict = "FAIL" if failing or empty else "PASS"
    print(f"{verdict:<6} obstruction spacing to pins    {len(failing)} of {len(signals)} signal pins "
          f"have an obstruction closer than the layer's minimum spacing ({args.lef})")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
