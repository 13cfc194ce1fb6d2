#!/usr/bin/env python3
import argparse
import glob
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def read_def(path, technology, lefs):
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or glob, technology first")
    parser.add_argument("--gds", action="append", required=True, help="cell library GDS file or glob")
    parser.add_argument("--empty", action="append", default=[], help="cell that has no layout and stays empty")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lefs = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    masters = set()
    for path in lefs:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", open(path).read(), re.M))
    layout = read_def(args.def_file, args.technology, lefs)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file}: no design {args.top}")

    # CELL LAYOUTS
    # Each cell that the DEF places gets the layout of the library cell of its
    # name in place of its LEF abstract.
    libraries = []
    for pattern in args.gds:
        for path in sorted(glob.glob(pattern)):
            library = db.Layout()
            library.read(path)
            libraries.append(library)

    missing = []
    replaced = 0
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        name = cell.name
        if name not in masters:
            continue
        source = next((library.cell(name) for library in libraries if library.has_cell(name)), None)
        if source is None:
            if name in args.empty:
                cell.clear()
                continue
            missing.append(name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    # PINS
    # The reader puts the port shapes on the pin datatype alone. They are copied
    # to the drawn datatype so that the deck sees metal under every pin.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        target = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            sys.exit(f"stray top cell {cell.name}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    top.write(args.out, options)
    print(f"gds: {replaced} cell layouts merged, {len(args.empty)} left empty, {copied} pin shapes drawn, "
          f"unit {layout.dbu:g} um, written to {args.out}")


if __name__ == "__main__":
    main()
