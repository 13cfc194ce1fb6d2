#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

WIRING = re.compile(r"^(M[1-9]|V[0-9]|PAD)$", re.IGNORECASE)
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
LAYER_NUMBER = re.compile(r"(\d+)\s*/\s*(\d+)")
COLUMNS = ["layer", "datatype", "name", "kind", "frozen", "shapes_before", "shapes_after",
           "texts_before", "texts_after", "xor_area_um2", "texts_differing", "xor_box_um", "changed"]


class Failure(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        raise Failure(message)


# LAYER NAMES
def technology_names(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"cannot read {path}: {error}")
    properties = root.findtext("layer-properties_file")
    if properties:
        names.update(properties_names(os.path.join(os.path.dirname(path), properties)))
    # The LEF/DEF reader's map names the layers that the table of colours leaves out
    mapping = root.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", mapping):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def properties_names(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read {path}: {error}")
    for entry in root.iter("properties"):
        title = (entry.findtext("name") or "").strip()
        numbers = LAYER_NUMBER.match(title)
        if not numbers:
            continue
        key = (int(numbers.group(1)), int(numbers.group(2)))
        # An entry that draws several layers names only the one of its title
        sources = [LAYER_NUMBER.match(source.text or "") for source in entry.findall("source")]
        if not any(match and (int(match.group(1)), int(match.group(2))) == key for match in sources):
            continue
        words = title[numbers.end():].split()
        suffix = ""
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            suffix = PURPOSES[words.pop().lower()]
        if words:
            names[key] = "_".join(words) + suffix
    return names


def map_names(path):
    names = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            match = LAYER_NUMBER.search(line)
            name = (line[:match.start()] + " " + line[match.end():]).replace(":", " ").split() if match else []
            if len(name) != 1:
                raise Failure(f"{path}:{number}: expected one layer/datatype and one name")
            names[(int(match.group(1)), int(match.group(2)))] = name[0]
    return names


def wiring(name):
    return bool(WIRING.match(name.split(".")[0]))


# LAYOUTS
def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path} has no cell {top_name}")
    return layout, top


def multiplicities(layout, top):
    # Flat placements of each cell under the top, counted through the hierarchy
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += count * instance.size()
    return counts


def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def shape_counts(layout, placements, index):
    shapes = texts = 0
    for cell_index, count in placements.items():
        cell_shapes = layout.cell(cell_index).shapes(index)
        size = cell_shapes.size()
        if not size:
            continue
        cell_texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
        shapes += count * (size - cell_texts)
        texts += count * cell_texts
    return shapes, texts


