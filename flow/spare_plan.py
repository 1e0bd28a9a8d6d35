#!/usr/bin/env python3
"""Plans the spare groups on a routed DEF (revision 2's for release 2.1).

Reads the routed DEF and the kit's LEF, and writes the spare plan: each group's cells
with master, place and orientation, the fill cells that make room for them and the fill
cells that close the gaps again. The plan changes no base cell. Objects are walked in
name and place order, so the plan is the same on every run.
"""

import argparse
import bisect
import re
import sys
from collections import Counter, defaultdict

import numpy

# GROUP
# The cells of one group, from the counts of cell kinds in the design and in revision 2's
# cones (the plan's report prints both, the cones only from a change list). Two scan flops
# of the design's own type, and one tie cell that ties every input of the group low.
GROUP = [
    ("sdf0", "SDFHx1_ASAP7_75t_L"),
    ("sdf1", "SDFHx1_ASAP7_75t_L"),
    ("xor", "XOR2x2_ASAP7_75t_L"),
    ("oai22", "OAI22x1_ASAP7_75t_L"),
    ("ao32", "AO32x1_ASAP7_75t_L"),
    ("buf", "BUFx4_ASAP7_75t_L"),
    ("and2", "AND2x2_ASAP7_75t_L"),
    ("ao21", "AO21x1_ASAP7_75t_L"),
    ("or2", "OR2x2_ASAP7_75t_L"),
    ("nand2", "NAND2x1_ASAP7_75t_L"),
    ("nor2", "NOR2x1_ASAP7_75t_L"),
    ("inv0", "INVx1_ASAP7_75t_L"),
    ("inv1", "INVx1_ASAP7_75t_L"),
]
TIE = ("tie", "TIELOx1_ASAP7_75t_L", "L")
FILL = [("FILLER_ASAP7_75t_L", 2), ("FILLERxp5_ASAP7_75t_L", 1)]
FILL_PATTERN = re.compile(r"^FILLER")
TAP_PATTERN = re.compile(r"^TAPCELL")
MACRO_MASTER = "fakeregfile_128x64"

# REACH
# Every base standard cell lies within REACH um of every cell of one group, measured
# in a straight line between cell centres.
REACH = 20.0
# The planner aims groups at REACH less this, so that the group's own spread fits.
SPREAD = 3.0
# Rows on either side of the aim point that a group may use, and the widest distance
# in um along a row from the aim point to a group cell.
GROUP_ROWS = 4
GROUP_HALF_WIDTH = 4.0
# A site is not free under or within this many dbu of a base wire or via on M1, which
# only pin access uses.
M1_CLEARANCE = 60
# A pin counts as reachable where every M2 track over it, on which a via's M1 enclosure
# fits inside the pin, is free of base metal from LANDING dbu west of the pin to LANDING
# dbu east of it. The router picks its own landing, so each one must be free.
# Each run of free sites offers its POSITIONS places nearest the aim point.
LANDING = 72
# The cell's own M2 (the scan flop's pins) keeps the same distance from base M2 metal, and
# clears the tracks within this many dbu of it.
M2_SPACING = 27
PIN_ENCLOSURE = 11
POSITIONS = 12
# Candidate aim points lie on this grid in um, and no two groups aim closer than this.
GRID = 1.0
SEPARATION = 8.0
# Fraction of the placed cells that the spares make up.
SHARE = 0.015
# Bin of the wiring map, in um, and the layers it counts.
BIN = 1.0
DENSE_LAYERS = ("M2", "M3")


class Unreadable(Exception):
    pass


