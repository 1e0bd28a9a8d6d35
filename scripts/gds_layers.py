#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

TILE_UM = 50.0
METAL = re.compile(r"^[MV]\d+$")


class Unreadable(Exception):
    pass


# LAYER NAMES
# The layer properties that the technology file names give each layer/datatype its
# name, and the LEF/DEF layer map of the same file tells the metal and via layers.
def read_layer_map(lyt_path):
    try:
        technology = ElementTree.parse(lyt_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"{lyt_path}: {error}")
    properties_file = technology.findtext("layer-properties_file")
    lefdef_map = technology.findtext("reader-options/lefdef/layer-map")
    if not properties_file or not lefdef_map:
        raise Unreadable(f"{lyt_path} names no layer properties or has no LEF/DEF layer map")

    names = {}
    routing = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", lefdef_map):
        names[(int(layer), int(datatype))] = name
        if METAL.match(name):
            routing[int(layer)] = name
    if not routing:
        raise Unreadable(f"{lyt_path}: no metal or via layer in the LEF/DEF layer map")

    properties_path = os.path.join(os.path.dirname(lyt_path), properties_file)
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"{properties_path}: {error}")
    for entry in properties.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        label = (entry.findtext("name") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", source)
        if not match or not label:
            continue
        label = re.sub(r"^\d+\s*/\s*\d+\s+", "", label)
        names[(int(match.group(1)), int(match.group(2)))] = label
    return names, routing


def layer_name(names, layer):
    if (layer, 0) in names:
        return re.sub(r" drawing$", "", names[(layer, 0)])
    entries = [label for (number, _), label in sorted(names.items()) if number == layer]
    return entries[0].split()[0] if entries else None


# LAYOUTS
def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Unreadable(f"{path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable(f"{path} has no cell {top_name}")
    return layout, top


def layer_index(layout, layer, datatype):
    index = layout.find_layer(db.LayerInfo(layer, datatype))
    return layout.layer(db.LayerInfo(layer, datatype)) if index is None else index


def holds(top, index, flags):
    layout = top.layout()
    for cell_index in [top.cell_index()] + list(top.called_cells()):
        for _ in layout.cell(cell_index).shapes(index).each(flags):
            return True
    return False


def labels(top, index):
    found = Counter()
    if not holds(top, index, db.Shapes.STexts):
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


# The XOR runs tile by tile on the flattened top cells. Pieces that a tile edge cuts are
# merged again before they are counted, so the count does not follow the tiling.
def xor_polygons(old_top, old_index, new_top, new_index, dbu, threads):
    processor = db.TilingProcessor()
    processor.input("old", old_top.begin_shapes_rec(old_index))
    processor.input("new", new_top.begin_shapes_rec(new_index))
    processor.dbu = dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, old ^ new)")
    processor.execute("layer XOR")
    difference.merge()
    return difference.count()


def compare(old_path, new_path, top_name, threads):
    old_layout, old_top = read_layout(old_path, top_name)
    new_layout, new_top = read_layout(new_path, top_name)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise Unreadable(f"the database units differ ({old_layout.dbu} and {new_layout.dbu} um)")

    layers = set()
    for layout in (old_layout, new_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    rows = []
    for layer, datatype in sorted(layers):
        old_index = layer_index(old_layout, layer, datatype)
        new_index = layer_index(new_layout, layer, datatype)
        try:
            old_shapes = db.Region(old_top.begin_shapes_rec(old_index)).count()
            new_shapes = db.Region(new_top.begin_shapes_rec(new_index)).count()
            old_labels = labels(old_top, old_index)
            new_labels = labels(new_top, new_index)
            shapes_differing = xor_polygons(old_top, old_index, new_top, new_index, old_layout.dbu, threads)
        except Exception as error:
            raise Unreadable(f"layer {layer}/{datatype} could not be compared: {error}")
        labels_differing = sum(((old_labels - new_labels) + (new_labels - old_labels)).values())
        rows.append({"layer": layer, "datatype": datatype, "old": old_shapes + sum(old_labels.values()),
                     "new": new_shapes + sum(new_labels.values()), "shapes": shapes_differing,
                     "labels": labels_differing})
    return rows


def main():
    parser = argparse.ArgumentParser(description="Layer by layer comparison of two GDS files: the metal mask list.")
    parser.add_argument("old", help="GDS of the release the change starts from")
    parser.add_argument("new", help="GDS of the changed release")
    parser.add_argument("--lyt", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--base", nargs="+", type=int, required=True,
                        help="GDS layer numbers that must not change, every datatype")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    try:
        names, routing = read_layer_map(args.lyt)
        base = sorted(set(args.base))
        unnamed = [layer for layer in base if layer_name(names, layer) is None]
        if unnamed:
            raise Unreadable(f"base layers {', '.join(map(str, unnamed))} are not in the layer map")
        rows = compare(args.old, args.new, args.top, args.threads)
        # A file without cell layouts would compare equal on every base layer.
        for side, path in (("old", args.old), ("new", args.new)):
            if not any(row[side] for row in rows if row["layer"] in base):
                raise Unreadable(f"{path} has no shape on any base layer")
    except Unreadable as error:
        print(f"FAIL masks: {error}")
        sys.exit(1)

    # REPORT
    print(f"old  {args.old}")
    print(f"new  {args.new}")
    print()
    print(f"{'layer':<8} {'name':<20} {'class':<6} {'old':>9} {'new':>9} {'result':<8} {'shapes':>8} {'labels':>8}")
    for row in rows:
        key = (row["layer"], row["datatype"])
        kind = "base" if row["layer"] in base else "metal" if row["layer"] in routing else "other"
        row["kind"] = kind
        result = "same" if row["shapes"] == 0 and row["labels"] == 0 else "differs"
        name = names.get(key, "not in the layer map")
        number = f"{row['layer']}/{row['datatype']}"
        print(f"{number:<8} {name:<20} {kind:<6} {row['old']:>9} {row['new']:>9} {result:<8} "
              f"{row['shapes']:>8} {row['labels']:>8}")
    print()
    print("The old and new columns count the shapes and labels of each flattened top cell. The shapes")
    print("column counts the polygons of the XOR, and the labels column the texts found in one file only.")
    print()

    # A metal mask changes when the polygons of any datatype of its layer differ. Labels
    # are not drawn on a mask.
    print("base layers: " + ", ".join(f"{layer} {layer_name(names, layer)}" for layer in base))
    changed = sorted({row["layer"] for row in rows if row["kind"] == "metal" and row["shapes"]})
    drawn = {row["layer"] for row in rows if row["old"] or row["new"]}
    unchanged = sorted((set(routing) & drawn) - set(base) - set(changed))
    empty = sorted(set(routing) - drawn - set(base))
    for title, layers in (("metal masks that differ", changed), ("metal masks that are the same", unchanged),
                          ("metal layers in neither file", empty)):
        print(f"{title}: " + (", ".join(f"{routing[layer]} ({layer})" for layer in layers) or "none"))

    failed = [row for row in rows if row["kind"] == "base" and (row["shapes"] or row["labels"])]
    seconds = time.time() - started
    if failed:
        listed = ", ".join(f"{row['layer']}/{row['datatype']} {names.get((row['layer'], row['datatype']), '')}".strip()
                           for row in failed)
        print(f"FAIL masks: {len(failed)} base layers differ: {listed} ({seconds:.0f} s)")
        sys.exit(1)
    print(f"PASS masks: every base layer is the same, {len(changed)} metal masks differ ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
