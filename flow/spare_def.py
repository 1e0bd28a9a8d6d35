#!/usr/bin/env python3
"""Applies the spare plan to a routed DEF (revision 2's for release 2.1), as text.

'apply' writes the DEF with the spare and tie cells placed, the fill cells under them
taken out and the gaps filled again, and one unrouted tie net a group. Every other line
of the base DEF is kept as it is, so every base wire stays exactly as it was.

'splice' takes the routed tie nets from the DEF of the routing session and puts them in
place of the unrouted ones.

'map' writes the spare map of the hand-off: group, place, cells and instance names.

'frozen' writes the frozen table of the sign-off configuration from the plan.

'held' holds the final DEF to the base: every base cell but the fill that made room,
every pin, the supply wiring and every base net's wiring must stand exactly as they were.

'markers' holds the router's design rule report of the new DEF to the base's: no marker
may be new.
"""

import argparse
import re
import sys
from collections import defaultdict


class Unreadable(Exception):
    pass


def read_plan(path):
    plan = {"cells": [], "fill_out": set(), "fill_in": []}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell" and len(fields) == 10:
                plan["cells"].append({"group": fields[1], "name": fields[2], "master": fields[3],
                                      "x": int(fields[4]), "y": int(fields[5]), "orient": fields[6],
                                      "region": None if fields[7] == "-" else fields[7],
                                      "aim": (float(fields[8]), float(fields[9]))})
            elif fields[0] == "fill_out" and len(fields) == 5:
                plan["fill_out"].add(fields[1])
            elif fields[0] == "fill_in" and len(fields) == 6:
                plan["fill_in"].append({"name": fields[1], "master": fields[2], "x": int(fields[3]),
                                        "y": int(fields[4]), "orient": fields[5]})
            else:
                raise Unreadable(f"{path}: unparsed line {line!r}")
    if not plan["cells"]:
        raise Unreadable(f"{path} plans no spares")
    return plan


def read_input_pins(paths):
    """Input signal pins of each cell, in the LEF's order."""
    pins = defaultdict(list)
    for path in paths:
        master = pin = None
        direction = use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                    if direction == "INPUT" and use in ("SIGNAL", "CLOCK"):
                        pins[master].append(pin)
                    pin = None
    return pins


def tie_nets(plan, pins):
    """The tie net of each group: the tie cell's output and every input of the group."""
    nets = {}
    for group in sorted({c["group"] for c in plan["cells"]}):
        members = [c for c in plan["cells"] if c["group"] == group]
        ties = [c for c in members if c["master"].startswith("TIELO")]
        if len(ties) != 1:
            raise Unreadable(f"{group} has {len(ties)} tie cells")
        connections = [(ties[0]["name"], "L")]
        for cell in members:
            if cell is ties[0]:
                continue
            if cell["master"] not in pins or not pins[cell["master"]]:
                raise Unreadable(f"the LEF gives {cell['master']} no input pins")
            connections += [(cell["name"], pin) for pin in pins[cell["master"]]]
        nets[f"{group}_tie_lo"] = connections
    return nets


def net_text(name, connections, routing=None):
    text = f"    - {name}"
    for inst, pin in connections:
        text += f" ( {inst} {pin} )"
    text += " + USE SIGNAL"
    if routing:
        return text + "\n" + routing.rstrip("\n").rstrip(";").rstrip() + " ;\n"
    return text + " ;\n"


def section_bounds(lines, name):
    start = next((i for i, l in enumerate(lines) if l.startswith(name + " ")), None)
    end = next((i for i, l in enumerate(lines) if l.strip() == "END " + name), None)
    if start is None or end is None:
        raise Unreadable(f"no {name} section")
    return start, end


