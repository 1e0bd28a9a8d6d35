#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from dataclasses import dataclass

MACRO_PATH = re.compile(r"u_slice(\d+)\\?[./]u_fifo\\?[./]u_mem(\d+)\\?[./]u_macro$")
CORES = 4
MACROS_PER_CORE = 4


def setting(name, kind=float):
    if name not in os.environ:
        sys.exit(f"floorplan.py: setting {name} is not in the environment")
    return kind(os.environ[name])


@dataclass
class Macro:
    name: str
    core: int
    index: int
    width: int
    height: int
    x: int = 0
    y: int = 0


def read_figures(path):
    figures = {"macros": [], "ports": []}
    with open(path) as handle:
        for line in handle:
            words = line.split("\t")
            words[-1] = words[-1].rstrip("\n")
            key = words[0]
            if key == "macro":
                match = MACRO_PATH.search(words[1])
                if not match:
                    sys.exit(f"floorplan.py: macro {words[1]} is not at a slice FIFO path")
                figures["macros"].append(Macro(words[1], int(match[1]), int(match[2]),
                                               int(words[2]), int(words[3])))
            elif key == "port":
                figures["ports"].append((words[1], words[2]))
            elif key == "pitch":
                figures.setdefault("pitches", {})[words[1]] = int(words[2])
            elif key in ("site", "tap"):
                figures[key] = (int(words[1]), int(words[2]))
            elif key in ("dbu", "cell_count", "flop_count"):
                figures[key] = int(words[1])
            elif key == "cell_area":
                figures[key] = float(words[1])
            elif key == "unit_area":
                figures.setdefault("units", {})[words[1]] = float(words[2])
            else:
                sys.exit(f"floorplan.py: unknown line in {path}: {line.strip()}")
    for key in ("dbu", "site", "tap", "pitches", "cell_area", "units", "cell_count", "flop_count"):
        if key not in figures:
            sys.exit(f"floorplan.py: {path} has no {key} line")
    if figures["dbu"] != 1000:
        sys.exit(f"floorplan.py: lengths are kept in nm, but the database has {figures['dbu']} units per um")
    figures["pitch_h"] = figures["pitches"][os.environ["IO_PLACER_H"]]
    figures["pitch_v"] = figures["pitches"][os.environ["IO_PLACER_V"]]
    return figures


def unit_area(figures, unit):
    if unit not in figures["units"]:
        sys.exit(f"floorplan.py: the netlist has no cells under {unit}")
    return figures["units"][unit]


def snap_down(value, grid):
    return value // grid * grid


