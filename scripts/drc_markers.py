#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

RULES = {"V6.M7.AUX.2": "V6", "V7.M8.AUX.2": "V7"}
EXAMPLES = 3


def fail(message):
    sys.exit(f"drc_markers.py: {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(str(error))


# LEF
def read_lefs(paths):
    vias = {}
    blocks = {}
    for path in paths:
        lines = read_text(path).splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) >= 2 and words[0] == "VIA":
                name, layer, rects = words[1], None, defaultdict(list)
                index += 1
                while not lines[index].split()[:2] == ["END", name]:
                    item = lines[index].replace(";", " ").split()
                    if item[:1] == ["LAYER"]:
                        layer = item[1]
                    elif item[:1] == ["RECT"]:
                        rects[layer].append(tuple(float(value) for value in item[1:5]))
                    index += 1
                vias[name] = rects
            elif len(words) >= 2 and words[0] == "MACRO":
                name, kind, size = words[1], None, None
                index += 1
                while not lines[index].split()[:2] == ["END", name]:
                    item = lines[index].replace(";", " ").split()
                    if item[:1] == ["CLASS"]:
                        kind = item[1]
                    elif item[:1] == ["SIZE"]:
                        size = (float(item[1]), float(item[3]))
                    index += 1
                if kind == "BLOCK":
                    if size is None:
                        fail(f"{path}: block {name} has no SIZE")
                    blocks[name] = size
            index += 1
    return vias, blocks


# DEF
def sections(text):
    found = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}$", text, re.S | re.M)
        if not match:
            fail(f"the DEF has no {name} section")
        found[name] = match.group(1)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail("the DEF has no UNITS line")
    return int(units.group(1)), found


def statements(section):
    for statement in section.split(";"):
        words = statement.split()
        if words:
            yield words


def option(words, key, count):
    if key not in words:
        return None
    at = words.index(key)
    return [int(value) for value in words[at + 1:at + 1 + count]]


def generated_cuts(words, units):
    """Cut rectangles of a DEF via, in microns from its origin, keyed by cut layer."""
    cuts = defaultdict(list)
    if "VIARULE" in words:
        width, height = option(words, "CUTSIZE", 2)
        layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        space_x, space_y = option(words, "CUTSPACING", 2)
        rows, columns = option(words, "ROWCOL", 2) or [1, 1]
        origin = option(words, "ORIGIN", 2) or [0, 0]
        if "OFFSET" in words or "PATTERN" in words:
            fail(f"via {words[1]}: OFFSET and PATTERN are not read")
        span_x = columns * width + (columns - 1) * space_x
        span_y = rows * height + (rows - 1) * space_y
        for row in range(rows):
            for column in range(columns):
                left = origin[0] - span_x / 2 + column * (width + space_x)
                bottom = origin[1] - span_y / 2 + row * (height + space_y)
                cuts[layers[1]].append((left / units, bottom / units, (left + width) / units, (bottom + height) / units))
    else:
        for at, word in enumerate(words):
            if word == "RECT":
                x1, y1, x2, y2 = (int(words[at + index]) for index in (3, 4, 7, 8))
                cuts[words[at + 1]].append((x1 / units, y1 / units, x2 / units, y2 / units))
    return cuts


