#!/usr/bin/env python3
"""Check the GDS of the block against its abstract LEF and the DEF it was streamed from."""
import argparse
import collections
import re
import sys

import klayout.db as db

import design_files

# klayout rotation and mirror of each DEF orientation
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True),
}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--outline-layer", required=True, help="layer/datatype of the die area, as 235/5")
    return parser.parse_args()


def master_sizes(cell_lefs):
    sizes = {}
    for path in cell_lefs:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def def_components(path):
    """Master, orientation and lower left corner of every placed component."""
    components = []
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return components
            if not inside:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.search(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
            if not match:
                raise design_files.FormatError(f"{path}: unplaced or unparsed component: {statement.strip()[:80]}")
            components.append((match.group(2), match.group(5), int(match.group(3)), int(match.group(4))))
            statement = ""
    raise design_files.FormatError(f"{path}: COMPONENTS has no end")


def main():
    args = arguments()
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    try:
        macro = design_files.read_lef_macro(args.lef, args.top)
        units, die, _ = design_files.read_def_header(args.def_file)
        components = def_components(args.def_file)
        sizes = master_sizes(args.cell_lefs)
        layer, datatype = (int(number) for number in args.outline_layer.split("/"))
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError, design_files.FormatError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"FAIL top cells {tops}, not {args.top} alone")
        return 1
    top = layout.cell(args.top)
    gds_units = round(1 / layout.dbu)
    scale = gds_units // units

    # outline
    index = layout.find_layer(layer, datatype)
    outlines = [shape.bbox() for shape in top.shapes(index).each()] if index is not None else []
    # The abstract counts from the die's lower left corner.
    lef_outline = db.Box(0, 0, macro["size"][0] * gds_units // macro["units"], macro["size"][1] * gds_units // macro["units"])
    lef_outline = lef_outline.moved(die[0] * scale, die[1] * scale)
    if len(outlines) != 1 or outlines[0] != lef_outline:
        fail(f"outline: GDS {args.outline_layer} holds {[str(box) for box in outlines]}, the LEF {lef_outline}")
    if not top.bbox().inside(lef_outline):
        fail(f"outline: the GDS reaches {top.bbox()}, beyond the LEF outline {lef_outline}")
    print(f"outline: GDS {', '.join(str(box) for box in outlines)}, LEF {lef_outline}, in {layout.dbu:g} um units")

    # cells and macros
    expected = collections.Counter()
    for master, orientation, x, y in components:
        if master not in sizes:
            fail(f"cells: no LEF size of {master}")
            continue
        rotation, mirror = ORIENTATIONS[orientation]
        width, height = (round(value * gds_units) for value in sizes[master])
        trans = db.Trans(rotation, mirror, 0, 0)
        turned = trans * db.Box(0, 0, width, height)
        expected[(master, trans.rot, x * scale - turned.left, y * scale - turned.bottom)] += 1
    masters = {key[0] for key in expected}
    found = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name not in masters:
            continue
        for trans in instance.cell_inst.each_trans():
            found[(name, trans.rot, trans.disp.x, trans.disp.y)] += 1
    missing = expected - found
    extra = found - expected
    if missing or extra:
        fail(f"cells: {sum(missing.values())} DEF components without their GDS instance, "
             f"{sum(extra.values())} GDS instances without a component, for example "
             f"{list(missing)[:2]} {list(extra)[:2]}")
    counts = collections.Counter(key[0] for key in found.elements())
    macros = {name: count for name, count in counts.items() if not re.search(r"_ASAP7_75t_(R|L|SL)$", name)}
    empty = sorted(layout.cell(name).name for name in masters if layout.cell(name) and layout.cell(name).is_empty())
    print(f"cells: {len(components)} DEF components, {sum(found.values())} GDS instances of {len(masters)} masters, "
          f"macros {macros}, empty cells {empty}")

    if failures:
        print(f"check_gds: FAIL, {len(failures)} failures")
        return 1
    print("check_gds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
