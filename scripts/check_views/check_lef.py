#!/usr/bin/env python3
"""Check the abstract LEF of the block against the DEF it was written from."""
import argparse
import re
import sys

import design_files

ORIENTATIONS_TURNED = {"E", "W", "FE", "FW"}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the abstract under test")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    return parser.parse_args()


def layer_types(tech_lef):
    types = {}
    with open(tech_lef) as handle:
        for name, kind in re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\S+)\s*;", handle.read(), re.M):
            types[name] = kind
    return types


def master_layers(cell_lefs):
    """Size and the layers drawn in each master."""
    masters = {}
    for path in cell_lefs:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
            masters[name] = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0), layers
    return masters


def grow(boxes, layer, xs, ys):
    if not xs or not ys:
        return
    box = boxes.get(layer)
    low_x, low_y, high_x, high_y = min(xs), min(ys), max(xs), max(ys)
    if box:
        low_x, low_y = min(low_x, box[0]), min(low_y, box[1])
        high_x, high_y = max(high_x, box[2]), max(high_y, box[3])
    boxes[layer] = (low_x, low_y, high_x, high_y)


def occupied_layers(def_file, masters, units):
    """Bounding box of the design's shapes on each layer: cells by their outline, wires by their points."""
    boxes = {}
    section = None
    unknown = set()
    layer = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                master = words[2]
                if master not in masters:
                    unknown.add(master)
                    continue
                at = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
                if at is None:
                    continue
                x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                width, height = (round(value * units) for value in masters[master][0])
                if orientation in ORIENTATIONS_TURNED:
                    width, height = height, width
                for name in masters[master][1]:
                    grow(boxes, name, [x, x + width], [y, y + height])
            elif section in ("NETS", "SPECIALNETS"):
                for at, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and at + 1 < len(words):
                        layer = words[at + 1]
                    elif word == "RECT" and at + 1 < len(words):
                        layer = words[at + 1]
                if layer and "(" in line:
                    xs, ys = [], []
                    for x, y in point.findall(line):
                        if x != "*":
                            xs.append(int(x))
                        if y != "*":
                            ys.append(int(y))
                    grow(boxes, layer, xs, ys)
                if line.rstrip().endswith(";"):
                    layer = None
    return boxes, unknown


def side(shape, outline):
    _, x1, y1, x2, y2 = shape
    low_x, low_y, high_x, high_y = outline
    sides = [name for name, touches in (("west", x1 <= low_x), ("east", x2 >= high_x),
                                        ("south", y1 <= low_y), ("north", y2 >= high_y)) if touches]
    return "+".join(sides) or "inside"


def main():
    args = arguments()
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    try:
        units, die, def_pins = design_files.read_def_header(args.def_file)
        macro = design_files.read_lef_macro(args.lef, args.top)
        types = layer_types(args.tech_lef)
        masters = master_layers(args.cell_lefs)
    except (OSError, design_files.FormatError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1
    if macro["units"] != units:
        print(f"FAIL the LEF has {macro['units']} units a micron, the DEF {units}")
        return 1

    # outline
    die_size = (die[2] - die[0], die[3] - die[1])
    if macro["size"] != die_size or macro["origin"] != (0, 0):
        fail(f"outline: LEF size {macro['size']} origin {macro['origin']}, DEF die {die_size}")
    print(f"outline: {macro['size'][0] / units:g} x {macro['size'][1] / units:g} um, DEF die {die_size[0] / units:g} x {die_size[1] / units:g} um")

    # pins
    # The abstract counts from the die's lower left corner.
    outline = (0, 0, *die_size)
    lef_pins = macro["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing or extra:
        fail(f"pins: {len(missing)} missing from the LEF {missing[:5]}, {len(extra)} not in the DEF {extra[:5]}")
    sides = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_pin, lef_pin = def_pins[name], lef_pins[name]
        if def_pin["direction"] != lef_pin["direction"] or def_pin["use"] != lef_pin["use"]:
            fail(f"pin {name}: LEF {lef_pin['direction']} {lef_pin['use']}, DEF {def_pin['direction']} {def_pin['use']}")
        def_shapes = sorted((layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                            for layer, x1, y1, x2, y2 in def_pin["shapes"])
        if def_shapes != lef_pin["shapes"]:
            fail(f"pin {name}: LEF shapes {lef_pin['shapes'][:2]}, DEF {def_shapes[:2]} ({len(lef_pin['shapes'])} and {len(def_shapes)})")
        def_sides = {side(shape, outline) for shape in def_shapes}
        lef_sides = {side(shape, outline) for shape in lef_pin["shapes"]}
        if def_sides != lef_sides:
            fail(f"pin {name}: LEF side {sorted(lef_sides)}, DEF {sorted(def_sides)}")
        group = name if def_pin["use"] in ("POWER", "GROUND") else re.match(r"[sm]_[a-z]+|[a-z]+", name).group(0)
        entry = sides.setdefault((group, "+".join(sorted(lef_sides))), [0, set()])
        entry[0] += 1
        entry[1].update(shape[0] for shape in lef_pin["shapes"])
    print(f"pins: {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF")
    for (group, where), (count, layers) in sorted(sides.items()):
        print(f"  {group:8} {count:4} on {where:7} {' '.join(sorted(layers))}")

    # obstructions
    boxes, unknown = occupied_layers(args.def_file, masters, units)
    if unknown:
        fail(f"obstructions: masters without a LEF {sorted(unknown)[:5]}")
    for pin in def_pins.values():
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            grow(boxes, layer, [x1, x2], [y1, y2])
    expected = {layer for layer in boxes if types.get(layer) in ("ROUTING", "IMPLANT")}
    obstructed = {}
    for layer, x1, y1, x2, y2 in macro["obstructions"]:
        obstructed.setdefault(layer, []).append((x1, y1, x2, y2))
        if x1 < 0 or y1 < 0 or x2 > die_size[0] or y2 > die_size[1]:
            fail(f"obstruction on {layer} leaves the outline: {(x1, y1, x2, y2)}")
    if set(obstructed) != expected:
        fail(f"obstructions on {sorted(obstructed)}, the design occupies {sorted(expected)}")
    for layer in sorted(expected & set(obstructed)):
        low_x, low_y, high_x, high_y = (value - die[index % 2] for index, value in enumerate(boxes[layer]))
        if not any(x1 <= low_x and y1 <= low_y and x2 >= high_x and y2 >= high_y for x1, y1, x2, y2 in obstructed[layer]):
            fail(f"obstruction on {layer} does not cover the design's shapes {(low_x, low_y, high_x, high_y)}")
    print(f"obstructions: {len(macro['obstructions'])} rectangles on {len(obstructed)} layers, "
          f"the design occupies {len(expected)} routing and implant layers")

    if failures:
        print(f"check_lef: FAIL, {len(failures)} failures")
        return 1
    print("check_lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
