#!/usr/bin/env python3
"""Applies the revision 3 plan to the routed DEF of release 2.1, as text.

'apply' moves the planned pins onto their new nets, adds the spares' output nets and takes
the wiring off every changed net. Every other line of the base DEF is kept as it is.

'splice' takes the changed nets' wiring from the DEF of the routing session.

'held' holds the final DEF to the base: every component, pin, supply net and unchanged
net must stand exactly as it was, and each changed net must connect the planned pins.

'landing' compares the first via on each rewired base input with the old net's.

'map' writes the spare map with the used spares and their nets, and 'changed' the list
of changed nets.
"""

import argparse
import re
import sys
from collections import defaultdict

import spare_def
from spare_def import Unreadable, section_bounds


def read_plan(path):
    plan = {"spares": [], "rewires": [], "nets": {}}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "spare" and len(fields) == 5:
                pins = dict(item.split("=", 1) for item in fields[4].split(","))
                plan["spares"].append({"name": fields[1], "master": fields[2], "label": fields[3], "pins": pins})
            elif fields[0] == "rewire" and len(fields) == 5:
                plan["rewires"].append({"inst": fields[1], "pin": fields[2], "old": fields[3], "new": fields[4]})
            elif fields[0] == "net" and len(fields) == 3:
                plan["nets"][fields[1]] = fields[2]
            else:
                raise Unreadable(f"{path}: unparsed line {line!r}")
    if not plan["spares"] or not plan["nets"]:
        raise Unreadable(f"{path} plans no change")
    return plan


def plain(name):
    return name.replace("\\", "")


def statements(lines, start, end):
    """Each net statement of a NETS section as (name, list of lines)."""
    current = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words and words[0] == "-":
            current = [plain(words[1]), [line]]
        elif current:
            current[1].append(line)
        if current and line.rstrip().endswith(";"):
            yield current
            current = None


def connections_of(text):
    head = text.split(" + ")[0]
    return [(plain(i), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]


def planned_connections(plan, base):
    """The pins of every changed net after the change."""
    pins = {net: list(base.get(net, [])) for net in plan["nets"]}
    spare_names = {s["name"] for s in plan["spares"]}
    for net in pins:
        pins[net] = [c for c in pins[net] if c[0] not in spare_names]
    for spare in plan["spares"]:
        for pin, net in spare["pins"].items():
            if net not in pins:
                raise Unreadable(f"{spare['name']}/{pin} is planned on {net}, which is not a changed net")
            pins[net].append((spare["name"], pin))
    # Tie nets keep the pins of the group's other spares and of the used spares' tied pins.
    for net in pins:
        if net.endswith("_tie_lo"):
            kept = [c for c in base[net] if c[0] not in spare_names]
            pins[net] = kept + [c for c in pins[net] if c[0] in spare_names]
    for rewire in plan["rewires"]:
        key = (rewire["inst"], rewire["pin"])
        if key not in pins[rewire["old"]]:
            raise Unreadable(f"{key[0]}/{key[1]} is not on {rewire['old']}")
        pins[rewire["old"]].remove(key)
        pins[rewire["new"]].append(key)
    return {net: sorted(set(c)) for net, c in pins.items()}


def net_text(name, connections):
    text = f"    - {name}"
    for inst, pin in connections:
        escaped = re.sub(r"([\[\]/])", r"\\\1", inst)
        text += f" ( {escaped} {pin} )"
    return text + " + USE SIGNAL ;\n"


def apply(args):
    plan = read_plan(args.plan)
    with open(args.base) as handle:
        lines = handle.readlines()
    start, end = section_bounds(lines, "NETS")
    base = {name: connections_of(" ".join(text)) for name, text in statements(lines, start, end)}
    missing = [n for n, kind in plan["nets"].items() if kind != "new" and n not in base]
    if missing:
        raise Unreadable(f"the DEF has no net {missing[0]}")
    planned = planned_connections(plan, base)
    out = lines[:start]
    count = int(lines[start].split()[1]) + sum(1 for kind in plan["nets"].values() if kind == "new")
    out.append(f"NETS {count} ;\n")
    stripped = 0
    for name, text in statements(lines, start, end):
        if name in plan["nets"]:
            out.append(net_text(name, planned[name]))
            stripped += 1
        else:
            out += text
    for name in sorted(n for n, kind in plan["nets"].items() if kind == "new"):
        out.append(net_text(name, planned[name]))
    out += lines[end:]
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"revision 3 DEF: {stripped} nets unrouted and rewired, "
          f"{sum(1 for kind in plan['nets'].values() if kind == 'new')} new, {len(plan['spares'])} spares used")
    return 0