# LEF
def read_lef(paths):
    masters = {}
    site = None
    for path in paths:
        with open(path) as handle:
            words = re.sub(r"#[^\n]*", "", handle.read()).replace(";", " ; ").split()
        position = 0
        while position < len(words):
            word = words[position]
            if word == "MACRO":
                name = words[position + 1]
                end = position + 2
                master = {"class": "", "width": 0, "height": 0, "pins": {}, "m2": []}
                pin = None
                layer = None
                while not (words[end] == "END" and words[end + 1] == name):
                    if words[end] == "CLASS" and not master["class"]:
                        master["class"] = words[end + 1]
                    elif words[end] == "SIZE":
                        master["width"] = round(float(words[end + 1]) * 1000)
                        master["height"] = round(float(words[end + 3]) * 1000)
                    elif words[end] == "PIN":
                        pin = words[end + 1]
                        master["pins"][pin] = {"direction": None, "use": "SIGNAL", "rects": []}
                        layer = None
                    elif words[end] == "LAYER":
                        layer = words[end + 1]
                    elif words[end] == "RECT" and layer in ("M1", "M2"):
                        rect = tuple(round(float(v) * 1000) for v in words[end + 1:end + 5])
                        if layer == "M2":
                            master["m2"].append(rect)
                        elif pin:
                            master["pins"][pin]["rects"].append(rect)
                    elif words[end] == "DIRECTION" and pin:
                        master["pins"][pin]["direction"] = words[end + 1]
                    elif words[end] == "USE" and pin:
                        master["pins"][pin]["use"] = words[end + 1]
                    elif words[end] == "END" and pin and words[end + 1] == pin:
                        pin = None
                    elif words[end] == "OBS":
                        pin = None
                    end += 1
                masters[name] = master
                position = end + 2
            elif word == "SITE" and words[position + 1].startswith("asap7sc7p5t"):
                size = words.index("SIZE", position)
                site = (round(float(words[size + 1]) * 1000), round(float(words[size + 3]) * 1000))
                position = size + 4
            else:
                position += 1
    if not masters:
        raise Unreadable("the LEF files give no cells")
    return masters, site


# DEF
def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    design = {"rows": [], "components": {}, "regions": {}, "groups": {}, "m1": [], "wires": [],
              "m2": defaultdict(list), "m2_columns": []}
    section = None
    body = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DIEAREA":
                design["die"] = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] == "TRACKS" and words[1] == "Y" and words[-2] == "M2":
                design.setdefault("m2_tracks", []).append((int(words[2]), int(words[4]), int(words[6])))
            elif words[0] == "ROW":
                design["rows"].append({"name": words[1], "x": int(words[3]), "y": int(words[4]),
                                       "orient": words[5], "count": int(words[7]), "step": int(words[11])})
            elif words[0] in ("COMPONENTS", "NETS", "REGIONS", "GROUPS"):
                section = words[0]
                body = []
            continue
        if words[0] == "END" and words[1] == section:
            if section == "COMPONENTS":
                for item in statements(body):
                    component = {"master": item[2], "x": None, "y": None, "orient": None, "status": None}
                    for index, word in enumerate(item):
                        if word in ("PLACED", "FIXED"):
                            component.update(status=word, x=int(item[index + 2]), y=int(item[index + 3]),
                                             orient=item[index + 5])
                    design["components"][item[1]] = component
            elif section == "REGIONS":
                for item in statements(body):
                    boxes = []
                    index = 2
                    while index + 7 < len(item) and item[index] == "(":
                        boxes.append(tuple(int(item[index + k]) for k in (1, 2, 5, 6)))
                        index += 8
                    kind = item[item.index("TYPE") + 1] if "TYPE" in item else None
                    design["regions"][item[1]] = {"boxes": boxes, "type": kind}
            elif section == "GROUPS":
                for item in statements(body):
                    region = item[item.index("REGION") + 1] if "REGION" in item else None
                    members = item[2:item.index("+")] if "+" in item else item[2:-1]
                    design["groups"][item[1]] = {"region": region, "members": members}
            section = None
            continue
        if section == "NETS":
            read_wiring(words, design)
        else:
            body.append(line)
    if not design["rows"] or not design["components"]:
        raise Unreadable(f"{path} has no rows or no components")
    return design


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_wiring(words, design):
    """Collects the M1 shapes and the M2 and M3 segments of one line of the NETS section."""
    if words[0] not in ("+", "NEW") and not (len(words) > 1 and words[0] == "+" and words[1] == "ROUTED"):
        return
    if words[0] == "+":
        if len(words) < 3 or words[1] not in ("ROUTED", "FIXED", "COVER"):
            return
        layer = words[2]
        rest = words[3:]
    else:
        layer = words[1]
        rest = words[2:]
    text = " ".join(rest)
    points = []
    last = [None, None]
    for match in POINT.finditer(text):
        x = last[0] if match[1] == "*" else int(match[1])
        y = last[1] if match[2] == "*" else int(match[2])
        last = [x, y]
        points.append((x, y))
    if not points:
        return
    if layer == "M1" or (layer == "M2" and "VIA12" in rest):
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        design["m1"].append((min(xs), min(ys), max(xs), max(ys)))
    if layer in DENSE_LAYERS and len(points) >= 2:
        design["wires"].append((points[0], points[1]))
    # M2 metal: wires (extended by half their width), via pads on the last point, and
    # patches given relative to it.
    if layer == "M2" and len(points) >= 2:
        (xa, ya), (xb, yb) = points[0], points[1]
        if ya == yb:
            design["m2"][ya].append((min(xa, xb) - 9, max(xa, xb) + 9))
        else:
            design["m2_columns"].append((xa - 9, min(ya, yb) - 9, xa + 9, max(ya, yb) + 9))
    if layer == "M2" and "VIA23" in rest or layer == "M1" and "VIA12" in rest:
        x, y = points[-1]
        design["m2"][y].append((x - 50, x + 50))
    if layer == "M2" and "RECT" in rest:
        index = rest.index("RECT")
        x, y = points[-1]
        dx0, dy0, dx1, dy1 = (int(v) for v in rest[index + 2:index + 6])
        design["m2_columns"].append((x + dx0, y + dy0, x + dx1, y + dy1))