def apply(args):
    plan = read_plan(args.plan)
    pins = read_input_pins(args.lef)
    nets = tie_nets(plan, pins)
    with open(args.base) as handle:
        lines = handle.readlines()

    # COMPONENTS
    start, end = section_bounds(lines, "COMPONENTS")
    kept = []
    removed = set()
    names = set()
    for line in lines[start + 1:end]:
        words = line.split()
        if len(words) >= 3 and words[0] == "-":
            names.add(words[1])
            if words[1] in plan["fill_out"]:
                if not words[2].startswith("FILLER"):
                    raise Unreadable(f"the plan takes out {words[1]}, a {words[2]}")
                removed.add(words[1])
                continue
        kept.append(line)
    if removed != plan["fill_out"]:
        raise Unreadable(f"{len(plan['fill_out'] - removed)} fill cells of the plan are not in the DEF")
    added = []
    for cell in plan["cells"] + plan["fill_in"]:
        if cell["name"] in names:
            raise Unreadable(f"{cell['name']} is already in the DEF")
        status = "FIXED" if "group" in cell else "PLACED"
        source = "USER" if "group" in cell else "DIST"
        added.append(f"    - {cell['name']} {cell['master']} + SOURCE {source} + {status} "
                     f"( {cell['x']} {cell['y']} ) {cell['orient']} ;\n")
    count = int(lines[start].split()[1]) - len(removed) + len(added)
    components = [f"COMPONENTS {count} ;\n"] + kept + added
    lines[start:end] = components

    # NETS
    start, end = section_bounds(lines, "NETS")
    count = int(lines[start].split()[1]) + len(nets)
    lines[start] = f"NETS {count} ;\n"
    lines[end:end] = [net_text(name, connections) for name, connections in nets.items()]

    # GROUPS
    # A spare in a macro channel joins the channel's group, whose fence holds it.
    fenced = defaultdict(list)
    for cell in plan["cells"]:
        if cell["region"]:
            fenced[cell["region"]].append(cell["name"])
    if fenced:
        start, end = section_bounds(lines, "GROUPS")
        found = set()
        for index in range(start + 1, end):
            words = lines[index].split()
            if len(words) >= 2 and words[0] == "-" and words[1] in fenced:
                found.add(words[1])
                lines[index] = lines[index].rstrip("\n") + " " + " ".join(fenced[words[1]]) + "\n"
        if found != set(fenced):
            raise Unreadable(f"no group for the regions {sorted(set(fenced) - found)}")

    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"spare DEF: {len(plan['cells'])} spare and tie cells, {len(removed)} fill cells out, "
          f"{len(plan['fill_in'])} in, {len(nets)} tie nets, {sum(len(v) for v in fenced.values())} cells in "
          f"{len(fenced)} channel fences")
    return 0


def net_statements(lines, names):
    """The text of each named net of the NETS section."""
    start, end = section_bounds(lines, "NETS")
    found = {}
    current = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words and words[0] == "-":
            current = words[1] if words[1] in names else None
            if current:
                found[current] = [line]
        elif current:
            found[current].append(line)
        if current and line.rstrip().endswith(";"):
            current = None
    return found


def splice(args):
    plan = read_plan(args.plan)
    pins = read_input_pins(args.lef)
    nets = tie_nets(plan, pins)
    with open(args.routed) as handle:
        routed = net_statements(handle.readlines(), set(nets))
    missing = sorted(set(nets) - set(routed))
    if missing:
        raise Unreadable(f"the routing session's DEF has no {missing[0]}")
    with open(args.base) as handle:
        lines = handle.readlines()
    start, end = section_bounds(lines, "NETS")
    out = lines[:start + 1]
    index = start + 1
    spliced = 0
    while index < end:
        words = lines[index].split()
        if words and words[0] == "-" and words[1] in nets:
            if not lines[index].rstrip().endswith(";"):
                raise Unreadable(f"{words[1]} spans lines in the unrouted DEF")
            text = "".join(routed[words[1]])
            if "+ ROUTED" not in text:
                raise Unreadable(f"{words[1]} is not routed in the routing session's DEF")
            statement = " ".join(text.split())
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            if sorted(connections) != sorted(nets[words[1]]):
                raise Unreadable(f"{words[1]} connects other pins in the routing session's DEF")
            routing = text[text.index("+ ROUTED"):]
            out.append(net_text(words[1], nets[words[1]], "      " + routing))
            spliced += 1
        else:
            out.append(lines[index])
        index += 1
    out += lines[end:]
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"spare DEF: {spliced} routed tie nets spliced in")
    return 0 if spliced == len(nets) else 1


def spare_map(args):
    plan = read_plan(args.plan)
    with open(args.out, "w") as handle:
        handle.write(f"# Spare map of {args.stage}, written by flow/spare_def.py from the spare plan.\n")
        handle.write("# Each spare's inputs are tied low by its group's tie cell and its outputs are open.\n")
        handle.write("# group\tinstance\tcell\tx_um\ty_um\torient\tchannel\n")
        for cell in sorted(plan["cells"], key=lambda c: (c["group"], c["name"])):
            handle.write(f"{cell['group']}\t{cell['name']}\t{cell['master']}\t{cell['x'] / 1000:.3f}\t"
                         f"{cell['y'] / 1000:.3f}\t{cell['orient']}\t{cell['region'] or '-'}\n")
    return 0


