#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout"}


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def netlist_ports(path, top):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError(f"no module {top}")
    body = module.group(1)
    ports = {}
    for statement in body.split(";"):
        declaration = re.match(r"\s*(input|output|inout)\b\s*(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)$",
                               statement, re.S)
        if not declaration:
            continue
        kind, msb, lsb, names = declaration.groups()
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                raise ValueError(f"unparsed port declaration: {' '.join(statement.split())[:100]}")
            bits = expand(name, None if msb is None else int(msb), None if lsb is None else int(lsb))
            for bit in bits:
                ports[bit] = DIRECTIONS[kind]
    if not ports:
        raise ValueError(f"module {top} declares no ports")
    joins = []
    for statement in body.split(";"):
        assign = re.match(r"\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", statement, re.S)
        if assign:
            sides = [side.strip().lstrip("\\") for side in assign.groups()]
            base = [re.sub(r"\[\d+\]$", "", side) for side in sides]
            if any(side in ports or side in {re.sub(r"\[\d+\]$", "", port) for port in ports} for side in sides + base):
                joins.append(" = ".join(sides))
    return ports, joins


def lef_macro(path, top):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError("the macro has no SIZE")
    pins = {}
    supplies = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        name, content, closing = pin.groups()
        if closing != name:
            raise ValueError(f"PIN {name} closes as {closing}")
        direction = re.search(r"DIRECTION\s+(\w+)", content)
        use = re.search(r"USE\s+(\w+)", content)
        layers = re.findall(r"LAYER\s+(\S+)\s*;", content)
        if not direction or not layers:
            raise ValueError(f"PIN {name} has no DIRECTION or no shape")
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = (use.group(1), set(layers))
        else:
            pins[name] = direction.group(1).lower()
    if not re.search(r"^\s*OBS\s*$", body, re.M):
        raise ValueError("the macro has no OBS")
    return (float(size.group(1)), float(size.group(2))), pins, supplies


