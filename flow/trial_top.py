#!/usr/bin/env python3
import argparse
import os
import re
import sys

REGIONS = {"west": "left", "east": "right", "south": "bottom", "north": "top"}
INSTANCE = "u_block"


def fail(message):
    print(f"trial top: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


# LEF
def lef_units(text, path):
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path} has no DATABASE MICRONS")
    return int(units.group(1))


def lef_rects(content, scale, owner):
    found = []
    layer = None
    for token in re.finditer(r"\bLAYER\s+(\S+)\s*;|\bRECT\s+([^;]*);|\b(POLYGON)\b", content):
        if token.group(3):
            fail(f"{owner} has a POLYGON, which is not read")
        if token.group(1):
            layer = token.group(1)
            continue
        values = token.group(2).split()
        if layer is None or len(values) != 4:
            fail(f"unparsed RECT in {owner}")
        x0, y0, x1, y1 = (round(float(value) * scale) for value in values)
        found.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return found


def read_macro(path, top, scale=None):
    text = read_text(path)
    scale = scale or lef_units(text, path)
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path} has no MACRO {top}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        fail(f"MACRO {top} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
        shapes = lef_rects(pin.group(2), scale, f"PIN {pin.group(1)}")
        if not direction or not shapes:
            fail(f"PIN {pin.group(1)} has no DIRECTION or no shape")
        pins[pin.group(1)] = {"direction": direction.group(1).lower(), "use": use.group(1) if use else "SIGNAL",
                              "shapes": shapes}
    if not pins:
        fail(f"MACRO {top} has no pins")
    obstruction = {}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1), re.M | re.S)
    for layer, box in lef_rects(obs.group(1) if obs else "", scale, "OBS"):
        obstruction.setdefault(layer, []).append(box)
    width, height = (round(float(value) * scale) for value in size.groups())
    return (width, height), pins, obstruction


def nearest_edge(box, size):
    gaps = {"west": box[0], "east": size[0] - box[2], "south": box[1], "north": size[1] - box[3]}
    return min(gaps, key=gaps.get)


def tech_rules(path):
    """Routing layer widths and the metal shapes of the fixed vias, in database units."""
    text = read_text(path)
    scale = lef_units(text, path)
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if re.search(r"\bTYPE\s+ROUTING\b", body) and width:
            widths[name] = round(float(width.group(1)) * scale)
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        vias[name] = [(layer, box) for layer, box in lef_rects(body, scale, f"VIA {name}") if layer in widths]
    if not widths or not vias:
        fail(f"{path} has no routing layers or no vias")
    return scale, widths, vias


# NETLIST
def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def write_netlist(args):
    size, pins, _ = read_macro(args.lef, args.top)
    buses = {}
    sides = {edge: [] for edge in REGIONS}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base, bit = split_bit(name)
        entry = buses.setdefault(base, {"direction": pin["direction"], "bits": set()})
        if entry["direction"] != pin["direction"]:
            fail(f"bus {base} mixes directions")
        if bit is not None:
            entry["bits"].add(bit)
        edges = {nearest_edge(box, size) for _, box in pin["shapes"]}
        if len(edges) != 1:
            fail(f"pin {name} has shapes near {sorted(edges)}")
        sides[edges.pop()].append(name)

    ports = []
    for base, entry in sorted(buses.items()):
        bits = entry["bits"]
        if bits and bits != set(range(min(bits), max(bits) + 1)):
            fail(f"bus {base} has gaps in its bits")
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        ports.append((f"{entry['direction']} {width}{base}", base))
    lines = ["module trial_top ("]
    lines += [f"    {declaration}," for declaration, _ in ports[:-1]] + [f"    {ports[-1][0]}", ");", ""]
    lines.append(f"{args.top} {INSTANCE} (")
    connections = [f"    .{base}({base})" for _, base in ports]
    lines += [f"{connection}," for connection in connections[:-1]] + [connections[-1], ");", "", "endmodule"]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "trial_top.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(os.path.join(args.out, "sides.tcl"), "w") as handle:
        for edge, names in sides.items():
            if names:
                listed = " ".join("{" + name + "}" for name in sorted(names))
                handle.write(f"set_io_pin_constraint -region {REGIONS[edge]}:* -pin_names [list {listed}]\n")
    counts = ", ".join(f"{edge} {len(names)}" for edge, names in sides.items())
    print(f"trial top: {sum(len(names) for names in sides.values())} ports ({counts}) wired to {INSTANCE}")