def frozen(args):
    plan = read_plan(args.plan)
    pins = read_input_pins(args.lef)
    nets = tie_nets(plan, pins)
    spares = sorted(c["name"] for c in plan["cells"] if not c["master"].startswith("TIELO"))
    ties = sorted(c["name"] for c in plan["cells"] if c["master"].startswith("TIELO"))
    masters = {c["name"]: c["master"] for c in plan["cells"]}
    lines = ["# Generated by flow/spare_def.py from the spare plan of release 2.1. Do not edit.",
             "# Each entry below the first line of its group has the reason of that group.", "",
             "[frozen]", f'start = "{args.start}"',
             'keep = ["ports", "netlist", "logic", "pins", "pin_order", "outline", "placement", "clock_tree"]',
             'reason = "release 2.1 adds tied spare groups to the routed database of revision 2 and changes nothing else"',
             "except = [",
             f"    # spare: placed on free sites, every input tied low by its group's tie cell, output open ({len(spares)})"]
    lines += [f'    "{name}",  # {masters[name]}' for name in spares]
    lines.append(f"    # tie: drives its group's tie net, which holds every input of the group ({len(ties)})")
    lines += [f'    "{name}",  # {masters[name]}' for name in ties]
    lines += ["]", "",
              "# SIZE",
              "# Cells are only added, the planned spares and ties, and the only nets routed are the",
              "# groups' tie nets, so every base net keeps its wiring.", ""]
    for figure, bound in (("cells_added", len(plan["cells"])), ("cells_removed", 0), ("cells_moved", 0),
                          ("cells_resized", 0), ("nets_rerouted", len(nets))):
        lines += ["[[goal]]", f'figure = "{figure}"', f"max = {bound}", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    return 0


def def_parts(path):
    """Components, pins, special nets and nets of a DEF, each statement as one string."""
    with open(path) as handle:
        lines = handle.readlines()
    parts = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        start, end = section_bounds(lines, name)
        statements = {}
        current = None
        for line in lines[start + 1:end]:
            words = line.split()
            if words and words[0] == "-":
                current = words[1]
                statements[current] = ""
            if current is None:
                raise Unreadable(f"{path}: {name} starts with {line!r}")
            statements[current] += " ".join(words) + " "
        parts[name] = statements
    return parts


def held(args):
    """Every base component other than fill, every pin, special net and base net of the
    base DEF stands in the new DEF exactly as it was."""
    plan = read_plan(args.plan)
    base = def_parts(args.base)
    new = def_parts(args.new)
    planned = {c["name"] for c in plan["cells"] + plan["fill_in"]}
    faults = []
    counts = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        kept = 0
        for item, text in base[name].items():
            if name == "COMPONENTS" and item in plan["fill_out"]:
                if item in new[name]:
                    faults.append(f"fill cell {item} is still in place")
                continue
            if new[name].get(item) != text:
                faults.append(f"{name.lower()} {item} differs")
            else:
                kept += 1
        added = set(new[name]) - set(base[name])
        if name == "COMPONENTS":
            unplanned = added - planned
        elif name == "NETS":
            unplanned = added - {f"{g}_tie_lo" for g in {c["group"] for c in plan["cells"]}}
        else:
            unplanned = added
        faults += [f"{name.lower()} {item} is not planned" for item in sorted(unplanned)]
        counts[name] = (kept, len(added))
    summary = ", ".join(f"{name.lower()} {kept} kept and {added} added" for name, (kept, added) in counts.items())
    if faults:
        print(f"FAIL held wiring: {len(faults)} faults, such as {'; '.join(faults[:5])}")
        return 1
    print(f"PASS held wiring: {summary}")
    return 0


def read_markers(path):
    markers = []
    kind = sources = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif words and words[0] == "srcs:":
                sources = " ".join(sorted(words[1:]))
            elif words and words[0] == "bbox":
                if kind is None or sources is None:
                    raise Unreadable(f"{path}: a marker without type or sources")
                markers.append((kind, sources, " ".join(words[2:])))
                kind = sources = None
            elif line.strip():
                raise Unreadable(f"{path}: unparsed line {line!r}")
    return markers


def markers(args):
    """The design rule markers of the new DEF are those of the base, and no more."""
    base = read_markers(args.base)
    new = read_markers(args.new)
    extra = [m for m in new if m not in base]
    if extra:
        print(f"FAIL markers: {len(extra)} beyond the base's {len(base)}, such as {extra[0]}")
        return 1
    print(f"PASS markers: {len(new)} markers, all of them the base's own ({len(base)})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="apply the spare plan to a routed DEF")
    parser.add_argument("action", choices=("apply", "splice", "map", "frozen", "held", "markers"))
    parser.add_argument("--plan", help="the spare plan")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--base", help="the DEF to change")
    parser.add_argument("--routed", help="the routing session's DEF, for splice")
    parser.add_argument("--new", help="the DEF to hold to the base, for held")
    parser.add_argument("--start", help="the start database named in the frozen table")
    parser.add_argument("--stage", default="release 2.1", help="the stage named in the spare map's header")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        return {"apply": apply, "splice": splice, "map": spare_map, "frozen": frozen, "held": held, "markers": markers}[args.action](args)
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"spare DEF: {type(error).__name__}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