def snap_up(value, grid):
    return -(-value // grid) * grid


def nearest(value, grid):
    return (value + grid // 2) // grid * grid


def um(value):
    return f"{value / 1000:.3f}"


# OUTLINE

def derive_outline(figures, report):
    utilization = setting("CORE_UTILIZATION") / 100
    aspect = setting("CORE_ASPECT_RATIO")
    margin = round(setting("CORE_MARGIN") * 1000)
    tap_distance = setting("TAPCELL_DISTANCE")
    site_width, row_height = figures["site"]
    tap_width, tap_height = figures["tap"]
    macros = figures["macros"]
    if len(macros) != CORES * MACROS_PER_CORE:
        sys.exit(f"floorplan.py: found {len(macros)} macros, expected {CORES * MACROS_PER_CORE}")

    netlist_area = figures["cell_area"]
    macro_area = sum(m.width * m.height for m in macros) / 1e6
    width, height = macros[0].width, macros[0].height
    report(f"Standard cells: {figures['cell_count']} cells, {figures['flop_count']} of them scan flops, "
           f"{netlist_area:.1f} um2")

    # A later revision keeps the outline that the frozen netlist's cell area gave, so the
    # outline may be sized from that area instead of this netlist's.
    cell_area = netlist_area
    if os.environ.get("OUTLINE_CELL_AREA"):
        cell_area = setting("OUTLINE_CELL_AREA")
        report(f"Outline sized for {cell_area:.1f} um2 of standard cells (OUTLINE_CELL_AREA)")
    report(f"Macros: {len(macros)} x {um(width)} x {um(height)} um = {macro_area:.1f} um2")

    # Taps come in a checkerboard, one every two tap distances in a row, plus an endcap
    # at each end of a row and at each side of every macro row cut. Two rounds settle it.
    tap_area = 0.0
    for _ in range(2):
        core_area = (cell_area + macro_area + tap_area) / utilization
        core_width = math.sqrt(core_area / aspect)
        rows = core_width * aspect / (row_height / 1000)
        taps_per_row = core_width / (2 * tap_distance) + 2
        macro_rows = len(macros) * (height / row_height)
        taps = rows * taps_per_row + 2 * macro_rows
        tap_area = taps * tap_width * tap_height / 1e6
    report(f"Taps (estimate): {taps:.0f} cells, {tap_area:.1f} um2")
    report(f"Core area at {utilization:.0%}: ({cell_area:.1f} + {macro_area:.1f} + {tap_area:.1f}) / "
           f"{utilization:.2f} = {core_area:.1f} um2")

    # The die is the 1:aspect rectangle. Its core is the die less the margin on every
    # side, so the die width solves (w - 2m)(aspect w - 2m) = core area.
    m = margin / 1000
    a, b, c = aspect, -2 * m * (1 + aspect), 4 * m * m - core_area
    die_width = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    die_width_nm = nearest(round(die_width * 1000), 2 * site_width)
    core_width_nm = die_width_nm - 2 * margin
    core_height_nm = nearest(round(die_width_nm * aspect) - 2 * margin, row_height)
    die_height_nm = core_height_nm + 2 * margin
    actual = (netlist_area + macro_area + tap_area) / (core_width_nm * core_height_nm / 1e6)
    report(f"Die: {um(die_width_nm)} x {um(die_height_nm)} um (height / width "
           f"{die_height_nm / die_width_nm:.3f}), margin {um(margin)} um")
    report(f"Core: {um(core_width_nm)} x {um(core_height_nm)} um = "
           f"{core_width_nm * core_height_nm / 1e6:.1f} um2, {core_height_nm // row_height} rows, "
           f"starting utilization {actual:.1%} with the estimated taps")
    return {"die": (0, 0, die_width_nm, die_height_nm),
            "core": (margin, margin, margin + core_width_nm, margin + core_height_nm)}


# MACRO ARRAY

def place_macros(figures, outline, report):
    site_width, row_height = figures["site"]
    core_x0, core_y0, core_x1, core_y1 = outline["core"]
    channel = round(setting("MACRO_CHANNEL") * 1000)
    halo = round(setting("MACRO_HALO") * 1000)
    strip_density = setting("STRIP_DENSITY") / 100
    strip_min = round(setting("STRIP_MIN_WIDTH") * 1000)
    macros = figures["macros"]

    # Macro corners sit on rows and on the M4 track grid, so their west pins line up with
    # tracks: both hold on multiples of lcm(row height, track pitch) from the die origin.
    pitch = figures["pitch_h"]
    y_grid = row_height * pitch // math.gcd(row_height, pitch)
    x_grid = site_width * figures["pitch_v"] // math.gcd(site_width, figures["pitch_v"])

    core_height = core_y1 - core_y0
    strip_area = unit_area(figures, "u_funnel") + unit_area(figures, "u_export")
    strip = max(strip_min, round(strip_area * 1e6 / (core_height * strip_density)))
    strip = snap_up(strip, site_width)
    strip_x0 = core_x1 - strip
    report(f"East strip: funnel and export {strip_area:.1f} um2 at {strip_density:.0%} over "
           f"{um(core_height)} um, at least {um(strip_min)} um, so {um(strip)} um wide")

    # Columns are set from the east: each macro leaves at least a channel to the one west
    # of it after snapping.
    width = macros[0].width
    columns = [snap_down(strip_x0 - halo - width - core_x0, x_grid) + core_x0]
    while len(columns) < MACROS_PER_CORE:
        columns.insert(0, snap_down(columns[0] - channel - width - core_x0, x_grid) + core_x0)
    band = core_height / CORES
    for macro in macros:
        macro.x = columns[macro.index]
        band_top = core_y1 - macro.core * band
        centre = band_top - band / 2
        macro.y = nearest(round(centre - macro.height / 2), y_grid)
    west = min(m.x for m in macros) - channel
    report(f"Bands: {CORES} of {um(band)} um, core 0 northmost. Macro rows on a "
           f"{um(x_grid)} x {um(y_grid)} um grid, channel {um(channel)} um west of each macro")
    report(f"Slice logic west of x = {um(west)} um: {um(west - core_x0)} um of each band")
    if west <= core_x0:
        sys.exit("floorplan.py: the macro array does not fit in the core")

    # The clock root (divider, root muxes, root gates and their enable registers) sits at
    # the die centre, between the macro rows of cores 1 and 2. The register block sits at
    # the south centre next to its pins, under the lowest macro row's halo, so the guide
    # is as wide as its area needs at the strip's density.
    die_x0, die_y0, die_x1, die_y1 = outline["die"]
    centre_x = (die_x0 + die_x1) // 2
    centre_y = (die_y0 + die_y1) // 2
    root_area = unit_area(figures, "u_clocks")
    root_side = snap_up(max(strip_min, round(math.sqrt(root_area / strip_density) * 1000)), row_height)
    root = (snap_down(centre_x - root_side // 2, site_width), snap_down(centre_y - root_side // 2, row_height))
    root += (root[0] + root_side, root[1] + root_side)
    regs_area = unit_area(figures, "u_regs")
    regs_height = snap_down(min(m.y for m in macros) - halo - core_y0, row_height)
    regs_width = snap_up(max(strip_min, round(regs_area * 1e6 / (regs_height * strip_density))), 2 * site_width)
    regs = (snap_down(centre_x - regs_width // 2, site_width), core_y0)
    regs += (regs[0] + regs_width, core_y0 + regs_height)
    report(f"Clock root: {um(root_side)} um square at the die centre for {root_area:.1f} um2. Register block: "
           f"{um(regs_width)} x {um(regs_height)} um at the south centre for {regs_area:.1f} um2")
    return {"strip": (strip_x0, core_y0, core_x1, core_y1), "root": root, "regs": regs}


def write_macros(path, figures, plan):
    channel = round(setting("MACRO_CHANNEL") * 1000)
    keepout = round(setting("MACRO_PIN_KEEPOUT") * 1000)
    halo = round(setting("MACRO_HALO") * 1000)
    lines = ["set block [ord::get_db_block]", ""]

    lines.append("# MACRO ARRAY")
    for macro in sorted(figures["macros"], key=lambda m: (m.core, m.index)):
        lines.append(f"place_macro -macro_name {{{macro.name}}} -location {{{um(macro.x)} {um(macro.y)}}} "
                     f"-orientation R0")
    lines.append("")

    # The pin edge and the other three edges are hard keep-outs. The channel west of the
    # pin edge is an exclusive region that holds the macro's own input registers and
    # clock gates, so no other logic crowds the pins' wires.
    lines.append("# KEEP-OUTS AND CHANNELS")
    for macro in sorted(figures["macros"], key=lambda m: (m.core, m.index)):
        top = macro.y + macro.height
        lines.append(f"odb::dbBlockage_create $block {macro.x - keepout} {macro.y - halo} "
                     f"{macro.x + macro.width + halo} {top + halo}")
        lines.append(f"channel_region {{{macro.name}}} {macro.x - channel} {macro.y} {macro.x - keepout} {top}")
    lines.append("")

    lines.append("# UNIT REGIONS")
    for name, box, units in (("east_strip", plan["strip"], "funnel|export"), ("clock_root", plan["root"], "clocks"),
                             ("register_block", plan["regs"], "regs")):
        lines.append(f"unit_region {name} {' '.join(str(v) for v in box)} {{^u_({units})\\\\?[./]}}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# PINS

def port_bits(ports, pattern):
    regex = re.compile(pattern)
    selected = [name for name, _ in ports if regex.fullmatch(name)]

    def order(name):
        base, _, bit = name.partition("[")
        return int(bit.rstrip("]")) if bit else 0
    return sorted(selected, key=order)


def retire_group(ports, core):
    fields = ["valid", "br_valid", "br_taken", "br_indirect", "excp", "target", "pc", "ctx"]
    names = []
    for field in fields:
        names += port_bits(ports, rf"rt{core}_{field}(\[\d+\])?")
    return names


def spread(names, centre, pitch):
    """Positions along an edge, first name at the high end, centred on centre."""
    first = centre + (len(names) - 1) * pitch // 2
    return [(name, first - i * pitch) for i, name in enumerate(names)]


def plan_pins(figures, outline, report):
    ports = figures["ports"]
    core_x0, core_y0, core_x1, core_y1 = outline["core"]
    pitch_h, pitch_v = figures["pitch_h"], figures["pitch_v"]
    band = (core_y1 - core_y0) / CORES
    placed = {}

    # West: each core's retire bus faces its own band, core 0 north, and the two clock
    # pins sit between the rt1 and rt2 groups at mid-height, next to the clock root.
    west = []
    for core in range(CORES):
        group = retire_group(ports, core)
        if not group:
            sys.exit(f"floorplan.py: no rt{core}_ ports")
        centre = round(core_y1 - (core + 0.5) * band)
        pitch = snap_down(round(0.8 * band / len(group)), pitch_h)
        west += spread(group, centre, pitch)
    middle = (core_y0 + core_y1) // 2
    west += [("clk_core", middle + 2 * pitch_h), ("scan_clk", middle - 2 * pitch_h)]
    placed["west"] = west

    # East: the lanes and their forwarded clock, centred, clock in the middle of them.
    east_names = (port_bits(ports, r"phy_lane0\[\d+\]") + port_bits(ports, r"phy_lane1\[\d+\]")
                  + port_bits(ports, r"phy_valid\[\d+\]") + ["clk_quarter_out"]
                  + port_bits(ports, r"phy_lane2\[\d+\]") + port_bits(ports, r"phy_lane3\[\d+\]"))
    east_pitch = snap_down(round(0.5 * (core_y1 - core_y0) / len(east_names)), pitch_h)
    placed["east"] = spread(east_names, middle, east_pitch)

    # South: scan_in[i] and scan_out[i] pairs sit under the i-th of the chain columns,
    # which run west to east. The other pins fill the middle around them in bus order.
    chains = setting("SCAN_CHAINS", int)
    column = (core_x1 - core_x0) / chains
    south = []
    taken = []
    for chain in range(chains):
        centre = snap_down(round(core_x0 + (chain + 0.5) * column), pitch_v)
        south += [(f"scan_in[{chain}]", centre - 3 * pitch_v), (f"scan_out[{chain}]", centre + 3 * pitch_v)]
        taken.append(centre)
    south_names = (port_bits(ports, r"rst_(n|core_n|half_n|quarter_n)") + ["scan_mode", "scan_en"]
                   + port_bits(ports, r"axi_aw\w+(\[\d+\])?") + port_bits(ports, r"axi_w\w+(\[\d+\])?")
                   + port_bits(ports, r"axi_b\w+(\[\d+\])?") + port_bits(ports, r"axi_ar\w+(\[\d+\])?")
                   + port_bits(ports, r"axi_r(valid|ready|data|resp)(\[\d+\])?") + ["clk_half_out"]
                   + port_bits(ports, r"sb_\w+(\[\d+\])?"))
    rst_order = ["rst_n", "rst_core_n", "rst_half_n", "rst_quarter_n"]
    south_names = [n for n in rst_order if n in south_names] + [n for n in south_names if n not in rst_order]
    south_pitch = 5 * pitch_v
    clear = 6 * pitch_v
    slots = []
    span = len(south_names) * south_pitch
    x = snap_down((core_x0 + core_x1 - span) // 2, pitch_v)
    while len(slots) < len(south_names):
        if all(abs(x - centre) > clear for centre in taken):
            slots.append(x)
        x += south_pitch
    south += list(zip(south_names, slots))
    placed["south"] = south

    names = {name for pins in placed.values() for name, _ in pins}
    missing = [name for name, _ in ports if name not in names]
    if missing:
        sys.exit(f"floorplan.py: ports without a side: {' '.join(missing[:10])}")
    extra = names - {name for name, _ in ports}
    if extra:
        sys.exit(f"floorplan.py: planned pins that are not ports: {' '.join(sorted(extra)[:10])}")
    for side, pins in placed.items():
        low = min(p for _, p in pins)
        high = max(p for _, p in pins)
        report(f"{side.capitalize()} pins: {len(pins)} from {um(low)} to {um(high)} um")
    return placed


def write_pins(path, placed, outline):
    die_x0, die_y0, die_x1, die_y1 = outline["die"]
    layer_h = os.environ["IO_PLACER_H"]
    layer_v = os.environ["IO_PLACER_V"]
    lines = []
    for side, pins in placed.items():
        lines.append(f"# {side.upper()} EDGE")
        for name, position in pins:
            if side == "west":
                layer, x, y = layer_h, die_x0, position
            elif side == "east":
                layer, x, y = layer_h, die_x1, position
            else:
                layer, x, y = layer_v, position, die_y0
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{um(x)} {um(y)}}} "
                         f"-force_to_die_boundary")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="outline, macro array, keep-outs and pin plan")
    parser.add_argument("figures", help="netlist figures written by floorplan.tcl")
    parser.add_argument("plan_dir", help="folder for outline.tcl, macros.tcl and pins.tcl")
    args = parser.parse_args()

    figures = read_figures(args.figures)
    lines = []

    def report(text):
        print(text)
        lines.append(text)

    outline = derive_outline(figures, report)
    plan = place_macros(figures, outline, report)
    placed = plan_pins(figures, outline, report)

    os.makedirs(args.plan_dir, exist_ok=True)
    die = " ".join(um(v) for v in outline["die"])
    core = " ".join(um(v) for v in outline["core"])
    site = os.environ["PLACE_SITE"]
    with open(os.path.join(args.plan_dir, "outline.tcl"), "w") as handle:
        handle.write(f"initialize_floorplan -die_area {{{die}}} -core_area {{{core}}} -site {site}\n")
    write_macros(os.path.join(args.plan_dir, "macros.tcl"), figures, plan)
    write_pins(os.path.join(args.plan_dir, "pins.tcl"), placed, outline)
    with open(os.path.join(args.plan_dir, "derivation.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
