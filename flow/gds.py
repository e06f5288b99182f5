#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the kit's cell layouts in place of the LEF abstracts."""
import argparse
import os
import re
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--layer-map", required=True, help="the kit's DEF to GDS layer map")
    parser.add_argument("--allow-empty", default="", help="pattern of the macros that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    return names


def read_libraries(paths):
    libraries = []
    for path in paths:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    return libraries


def read_def(def_file, lef_files, layer_map, dbu):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = dbu
    config.map_file = os.path.abspath(layer_map)
    # LEF paths are made absolute, because the reader resolves relative ones
    # from the folder of the DEF and then drops the vias with only a warning.
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_labels = True
    config.produce_pins = True
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def replace_abstracts(layout, macros, libraries, allow_empty):
    replaced, boxes, missing = 0, [], []
    for cell in list(layout.each_cell()):
        if cell.name not in macros:
            continue
        source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
            replaced += 1
        elif allow_empty and re.fullmatch(allow_empty, cell.name):
            boxes.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} macros: {' '.join(sorted(missing)[:10])}")
    return replaced, boxes


def write_gds(layout, top, output):
    for cell in layout.top_cells():
        if cell.name != top:
            cell.delete()
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(output, options)


def check(output, top, allow_empty):
    layout = db.Layout()
    layout.read(output)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        sys.exit(f"{output}: top cells {tops}, not {top} alone")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if not (allow_empty and re.fullmatch(allow_empty, name))]
    top_cell = layout.cell(top)
    placed = sum(1 for _ in top_cell.each_inst())
    print(f"{output}: top cell {top}, {layout.cells()} cells, {placed} instances in the top cell, "
          f"database unit {layout.dbu:g} um")
    print(f"cells without layout: {' '.join(empty) or 'none'}")
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        info = layout.get_info(index)
        shapes = top_cell.shapes(index)
        texts = sum(1 for shape in shapes.each(db.Shapes.STexts))
        if shapes.size():
            print(f"  top cell layer {info.layer}/{info.datatype}: {shapes.size() - texts} shapes, {texts} texts")
    if unexpected:
        sys.exit(f"{output}: empty cells {' '.join(unexpected[:10])}")


def main():
    args = arguments()
    libraries = read_libraries(args.gds)
    layout = read_def(args.def_file, args.lef, args.layer_map, libraries[0].dbu)
    if not layout.has_cell(args.top):
        sys.exit(f"{args.def_file} holds no design {args.top}")
    replaced, boxes = replace_abstracts(layout, lef_macros(args.lef), libraries, args.allow_empty)
    print(f"replaced {replaced} cell abstracts by their layout; left without layout: {' '.join(boxes) or 'none'}")
    write_gds(layout, args.top, args.output)
    check(args.output, args.top, args.allow_empty)


if __name__ == "__main__":
    main()