# PLAN
class Plan:
    def __init__(self, design, masters, site):
        self.design = design
        self.masters = masters
        self.site_width, self.row_height = site
        # Rows that a macro cuts share a y and form one line of sites here; the sites
        # between them are blocked.
        self.x0 = min(r["x"] for r in design["rows"])
        end = max(r["x"] + r["count"] * r["step"] for r in design["rows"])
        self.sites = (end - self.x0) // self.site_width
        lines = {}
        for row in design["rows"]:
            if row["step"] != self.site_width or (row["x"] - self.x0) % self.site_width:
                raise Unreadable(f"row {row['name']} is off the site grid")
            lines.setdefault(row["y"], {"y": row["y"], "orient": row["orient"], "spans": []})
            if lines[row["y"]]["orient"] != row["orient"]:
                raise Unreadable(f"rows at y {row['y']} differ in orientation")
            first = (row["x"] - self.x0) // self.site_width
            lines[row["y"]]["spans"].append((first, first + row["count"]))
        self.rows = [lines[y] for y in sorted(lines)]
        self.row_index = {r["y"]: i for i, r in enumerate(self.rows)}
        # 0 free, 1 fill, 2 taken by a base cell, 3 blocked (keep-out, M1 wiring, no row)
        self.state = [bytearray(b"\x03" * self.sites) for _ in self.rows]
        for line, row in zip(self.state, self.rows):
            for first, last in row["spans"]:
                line[first:last] = bytes(last - first)
        self.fill_at = [dict() for _ in self.rows]
        self.base_cells = []
        self.fence = {}

    def master(self, name):
        if name not in self.masters:
            raise Unreadable(f"cell {name} is not in the LEF files")
        return self.masters[name]

    def mark(self, row, first, last, value):
        line = self.state[row]
        for index in range(max(first, 0), min(last, self.sites)):
            if line[index] < value:
                line[index] = value

    def sites_of(self, x0, x1):
        first = (x0 - self.x0) // self.site_width
        last = -(-(x1 - self.x0) // self.site_width)
        return first, last

    def rows_of(self, y0, y1):
        return [i for i, r in enumerate(self.rows) if r["y"] < y1 and r["y"] + self.row_height > y0]

    def occupy(self, settings):
        keepout = round(float(settings["MACRO_PIN_KEEPOUT"]) * 1000)
        halo = round(float(settings["MACRO_HALO"]) * 1000)
        for name in sorted(self.design["components"]):
            component = self.design["components"][name]
            if component["x"] is None:
                raise Unreadable(f"{name} is not placed")
            master = self.master(component["master"])
            x0, y0 = component["x"], component["y"]
            x1, y1 = x0 + master["width"], y0 + master["height"]
            first, last = self.sites_of(x0, x1)
            if FILL_PATTERN.match(component["master"]):
                row = self.row_index.get(y0)
                if row is None:
                    raise Unreadable(f"fill cell {name} is off the rows")
                self.mark(row, first, last, 1)
                self.fill_at[row][first] = (name, last - first)
                continue
            for row in self.rows_of(y0, y1):
                self.mark(row, first, last, 2)
            if component["master"] == MACRO_MASTER:
                for row in self.rows_of(y0 - halo, y1 + halo):
                    self.mark(row, *self.sites_of(x0 - keepout, x1 + halo), 3)
            elif not TAP_PATTERN.match(component["master"]) and master["class"] == "CORE":
                self.base_cells.append((name, (x0 + x1) / 2000, (y0 + y1) / 2000))
        for x0, y0, x1, y1 in self.design["m1"]:
            first, last = self.sites_of(x0 - M1_CLEARANCE, x1 + M1_CLEARANCE)
            for row in self.rows_of(y0 - M1_CLEARANCE, y1 + M1_CLEARANCE):
                for index in range(max(first, 0), min(last, self.sites)):
                    if self.state[row][index] < 2:
                        self.state[row][index] = 3
        for name, region in self.design["regions"].items():
            if region["type"] == "FENCE":
                for box in region["boxes"]:
                    self.fence[name] = box

    def access_map(self):
        """Merged M2 intervals of the base wiring on each M2 track."""
        tracks = sorted({offset + k * step for offset, count, step in self.design.get("m2_tracks", [])
                         for k in range(count)})
        if not tracks:
            raise Unreadable("the DEF gives no M2 tracks")
        occupied = defaultdict(list)
        for y, intervals in self.design["m2"].items():
            occupied[y] += intervals
        for x0, y0, x1, y1 in self.design["m2_columns"]:
            low = bisect.bisect_left(tracks, y0 - 9)
            high = bisect.bisect_right(tracks, y1 + 9)
            for y in tracks[low:high]:
                occupied[y].append((x0, x1))
        self.m2 = {}
        for y, intervals in occupied.items():
            merged = []
            for start, end in sorted(intervals):
                if merged and start <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], end)
                else:
                    merged.append([start, end])
            self.m2[y] = ([m[0] for m in merged], [m[1] for m in merged])
        self.tracks = tracks

    def m2_free(self, x0, x1, y):
        if y not in self.m2:
            return True
        starts, ends = self.m2[y]
        index = bisect.bisect_left(starts, x1)
        return index == 0 or ends[index - 1] <= x0

    def reachable(self, master_name, x, y, orient):
        """Whether base wiring leaves M2 free over the cell's own M2 and over every pin that the
        tie net reaches, on every track where the router could land a via on the pin."""
        master = self.master(master_name)
        height = master["height"]
        for rx0, ry0, rx1, ry1 in master["m2"]:
            if orient == "FS":
                ry0, ry1 = height - ry1, height - ry0
            low = bisect.bisect_left(self.tracks, y + ry0 - M2_SPACING)
            high = bisect.bisect_right(self.tracks, y + ry1 + M2_SPACING)
            for track in self.tracks[low:high]:
                if not self.m2_free(x + rx0 - LANDING, x + rx1 + LANDING, track):
                    return False
        for pin, data in master["pins"].items():
            if data["use"] in ("POWER", "GROUND") or data["direction"] == "OUTPUT" and pin != TIE[2]:
                continue
            for rx0, ry0, rx1, ry1 in data["rects"]:
                if orient == "FS":
                    ry0, ry1 = height - ry1, height - ry0
                low = bisect.bisect_left(self.tracks, y + ry0 + PIN_ENCLOSURE)
                high = bisect.bisect_right(self.tracks, y + ry1 - PIN_ENCLOSURE)
                for track in self.tracks[low:high]:
                    if not self.m2_free(x + rx0 - LANDING, x + rx1 + LANDING, track):
                        return False
        return True

    def region_of(self, x, y):
        for name in sorted(self.fence):
            x0, y0, x1, y1 = self.fence[name]
            if x0 <= x < x1 and y0 <= y < y1:
                return name
        return None

    def density_map(self):
        columns = int(self.design["die"][2] / 1000 / BIN) + 1
        rows = int(self.design["die"][3] / 1000 / BIN) + 1
        density = [[0.0] * columns for _ in range(rows)]
        for (xa, ya), (xb, yb) in self.design["wires"]:
            if xb is None or yb is None:
                continue
            x0, x1 = sorted((xa / 1000, xb / 1000))
            y0, y1 = sorted((ya / 1000, yb / 1000))
            if y0 == y1:
                row = int(y0 / BIN)
                for column in range(int(x0 / BIN), int(x1 / BIN) + 1):
                    density[row][column] += min(x1, (column + 1) * BIN) - max(x0, column * BIN)
            else:
                column = int(x0 / BIN)
                for row in range(int(y0 / BIN), int(y1 / BIN) + 1):
                    density[row][column] += min(y1, (row + 1) * BIN) - max(y0, row * BIN)
        self.density = density

    def local_density(self, x, y):
        total = 0.0
        count = 0
        for row in range(int(y / BIN) - 2, int(y / BIN) + 3):
            for column in range(int(x / BIN) - 2, int(x / BIN) + 3):
                if 0 <= row < len(self.density) and 0 <= column < len(self.density[0]):
                    total += self.density[row][column]
                    count += 1
        return total / max(count, 1)

    # GROUP PACKING
    def fences(self):
        """For each row, the fence that each site lies in (0 for none)."""
        self.fence_names = [None] + sorted(self.fence)
        self.fence_of = [bytearray(self.sites) for _ in self.rows]
        for number, name in enumerate(self.fence_names[1:], start=1):
            x0, y0, x1, y1 = self.fence[name]
            first, last = self.sites_of(x0, x1)
            first = max(first, 0)
            for row in self.rows_of(y0, y1):
                if self.rows[row]["y"] >= y0 and self.rows[row]["y"] + self.row_height <= y1:
                    for k in range(first, min(last, self.sites)):
                        self.fence_of[row][k] = number

    def runs(self, row, first, last, fence, taken):
        line = self.state[row]
        fences = self.fence_of[row]
        found = []
        k = first
        while k < last:
            if line[k] < 2 and fences[k] == fence and (row, k) not in taken:
                start = k
                while k < last and line[k] < 2 and fences[k] == fence and (row, k) not in taken:
                    k += 1
                found.append((start, k))
            else:
                k += 1
        return found

    def pack(self, ax, ay, cells, dry=False):
        """Places cells on free sites near (ax, ay) in um, nearest first. Returns the places
        or None where a cell finds no room. A dry run marks nothing."""
        centre_row = min(range(len(self.rows)), key=lambda i: abs(self.rows[i]["y"] / 1000 + 0.135 - ay))
        rows = [i for i in range(centre_row - GROUP_ROWS, centre_row + GROUP_ROWS + 1) if 0 <= i < len(self.rows)]
        centre = round((ax * 1000 - self.x0) / self.site_width)
        half = round(GROUP_HALF_WIDTH * 1000 / self.site_width)
        first, last = max(centre - half, 0), min(centre + half, self.sites)
        anchor_row = self.fence_of[centre_row]
        fence = anchor_row[min(max(centre, 0), self.sites - 1)]
        taken = {}
        runs = {row: self.runs(row, first, last, fence, taken) for row in rows}
        places = []
        for label, master_name in cells:
            width = self.master(master_name)["width"] // self.site_width
            best = None
            for row in rows:
                y = self.rows[row]["y"]
                cy = (y + self.row_height / 2) / 1000
                for run_start, run_end in runs[row]:
                    if run_end - run_start < width:
                        continue
                    ideal = centre - width // 2
                    starts = sorted(range(run_start, run_end - width + 1), key=lambda k: (abs(k - ideal), k))
                    for start in starts[:POSITIONS]:
                        x = self.x0 + start * self.site_width
                        cx = (x + width * self.site_width / 2) / 1000
                        key = (abs(cx - ax) + abs(cy - ay), row, start)
                        if best is not None and key >= best[0]:
                            break
                        if self.reachable(master_name, x, y, self.rows[row]["orient"]):
                            best = (key, row, start, cx, cy)
                            break
            if best is None:
                return None
            _, row, start, cx, cy = best
            for k in range(start, start + width):
                taken[(row, k)] = True
            runs[row] = self.runs(row, first, last, fence, taken)
            places.append({"label": label, "master": master_name, "row": row, "site": start, "width": width,
                           "x": self.x0 + start * self.site_width, "y": self.rows[row]["y"],
                           "orient": self.rows[row]["orient"], "cx": cx, "cy": cy})
        if not dry:
            for place in places:
                for k in range(place["site"], place["site"] + place["width"]):
                    self.state[place["row"]][k] = 2
        return places