# DEF
ORIENT = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
}


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
        match = re.search(rf"^{name}\s+(\d+)\s*;\s*$(.*?)^END\s+{name}\s*$", text, re.M | re.S)
        sections[name] = ([entry.strip() for entry in match.group(2).split(";") if entry.strip()]
                          if match else None)
        if match and len(sections[name]) != int(match.group(1)):
            fail(f"DEF {name} announces {match.group(1)} entries and holds {len(sections[name])}")
    return sections


def via_shapes(entries, widths, tech_vias):
    """Metal shapes of every via the DEF may use, its own generated ones included."""
    vias = dict(tech_vias)
    for entry in entries or []:
        name = re.match(r"-\s+(\S+)", entry).group(1)
        rects = re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if rects:
            vias[name] = [(layer, tuple(int(value) for value in box)) for layer, *box in rects if layer in widths]
            continue
        rule = {key: re.search(rf"\+\s*{key}\s+([^+]*)", entry) for key in
                ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET")}
        if not all(rule[key] for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE")):
            fail(f"unparsed via {name}")
        cut_x, cut_y = (int(value) for value in rule["CUTSIZE"].group(1).split())
        bottom, _, top = rule["LAYERS"].group(1).split()
        space_x, space_y = (int(value) for value in rule["CUTSPACING"].group(1).split())
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule["ENCLOSURE"].group(1).split())
        rows, columns = (int(value) for value in rule["ROWCOL"].group(1).split()) if rule["ROWCOL"] else (1, 1)
        origin_x, origin_y = (int(value) for value in rule["ORIGIN"].group(1).split()) if rule["ORIGIN"] else (0, 0)
        offsets = [int(value) for value in rule["OFFSET"].group(1).split()] if rule["OFFSET"] else [0, 0, 0, 0]
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2
        vias[name] = [
            (bottom, (origin_x + offsets[0] - half_x - bottom_x, origin_y + offsets[1] - half_y - bottom_y,
                      origin_x + offsets[0] + half_x + bottom_x, origin_y + offsets[1] + half_y + bottom_y)),
            (top, (origin_x + offsets[2] - half_x - top_x, origin_y + offsets[3] - half_y - top_y,
                   origin_x + offsets[2] + half_x + top_x, origin_y + offsets[3] + half_y + top_y)),
        ]
    return vias


def segment(start, end, width):
    """A wire from one point to the next, each end grown by its own extension."""
    (x0, y0, ext0), (x1, y1, ext1) = sorted([start, end])
    half = width // 2
    if y0 == y1:
        return (x0 - ext0, y0 - half, x1 + ext1, y0 + half)
    if x0 == x1:
        return (x0 - half, y0 - ext0, x0 + half, y1 + ext1)
    fail(f"diagonal wire from {start[:2]} to {end[:2]}")


def route_shapes(entry, widths, vias, special):
    """Metal shapes of a net's routing: one node per wire segment or patch, one per via."""
    nodes = []
    for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", entry)[1:]:
        part = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", part)[0]
        tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", part)
        if not tokens or tokens[0] not in widths:
            fail(f"unparsed routing: {' '.join(part.split())[:100]}")
        layer = tokens[0]
        width = widths[layer]
        index = 1
        if special:
            width = int(tokens[1])
            index = 2
        points = []
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                index += 3 if tokens[index + 1] in ("SHAPE", "STYLE", "MASK") else 1
                continue
            if token in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
                continue
            if token == "TAPER":
                index += 1
                continue
            if token == "RECT":
                x, y = points[-1][:2]
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 1].strip("()").split())
                nodes.append([(layer, (x + dx0, y + dy0, x + dx1, y + dy1))])
                index += 2
                continue
            if token == "VIRTUAL":
                points.append(None)
                index += 2
                continue
            if token.startswith("("):
                values = token.strip("()").split()
                previous = points[-1] if points and points[-1] else (None, None)
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
                if points and points[-1]:
                    nodes.append([(layer, segment(points[-1], (x, y, extension), width))])
                points.append((x, y, extension))
                index += 1
                continue
            if token in vias:
                if not points or not points[-1]:
                    fail(f"via {token} without a point")
                x, y = points[-1][:2]
                count = [1, 1, 0, 0]
                if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                    count = [int(tokens[index + 2]), int(tokens[index + 4]), int(tokens[index + 6]),
                             int(tokens[index + 7])]
                    index += 7
                for column in range(count[0]):
                    for row in range(count[1]):
                        at_x, at_y = x + column * count[2], y + row * count[3]
                        nodes.append([(via_layer, (at_x + box[0], at_y + box[1], at_x + box[2], at_y + box[3]))
                                      for via_layer, box in vias[token]])
                index += 1
                continue
            fail(f"unparsed routing token {token} on {layer}")
    return nodes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def components(nodes):
    parent = list(range(len(nodes)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = {}
    for index, node in enumerate(nodes):
        for layer, box in node:
            by_layer.setdefault(layer, []).append((box, index))
    for shapes in by_layer.values():
        shapes.sort()
        for position, (box, index) in enumerate(shapes):
            for other, other_index in shapes[position + 1:]:
                if other[0] > box[2]:
                    break
                if touches(box, other):
                    parent[find(index)] = find(other_index)
    return [find(index) for index in range(len(nodes))]


def check_route(args):
    scale, widths, tech_vias = tech_rules(args.tech_lef)
    size, block_pins, obstruction = read_macro(args.lef, args.top, scale)
    text = read_text(args.def_file)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or int(units.group(1)) != scale:
        fail(f"{args.def_file} is not in {scale} units per um")
    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if not sections[name]:
            fail(f"{args.def_file} has no {name}")
    vias = via_shapes(sections["VIAS"], widths, tech_vias)

    # BLOCK PLACEMENT
    placed = None
    for entry in sections["COMPONENTS"]:
        match = re.match(rf"-\s+(\S+)\s+{re.escape(args.top)}\b.*?\+\s*(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         entry, re.S)
        if match:
            placed = match.groups()
    if not placed:
        fail(f"no placed instance of {args.top}")
    instance, origin_x, origin_y, orient = placed[0], int(placed[1]), int(placed[2]), placed[3]
    if orient not in ORIENT:
        fail(f"{instance} is placed {orient}, which the check does not read")

    def place(box):
        a = ORIENT[orient](box[0], box[1], *size)
        b = ORIENT[orient](box[2], box[3], *size)
        return (origin_x + min(a[0], b[0]), origin_y + min(a[1], b[1]),
                origin_x + max(a[0], b[0]), origin_y + max(a[1], b[1]))

    # TOP PORTS
    ports = {}
    for entry in sections["PINS"]:
        name = re.match(r"-\s+(\S+)", entry).group(1)
        net = re.search(r"\+\s*NET\s+(\S+)", entry)
        if not net:
            fail(f"top port {name} has no net")
        for port in re.split(r"\+\s*PORT\b", entry)[1:] or [entry]:
            spot = re.findall(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\+\s*\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if len(spot) != 1 or not layers:
                fail(f"unplaced or unparsed top port {name}")
            x, y, turn = spot[0]
            if turn != "N":
                fail(f"top port {name} is turned {turn}, which the check does not read")
            for layer, *box in layers:
                x0, y0, x1, y1 = (int(value) for value in box)
                ports.setdefault(net.group(1), []).append(
                    (layer, (int(x) + x0, int(y) + y0, int(x) + x1, int(y) + y1)))

    # SIDES
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        fail(f"{args.def_file} has no rectangular DIEAREA")
    die = tuple(int(value) for value in die.groups())
    turned = []
    for name, pin in block_pins.items():
        if pin["use"] in ("POWER", "GROUND") or name not in ports:
            continue
        block_edge = nearest_edge(pin["shapes"][0][1], size)
        for _, box in ports[name]:
            shifted = (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])
            if nearest_edge(shifted, (die[2] - die[0], die[3] - die[1])) != block_edge:
                turned.append(name)

    # A top wire may meet a block pin only where the abstract leaves it free. The router
    # was seen to route onto a pin through the obstruction without a marker.
    blocked = {layer: [place(box) for box in boxes] for layer, boxes in obstruction.items()}
    crossing = set()

    # REACH
    rows = []
    unreached = []
    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        for entry in sections[section]:
            net = re.match(r"-\s+(\S+)", entry).group(1)
            pins = re.findall(rf"\(\s*{re.escape(instance)}\s+(\S+)\s*\)", entry)
            pins += [name for name in re.findall(r"\(\s*\*\s+(\S+)\s*\)", entry) if name in block_pins]
            if not pins:
                continue
            nodes = route_shapes(entry, widths, vias, special)
            if any(overlaps(box, other) for node in nodes for layer, box in node for other in blocked.get(layer, [])):
                crossing.add(net)
            first_port = len(nodes)
            nodes += [[shape] for shape in ports.get(net, [])]
            first_pin = len(nodes)
            targets = []
            for pin in pins:
                if pin not in block_pins:
                    fail(f"net {net} connects {instance} pin {pin}, which the abstract lacks")
                shapes = block_pins[pin]["shapes"]
                # A supply pin must be reached on every shape of its top layer, the straps that
                # the top grid joins, since the block relies on each of them.
                if block_pins[pin]["use"] in ("POWER", "GROUND"):
                    top_layer = max((layer for layer, _ in shapes), key=lambda layer: list(widths).index(layer))
                    shapes = [shape for shape in shapes if shape[0] == top_layer]
                for layer, box in shapes:
                    targets.append((pin, layer, len(nodes)))
                    nodes.append([(layer, place(box))])
            roots = components(nodes)
            port_roots = {roots[index] for index in range(first_port, first_pin)}
            for pin, layer, index in targets:
                reached = bool(port_roots) and roots[index] in port_roots
                rows.append(f"{'reached' if reached else 'UNREACHED'}\t{net}\t{pin}\t{layer}")
                if not reached:
                    unreached.append(f"{pin} on {layer}")
    connected = {row.split("\t")[2] for row in rows}
    missing = sorted(name for name in block_pins if name not in connected) if args.all_pins else []

    # ROUTER DRC
    report = read_text(args.drc)
    markers = len(re.findall(r"^\s*violation type:", report, re.M))
    if report.strip() and not markers:
        fail(f"{args.drc} is not empty and holds no violation the check can count")

    with open(args.out, "w") as handle:
        handle.write("# status\tnet\tpin\tlayer\n" + "\n".join(rows) + "\n")
    signal = sum(1 for row in rows if block_pins[row.split("\t")[2]]["use"] not in ("POWER", "GROUND"))
    print(f"trial top: {signal} signal pins and {len(rows) - signal} supply straps of {instance} connected, "
          f"{len(unreached)} unreached, {len(missing)} block pins not connected, {len(turned)} top ports off their "
          f"side, {len(crossing)} nets over the obstruction, {markers} DRC markers")
    faults = []
    if unreached:
        faults.append(f"{len(unreached)} unreached: {unreached[:6]}")
    if missing:
        faults.append(f"{len(missing)} block pins not connected: {missing[:6]}")
    if markers:
        faults.append(f"{markers} DRC markers in {args.drc}")
    if crossing:
        faults.append(f"{len(crossing)} nets routed over the block's obstruction: {sorted(crossing)[:6]}")
    if turned:
        faults.append(f"{len(turned)} top ports on another side than their block pin: {turned[:6]}")
    if not rows:
        faults.append("no block pin is connected")
    if faults:
        fail("; ".join(faults))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("--lef", required=True)
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--lef", required=True)
    check.add_argument("--tech-lef", required=True)
    check.add_argument("--top", required=True)
    check.add_argument("--drc", required=True)
    check.add_argument("--all-pins", action="store_true", help="every pin of the block must be connected")
    check.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "netlist":
        write_netlist(args)
    else:
        check_route(args)


if __name__ == "__main__":
    main()
