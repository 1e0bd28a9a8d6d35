#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

import numpy

# TARGETS
ASPECT = 1.8
ASPECT_TOLERANCE = 0.01
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
TOP_SIGNAL_LAYER = "M7"
SUPPLY_MESH_LAYERS = ("M8", "M9")
TOP_SUPPLY_LAYER = "M9"
CHAINS = 16
CORES = 4
MACROS_PER_CORE = 4
MACRO_MASTER = "fakeregfile_128x64"
MACRO_PATH = re.compile(r"u_slice(\d+)\\?/u_fifo\\?/u_mem(\d+)\\?/u_macro$")
SYNC_FIRST_STAGE = re.compile(r"u_sync_\w+?\\?/stage1(?![0-9A-Za-z_])")
SIDES = [
    ("west", re.compile(r"rt[0-3]_\w+(\[\d+\])?|clk_core|scan_clk")),
    ("east", re.compile(r"phy_\w+(\[\d+\])?|clk_quarter_out")),
    ("south", re.compile(r"(axi|sb|rst|scan)_\w+(\[\d+\])?|clk_half_out")),
]

# SPARE GROUPS
SPARE_PREFIX = "spare_g"
SPARE_GROUP = re.compile(r"spare_g\d+")
SPARE_CELLS = {
    "sdf0": "SDFHx1_ASAP7_75t_L",
    "sdf1": "SDFHx1_ASAP7_75t_L",
    "xor": "XOR2x2_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "ao32": "AO32x1_ASAP7_75t_L",
    "buf": "BUFx4_ASAP7_75t_L",
    "and2": "AND2x2_ASAP7_75t_L",
    "ao21": "AO21x1_ASAP7_75t_L",
    "or2": "OR2x2_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "inv0": "INVx1_ASAP7_75t_L",
    "inv1": "INVx1_ASAP7_75t_L",
    "tie": "TIELOx1_ASAP7_75t_L",
}
SPARE_TIE_PIN = "L"
SPARE_REACH = 20000  # nm, between cell centres
SPARE_STATES = ("free", "used")
SPARE_PIN_NAME = re.compile(r"[A-Za-z]\w*")
SCAN_PINS = ("SI", "SE")


class Unreadable(Exception):
    pass


# LEF

BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE")


def block_end(tokens, position, name):
    end = position
    while not (tokens[end] == "END" and tokens[end + 1] == name):
        end += 1
    return end


def read_macro(tokens, start, end):
    master = {"class": "", "pins": {}, "width": 0, "height": 0}
    position = start
    while position < end:
        word = tokens[position]
        if word == "CLASS":
            master["class"] = " ".join(tokens[position + 1:tokens.index(";", position)])
        elif word == "SIZE":
            master["width"] = round(float(tokens[position + 1]) * 1000)
            master["height"] = round(float(tokens[position + 3]) * 1000)
        elif word == "OBS":
            position = tokens.index("END", position) + 1
            continue
        elif word == "PIN":
            name = tokens[position + 1]
            close = block_end(tokens, position + 1, name)
            pin = {"direction": "", "use": "SIGNAL", "rects": []}
            layer = None
            for index in range(position + 2, close):
                if tokens[index] == "DIRECTION":
                    pin["direction"] = tokens[index + 1]
                elif tokens[index] == "USE":
                    pin["use"] = tokens[index + 1]
                elif tokens[index] == "LAYER":
                    layer = tokens[index + 1]
                elif tokens[index] == "RECT":
                    box = [round(float(v) * 1000) for v in tokens[index + 1:index + 5]]
                    pin["rects"].append((layer, box))
            master["pins"][name] = pin
            position = close + 2
            continue
        position += 1
    return master


def read_lef(paths):
    layers = []
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"#[^\n]*", "", handle.read())
        tokens = text.replace(";", " ; ").split()
        position = 0
        while position < len(tokens) - 1:
            word = tokens[position]
            if word in BLOCKS:
                name = tokens[position + 1]
                end = block_end(tokens, position + 2, name)
                body = tokens[position + 2:end]
                if word == "LAYER" and "ROUTING" in body[:body.index(";") + 3] and name not in layers:
                    layers.append(name)
                elif word == "SITE":
                    size = body.index("SIZE")
                    sites[name] = (round(float(body[size + 1]) * 1000), round(float(body[size + 3]) * 1000))
                elif word == "MACRO":
                    masters[name] = read_macro(tokens, position + 2, end)
                position = end + 2
            elif word == "PROPERTYDEFINITIONS":
                position = block_end(tokens, position, word) + 2
            else:
                position += 1
    if not layers or not masters or not sites:
        raise Unreadable("the LEF files give no routing layers, cells or sites")
    return layers, masters, sites


# DEF

def statements(tokens, start, end):
    """Yields the token lists of the '- name ... ;' statements of one section."""
    position = start
    while position < end:
        if tokens[position] == "-":
            close = tokens.index(";", position)
            yield tokens[position + 1:close]
            position = close + 1
        else:
            position += 1


