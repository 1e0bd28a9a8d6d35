#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = ("west", "east", "south", "north")


def fail(message):
    print(f"abstract: {message}", file=sys.stderr)
    sys.exit(1)


def to_dbu(text, units):
    return round(float(text) * units)


def layer_clearances(path, units):
    """Largest spacing that each routing layer asks of any shape, wide metal included."""
    with open(path) as handle:
        text = handle.read()
    clearances = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)]
        table = re.search(r"\bSPACINGTABLE\b(.*?);", body, re.S)
        if table:
            for row in re.findall(r"\bWIDTH\s+([\d.\s]+)", table.group(1)):
                values += [float(value) for value in row.split()[1:]]
        if not values:
            fail(f"layer {name} has no spacing rule in {path}")
        clearances[name] = round(max(values) * units)
    return clearances


def read_supply(path):
    shapes = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                fail(f"unparsed supply shape: {line.strip()}")
            net, layer, *box = fields
            shapes.setdefault(net, {}).setdefault(layer, []).append(tuple(int(value) for value in box))
    if not shapes:
        fail(f"{path} holds no supply shape")
    return shapes


def parse_macro(text, units):
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        fail("no MACRO in the blocked abstract")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail("the macro has no SIZE")
    die = (0, 0, to_dbu(size.group(1), units), to_dbu(size.group(2), units))
    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
        shapes = []
        layer = None
        for token in re.finditer(r"\bLAYER\s+(\S+)\s*;|\bRECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;",
                                 pin.group(2)):
            if token.group(1):
                layer = token.group(1)
            elif layer is None:
                fail(f"pin {pin.group(1)} has a RECT before its LAYER")
            else:
                shapes.append((layer, tuple(to_dbu(value, units) for value in token.groups()[1:])))
        if not shapes:
            fail(f"pin {pin.group(1)} has no RECT")
        pins.append({"name": pin.group(1), "use": use.group(1) if use else "SIGNAL", "shapes": shapes,
                     "span": pin.span()})
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if not obs:
        fail("the blocked abstract has no OBS")
    blocked = re.findall(r"\bLAYER\s+(\S+)\s*;", obs.group(1))
    return macro, die, pins, blocked, obs


def nearest_edge(box, die):
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(EDGES, key=lambda edge: gaps[edge])


def corridor(box, edge, die, clearance):
    """The pin and the stretch from it to its edge, grown by the clearance."""
    x0, y0, x1, y1 = box
    if edge == "west":
        cut = (die[0], y0 - clearance, x1 + clearance, y1 + clearance)
    elif edge == "east":
        cut = (x0 - clearance, y0 - clearance, die[2], y1 + clearance)
    elif edge == "south":
        cut = (x0 - clearance, die[1], x1 + clearance, y1 + clearance)
    else:
        cut = (x0 - clearance, y0 - clearance, x1 + clearance, die[3])
    return (max(cut[0], die[0]), max(cut[1], die[1]), min(cut[2], die[2]), min(cut[3], die[3]))