def main():
    parser = argparse.ArgumentParser(description="plan the spare groups on a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--settings", required=True, help="the flow's settings file")
    parser.add_argument("--changes", help="the base's change list, for the counts of its cones")
    parser.add_argument("--base-name", default="revision 2", help="the base's name in the plan's header and report")
    parser.add_argument("--areas", nargs="*", default=[], help="regions of the DEF that each get a group first")
    parser.add_argument("--plan", required=True, help="the plan to write")
    parser.add_argument("--report", required=True, help="the report to write")
    args = parser.parse_args()

    try:
        masters, site = read_lef(args.lef)
        if site is None:
            raise Unreadable("no LEF gives the row site")
        design = read_def(args.def_file)
        settings = {}
        with open(args.settings) as handle:
            for line in handle:
                match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match[1]] = match[2]
        cone_counts = Counter()
        if args.changes:
            with open(args.changes) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 3:
                        raise Unreadable(f"{args.changes}: unparsed line {line!r}")
                    if fields[0] in ("added", "added_flop"):
                        cone_counts[fields[2]] += 1
        for _, master in GROUP + [TIE[:2]]:
            if master not in masters:
                raise Unreadable(f"group cell {master} is not in the LEF files")

        plan = Plan(design, masters, site)
        plan.occupy(settings)
        plan.density_map()
        plan.access_map()
        cells = plan.base_cells
        if not cells:
            raise Unreadable("the DEF holds no base standard cells")
        target_groups = max(1, round(SHARE * len(cells) / len(GROUP)))

        # CANDIDATE AIM POINTS
        # A point qualifies where a whole group fits and base cells stand within a few um,
        # and is scored by the base cells it would reach and the wiring over it.
        plan.fences()
        die = design["die"]
        xs = numpy.array([c[1] for c in cells])
        ys = numpy.array([c[2] for c in cells])
        whole = [TIE[:2]] + GROUP
        candidates = []
        for j in range(int(die[3] / 1000 / GRID)):
            for i in range(int(die[2] / 1000 / GRID)):
                ax, ay = (i + 0.5) * GRID, (j + 0.5) * GRID
                if not numpy.any((numpy.abs(xs - ax) <= 3) & (numpy.abs(ys - ay) <= 3)):
                    continue
                candidates.append((ax, ay))
        aim = REACH - SPREAD
        reach_sets = {p: numpy.nonzero(numpy.hypot(xs - p[0], ys - p[1]) <= aim)[0] for p in candidates}
        wiring = {p: plan.local_density(*p) for p in candidates}
        fits = {}

        def fit(point):
            if point not in fits:
                fits[point] = plan.pack(point[0], point[1], whole, dry=True) is not None
            return fits[point]

        def place(point):
            group = plan.pack(point[0], point[1], whole)
            members = numpy.ones(len(cells), dtype=bool)
            for p in group:
                members &= numpy.hypot(xs - p["cx"], ys - p["cy"]) <= REACH
            for other in list(fits):
                if abs(other[0] - point[0]) + abs(other[1] - point[1]) <= 2 * GROUP_HALF_WIDTH + GROUP_ROWS:
                    del fits[other]
            return group, members

        # COVER
        # Greedy cover of every base cell, then more groups where the logic per group is
        # densest, up to the planned share. No two aim points lie within SEPARATION um.
        groups = []
        coverage = numpy.zeros(len(cells), dtype=int)

        def usable(point):
            return all(abs(point[0] - g[0][0]) + abs(point[1] - g[0][1]) > SEPARATION for g in groups)

        # Each named region of the floorplan (te_regs, the clock unit, the export strip)
        # holds a group of its own, placed ahead of the cover.
        for name in args.areas:
            if name not in design["regions"] or not design["regions"][name]["boxes"]:
                raise Unreadable(f"the DEF has no region {name}")
            x0, y0, x1, y1 = (v / 1000 for v in design["regions"][name]["boxes"][0])
            inside = [p for p in candidates if x0 <= p[0] <= x1 and y0 <= p[1] <= y1]
            ranked = sorted(inside, key=lambda p: (-len(reach_sets[p]), wiring[p], p[1], p[0]))
            chosen = next((p for p in ranked if usable(p) and fit(p)), None)
            if chosen is None:
                centre = ((x0 + x1) / 2, (y0 + y1) / 2)
                ranked = sorted(candidates, key=lambda p: (abs(p[0] - centre[0]) + abs(p[1] - centre[1]), p[1], p[0]))
                chosen = next((p for p in ranked if usable(p) and fit(p)), None)
            if chosen is None:
                raise Unreadable(f"no group fits in or near region {name}")
            group, members = place(chosen)
            groups.append((chosen, group))
            coverage += members
        while not coverage.all():
            uncovered = coverage == 0
            ranked = sorted(candidates, key=lambda p: (-int(uncovered[reach_sets[p]].sum()), wiring[p], p[1], p[0]))
            chosen = next((p for p in ranked if usable(p) and uncovered[reach_sets[p]].any() and fit(p)), None)
            if chosen is None:
                break
            group, members = place(chosen)
            groups.append((chosen, group))
            coverage += members
        while len(groups) < target_groups:
            weight = 1.0 / (1 + coverage)
            ranked = sorted(candidates, key=lambda p: (-float(weight[reach_sets[p]].sum()), wiring[p], p[1], p[0]))
            chosen = next((p for p in ranked if usable(p) and fit(p)), None)
            if chosen is None:
                break
            group, members = place(chosen)
            groups.append((chosen, group))
            coverage += members
        missing = [cells[c][0] for c in range(len(cells)) if coverage[c] == 0]
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"spare plan: {type(error).__name__}: {error}", file=sys.stderr)
        return 2

    # NAMES
    # Groups are numbered north to south, then west to east.
    groups.sort(key=lambda g: (-round(g[0][1]), g[0][0]))
    lines = []
    fill_out = set()
    fill_in = []
    for number, (point, group) in enumerate(groups):
        prefix = f"spare_g{number:02d}"
        region = plan.region_of(round(point[0] * 1000), round(point[1] * 1000))
        for place in group:
            name = f"{prefix}_{place['label']}"
            lines.append("\t".join(["cell", prefix, name, place["master"], str(place["x"]), str(place["y"]),
                                    place["orient"], region or "-", f"{point[0]:.1f}", f"{point[1]:.1f}"]))
            row = place["row"]
            for k in range(place["site"], place["site"] + place["width"]):
                for start, (fill, width) in plan.fill_at[row].items():
                    if start <= k < start + width:
                        fill_out.add((row, start, fill, width))
    # Fill goes back on every site of a removed fill cell that no spare takes.
    taken = {(p["row"], k) for _, group in groups for p in group for k in range(p["site"], p["site"] + p["width"])}
    for row, start, fill, width in sorted(fill_out):
        k = start
        while k < start + width:
            if (row, k) not in taken:
                run = k
                while run < start + width and (row, run) not in taken:
                    run += 1
                position = k
                while position < run:
                    for master, sites in FILL:
                        if position + sites <= run:
                            fill_in.append((row, position, master))
                            position += sites
                            break
                k = run
            else:
                k += 1
    for row, start, fill, width in sorted(fill_out):
        lines.append("\t".join(["fill_out", fill, str(row), str(start), str(width)]))
    for number, (row, position, master) in enumerate(fill_in):
        lines.append("\t".join(["fill_in", f"spare_fill_{number}", master,
                                str(plan.x0 + position * plan.site_width), str(plan.rows[row]["y"]),
                                plan.rows[row]["orient"]]))
    with open(args.plan, "w") as handle:
        handle.write(f"# Generated by flow/spare_plan.py from the routed DEF of {args.base_name}. Do not edit.\n")
        handle.write("\n".join(lines) + "\n")

    design_counts = Counter(c["master"] for c in design["components"].values()
                            if not FILL_PATTERN.match(c["master"]) and not TAP_PATTERN.match(c["master"])
                            and c["master"] != MACRO_MASTER)
    spares = len(groups) * len(GROUP)
    with open(args.report, "w") as report:
        report.write("# Generated by flow/spare_plan.py. Do not edit.\n")
        report.write(f"base standard cells {len(cells)}, groups {len(groups)} (planned {target_groups}), "
                     f"spares {spares} ({100 * spares / len(cells):.2f}%), tie cells {len(groups)}\n")
        report.write(f"base cells beyond {REACH:g} um of a complete group: {len(missing)}\n")
        report.write(f"fill cells removed {len(fill_out)}, placed again {len(fill_in)}\n")
        report.write("most used kinds in the design (count, cell):\n")
        for master, count in design_counts.most_common(25):
            report.write(f"  {count:6d} {master}\n")
        if args.changes:
            report.write(f"most used kinds in {args.base_name}'s cones (count, cell):\n")
            for master, count in cone_counts.most_common(25):
                report.write(f"  {count:6d} {master}\n")
        else:
            report.write(f"no change list of {args.base_name} was given, so no cone counts were read\n")
        for number, (point, group) in enumerate(groups):
            xs = [p["cx"] for p in group]
            ys = [p["cy"] for p in group]
            report.write(f"spare_g{number:02d} at ({point[0]:.1f}, {point[1]:.1f}) um, cells within "
                         f"{max(xs) - min(xs):.2f} x {max(ys) - min(ys):.2f} um, wiring {plan.local_density(*point):.1f}\n")
    print(open(args.report).read().split("most used")[0], end="")
    if missing:
        print(f"spare plan: {len(missing)} base cells beyond reach, such as {missing[0]}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