def splice(args):
    plan = read_plan(args.plan)
    with open(args.routed) as handle:
        lines = handle.readlines()
    start, end = section_bounds(lines, "NETS")
    routed = {name: "".join(text) for name, text in statements(lines, start, end) if name in plan["nets"]}
    with open(args.base) as handle:
        lines = handle.readlines()
    start, end = section_bounds(lines, "NETS")
    out = lines[:start + 1]
    spliced = 0
    for name, text in statements(lines, start, end):
        if name in plan["nets"]:
            if name not in routed or "+ ROUTED" not in routed[name]:
                raise Unreadable(f"{name} is not routed in the routing session's DEF")
            if sorted(connections_of(routed[name])) != sorted(connections_of("".join(text))):
                raise Unreadable(f"{name} connects other pins in the routing session's DEF")
            head = "".join(text).rstrip().rstrip(";").rstrip()
            body = routed[name][routed[name].index("+ ROUTED"):]
            out.append(head + "\n      " + body.rstrip("\n").rstrip(";").rstrip() + " ;\n")
            spliced += 1
        else:
            out += text
    out += lines[end:]
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"revision 3 DEF: {spliced} routed nets spliced in")
    return 0 if spliced == len(plan["nets"]) else 1


def held(args):
    plan = read_plan(args.plan)
    base = spare_def.def_parts(args.base)
    new = spare_def.def_parts(args.new)
    faults = []
    counts = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        kept = 0
        for item, text in base[name].items():
            if name == "NETS" and plain(item) in plan["nets"]:
                continue
            if new[name].get(item) != text:
                faults.append(f"{name.lower()} {item} differs")
            else:
                kept += 1
        added = {plain(i) for i in set(new[name]) - set(base[name])}
        expected = {n for n, kind in plan["nets"].items() if kind == "new"} if name == "NETS" else set()
        faults += [f"{name.lower()} {item} is not planned" for item in sorted(added - expected)]
        faults += [f"{name.lower()} {item} is missing" for item in sorted(expected - added)]
        counts[name] = kept
    base_nets = {plain(n): connections_of(t) for n, t in base["NETS"].items()}
    planned = planned_connections(plan, base_nets)
    new_nets = {plain(n): t for n, t in new["NETS"].items()}
    for net in sorted(plan["nets"]):
        if net not in new_nets:
            continue
        if sorted(connections_of(new_nets[net])) != planned[net]:
            faults.append(f"net {net} connects other pins than planned")
        if "+ ROUTED" not in new_nets[net]:
            faults.append(f"net {net} is not routed")
    if faults:
        print(f"FAIL held wiring: {len(faults)} faults, such as {'; '.join(faults[:5])}")
        return 1
    print(f"PASS held wiring: components {counts['COMPONENTS']}, pins {counts['PINS']}, supply nets "
          f"{counts['SPECIALNETS']} and {counts['NETS']} unchanged nets as in the base; {len(plan['nets'])} "
          f"changed nets connect the planned pins")
    return 0


def via_points(text, layer_via="VIA12"):
    """Points of the vias of a net's wiring whose name starts with the given prefix."""
    points = set()
    last = [None, None]
    for statement in re.split(r"\+ ROUTED|NEW", text)[1:]:
        words = statement.split()
        last = [None, None]
        index = 1
        while index < len(words):
            if words[index] == "(":
                x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                last = [x, y]
                index += 4 if words[index + 3] != ")" else 4
                continue
            if words[index].startswith(layer_via):
                points.add(tuple(last))
            index += 1
    return points


def landings(plan, base_path, new_path):
    """Each rewired base input: the M1 to M2 vias of the old net over the instance in the
    base, and those of the new net in the new DEF."""
    base = {plain(n): t for n, t in spare_def.def_parts(base_path)["NETS"].items()}
    new = {plain(n): t for n, t in spare_def.def_parts(new_path)["NETS"].items()}
    components = {plain(n): t for n, t in spare_def.def_parts(base_path)["COMPONENTS"].items()}
    found = []
    for rewire in plan["rewires"]:
        text = components.get(rewire["inst"])
        if text is None:
            raise Unreadable(f"no component {rewire['inst']}")
        x, y = (int(v) for v in re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text).groups())
        window = (x - 200, y - 100, x + 2000, y + 400)

        def near(points):
            return {p for p in points if window[0] <= p[0] <= window[2] and window[1] <= p[1] <= window[3]}
        old = near(via_points(base[rewire["old"]]))
        now = near(via_points(new[rewire["new"]]))
        if not old:
            raise Unreadable(f"no via of {rewire['old']} found on {rewire['inst']} in the base")
        found.append((rewire, old, now))
    return found