def placed_vias(words, names):
    """(via name, x, y, following words) of every via in one net's routing, in database units."""
    point = [None, None]
    at = min((words.index(word) for word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") if word in words), default=len(words))
    while at < len(words):
        if words[at] != "(":
            at += 1
            continue
        close = words.index(")", at)
        values = words[at + 1:close]
        if len(values) in (2, 3):
            for axis in (0, 1):
                if values[axis] != "*":
                    try:
                        point[axis] = int(values[axis])
                    except ValueError:
                        fail(f"net {words[1]}: unparsed point ( {' '.join(values)} )")
        at = close + 1
        if at == len(words) or words[at] in ("(", "NEW", "+", "MASK", "VIRTUAL", "RECT"):
            continue
        if words[at] not in names:
            fail(f"net {words[1]}: unparsed word {words[at]} after a point")
        yield words[at], point[0], point[1], words[at + 1:at + 5]


def read_def(path, lef_vias, blocks):
    units, parts = sections(read_text(path))

    via_cuts = {}
    for name, rects in lef_vias.items():
        via_cuts[name] = {layer: shapes for layer, shapes in rects.items() if re.fullmatch(r"V\d", layer)}
    for words in statements(parts["VIAS"]):
        if words[0] != "-":
            fail(f"unparsed via statement: {' '.join(words[:4])}")
        via_cuts[words[1]] = generated_cuts(words, units)

    macros = []
    for words in statements(parts["COMPONENTS"]):
        if words[2] not in blocks:
            continue
        place = next((word for word in ("PLACED", "FIXED") if word in words), None)
        if place is None:
            fail(f"macro {words[1]} is not placed")
        at = words.index(place)
        x, y, orient = int(words[at + 2]) / units, int(words[at + 3]) / units, words[at + 5]
        width, height = blocks[words[2]]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((words[1], (x, y, x + width, y + height)))
    if blocks and not macros:
        fail("the DEF places no macro of the LEFs' blocks")

    cuts = {}
    counts = Counter()
    for section, kind in (("SPECIALNETS", "supply"), ("NETS", "signal")):
        for words in statements(parts[section]):
            if words[0] != "-":
                fail(f"unparsed net statement in {section}: {' '.join(words[:4])}")
            net = words[1]
            for via, x, y, rest in placed_vias(words, via_cuts):
                if "DO" in rest:
                    fail(f"net {net}: via arrays with DO are not read")
                for layer, rects in via_cuts[via].items():
                    if layer not in RULES.values():
                        continue
                    shape = "array" if len(rects) > 1 else "single"
                    for x1, y1, x2, y2 in rects:
                        box = (x / units + x1, y / units + y1, x / units + x2, y / units + y2)
                        cuts[layer, key(box)] = (kind, shape, net, via, box)
                        counts[layer, kind, shape] += 1
    return macros, cuts, counts


def key(box):
    """Centre of a box in half nanometres, so that a GDS marker and a DEF cut meet exactly."""
    return round((box[0] + box[2]) * 1000), round((box[1] + box[3]) * 1000)


# MARKERS
def read_markers(folder):
    folder = Path(folder)
    text = read_text(folder / "violations.txt")
    if not list(folder.glob("window*.lyrdb")):
        fail(f"{folder} holds no window*.lyrdb, so the deck did not run there")
    markers = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            fail(f"violations.txt:{number}: unparsed line: {line}")
        try:
            box = tuple(float(value) for value in words[1:])
        except ValueError:
            fail(f"violations.txt:{number}: unparsed line: {line}")
        if words[0] in RULES:
            markers.append((words[0], number, box))
    return markers


def inside(box, area):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    return area[0] <= x <= area[2] and area[1] <= y <= area[3]


def main():
    parser = argparse.ArgumentParser(description="V6.M7.AUX.2 and V7.M8.AUX.2 markers by the shape they sit on")
    parser.add_argument("--drc", required=True, help="the sign-off run's drc folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that run read")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, and the macro LEF where there are macros")
    parser.add_argument("--rules", nargs="+", default=list(RULES), help="via rules onto the metal above, such as V5.M6.AUX.2")
    args = parser.parse_args()

    RULES.clear()
    for rule in args.rules:
        match = re.fullmatch(r"(V(\d))\.M(\d)\.AUX\.2", rule)
        if not match or int(match.group(3)) != int(match.group(2)) + 1:
            fail(f"{rule} is not a via rule onto the metal above")
        RULES[rule] = match.group(1)
    lef_vias, blocks = read_lefs(args.lef)
    markers = read_markers(args.drc)
    macros, cuts, counts = read_def(args.def_file, lef_vias, blocks)

    # Every marker must be exactly one cut of the DEF, with the same size.
    classes = defaultdict(list)
    for rule, number, box in markers:
        layer = RULES[rule]
        found = cuts.get((layer, key(box)))
        if found is None:
            fail(f"violations.txt:{number}: {rule} at {box} matches no {layer} cut of the DEF")
        kind, shape, net, via, cut = found
        if any(abs(a - b) > 0.0006 for a, b in zip(box, cut)):
            fail(f"violations.txt:{number}: {rule} at {box} is not the size of its cut {cut}")
        place = "macro" if any(inside(box, area) for _, area in macros) else "cells"
        classes[rule, kind, shape, place].append((box, net, via))

    print(f"{'rule':<12} {'class':<15} {'over':<7} {'markers':>8}  {'cuts in die':>11}  examples (um)")
    for rule, layer in RULES.items():
        total = 0
        for (name, kind, shape, place), items in sorted(classes.items()):
            if name != rule:
                continue
            total += len(items)
            nets = "/".join(sorted({net for _, net, _ in items})) if kind == "supply" else f"{len({net for _, net, _ in items})} nets"
            places = " ".join(f"({(box[0] + box[2]) / 2:.3f},{(box[1] + box[3]) / 2:.3f})" for box, _, _ in items[:EXAMPLES])
            print(f"{rule:<12} {kind + ' ' + shape:<15} {place:<7} {len(items):>8}  {'':>11}  {nets} {places}")
        print(f"{rule:<12} {'all':<15} {'':<7} {total:>8}")
        for (cut_layer, kind, shape), number in sorted(counts.items()):
            if cut_layer == layer:
                print(f"{layer:<12} {kind + ' ' + shape:<15} {'die':<7} {'':>8}  {number:>11}")
    print(f"macros {len(macros)}, markers read {len(markers)}, every one a cut of the DEF")


if __name__ == "__main__":
    main()