def section(tokens, name):
    try:
        start = tokens.index(name)
    except ValueError:
        return None
    end = start
    while not (tokens[end] == "END" and tokens[end + 1] == name):
        end += 1
    return start + 3, end


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    tokens = text.split()
    design = {"path": path, "rows": [], "sites": set(), "tracks": {}, "components": {}, "pins": {},
              "nets": {}, "special": defaultdict(set)}
    position = tokens.index("DIEAREA")
    design["die"] = tuple(int(tokens[position + i]) for i in (2, 3, 6, 7))
    for number, word in enumerate(tokens):
        if word == "ROW":
            x, y = int(tokens[number + 3]), int(tokens[number + 4])
            count, step = int(tokens[number + 7]), int(tokens[number + 11])
            design["rows"].append((x, y, x + count * step))
            design["sites"].add(tokens[number + 2])
        elif word == "TRACKS":
            axis, offset, step, layer = tokens[number + 1], int(tokens[number + 2]), int(tokens[number + 6]), \
                tokens[number + 8]
            design["tracks"].setdefault((layer, axis), (offset, step))
        elif word == "COMPONENTS":
            break

    bounds = section(tokens, "COMPONENTS")
    if bounds is None:
        raise Unreadable(f"{path} has no COMPONENTS section")
    for words in statements(tokens, *bounds):
        component = {"master": words[1], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]),
                                 orient=words[index + 5])
        design["components"][words[0]] = component

    bounds = section(tokens, "PINS")
    if bounds is None:
        raise Unreadable(f"{path} has no PINS section")
    for words in statements(tokens, *bounds):
        pin = {"net": words[words.index("NET") + 1], "layers": [], "rects": [], "x": None, "y": None,
               "special": "SPECIAL" in words, "direction": words[words.index("DIRECTION") + 1]}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
                pin["rects"].append(tuple(int(words[index + i]) for i in (3, 4, 7, 8)))
            elif word in ("PLACED", "FIXED"):
                pin["x"], pin["y"] = int(words[index + 2]), int(words[index + 3])
        design["pins"][words[0]] = pin

    bounds = section(tokens, "NETS")
    if bounds is None:
        raise Unreadable(f"{path} has no NETS section")
    for words in statements(tokens, *bounds):
        net = {"pins": [], "layers": set(), "use": "SIGNAL"}
        index = 1
        wiring = False
        while index < len(words):
            # Points of the routed wiring are in parentheses too, and follow the first '+'.
            wiring = wiring or words[index] == "+"
            if words[index] == "(" and not wiring:
                net["pins"].append((words[index + 1], words[index + 2]))
                index += 4
                continue
            if words[index] == "USE" and words[index - 1] == "+" and index + 1 < len(words):
                net["use"] = words[index + 1]
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                net["layers"].add(words[index + 1])
            index += 1
        design["nets"][words[0]] = net

    bounds = section(tokens, "SPECIALNETS")
    if bounds is not None:
        for words in statements(tokens, *bounds):
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    design["special"][words[0]].add(words[index + 1])
    if not design["rows"]:
        raise Unreadable(f"{path} has no rows")
    return design


def core_area(design, sites):
    if len(design["sites"]) != 1 or next(iter(design["sites"])) not in sites:
        raise Unreadable(f"{design['path']}: rows on sites {design['sites']}")
    site_width, row_height = sites[next(iter(design["sites"]))]
    rows = design["rows"]
    design["site"] = (site_width, row_height)
    design["core"] = (min(r[0] for r in rows), min(r[1] for r in rows),
                      max(r[2] for r in rows), max(r[1] for r in rows) + row_height)


def read_spare_map(path):
    """Reads release 2.1's map, or revision 3's with the state and pins columns."""
    entries = []
    columns = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            columns = columns or len(words)
            try:
                if len(words) != columns or columns not in (7, 9) or not SPARE_GROUP.fullmatch(words[0]):
                    raise ValueError
                x, y = round(float(words[3]) * 1000), round(float(words[4]) * 1000)
                entry = {"group": words[0], "instance": words[1], "cell": words[2], "x": x, "y": y,
                         "orient": words[5], "channel": words[6]}
                if columns == 9:
                    if words[7] not in SPARE_STATES:
                        raise ValueError
                    entry["state"] = words[7]
                    entry["pins"] = [] if words[8] == "-" else [tuple(p.split("=")) for p in words[8].split(",")]
                    if not all(len(p) == 2 and SPARE_PIN_NAME.fullmatch(p[0]) and p[1] for p in entry["pins"]):
                        raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
            entries.append(entry)
    if not entries:
        raise Unreadable(f"{path} lists no spares")
    return entries


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match[1]] = match[2]
    return settings


# CHECKS