def lef_shapes(path, top):
    """Pin and obstruction rectangles of the macro, in database units."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not units or not macro:
        raise ValueError("no DATABASE MICRONS or no MACRO")
    scale = int(units.group(1))

    def shapes(content, owner):
        found = []
        layer = None
        for token in re.finditer(r"\bLAYER\s+(\S+)\s*;|\bRECT\s+([^;]*);|\b(POLYGON|VIA)\b", content):
            if token.group(3):
                raise ValueError(f"{owner} has a {token.group(3)}, which the check does not read")
            if token.group(1):
                layer = token.group(1)
                continue
            values = token.group(2).split()
            if layer is None or len(values) != 4:
                raise ValueError(f"unparsed RECT in {owner}: {token.group(0).strip()}")
            found.append((layer, tuple(round(float(value) * scale) for value in values)))
        return found

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
        pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", shapes(pin.group(2), f"PIN {pin.group(1)}"))
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1), re.M | re.S)
    blocked = {}
    for layer, box in shapes(obs.group(1) if obs else "", "OBS"):
        blocked.setdefault(layer, []).append(box)
    return scale, pins, blocked


def def_die(path):
    units = die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise ValueError(f"DIEAREA is not a rectangle: {line.strip()}")
                die = values
            if units and die:
                return (die[2] - die[0]) / units, (die[3] - die[1]) / units
    raise ValueError("no UNITS or DIEAREA")


def liberty_pins(path, top):
    with open(path) as handle:
        text = handle.read()
    cell = re.search(rf"\bcell\s*\(\s*\"?{re.escape(top)}\"?\s*\)\s*{{", text)
    if not cell:
        raise ValueError(f"no cell {top}")
    types = {}
    for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*{(.*?)}", text, re.S):
        bit_from = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
        bit_to = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
        if bit_from and bit_to:
            types[match.group(1)] = (int(bit_from.group(1)), int(bit_to.group(1)))
    pins = {}
    # Walk the cell's groups by brace depth, so that a pin inside a bus is seen with it.
    depth = 0
    bus = None
    position = cell.end()
    group = re.compile(r"\b(pin|bus|pg_pin)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*{|{|}|\bdirection\s*:\s*(\w+)|"
                       r"\bbus_type\s*:\s*\"?(\w+)\"?")
    stack = [("cell", None)]
    for match in group.finditer(text, position):
        token = match.group(0)
        if match.group(1):
            stack.append((match.group(1), match.group(2)))
            if match.group(1) == "bus":
                bus = {"name": match.group(2), "bits": 0, "type": None, "direction": None}
        elif token == "{":
            stack.append(("other", None))
        elif token == "}":
            kind, name = stack.pop()
            if kind == "bus":
                if bus["bits"] == 0:
                    if bus["type"] not in types:
                        raise ValueError(f"bus {name} has no bit pins and no known bus_type")
                    for bit in expand(name, *types[bus["type"]]):
                        pins[bit] = bus["direction"]
                bus = None
            if not stack:
                break
        elif match.group(3):
            kind, name = stack[-1]
            if kind == "pin":
                pins[name] = match.group(3)
                if bus:
                    bus["bits"] += 1
            elif kind == "bus":
                bus["direction"] = match.group(3)
        elif match.group(4) and bus:
            bus["type"] = match.group(4)
    if not pins:
        raise ValueError(f"cell {top} has no pins")
    return pins


def liberty_clock_arcs(path):
    """Clock outputs of a timing model without an arc from a clock input."""
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*{", text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[match.end():position]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        clock = re.search(r"\bclock\s*:\s*true\b", body)
        related = set(re.findall(r'\brelated_pin\s*:\s*"([^"]+)"', body))
        pins[match.group(1)] = (direction.group(1) if direction else "", bool(clock), related)
    clock_inputs = {name for name, (direction, clock, _) in pins.items() if direction == "input" and clock}
    clock_outputs = {name: related for name, (direction, clock, related) in pins.items() if direction == "output" and clock}
    if not clock_outputs:
        raise ValueError("no clock output")
    return sorted(name for name, related in clock_outputs.items() if not related & clock_inputs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    top = args.top
    views = [f"{top}.gds", f"{top}.lef", f"{top}.v", "pin_order.txt", "scan_chains.txt"]
    views += [f"{top}_{corner}.lib" for corner in CORNERS]
    views += [f"{top}_{corner}.spef" for corner in CORNERS]
    views += [f"{top}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]

    faults = []
    results = []

    def check(name, test):
        try:
            message = test()
        except (OSError, ValueError) as error:
            message = str(error)
        if message:
            faults.append(f"{name}: {message}")
            results.append(f"FAIL  {name}: {message}")
        else:
            results.append(f"PASS  {name}")

    # VIEWS
    def present():
        missing = [view for view in views if not os.path.isfile(os.path.join(args.dir, view))]
        empty = [view for view in views if view not in missing and os.path.getsize(os.path.join(args.dir, view)) == 0]
        if missing or empty:
            return f"missing {missing}, empty {empty}"
        return ""

    check("views", present)
    if faults:
        print("\n".join(results))
        print(f"hand-off check: {len(faults)} failed", file=sys.stderr)
        sys.exit(1)

    path = lambda view: os.path.join(args.dir, view)
    try:
        ports, joins = netlist_ports(path(f"{top}.v"), top)
        size, lef_pins, supplies = lef_macro(path(f"{top}.lef"), top)
    except (OSError, ValueError) as error:
        print(f"hand-off check: netlist or LEF unreadable: {error}", file=sys.stderr)
        sys.exit(1)

    # NETLIST
    check("netlist/joins", lambda: f"{len(joins)} assigns join a port: {joins[:4]}" if joins else "")

    # ABSTRACT
    def same_pins():
        only_lef = sorted(set(lef_pins) - set(ports))
        only_netlist = sorted(set(ports) - set(lef_pins))
        turned = sorted(name for name in set(ports) & set(lef_pins) if ports[name] != lef_pins[name])
        if only_lef or only_netlist or turned:
            return (f"{len(only_lef)} pins only in the LEF {only_lef[:4]}, {len(only_netlist)} ports only in the "
                    f"netlist {only_netlist[:4]}, {len(turned)} of other direction {turned[:4]}")
        return ""

    def supply_pins():
        kinds = {use for use, _ in supplies.values()}
        if kinds != {"POWER", "GROUND"}:
            return f"supply pins {sorted(supplies)} lack power or ground"
        return ""

    def same_size():
        die = def_die(args.def_file)
        if any(abs(a - b) > 1e-6 for a, b in zip(size, die)):
            return f"SIZE {size[0]:g} BY {size[1]:g} against a die of {die[0]:g} by {die[1]:g} um"
        return ""

    # Each signal pin must be free on its own layer from its nearest edge to its inner end,
    # with the pin's own width kept clear on either side, so that a top router can reach it
    # without crossing the obstruction. Supply pins must be clear of any obstruction on
    # their layers.
    def overlaps(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    def pin_access():
        scale, shapes, blocked = lef_shapes(path(f"{top}.lef"), top)
        width, height = (round(value * scale) for value in size)
        closed = []
        for name, (use, boxes) in sorted(shapes.items()):
            for layer, (x0, y0, x1, y1) in boxes:
                if use in ("POWER", "GROUND"):
                    lane = (x0, y0, x1, y1)
                else:
                    margin = min(x1 - x0, y1 - y0)
                    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
                    edge = min(gaps, key=gaps.get)
                    lane = {"west": (0, y0 - margin, x1 + margin, y1 + margin),
                            "east": (x0 - margin, y0 - margin, width, y1 + margin),
                            "south": (x0 - margin, 0, x1 + margin, y1 + margin),
                            "north": (x0 - margin, y0 - margin, x1 + margin, height)}[edge]
                if any(overlaps(lane, box) for box in blocked.get(layer, [])):
                    closed.append(f"{name} on {layer}")
        if not blocked:
            return "the abstract has no obstruction"
        if closed:
            return f"{len(closed)} pin shapes without a clear way to their edge: {closed[:4]}"
        return ""

    check("lef/pins", same_pins)
    check("lef/supplies", supply_pins)
    check("lef/size", same_size)
    check("lef/access", pin_access)

    # TIMING VIEWS
    for corner in CORNERS:
        def every_port(corner=corner):
            pins = liberty_pins(path(f"{top}_{corner}.lib"), top)
            missing = sorted(set(ports) - set(pins))
            turned = sorted(name for name in set(ports) & set(pins) if pins[name] != ports[name])
            if missing or turned:
                return f"{len(missing)} ports missing {missing[:4]}, {len(turned)} of other direction {turned[:4]}"
            return ""

        check(f"liberty/{corner}", every_port)

        def clock_arcs(corner=corner):
            missing = liberty_clock_arcs(path(f"{top}_{corner}.lib"))
            return f"clock outputs without an arc from a clock input: {missing}" if missing else ""

        check(f"liberty/{corner}/clocks", clock_arcs)

    # PIN ORDER
    def listed_once():
        names = []
        with open(path("pin_order.txt")) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    raise ValueError(f"unparsed line: {line.strip()}")
                if fields[0] != "face":
                    names.append(fields[2])
        twice = sorted({name for name in names if names.count(name) > 1})
        missing = sorted(set(ports) - set(names))
        extra = sorted(set(names) - set(ports))
        if twice or missing or extra:
            return f"{len(missing)} ports missing {missing[:4]}, {len(extra)} unknown {extra[:4]}, twice {twice[:4]}"
        return ""

    check("pin_order", listed_once)

    # SCAN CHAINS
    def chain_ports():
        pairs = []
        with open(path("scan_chains.txt")) as handle:
            if "written by" not in handle.readline():
                return "the first line does not name the script that wrote the file"
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "chain":
                    if len(fields) != 7:
                        raise ValueError(f"unparsed line: {line.strip()}")
                    pairs.append((fields[2], fields[3]))
        wrong = [f"{scan_in} {scan_out}" for scan_in, scan_out in pairs
                 if ports.get(scan_in) != "input" or ports.get(scan_out) != "output"]
        scan_ports = sorted(name for name in ports if re.match(r"scan_(in|out)\[", name))
        listed = sorted(name for pair in pairs for name in pair)
        if not pairs or wrong or listed != scan_ports:
            return f"{len(pairs)} chains, ports not in the netlist {wrong[:2]}, scan ports unlisted " \
                   f"{sorted(set(scan_ports) - set(listed))[:4]}"
        return ""

    check("scan_chains", chain_ports)

    print("\n".join(results))
    if faults:
        print(f"hand-off check: {len(faults)} of {len(results)} failed", file=sys.stderr)
        sys.exit(1)
    print(f"hand-off check: {len(results)} passed, {len(ports)} ports")


if __name__ == "__main__":
    main()