def subtract(area, holes, swap=False):
    """Rectangles that cover the area less the holes, cut in slabs along x (along y when swapped)."""
    turn = (lambda box: (box[1], box[0], box[3], box[2])) if swap else (lambda box: box)
    area = turn(area)
    holes = [turn(hole) for hole in holes]
    edges = sorted({area[0], area[2]} | {hole[0] for hole in holes} | {hole[2] for hole in holes})
    edges = [edge for edge in edges if area[0] <= edge <= area[2]]
    pieces = []
    running = {}
    for left, right in zip(edges, edges[1:]):
        covered = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        free = []
        bottom = area[1]
        for low, high in covered:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < area[3]:
            free.append((bottom, area[3]))
        for span in list(running):
            if span not in free:
                pieces.append((running.pop(span), span[0], left, span[1]))
        for span in free:
            running.setdefault(span, left)
    for span, start in running.items():
        pieces.append((start, span[0], area[2], span[1]))
    return [turn(piece) for piece in pieces]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contained(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def rect_lines(boxes, units, indent):
    digits = len(str(units)) - 1
    number = lambda value: f"{value / units:.{digits}f}".rstrip("0").rstrip(".")
    return [f"{indent}RECT  {' '.join(number(value) for value in box)} ;" for box in sorted(boxes)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocked", required=True, help="abstract with every used layer blocked over the die")
    parser.add_argument("--supply", required=True, help="supply shapes above the signal layers")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.blocked) as handle:
        text = handle.read()
    units_match = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units_match:
        fail("the blocked abstract has no DATABASE MICRONS")
    units = int(units_match.group(1))
    clearances = layer_clearances(args.tech_lef, units)
    supply = read_supply(args.supply)
    supply_layers = sorted({layer for layers in supply.values() for layer in layers})
    macro, die, pins, blocked, obs = parse_macro(text, units)

    # PIN ACCESS
    holes = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["shapes"]:
            if layer in supply_layers:
                fail(f"signal pin {pin['name']} lies on the supply layer {layer}")
            if layer not in clearances:
                fail(f"pin {pin['name']} is on {layer}, which has no spacing rule")
            edge = nearest_edge(box, die)
            holes.setdefault(layer, []).append(corridor(box, edge, die, clearances[layer]))

    # SUPPLY PINS
    # The supply layers are written as drawn, every shape a pin shape, and carry no
    # obstruction. Shapes that lie inside another of the same net and layer are dropped.
    supply_uses = {pin["name"]: pin for pin in pins if pin["use"] in ("POWER", "GROUND")}
    if set(supply_uses) != set(supply):
        fail(f"supply pins {sorted(supply_uses)} against supply nets {sorted(supply)}")
    for name, layers in supply.items():
        for layer, boxes in layers.items():
            kept = []
            for index, box in enumerate(boxes):
                if not any(contained(box, other) and (box != other or later < index)
                           for later, other in enumerate(boxes) if later != index):
                    kept.append(box)
            layers[layer] = kept
        for layer, box in supply_uses[name]["shapes"]:
            if layer in layers and not any(contained(box, shape) for shape in layers[layer]):
                fail(f"pin {name} has a shape on {layer} that the supply shapes do not cover")

    # OBSTRUCTION
    obs_lines = ["  OBS"]
    for layer in blocked:
        if layer in supply_layers:
            continue
        cuts = holes.get(layer, [])
        boxes = min(subtract(die, cuts), subtract(die, cuts, swap=True), key=len)
        for pin in pins:
            for pin_layer, box in pin["shapes"]:
                if pin_layer == layer and any(overlaps(box, piece) for piece in boxes):
                    fail(f"pin {pin['name']} is still under the obstruction on {layer}")
        obs_lines.append(f"    LAYER {layer} ;")
        obs_lines += rect_lines(boxes, units, "     ")
    obs_lines.append("  END")

    # WRITE
    body = macro.group(2)
    pieces = []
    position = 0
    for pin in pins:
        if pin["name"] not in supply_uses:
            continue
        start, end = pin["span"]
        original = body[start:end]
        header = re.match(r"(.*?^\s*PORT\s*$)", original, re.M | re.S)
        if not header:
            fail(f"supply pin {pin['name']} has no PORT")
        lines = [header.group(1)]
        for layer, boxes in sorted(supply[pin["name"]].items()):
            lines.append(f"      LAYER {layer} ;")
            lines += rect_lines(boxes, units, "        ")
        lines += ["    END", f"  END {pin['name']}"]
        pieces += [body[position:start], "\n".join(lines)]
        position = end
    pieces.append(body[position:obs.start()])
    pieces.append("\n".join(obs_lines) + "\n")
    pieces.append(body[obs.end():].lstrip("\n"))
    new_body = "".join(pieces)
    start, end = macro.span(2)
    with open(args.out, "w") as handle:
        handle.write(text[:start] + new_body + text[end:])

    cut = ", ".join(f"{layer} {len(boxes)}" for layer, boxes in sorted(holes.items()))
    shapes = ", ".join(f"{name} {sum(len(boxes) for boxes in layers.values())}" for name, layers in sorted(supply.items()))
    print(f"abstract: pin access cut on {cut}; supply pins on {' '.join(supply_layers)} with {shapes} shapes; "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
