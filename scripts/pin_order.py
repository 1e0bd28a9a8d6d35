#!/usr/bin/env python3
import argparse
import re
import sys

# Orientation of a pin: the shape's point (x, y) goes to this one.
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}

# Ports are listed north to south on the long edges, where core 0 is northmost, and west
# to east on the short ones.
EDGE_ORDER = ("west", "east", "south", "north")


def fail(message):
    print(f"pin order: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not design or not units or not die or not pins:
        fail(f"{path} lacks DESIGN, UNITS, a rectangular DIEAREA or PINS")
    entries = [entry.strip() for entry in pins.group(2).split(";") if entry.strip()]
    if len(entries) != int(pins.group(1)):
        fail(f"{path} announces {pins.group(1)} pins and holds {len(entries)}")
    return design.group(1), int(units.group(1)), tuple(int(value) for value in die.groups()), entries


def parse_pin(entry):
    name = re.match(r"- (\S+)", entry)
    direction = re.search(r"\+ DIRECTION (\w+)", entry)
    use = re.search(r"\+ USE (\w+)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    if not (name and direction and place and shapes):
        fail(f"unparsed pin: {' '.join(entry.split())[:120]}")
    x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
    if orient not in ORIENT:
        fail(f"pin {name.group(1)} has orientation {orient}")
    boxes = []
    for layer, *corners in shapes:
        x0, y0, x1, y1 = (int(value) for value in corners)
        a = ORIENT[orient](x0, y0)
        b = ORIENT[orient](x1, y1)
        boxes.append((layer, x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1])))
    return name.group(1), direction.group(1).lower(), use.group(1) if use else "SIGNAL", boxes


def edge_of(box, die):
    _, x0, y0, x1, y1 = box
    touched = []
    if x0 <= die[0]:
        touched.append("west")
    if x1 >= die[2]:
        touched.append("east")
    if y0 <= die[1]:
        touched.append("south")
    if y1 >= die[3]:
        touched.append("north")
    return touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design, units, die, entries = read_def(args.def_file)
    rows = {edge: [] for edge in EDGE_ORDER}
    supplies = []
    for entry in entries:
        name, direction, use, boxes = parse_pin(entry)
        if use in ("POWER", "GROUND"):
            for layer, x0, y0, x1, y1 in boxes:
                supplies.append((name, direction, layer, (x0 + x1) / 2, (y0 + y1) / 2))
            continue
        if len(boxes) != 1:
            fail(f"signal pin {name} has {len(boxes)} shapes")
        edges = edge_of(boxes[0], die)
        if len(edges) != 1:
            fail(f"signal pin {name} touches {edges or 'no edge'} of the die")
        layer, x0, y0, x1, y1 = boxes[0]
        rows[edges[0]].append((name, direction, layer, (x0 + x1) / 2, (y0 + y1) / 2))

    rows["west"].sort(key=lambda row: -row[4])
    rows["east"].sort(key=lambda row: -row[4])
    rows["south"].sort(key=lambda row: row[3])
    rows["north"].sort(key=lambda row: row[3])
    supplies.sort(key=lambda row: (row[3], row[0]))

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    lines = [f"# {design}, die {width:g} x {height:g} um, written by scripts/pin_order.py from {args.def_file}",
             "# positions are pin centres in um from the die's lower left corner",
             "# edge\tindex\tport\tdirection\tlayer\tx_um\ty_um"]
    for edge in EDGE_ORDER + ("face",):
        listed = supplies if edge == "face" else rows[edge]
        for index, (name, direction, layer, x, y) in enumerate(listed, 1):
            lines.append(f"{edge}\t{index}\t{name}\t{direction}\t{layer}\t{x / units:.3f}\t{y / units:.3f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{edge} {len(rows[edge])}" for edge in EDGE_ORDER)
    print(f"pin order: {counts}, supply straps {len(supplies)}, written to {args.out}")


if __name__ == "__main__":
    main()