def landing(args):
    plan = read_plan(args.plan)
    faults = 0
    for rewire, old, now in landings(plan, args.base, args.new):
        print(f"{rewire['inst']}/{rewire['pin']}: old net {rewire['old']} via at {sorted(old)}, "
              f"new net {rewire['new']} via at {sorted(now)}")
        faults += 0 if old & now else 1
    if faults:
        print(f"FAIL landing: {faults} rewired inputs land elsewhere than the old net")
        return 1
    print(f"PASS landing: {len(plan['rewires'])} rewired inputs land where the old net did")
    return 0


def spare_map(args):
    plan = read_plan(args.plan)
    used = {s["name"]: s for s in plan["spares"]}
    with open(args.spares) as handle:
        rows = [l.rstrip("\n").split("\t") for l in handle if not l.startswith("#") and l.strip()]
    with open(args.out, "w") as handle:
        handle.write("# Spare map of release 3.0, written by flow/rev3_def.py from the revision 3 plan.\n")
        handle.write("# A free spare's inputs are tied low by its group's tie cell and its outputs are open.\n")
        handle.write("# A used spare lists the net of every pin; its unused inputs stay on the tie net.\n")
        handle.write("# group\tinstance\tcell\tx_um\ty_um\torient\tchannel\tstate\tpins\n")
        for row in rows:
            if len(row) != 7:
                raise Unreadable(f"{args.spares}: unparsed line {row!r}")
            spare = used.get(row[1])
            if spare:
                pins = ",".join(f"{p}={n}" for p, n in sorted(spare["pins"].items()))
                handle.write("\t".join(row + ["used", pins]) + "\n")
            else:
                handle.write("\t".join(row + ["free", "-"]) + "\n")
    missing = set(used) - {row[1] for row in rows}
    if missing:
        raise Unreadable(f"used spares not in the map: {sorted(missing)}")
    return 0


def layers(args):
    """Metal and cut layers of the changed nets' wiring, before and after, against the
    layers that the configuration holds."""
    plan = read_plan(args.plan)
    used = set()
    for path in (args.base, args.new):
        nets = {plain(n): t for n, t in spare_def.def_parts(path)["NETS"].items()}
        for net in plan["nets"]:
            text = nets.get(net, "")
            used |= set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))
            used |= {f"V{m}" for m in re.findall(r"\bVIA(\d)\d", text)}
    with open(args.config) as handle:
        match = re.search(r"^layers = \[(.*)\]", handle.read(), re.M)
    if not match:
        raise Unreadable(f"{args.config} holds no layers")
    held = set(re.findall(r'"(\w+)"', match[1]))
    order = lambda name: (int(name[1:]), name[0])
    print(f"changed nets' layers: {' '.join(sorted(used, key=order))}; held: {' '.join(sorted(held, key=order))}")
    if used & held:
        print(f"FAIL layers: the change uses held layers {sorted(used & held)}")
        return 1
    print("PASS layers: the change leaves every held layer untouched")
    return 0


def changed(args):
    plan = read_plan(args.plan)
    with open(args.out, "w") as handle:
        handle.write("# Changed nets of revision 3, written by flow/rev3_def.py from the plan.\n")
        for net in sorted(plan["nets"]):
            handle.write(net + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description="apply the revision 3 plan to a routed DEF")
    parser.add_argument("action", choices=("apply", "splice", "held", "landing", "map", "changed", "markers", "layers"))
    parser.add_argument("--plan")
    parser.add_argument("--base")
    parser.add_argument("--routed")
    parser.add_argument("--new")
    parser.add_argument("--spares")
    parser.add_argument("--config", help="the sign-off configuration, for layers")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        return {"apply": apply, "splice": splice, "held": held, "landing": landing, "map": spare_map,
                "changed": changed, "markers": spare_def.markers, "layers": layers}[args.action](args)
    except (OSError, Unreadable, ValueError, IndexError, KeyError, AttributeError) as error:
        print(f"revision 3 DEF: {type(error).__name__}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