class Checker:
    def __init__(self, layers, masters, settings):
        self.layers = layers
        self.masters = masters
        self.settings = settings
        self.failures = 0
        self.spares = None

    def result(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failures += 1

    def setting(self, name):
        if name not in self.settings:
            raise Unreadable(f"the flow settings have no {name}")
        return self.settings[name]

    def master(self, component):
        if component["master"] not in self.masters:
            raise Unreadable(f"cell {component['master']} is not in the LEF files")
        return self.masters[component["master"]]

    def box(self, component):
        master = self.master(component)
        width, height = master["width"], master["height"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def utilization(self, design):
        core = design["core"]
        used = 0
        for component in design["components"].values():
            master = self.master(component)
            if master["class"].startswith(("CORE", "BLOCK")):
                used += master["width"] * master["height"]
        return 100 * used / ((core[2] - core[0]) * (core[3] - core[1]))

    # OUTLINE AND UTILIZATION
    def check_outline(self, floorplan, placed):
        x0, y0, x1, y1 = placed["die"]
        aspect = (y1 - y0) / (x1 - x0)
        self.result("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                    f"die {(x1 - x0) / 1000:.3f} x {(y1 - y0) / 1000:.3f} um, height / width {aspect:.3f} "
                    f"(target {ASPECT}, long edges west and east)")
        target = float(self.setting("CORE_UTILIZATION"))
        start = self.utilization(floorplan)
        outline_area = self.settings.get("OUTLINE_CELL_AREA", "")
        if not outline_area:
            self.result("utilization", abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE and target == UTILIZATION,
                        f"starting {start:.2f}% (target {UTILIZATION}% +- {UTILIZATION_TOLERANCE}, flow setting "
                        f"{target:g}%), placed {self.utilization(placed):.2f}%")
            return

        # The outline was sized for the frozen netlist's cell area, so the target is judged
        # with that area in place of this netlist's, whose own start is reported.
        core = floorplan["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cells = self.standard_cell_area(floorplan)
        frozen = start - 100 * (cells - float(outline_area) * 1e6) / core_area
        self.result("utilization", abs(frozen - UTILIZATION) <= UTILIZATION_TOLERANCE and target == UTILIZATION,
                    f"starting {frozen:.2f}% with the frozen netlist's {float(outline_area):g} um2 of standard cells "
                    f"that size the outline (target {UTILIZATION}% +- {UTILIZATION_TOLERANCE}, flow setting "
                    f"{target:g}%); this netlist's {cells / 1e6:.1f} um2 start at {start:.2f}%, placed "
                    f"{self.utilization(placed):.2f}%")

    def standard_cell_area(self, design):
        used = 0
        for component in design["components"].values():
            master = self.master(component)
            if master["class"].startswith("CORE") and not master["class"].startswith("CORE WELLTAP") \
                    and not component["master"].startswith("TAPCELL"):
                used += master["width"] * master["height"]
        return used

    # MACROS
    def macros(self, design):
        found = {}
        for name, component in design["components"].items():
            if component["master"] == MACRO_MASTER:
                match = MACRO_PATH.search(name)
                if not match:
                    self.result("macros", False, f"{name} is not at a slice FIFO path")
                    continue
                found[(int(match[1]), int(match[2]))] = (name, component)
        return found

    def check_macros(self, design):
        macros = self.macros(design)
        if len(macros) != CORES * MACROS_PER_CORE:
            self.result("macros", False, f"{len(macros)} macros, expected {CORES * MACROS_PER_CORE}")
            return macros
        core = design["core"]
        pin_layer = self.settings.get("IO_PLACER_H", "M4")
        offset, pitch = design["tracks"].get((pin_layer, "Y"), (None, None))
        if pitch is None:
            raise Unreadable(f"{design['path']} has no {pin_layer} tracks")
        site_width, row_height = design["site"]
        problems = []
        lef_pins = self.masters[MACRO_MASTER]["pins"]
        pin_centres = sorted({(r[1] + r[3]) // 2 for p in lef_pins.values() if p["use"] == "SIGNAL"
                              for layer, r in p["rects"] if layer == pin_layer})
        for (number, index), (name, component) in sorted(macros.items()):
            if component["orient"] != "N":
                problems.append(f"{name} is {component['orient']}, not R0")
            if component["status"] not in ("FIXED", "COVER"):
                problems.append(f"{name} is {component['status']}, not fixed")
            if (component["x"] - core[0]) % site_width or (component["y"] - core[1]) % row_height:
                problems.append(f"{name} at ({component['x']}, {component['y']}) is off the site and row grid")
            off_track = [c for c in pin_centres if (component["y"] + c - offset) % pitch]
            if off_track:
                problems.append(f"{name}: {len(off_track)} pins off the {pin_layer} tracks")
        for number in range(CORES):
            row = [macros[(number, index)][1] for index in range(MACROS_PER_CORE)]
            if len({c["y"] for c in row}) != 1:
                problems.append(f"the macros of core {number} are not in one row")
            if [c["x"] for c in row] != sorted(c["x"] for c in row):
                problems.append(f"the macros of core {number} are not u_mem0 to u_mem3 west to east")
        columns = [sorted(macros[(n, i)][1]["x"] for n in range(CORES)) for i in range(MACROS_PER_CORE)]
        if any(len(set(c)) != 1 for c in columns):
            problems.append("the macro columns of the four cores do not line up")
        ys = [macros[(n, 0)][1]["y"] for n in range(CORES)]
        if ys != sorted(ys, reverse=True):
            problems.append("the cores' bands are not in order with core 0 northmost")
        self.result("macros", not problems,
                    "; ".join(problems[:8]) if problems else
                    f"{len(macros)} macros in {CORES} bands of {MACROS_PER_CORE}, R0, fixed, on the row, site and "
                    f"{pin_layer} track grid")
        return macros

    # KEEP-OUTS
    def macro_zones(self, macros):
        keepout = round(float(self.setting("MACRO_PIN_KEEPOUT")) * 1000)
        halo = round(float(self.setting("MACRO_HALO")) * 1000)
        channel = round(float(self.setting("MACRO_CHANNEL")) * 1000)
        master = self.masters[MACRO_MASTER]
        zones = []
        for key, (name, component) in macros.items():
            x, y = component["x"], component["y"]
            zones.append(("keep-out", name, (x - keepout, y - halo, x + master["width"] + halo,
                                              y + master["height"] + halo)))
            zones.append(("channel", name, (x - channel, y, x - keepout, y + master["height"])))
        return zones

    def check_keepouts(self, design, macros, base=None):
        channel = round(float(self.setting("MACRO_CHANNEL")) * 1000)
        master = self.masters[MACRO_MASTER]
        drivers = self.macro_drivers(design)
        zones = self.macro_zones(macros)
        intruders = []
        inherited = []
        spares = 0
        members = defaultdict(int)
        cells = [(n, c, self.box(c)) for n, c in design["components"].items()
                 if self.master(c)["class"].startswith("CORE") and c["x"] is not None]
        # On an ECO of a routed base, fill is placed again around the new cells, and a
        # cell that the base holds at the same place with the same master is the base's.
        if base is not None:
            cells = [(n, c, b) for n, c, b in cells if self.master(c)["class"] != "CORE SPACER"]
        for kind, macro, (zx0, zy0, zx1, zy1) in zones:
            for name, component, (x0, y0, x1, y1) in cells:
                if x0 >= zx1 or x1 <= zx0 or y0 >= zy1 or y1 <= zy0:
                    continue
                if kind == "channel" and (self.master(component)["class"] == "CORE WELLTAP"
                                          or drivers.get(name) == macro):
                    members[macro] += 1
                    continue
                if kind == "channel" and self.spares is not None and name in self.spares:
                    spares += 1
                    continue
                if base is not None and name in base and all(
                        base[name].get(key) == component.get(key) for key in ("master", "x", "y")):
                    inherited.append(name)
                    continue
                intruders.append(f"{name} in the {kind} of {macro}")
        gaps = []
        for number in range(CORES):
            for index in range(1, MACROS_PER_CORE):
                west = macros[(number, index - 1)][1]["x"] + master["width"]
                gap = macros[(number, index)][1]["x"] - west
                if gap < channel:
                    gaps.append(f"core {number} u_mem{index}: {gap / 1000:.3f} um")
        own = sum(1 for name, macro in drivers.items()
                  if any(k == "channel" and m == macro and self.inside(design["components"][name], z)
                         for k, m, z in zones))
        faults = intruders + gaps
        self.result("keep-outs", not faults,
                    f"{len(faults)} found: " + "; ".join(faults[:8]) if faults else
                    f"pin keep-outs and halos clear; channels of at least {channel / 1000:.3f} um hold only taps and "
                    f"their macro's input cells ({own} of {len(drivers)} such cells inside)"
                    + (f"; {len(inherited)} cells of the base stand in them unchanged and were not judged"
                       if base is not None else "")
                    + (f"; {spares} spare cells in channels" if self.spares is not None else ""))

    def inside(self, component, zone):
        x0, y0, x1, y1 = self.box(component)
        return x0 >= zone[0] and x1 <= zone[2] and y0 >= zone[1] and y1 <= zone[3]

    def driver_of(self, design, net_name):
        for inst, pin in design["nets"][net_name]["pins"]:
            if inst == "PIN":
                if pin in design["pins"] and design["pins"][pin]["direction"] == "INPUT":
                    return ("PIN", pin)
                continue
            component = design["components"].get(inst)
            if component is None:
                raise Unreadable(f"net {net_name} names an unknown instance {inst}")
            lef_pin = self.master(component)["pins"].get(pin)
            if lef_pin and lef_pin["direction"] == "OUTPUT":
                return (inst, pin)
        return None

    def macro_drivers(self, design):
        """Cells that drive a macro input, directly or through one buffer or inverter."""
        pin_net = self.pin_nets(design)
        owner = {}
        for name, component in design["components"].items():
            if component["master"] != MACRO_MASTER:
                continue
            for pin, lef_pin in self.master(component)["pins"].items():
                if lef_pin["direction"] != "INPUT" or lef_pin["use"] != "SIGNAL":
                    continue
                net = pin_net.get((name, pin))
                for depth in range(3):
                    if net is None:
                        break
                    driver = self.driver_of(design, net)
                    if driver is None or driver[0] == "PIN":
                        break
                    if design["components"][driver[0]]["master"].startswith("TIE"):
                        break
                    owner.setdefault(driver[0], name)
                    if not self.is_repeater(design["components"][driver[0]]):
                        break
                    net = pin_net.get((driver[0], self.single_input(design["components"][driver[0]])))
        return owner

    def pin_nets(self, design):
        if "pin_nets" not in design:
            design["pin_nets"] = {(inst, pin): name for name, net in design["nets"].items()
                                  for inst, pin in net["pins"]}
        return design["pin_nets"]

    def is_repeater(self, component):
        master = self.master(component)
        signal = [p for p in master["pins"].values() if p["use"] == "SIGNAL"]
        return (re.match(r"(BUF|INV|HB|CKINV)", component["master"]) is not None and len(signal) == 2)

    def inverts(self, component):
        return component["master"].startswith(("INV", "CKINV"))

    def single_input(self, component):
        for pin, lef_pin in self.master(component)["pins"].items():
            if lef_pin["direction"] == "INPUT" and lef_pin["use"] == "SIGNAL":
                return pin
        return None

    # PINS
    def check_pins(self, design):
        x0, y0, x1, y1 = design["die"]
        top = self.layers.index(TOP_SIGNAL_LAYER)
        wrong = []
        positions = {}
        for name, pin in design["pins"].items():
            if pin["special"]:
                continue
            if pin["x"] is None:
                wrong.append(f"{name} is not placed")
                continue
            box = (min(r[0] for r in pin["rects"]) + pin["x"], min(r[1] for r in pin["rects"]) + pin["y"],
                   max(r[2] for r in pin["rects"]) + pin["x"], max(r[3] for r in pin["rects"]) + pin["y"])
            touches = [side for side, edge in (("west", box[0] == x0), ("east", box[2] == x1),
                                               ("south", box[1] == y0), ("north", box[3] == y1)) if edge]
            side = touches[0] if len(touches) == 1 else None
            expected = next((s for s, pattern in SIDES if pattern.fullmatch(name)), None)
            if side is None or side != expected:
                wrong.append(f"{name} on the {side or 'inside'}, expected {expected}")
            if any(layer not in self.layers or self.layers.index(layer) > top for layer in pin["layers"]):
                wrong.append(f"{name} on {','.join(pin['layers'])}")
            positions[name] = pin["y"]
        groups = []
        for core in range(CORES):
            ys = [y for n, y in positions.items() if n.startswith(f"rt{core}_")]
            if not ys:
                wrong.append(f"no rt{core}_ pins")
                continue
            groups.append((min(ys), max(ys)))
            if core == 1:
                groups.append((min(positions.get(n, -1) for n in ("clk_core", "scan_clk")),
                               max(positions.get(n, -1) for n in ("clk_core", "scan_clk"))))
        if any(groups[i][0] <= groups[i + 1][1] for i in range(len(groups) - 1)):
            wrong.append("west pins are not rt0, rt1, clk_core and scan_clk, rt2, rt3 from north to south")
        count = sum(1 for p in design["pins"].values() if not p["special"])
        self.result("pin sides", not wrong, "; ".join(wrong[:8]) if wrong else
                    f"{count} signal pins on their edges, rt groups in core order north to south with the clock "
                    f"pins between rt1 and rt2, all on {TOP_SIGNAL_LAYER} or below")

    # SCAN CHAINS
    def trace_back(self, design, net):
        """Driver of net through buffers and inverters, with the number of inversions on the way."""
        pin_net = self.pin_nets(design)
        inversions = 0
        for _ in range(64):
            driver = self.driver_of(design, net)
            if driver is None or driver[0] == "PIN":
                return driver, inversions
            component = design["components"][driver[0]]
            if not self.is_repeater(component):
                return driver, inversions
            inversions += self.inverts(component)
            net = pin_net.get((driver[0], self.single_input(component)))
            if net is None:
                return None, inversions
        return None, inversions

    def check_chains(self, design):
        pin_net = self.pin_nets(design)
        flops = {n: c for n, c in design["components"].items()
                 if {"SI", "SE"} <= set(self.master(c)["pins"])}
        spare_flops = set(flops) & (self.spares or set())
        problems = []
        previous = {}
        for name in flops:
            net = pin_net.get((name, "SI"))
            driver, _ = self.trace_back(design, net) if net else (None, 0)
            if driver is None or (driver[0] != "PIN" and (driver[0] not in flops or driver[1] != "QN")):
                if name not in spare_flops:
                    problems.append(f"{name}/SI is driven by {driver}")
                continue
            previous[name] = driver[0] if driver[0] != "PIN" else driver[1]
        successors = defaultdict(list)
        for name, source in previous.items():
            successors[source].append(name)
        branching = [s for s, names in successors.items() if len(names) > 1]
        problems += [f"{s} feeds {len(successors[s])} scan inputs" for s in branching[:4]]
        lengths = []
        seen = set()
        for chain in range(CHAINS):
            port = f"scan_out[{chain}]"
            net = design["pins"].get(port, {}).get("net")
            driver, _ = self.trace_back(design, net) if net else (None, 0)
            if driver is None or driver[0] not in flops:
                problems.append(f"{port} is not driven by a scan flop")
                continue
            if SYNC_FIRST_STAGE.search(driver[0]):
                problems.append(f"chain {chain} ends on the synchronizer stage {driver[0]}")
            order = []
            current = driver[0]
            while current in flops and current not in seen:
                seen.add(current)
                order.append(current)
                current = previous.get(current)
            if current != f"scan_in[{chain}]":
                problems.append(f"chain {chain} from {port} does not reach scan_in[{chain}] ({current})")
            order.reverse()
            falling = [flops[n]["master"].startswith("SDFL") for n in order]
            if any(not falling[i] and falling[i + 1] for i in range(len(order) - 1)):
                problems.append(f"chain {chain} passes from a rising-edge flop into a falling-edge one")
            lengths.append(len(order))
        chained_spares = sorted(n for n in spare_flops if n in seen or n in previous)
        if chained_spares:
            problems.append(f"{len(chained_spares)} spare flops take a scan path, such as {chained_spares[0]}")
        missing = len(set(flops) - spare_flops - seen)
        if missing:
            problems.append(f"{missing} scan flops are on no chain")
        if lengths and max(lengths) - min(lengths) > 1:
            problems.append(f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")

        enable = design["pins"].get("scan_en", {}).get("net")
        wrong_enable = 0
        enable_pins = [(n, "SE") for n in flops if n not in spare_flops] + \
            [(n, "SE") for n, c in design["components"].items() if c["master"].startswith("ICG")]
        for inst, pin in enable_pins:
            net = pin_net.get((inst, pin))
            driver, inversions = self.trace_back(design, net) if net else (None, 0)
            if driver != ("PIN", "scan_en") or inversions % 2 or enable is None:
                wrong_enable += 1
        if wrong_enable:
            problems.append(f"{wrong_enable} scan enable pins do not see scan_en through buffers alone")
        self.result("scan chains", not problems, "; ".join(problems[:8]) if problems else
                    f"{len(lengths)} chains over {len(flops) - len(spare_flops)} flops, {min(lengths)} to "
                    f"{max(lengths)} long, falling-edge flops first, no chain ending on a synchronizer's first stage, "
                    f"{len(enable_pins)} enable pins on the scan_en tree"
                    + (f", {len(spare_flops)} spare flops off the chains" if self.spares is not None else ""))

    # ROUTING LAYERS
    def check_layers(self, design):
        top = self.layers.index(TOP_SIGNAL_LAYER)
        problems = []
        for key, target in (("MAX_ROUTING_LAYER", TOP_SIGNAL_LAYER), ("MAX_SUPPLY_LAYER", TOP_SUPPLY_LAYER)):
            if self.setting(key) != target:
                problems.append(f"flow setting {key} is {self.setting(key)}, not {target}")
        high = [n for n, net in design["nets"].items()
                if any(l in self.layers and self.layers.index(l) > top for l in net["layers"])]
        if high:
            problems.append(f"{len(high)} signal nets above {TOP_SIGNAL_LAYER}, such as {high[0]}")
        for supply in ("VDD", "VSS"):
            layers = design["special"].get(supply, set())
            missing = [l for l in SUPPLY_MESH_LAYERS if l not in layers]
            if missing:
                problems.append(f"{supply} has no wires on {' '.join(missing)}")
        above = [n for n, layers in design["special"].items()
                 if any(l in self.layers and self.layers.index(l) > self.layers.index(TOP_SUPPLY_LAYER)
                        for l in layers)]
        if above:
            problems.append(f"supply wires above {TOP_SUPPLY_LAYER} on {' '.join(above)}")
        others = [n for n, layers in design["special"].items() if n not in ("VDD", "VSS")
                  and any(l in SUPPLY_MESH_LAYERS for l in layers)]
        if others:
            problems.append(f"{' '.join(others)} use the supply mesh layers")
        routed = sum(1 for net in design["nets"].values() if net["layers"])
        self.result("routing layers", not problems, "; ".join(problems) if problems else
                    f"signal routing within M1 to {TOP_SIGNAL_LAYER} ({routed} nets routed so far), VDD and VSS "
                    f"meshes on {' and '.join(SUPPLY_MESH_LAYERS)}")

    # SPARES
    def centre(self, component):
        x0, y0, x1, y1 = self.box(component)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    def check_spares(self, design, macros, entries):
        components = design["components"]
        for cell in set(SPARE_CELLS.values()):
            if cell not in self.masters:
                raise Unreadable(f"spare cell {cell} is not in the LEF files")

        # map against the DEF
        problems = []
        listed = defaultdict(list)
        for entry in entries:
            listed[entry["instance"]].append(entry)
        problems += [f"{name} is listed {len(rows)} times" for name, rows in listed.items() if len(rows) > 1]
        for entry in entries:
            component = components.get(entry["instance"])
            if component is None:
                problems.append(f"{entry['instance']} is not in the DEF")
                continue
            placed = (component["master"], component["x"], component["y"], component["orient"])
            mapped = (entry["cell"], entry["x"], entry["y"], entry["orient"])
            if placed != mapped:
                problems.append(f"{entry['instance']} is {placed[0]} at ({placed[1]}, {placed[2]}) {placed[3]} in the "
                                f"DEF, {mapped[0]} at ({mapped[1]}, {mapped[2]}) {mapped[3]} in the map")
        unlisted = sorted(n for n in components if n.startswith(SPARE_PREFIX) and n not in listed)
        problems += [f"{name} is in the DEF, not in the map" for name in unlisted]
        states = "state" in entries[0]
        if states:
            problems += self.map_pins(components, entries)
        groups = defaultdict(dict)
        for entry in entries:
            groups[entry["group"]][entry["instance"]] = entry
        used = sum(1 for entry in entries if entry.get("state") == "used")
        self.result("spares map", not problems, f"{len(problems)} found: " + "; ".join(problems[:8]) if problems
                    else f"{len(entries)} instances of {len(groups)} groups in the DEF with the map's cell, place "
                         f"and orientation, and no other {SPARE_PREFIX} instance in the DEF"
                         + (f"; {used} marked used, each with every signal pin named once" if states else ""))

        # group mix
        problems = []
        complete = {}
        for group, members in sorted(groups.items()):
            wrong = []
            for name, entry in members.items():
                label = name[len(group) + 1:] if name.startswith(group + "_") else None
                if SPARE_CELLS.get(label) != entry["cell"]:
                    wrong.append(f"{name} ({entry['cell']})")
                elif components.get(name, {}).get("master") != entry["cell"]:
                    wrong.append(f"{name} not in the DEF as {entry['cell']}")
            absent = [label for label in SPARE_CELLS if f"{group}_{label}" not in members]
            if wrong or absent:
                problems.append(f"{group}: " + ", ".join(wrong + [f"no {label}" for label in absent]))
                continue
            complete[group] = [components[name] for name in members]
        self.result("spares groups", not problems, f"{len(problems)} incomplete: " + "; ".join(problems[:8])
                    if problems else f"{len(complete)} groups, each of {len(SPARE_CELLS) - 1} spares and one "
                                     f"{SPARE_CELLS['tie']}")

        # reach
        spare_names = set(listed) | {n for n in components if n.startswith(SPARE_PREFIX)}
        base = [(name, self.centre(c)) for name, c in components.items()
                if c["x"] is not None and name not in spare_names
                and self.master(c)["class"].startswith("CORE")
                and self.master(c)["class"] not in ("CORE SPACER", "CORE WELLTAP")]
        if states:
            self.report_reach(components, entries, base)
        elif not base or not complete:
            self.result("spares reach", False, f"{len(base)} base cells and {len(complete)} complete groups")
        else:
            # The mean of a group's centres is never farther than its farthest cell, so the
            # groups are tried nearest mean first and the search stops on that bound.
            sites = []
            for group, cells in complete.items():
                points = [self.centre(c) for c in cells]
                mean = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                sites.append((group, mean, points))
            worst = (-1, None, None)
            beyond = 0
            for name, point in base:
                best = (math.inf, None)
                for bound, group, points in sorted((math.dist(point, mean), group, points)
                                                   for group, mean, points in sites):
                    if bound >= best[0]:
                        break
                    reach = max(math.dist(point, p) for p in points)
                    if reach < best[0]:
                        best = (reach, group)
                if best[0] > SPARE_REACH:
                    beyond += 1
                if best[0] > worst[0]:
                    worst = (best[0], name, best[1])
            self.result("spares reach", beyond == 0,
                        f"{beyond} of {len(base)} base cells beyond {SPARE_REACH / 1000:g} um of every cell of any "
                        f"complete group; worst {worst[0] / 1000:.2f} um, {worst[1]} to {worst[2]}")

        # keep-outs and channels
        problems = []
        channels = defaultdict(int)
        edge = 0
        zones = self.macro_zones(macros)
        for entry in entries:
            component = components.get(entry["instance"])
            if component is None or component["x"] is None:
                continue
            x0, y0, x1, y1 = self.box(component)
            within = "-"
            touching = False
            for kind, macro, (zx0, zy0, zx1, zy1) in zones:
                if x0 >= zx1 or x1 <= zx0 or y0 >= zy1 or y1 <= zy0:
                    continue
                if kind == "keep-out":
                    problems.append(f"{entry['instance']} in the keep-out of {macro}")
                    continue
                channels[macro] += 1
                touching = True
                if self.inside(component, (zx0, zy0, zx1, zy1)):
                    within = "u_slice{}_u_fifo_u_mem{}_channel".format(*MACRO_PATH.search(macro).groups())
            # A spare that only overlaps the edge of a channel is outside it for the map, and
            # the keep-outs allow it there as they allow every spare in a channel.
            if entry["channel"] != within:
                problems.append(f"{entry['instance']} lies in channel {within}, the map gives {entry['channel']}")
            elif touching and within == "-":
                edge += 1
        inside = sum(channels.values()) - edge
        self.result("spares keep-outs", not problems, f"{len(problems)} found: " + "; ".join(problems[:8])
                    if problems else f"no spare in a pin keep-out or halo; {inside} spares wholly inside the macro "
                                     f"channels that the map gives, {edge} more overlapping a channel edge")

        if states:
            self.check_used(design, groups)
            return

        # tie nets and open outputs
        pin_net = self.pin_nets(design)
        problems = []
        tied = 0
        for group, members in sorted(groups.items()):
            tie, net_name = f"{group}_tie", f"{group}_tie_lo"
            expected = set()
            if tie in members and tie in components:
                expected.add((tie, SPARE_TIE_PIN))
            for name in members:
                if name == tie or name not in components:
                    continue
                for pin, lef_pin in self.master(components[name])["pins"].items():
                    if lef_pin["use"] in ("POWER", "GROUND"):
                        continue
                    if lef_pin["direction"] == "INPUT":
                        expected.add((name, pin))
                        continue
                    net = pin_net.get((name, pin))
                    loads = [p for p in design["nets"][net]["pins"] if p != (name, pin)] if net else []
                    if loads:
                        problems.append(f"{name}/{pin} drives {net} into {'/'.join(loads[0])}"
                                        + (f" and {len(loads) - 1} more pins" if len(loads) > 1 else ""))
            if net_name not in design["nets"]:
                problems.append(f"{group} has no net {net_name}")
                continue
            found = set(design["nets"][net_name]["pins"])
            if self.driver_of(design, net_name) != (tie, SPARE_TIE_PIN):
                problems.append(f"{net_name} is driven by {self.driver_of(design, net_name)}, not {tie}/L")
            for name, pin in sorted(expected - found):
                problems.append(f"{name}/{pin} is on {pin_net.get((name, pin), 'no net')}, not {net_name}")
            for name, pin in sorted(found - expected):
                problems.append(f"{net_name} also reaches {name}/{pin}")
            tied += sum(1 for name, pin in expected & found if name != tie)
        self.result("spares ties", not problems, f"{len(problems)} found: " + "; ".join(problems[:8]) if problems
                    else f"{tied} spare inputs on their group's tie net, each net driven by its tie cell alone and "
                         f"loading nothing else, so no spare is on a scan chain or clock net; no spare output has "
                         f"a load")

    # SPARES OF A METAL-ONLY CHANGE
    def signal_pins(self, component):
        return [pin for pin, lef_pin in self.master(component)["pins"].items()
                if lef_pin["use"] not in ("POWER", "GROUND")]

    def map_pins(self, components, entries):
        problems = []
        for entry in entries:
            name, state, pins = entry["instance"], entry["state"], entry["pins"]
            if name == f"{entry['group']}_tie" and state != "free":
                problems.append(f"{name} is the group's tie cell, marked {state}")
                continue
            if state == "free":
                if pins:
                    problems.append(f"{name} is free and lists pins {','.join(p for p, _ in pins)}")
                continue
            if name not in components:
                continue
            names = [pin for pin, _ in pins]
            expected = self.signal_pins(components[name])
            twice = sorted({pin for pin in names if names.count(pin) > 1})
            missing = [pin for pin in expected if pin not in names]
            unknown = sorted(set(names) - set(expected))
            if twice or missing or unknown:
                problems.append(f"{name} is used and its pins in the map " + ", ".join(
                    ([f"name {' '.join(twice)} twice"] if twice else [])
                    + ([f"lack {' '.join(missing)}"] if missing else [])
                    + ([f"name {' '.join(unknown)}, not signal pins of {components[name]['master']}"]
                       if unknown else [])))
        return problems

    def report_reach(self, components, entries, base):
        free = defaultdict(list)
        for entry in entries:
            if (entry["state"] == "free" and entry["instance"] in components
                    and entry["instance"] != f"{entry['group']}_tie"):
                free[components[entry["instance"]]["master"]].append(entry["instance"])
        if not base:
            self.result("spares reach", False, "no base cells in the DEF")
            return

        # Each base cell is measured to the nearest free spare of every kind, centre to centre.
        points = numpy.array([point for _, point in base])
        kinds = [cell for cell in dict.fromkeys(SPARE_CELLS.values()) if cell != SPARE_CELLS["tie"]]
        lines = []
        for kind in kinds:
            names = free.get(kind, [])
            if not names:
                lines.append(f"{kind}: no free spare, so every base cell is beyond {SPARE_REACH / 1000:g} um")
                continue
            spares = numpy.array([self.centre(components[name]) for name in names])
            nearest = numpy.empty(len(points))
            which = numpy.empty(len(points), dtype=int)
            for start in range(0, len(points), 4096):
                block = points[start:start + 4096]
                distance = numpy.hypot(block[:, None, 0] - spares[None, :, 0], block[:, None, 1] - spares[None, :, 1])
                nearest[start:start + 4096] = distance.min(axis=1)
                which[start:start + 4096] = distance.argmin(axis=1)
            worst = int(nearest.argmax())
            beyond = int((nearest > SPARE_REACH).sum())
            lines.append(f"{kind}: {len(names)} free, worst {nearest[worst] / 1000:.2f} um from {base[worst][0]} to "
                         f"{names[which[worst]]}, {beyond} base cells beyond {SPARE_REACH / 1000:g} um")
        print(f"REPORT spares reach (reported, not judged): nearest free spare of each kind to each of {len(base)} "
              f"base cells, centre to centre")
        for line in lines:
            print(f"    {line}")

    def is_load(self, design, point):
        inst, pin = point
        if inst == "PIN":
            return design["pins"].get(pin, {}).get("direction") == "OUTPUT"
        lef_pin = self.master(design["components"][inst])["pins"].get(pin)
        return lef_pin is not None and lef_pin["direction"] in ("INPUT", "INOUT")

    def is_clock_pin(self, design, point):
        inst, pin = point
        if inst == "PIN":
            return False
        lef_pin = self.master(design["components"][inst])["pins"].get(pin)
        return lef_pin is not None and lef_pin["use"] == "CLOCK"

    def check_used(self, design, groups):
        components = design["components"]
        nets = design["nets"]
        pin_net = self.pin_nets(design)
        tie_nets = {f"{group}_tie_lo": group for group in groups}

        # free spares
        problems = []
        free = 0
        tied = 0
        for group, members in sorted(groups.items()):
            tie_net = f"{group}_tie_lo"
            for name, entry in sorted(members.items()):
                if name == f"{group}_tie" or entry["state"] != "free" or name not in components:
                    continue
                free += 1
                for pin, lef_pin in self.master(components[name])["pins"].items():
                    if lef_pin["use"] in ("POWER", "GROUND"):
                        continue
                    net = pin_net.get((name, pin))
                    if lef_pin["direction"] == "INPUT":
                        if net == tie_net:
                            tied += 1
                        else:
                            problems.append(f"{name}/{pin} is on {net or 'no net'}, not {tie_net}, and the map "
                                            f"gives {name} free")
                        continue
                    loads = [p for p in nets[net]["pins"] if p != (name, pin)] if net else []
                    if loads:
                        problems.append(f"{name}/{pin} drives {net} into {'/'.join(loads[0])}"
                                        + (f" and {len(loads) - 1} more pins" if len(loads) > 1 else "")
                                        + f", and the map gives {name} free")
        self.result("spares free", not problems, f"{len(problems)} found: " + "; ".join(problems[:8]) if problems
                    else f"{free} free spares with all {tied} inputs on their group's tie net and no output load, "
                         f"so none of them drives anything or sits on a scan chain or clock net")

        # used spares
        problems = []
        used = []
        kept = 0
        for group, members in sorted(groups.items()):
            tie_net = f"{group}_tie_lo"
            for name, entry in sorted(members.items()):
                if entry["state"] != "used" or name == f"{group}_tie" or name not in components:
                    continue
                used.append(name)
                lef_pins = self.master(components[name])["pins"]
                for pin, net in entry["pins"]:
                    lef_pin = lef_pins.get(pin)
                    if lef_pin is None or lef_pin["use"] in ("POWER", "GROUND"):
                        continue
                    found = pin_net.get((name, pin))
                    if found != net:
                        problems.append(f"{name}/{pin} is on {found or 'no net'} in the DEF, on {net} in the map")
                    if net in tie_nets and net != tie_net:
                        problems.append(f"{name}/{pin} is mapped to {net}, the tie net of {tie_nets[net]}")
                    if found is None or found in tie_nets:
                        if found == tie_net and lef_pin["direction"] == "INPUT":
                            kept += 1
                        elif found is not None:
                            problems.append(f"{name}/{pin} ({lef_pin['direction'].lower()}) is on {found}")
                        continue
                    others = [p for p in nets[found]["pins"] if p != (name, pin)]
                    if nets[found]["use"] == "CLOCK" or any(self.is_clock_pin(design, p) for p in others):
                        problems.append(f"{name}/{pin} is on the clock net {found}")
                    if lef_pin["direction"] == "OUTPUT":
                        loads = [p for p in others if self.is_load(design, p)]
                        scan = [p for p in loads if p[1] in SCAN_PINS or (p[0] == "PIN" and p[1].startswith("scan_"))]
                        if not loads:
                            problems.append(f"{name}/{pin} drives {found}, which has no load")
                        if scan:
                            problems.append(f"{name}/{pin} drives the scan pin {'/'.join(scan[0])} on {found}")
                    elif self.driver_of(design, found) is None:
                        problems.append(f"{name}/{pin} is on {found}, which has no driver")
        self.result("spares used", not problems, f"{len(problems)} found: " + "; ".join(problems[:8]) if problems
                    else f"{len(used)} used spares ({' '.join(used) or 'none'}) on exactly the map's nets, "
                         f"{kept} unneeded inputs on their group's tie net, every output driving a load, no pin on "
                         f"a clock net and no output into a scan pin")

        # tie nets
        problems = []
        for group, members in sorted(groups.items()):
            tie, tie_net = f"{group}_tie", f"{group}_tie_lo"
            if tie_net not in nets:
                problems.append(f"{group} has no net {tie_net}")
                continue
            if self.driver_of(design, tie_net) != (tie, SPARE_TIE_PIN):
                problems.append(f"{tie_net} is driven by {self.driver_of(design, tie_net)}, not {tie}/{SPARE_TIE_PIN}")
            problems += [f"{tie_net} also reaches {inst}/{pin}" for inst, pin in nets[tie_net]["pins"]
                         if inst not in members]
        self.result("spares ties", not problems, f"{len(problems)} found: " + "; ".join(problems[:8]) if problems
                    else f"{len(groups)} tie nets, each driven by its tie cell alone and reaching only its own "
                         f"group's spares")


def main():
    parser = argparse.ArgumentParser(description="hold a placed layout to the floorplan and scan targets")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--settings", required=True, help="the flow's settings file")
    parser.add_argument("--base", help="routed DEF of a frozen base, whose unchanged cells the keep-outs do not judge")
    parser.add_argument("--spares", help="spare map, whose cells are judged as spares and not as design cells; "
                                         "with the state and pins columns it also gives the used spares' nets")
    args = parser.parse_args()

    try:
        layers, masters, sites = read_lef(args.lef)
        if MACRO_MASTER not in masters:
            raise Unreadable(f"no LEF gives {MACRO_MASTER}")
        settings = read_settings(args.settings)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        for design in (floorplan, placed):
            core_area(design, sites)
        checker = Checker(layers, masters, settings)
        spares = read_spare_map(args.spares) if args.spares else None
        if spares is not None:
            checker.spares = {entry["instance"] for entry in spares}
        checker.check_outline(floorplan, placed)
        macros = checker.check_macros(placed)
        base = read_def(args.base)["components"] if args.base else None
        if len(macros) == CORES * MACROS_PER_CORE:
            checker.check_keepouts(placed, macros, base)
        checker.check_pins(placed)
        checker.check_chains(placed)
        checker.check_layers(placed)
        if spares is not None:
            if len(macros) != CORES * MACROS_PER_CORE:
                raise Unreadable("the macro array is incomplete, so the spares' keep-outs cannot be judged")
            checker.check_spares(placed, macros, spares)
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"FAIL floorplan check could not run: {type(error).__name__}: {error}")
        return 2
    if checker.failures:
        print(f"FAIL floorplan and scan: {checker.failures} checks failed")
    else:
        print("PASS floorplan and scan")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