def flat_texts(layout, top, index):
    texts = collections.Counter()
    iterator = layout.begin_shapes(top, index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


# XOR
class Difference(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.box = db.Box()

    def put(self, ix, iy, tile, difference, dbu, clip):
        self.area += difference.area()
        self.box += difference.bbox()


def xor_layers(keys, before, after, tile_um, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = before[0].dbu
    processor.tile_size(tile_um, tile_um)
    differences = {}
    script = []
    for number, key in enumerate(keys):
        for side, (layout, top, indexes) in (("before", before), ("after", after)):
            index = indexes.get(key)
            source = layout.begin_shapes(top, index) if index is not None else db.Region()
            processor.input(f"{side}{number}", source)
        differences[key] = Difference()
        processor.output(f"difference{number}", differences[key])
        # A layout within one tile is processed whole, without a _tile
        script.append(f"_output(difference{number}, _tile ? (before{number} & _tile) ^ (after{number} & _tile)"
                      f" : before{number} ^ after{number})")
    processor.queue(";\n".join(script))
    processor.execute("layer XOR")
    return differences


def area_text(value):
    return f"{value:.10f}".rstrip("0").rstrip(".")


def main():
    parser = Parser(description="Compare the masks of two GDS files of a block layer by layer.")
    parser.add_argument("--before", required=True, help="GDS of the released layout")
    parser.add_argument("--after", required=True, help="GDS of the new layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="CSV with one row a layer")
    parser.add_argument("--frozen", nargs="*", metavar="LAYER",
                        help="layers that must not differ, by name or layer/datatype (default: every base layer)")
    parser.add_argument("--technology", help="KLayout technology file that names the layers")
    parser.add_argument("--layer-map", action="append", default=[],
                        help="file of 'name layer/datatype' lines, taken over the technology's names")
    parser.add_argument("--tile", type=float, default=20, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = {}
    if args.technology:
        if not os.path.isfile(args.technology):
            raise Failure(f"missing {args.technology}")
        names.update(technology_names(args.technology))
    for path in args.layer_map:
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
        names.update(map_names(path))
    if not names:
        raise Failure("no layer names: give --technology or --layer-map")

    by_name = collections.defaultdict(set)
    for key, name in names.items():
        by_name[name].add(key)
    if args.frozen is None:
        frozen = {key for key, name in names.items() if not wiring(name)}
    else:
        frozen = set()
        for word in args.frozen:
            number = re.fullmatch(r"(\d+)/(\d+)", word)
            if number:
                frozen.add((int(number.group(1)), int(number.group(2))))
            elif word in by_name:
                frozen |= by_name[word]
            else:
                raise Failure(f"frozen layer {word} is not a known layer name")

    for path in (args.before, args.after):
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
    layout_before, top_before = read(args.before, args.top)
    layout_after, top_after = read(args.after, args.top)
    if abs(layout_before.dbu - layout_after.dbu) > 1e-12:
        raise Failure(f"database units differ: {layout_before.dbu:g} um in {args.before}, "
                      f"{layout_after.dbu:g} um in {args.after}")
    dbu = layout_before.dbu

    before = (layout_before, top_before, layer_indexes(layout_before))
    after = (layout_after, top_after, layer_indexes(layout_after))
    keys = sorted(set(before[2]) | set(after[2]))
    differences = xor_layers(keys, before, after, args.tile, args.threads)

    # ROWS
    placements_before = multiplicities(layout_before, top_before)
    placements_after = multiplicities(layout_after, top_after)
    rows = []
    differing = []
    for key in keys:
        counts = []
        texts = []
        for (layout, top, indexes), placements in ((before, placements_before), (after, placements_after)):
            index = indexes.get(key)
            shapes, text_count = shape_counts(layout, placements, index) if index is not None else (0, 0)
            counts.append((shapes, text_count))
            texts.append(flat_texts(layout, top, index) if text_count else collections.Counter())
        texts_differing = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        difference = differences[key]
        changed = difference.area > 0 or texts_differing > 0
        name = names.get(key, "")
        kind = ("wiring" if wiring(name) else "base") if name else "unnamed"
        box = difference.box
        corners = (box.left, box.bottom, box.right, box.top)
        corners = "" if box.empty() else " ".join(f"{value * dbu:g}" for value in corners)
        rows.append({
            "layer": key[0], "datatype": key[1], "name": name, "kind": kind,
            "frozen": "yes" if key in frozen else "no",
            "shapes_before": counts[0][0], "shapes_after": counts[1][0],
            "texts_before": counts[0][1], "texts_after": counts[1][1],
            "xor_area_um2": area_text(difference.area * dbu * dbu),
            "texts_differing": texts_differing,
            "xor_box_um": corners,
            "changed": "yes" if changed else "no",
        })
        if changed:
            differing.append((key, name or f"{key[0]}/{key[1]}"))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    summary = f"masks: {len(differing)} layers differ"
    if differing:
        summary += ": " + ", ".join(label for _, label in differing)
    print(summary)

    # VERDICT
    failed = False
    frozen_differing = [label for key, label in differing if key in frozen]
    if frozen_differing:
        print(f"FAIL  frozen layers differ: {', '.join(frozen_differing)}")
        failed = True
    unnamed_differing = [label for key, label in differing if key not in names]
    if unnamed_differing:
        print(f"FAIL  layers without a name differ: {', '.join(unnamed_differing)}")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL  {failure}", file=sys.stderr)
        sys.exit(1)
