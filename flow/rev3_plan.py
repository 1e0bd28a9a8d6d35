#!/usr/bin/env python3
"""Plans revision 3 on the routed DEF of release 2.1, as a metal-only change.

Reads the DEF, the kit's LEF and Liberty files and the spare map, finds the nets that the
change reuses by their logic function, picks the spares by distance and pin access, and
writes the plan: used spares with every pin's net, base pins that change net, and every
changed net. Objects are walked in name order, so the plan is the same on every run.
"""

import argparse
import gzip
import math
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_plan  # noqa: E402

# REGISTERS
WRITE_RESPONSE = "u_regs/write_resp_q[1]"
WRITE_INDEX = "u_regs/write_index[{}]"
READ_DATA = "u_regs/read_data_q[8]"
READ_INDEX = "u_regs/read_index[{}]"
SYNC_PERIOD = "u_regs/sync_period_q[8]"
INDEX_BITS = 10
REG_STATUS = 1
REG_SYNC_PERIOD = 2
REG_ID = 8

# SEARCH
# Random patterns for functions of wide cones, and the depth of the searches from a
# register's D pin.
PATTERNS = 4096
SEED = 3
DEPTH = 6
SPARE_KINDS = {"OR2": "OR2x2_ASAP7_75t_L", "AO32": "AO32x1_ASAP7_75t_L", "AO21": "AO21x1_ASAP7_75t_L"}
NET_PREFIX = "rev3_"


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LIBERTY
def read_functions(paths):
    """Output function of each combinational cell, as a Python expression of its pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match[1], None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin, direction = match[1], None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    direction = match[1]
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin and direction == "output":
                    text = match[1]
                    if re.search(r"\bI?Q|IQN", text):
                        continue
                    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    if not functions:
        raise Unreadable("the Liberty files give no functions")
    return functions


# DEF
def read_netlist(path):
    """Components and the pins of every net of a DEF."""
    components = {}
    nets = {}
    section = None
    text = []
    open_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                text.append(line)
                if line.rstrip().endswith(";"):
                    item = " ".join(text).split()
                    text = []
                    x = y = orient = None
                    for index, word in enumerate(item):
                        if word in ("PLACED", "FIXED"):
                            x, y, orient = int(item[index + 2]), int(item[index + 3]), item[index + 5]
                    components[plain(item[1])] = {"master": item[2], "x": x, "y": y, "orient": orient}
            elif section == "NETS":
                # Pins may run over several lines, up to the first option or the end.
                if words[0] == "-":
                    current = plain(words[1])
                    nets[current] = []
                    open_pins = True
                if open_pins:
                    connections = line.split("+")[0]
                    nets[current] += [(plain(i), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                                      if i != "PIN"]
                    if "+" in line or line.rstrip().endswith(";"):
                        open_pins = False
    if not components or not nets:
        raise Unreadable(f"{path} has no components or nets")
    return components, nets


class Netlist:
    def __init__(self, components, nets, masters, functions):
        self.components = components
        self.masters = masters
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = defaultdict(dict)
        for net in sorted(nets):
            for inst, pin in nets[net]:
                master = masters.get(components[inst]["master"]) if inst in components else None
                if master is None or pin not in master["pins"]:
                    raise Unreadable(f"net {net} names {inst}/{pin}, which the LEF does not give")
                self.pins[inst][pin] = net
                if master["pins"][pin]["direction"] == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master_of(self, inst):
        return self.components[inst]["master"]

    def is_logic(self, inst):
        return self.master_of(inst) in self.functions

    def centre(self, inst):
        component = self.components[inst]
        master = self.masters[component["master"]]
        return ((component["x"] + master["width"] / 2) / 1000, (component["y"] + master["height"] / 2) / 1000)

    def register(self, name):
        matches = sorted(i for i in self.components if i.startswith(name + "$"))
        if len(matches) != 1:
            raise Unreadable(f"{len(matches)} registers named {name}")
        return matches[0]

    def output_net(self, inst):
        outputs = [net for pin, net in sorted(self.pins[inst].items())
                   if self.masters[self.master_of(inst)]["pins"][pin]["direction"] == "OUTPUT"]
        if len(outputs) != 1:
            raise Unreadable(f"{inst} has {len(outputs)} connected outputs")
        return outputs[0]

    def cone(self, net, depth):
        """Nets in the fan-in of a net through logic cells, to the given depth."""
        found = {net: 0}
        frontier = [net]
        for level in range(1, depth + 1):
            following = []
            for item in frontier:
                if item not in self.driver:
                    continue
                inst, _ = self.driver[item]
                if not self.is_logic(inst):
                    continue
                for pin, source in sorted(self.pins[inst].items()):
                    if source != item and source not in found:
                        found[source] = level
                        following.append(source)
            frontier = following
        return found

    def evaluate(self, leaves, width, forced=None):
        """Values of every net that the leaves alone decide, as bit vectors of the given
        width. Forced nets take their given value whatever drives them."""
        mask = (1 << width) - 1
        values = dict(constants(self, width))
        values.update(leaves)
        if forced:
            values.update(forced)
        ready = sorted(values)
        while ready:
            net = ready.pop()
            for inst, _ in self.loads.get(net, ()):
                if not self.is_logic(inst):
                    continue
                outputs = self.functions[self.master_of(inst)]
                inputs = {p: n for p, n in self.pins[inst].items() if p not in outputs}
                if not all(n in values for n in inputs.values()):
                    continue
                environment = {p: values[n] for p, n in inputs.items()}
                for out_pin, expression in outputs.items():
                    out = self.pins[inst].get(out_pin)
                    if out is None or out in values:
                        continue
                    values[out] = eval(expression, {}, environment) & mask
                    ready.append(out)
        return values


def constants(netlist, width):
    """Tie cells' outputs."""
    mask = (1 << width) - 1
    tied = {}
    for inst in sorted(netlist.components):
        master = netlist.master_of(inst)
        if master.startswith("TIELO") or master.startswith("TIEHI"):
            for pin, net in netlist.pins[inst].items():
                tied[net] = 0 if master.startswith("TIELO") else mask
    return tied


def exhaustive(bits):
    """Bit vectors of every input bit over all 2^bits patterns."""
    width = 1 << bits
    vectors = []
    for bit in range(bits):
        vector = 0
        for pattern in range(width):
            if pattern >> bit & 1:
                vector |= 1 << pattern
        vectors.append(vector)
    return vectors, width


def of_index(function, bits):
    vector = 0
    for pattern in range(1 << bits):
        if function(pattern):
            vector |= 1 << pattern
    return vector


def flop_output(netlist, register):
    """The register's output net and its polarity (True where it carries the value)."""
    pins = netlist.pins[register]
    if "QN" in pins:
        return pins["QN"], False
    if "Q" in pins:
        return pins["Q"], True
    raise Unreadable(f"{register} has no connected output")


def index_leaves(netlist, pattern_name):
    vectors, width = exhaustive(INDEX_BITS)
    mask = (1 << width) - 1
    leaves = {}
    registers = []
    for bit in range(INDEX_BITS):
        register = netlist.register(pattern_name.format(bit))
        net, positive = flop_output(netlist, register)
        leaves[net] = vectors[bit] if positive else vectors[bit] ^ mask
        registers.append(register)
    return leaves, width, registers


def matching(values, target, exclude=()):
    return sorted(net for net, value in values.items() if value == target and net not in exclude)


def nearest(netlist, nets, point):
    def distance(net):
        inst, _ = netlist.driver[net]
        x, y = netlist.centre(inst)
        return (abs(x - point[0]) + abs(y - point[1]), net)
    return min((n for n in nets if n in netlist.driver), key=distance)


# PLAN
def main():
    parser = argparse.ArgumentParser(description="plan revision 3 as a metal-only change")
    parser.add_argument("--def", dest="def_file", required=True, help="release 2.1's routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--spares", required=True, help="release 2.1's spare map")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = []

    try:
        masters, site = spare_plan.read_lef(args.lef)
        functions = read_functions(args.lib)
        components, nets = read_netlist(args.def_file)
        netlist = Netlist(components, nets, masters, functions)
        spares = []
        with open(args.spares) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    raise Unreadable(f"{args.spares}: unparsed line {line!r}")
                spares.append({"group": fields[0], "name": fields[1], "master": fields[2]})
        for spare in spares:
            if spare["name"] not in components or components[spare["name"]]["master"] != spare["master"]:
                raise Unreadable(f"spare {spare['name']} differs between the map and the DEF")

        # WRITE RESPONSE
        # The value that write_fire loads into the SLVERR bit is found in the D cone of
        # write_resp_q[1] as the net that equals "index above ID" over the ten index bits.
        leaves, width, _ = index_leaves(netlist, WRITE_INDEX)
        mask = (1 << width) - 1
        values = netlist.evaluate(leaves, width)
        outside = of_index(lambda i: i > REG_ID, INDEX_BITS)
        response = netlist.register(WRITE_RESPONSE)
        response_d = netlist.pins[response]["D"]
        cone = netlist.cone(response_d, DEPTH)
        loaded = [n for n in matching(values, outside) if n in cone]
        if not loaded:
            raise Unreadable("no net in the D cone of the write response equals the out-of-map value")
        loaded.sort(key=lambda n: (cone[n], n))
        slverr_value = loaded[0]
        if len(netlist.loads[slverr_value]) != 1:
            raise Unreadable(f"the out-of-map value {slverr_value} has {len(netlist.loads[slverr_value])} loads")
        slverr_pin = netlist.loads[slverr_value][0]
        report.append(f"write: out-of-map value {slverr_value} (depth {cone[slverr_value]} from D of {response}), "
                      f"loaded by {slverr_pin[0]}/{slverr_pin[1]} ({netlist.master_of(slverr_pin[0])})")
        # The cell that loads it must be the enable mux, not the register: the net stays
        # out of the register's D.
        if slverr_value == response_d:
            raise Unreadable("the out-of-map value is the register's D")

        # The new term: 1 for STATUS and ID and for indices already out of the map, so
        # the loaded value becomes out-of-map or read-only.
        literal = {}
        for bit, polarity in ((0, True), (1, False), (2, False), (3, True)):
            target = of_index(lambda i, b=bit, p=polarity: (i >> b & 1) == p, INDEX_BITS)
            found = matching(values, target)
            if not found:
                raise Unreadable(f"no net carries write index bit {bit} {'true' if polarity else 'inverted'}")
            literal[(bit, polarity)] = nearest(netlist, found, netlist.centre(response))
            report.append(f"write: index bit {bit} {'true' if polarity else 'inverted'}: {found} -> "
                          f"{literal[(bit, polarity)]}")
        term = of_index(lambda i: i & 8 or (i & 7) == 1, INDEX_BITS)
        new_value = of_index(lambda i: i > REG_ID or i in (REG_STATUS, REG_ID), INDEX_BITS)
        if (values[slverr_value] | term) != new_value:
            raise Unreadable("the write term does not give the revision 3 response")

        # READ DATA BIT 8
        read = netlist.register(READ_DATA)
        read_d = netlist.pins[read]["D"]
        read_cone = netlist.cone(read_d, DEPTH + 4)
        clock_root = root_clock(netlist, read)
        random_leaves, sources = cone_leaves(netlist, read_cone)
        index_values, index_width, index_registers = index_leaves(netlist, READ_INDEX)
        select = {k: of_index(lambda i, k=k: i == k, INDEX_BITS) for k in (REG_SYNC_PERIOD, REG_ID)}
        decode = netlist.evaluate(index_values, index_width)
        id_selects = matching(decode, select[REG_ID])
        if not id_selects:
            raise Unreadable("no net decodes the ID address")
        sync_register = netlist.register(SYNC_PERIOD)
        sync_net, sync_positive = flop_output(netlist, sync_register)

        # Branches of the bit-8 mux: a net that forces the read value to 1 and carries only
        # registers on the capture register's clock takes the ID select in an OR.
        width_random = PATTERNS
        base_values = netlist.evaluate(random_leaves, width_random)
        read_value = find_read_value(netlist, read, read_d, read_cone, base_values, random_leaves, width_random)
        domain = {}
        for net, register in sources.items():
            domain[net] = root_clock(netlist, register) == clock_root if register else False
        branch = None
        candidates = []
        for net in sorted(read_cone, key=lambda n: (read_cone[n], n)):
            if net == read_value or net not in netlist.driver or read_cone[net] > read_cone[read_value] + 4:
                continue
            inst, _ = netlist.driver[net]
            if not netlist.is_logic(inst):
                continue
            forced = netlist.evaluate(random_leaves, width_random, {net: (1 << width_random) - 1})
            if forced.get(read_value) != (1 << width_random) - 1:
                continue
            support = support_of(netlist, net, sources)
            pure = all(domain.get(s, False) for s in support)
            candidates.append((net, pure, len(support)))
            if pure and branch is None:
                branch = net
        report.append(f"read: read value bit 8 is {read_value}; OR branches "
                      f"{[(n, 'capture clock only' if p else 'other clocks') for n, p, _ in candidates]}")

        gates = []
        rewires = []
        if branch is not None:
            id_select = nearest(netlist, id_selects, netlist.centre(netlist.driver[branch][0]))
            for inst, pin in netlist.loads[branch]:
                rewires.append((inst, pin, branch, NET_PREFIX + "read_branch"))
            gates.append({"label": "read_branch", "function": "or", "inputs": [branch, id_select],
                          "output": NET_PREFIX + "read_branch", "feeds": netlist.loads[branch][0][0]})
        else:
            # No such branch: the SYNC_PERIOD term of the mux, select and bit 8 both on the
            # capture clock, takes the ID select into each of its two inputs, so that
            # (select | id) & (bit | id) = select & bit | id.
            term_pins = sync_term(netlist, read_cone, decode, select[REG_SYNC_PERIOD], sync_net, sync_positive,
                                  base_values, random_leaves, width_random)
            inst, select_pin, bit_pin = term_pins
            id_select = nearest(netlist, id_selects, netlist.centre(inst))
            report.append(f"read: no OR branch on the capture clock alone; SYNC_PERIOD term of {inst} "
                          f"({netlist.master_of(inst)}) pins {select_pin}, {bit_pin}; ID select {id_select} "
                          f"of {id_selects}")
            for pin, label in ((select_pin, "read_select"), (bit_pin, "read_bit")):
                old = netlist.pins[inst][pin]
                rewires.append((inst, pin, old, NET_PREFIX + label))
                gates.append({"label": label, "function": "or", "inputs": [old, id_select],
                              "output": NET_PREFIX + label, "feeds": inst})

        # WRITE GATES
        gates.insert(0, {"label": "write_term", "function": "and3_or",
                         "inputs": [literal[(2, False)], literal[(1, False)], literal[(0, True)], literal[(3, True)]],
                         "output": NET_PREFIX + "write_term", "feeds": slverr_pin[0]})
        gates.insert(1, {"label": "write_slverr", "function": "or",
                         "inputs": [slverr_value, NET_PREFIX + "write_term"],
                         "output": NET_PREFIX + "write_slverr", "feeds": slverr_pin[0]})
        rewires.insert(0, (slverr_pin[0], slverr_pin[1], slverr_value, NET_PREFIX + "write_slverr"))

        # SPARES
        # Each gate takes the nearest free spare of a kind that can make its function and
        # whose output and needed inputs pass release 2.1's pin-access test, on the wiring
        # of run 56 without the nets that the change routes again.
        changed = planned_nets(netlist, gates, rewires)
        design, tie_wiring = read_held_wiring(args.def_file, changed, spare_plan)
        access = spare_plan.Plan(design, masters, site)
        access.access_map()
        tie_access = {}
        for name in sorted(tie_wiring):
            tie_access[name] = spare_plan.Plan(tie_wiring[name], masters, site)
            tie_access[name].access_map()
        used = {}
        for gate in gates:
            options = choices(gate)
            sink = netlist.centre(gate["feeds"])
            ranked = []
            for spare in spares:
                if spare["name"] in used:
                    continue
                for kind, pins in options:
                    if spare["master"] != SPARE_KINDS[kind]:
                        continue
                    x, y = netlist.centre(spare["name"])
                    cost = abs(x - sink[0]) + abs(y - sink[1])
                    for source in gate["inputs"]:
                        if source in netlist.driver:
                            sx, sy = netlist.centre(netlist.driver[source][0])
                            cost += (abs(x - sx) + abs(y - sy)) / len(gate["inputs"])
                    ranked.append((round(cost, 3), spare["name"], kind, pins))
            ranked.sort()
            chosen = None
            for cost, name, kind, pins in ranked:
                component = components[name]
                needed = [pin for pin in pins if pins[pin] is not None] + ["Y"]
                group = next(s["group"] for s in spares if s["name"] == name)
                # The group's own tie wires come off the used pins, so only the other
                # groups' tie wires count.
                blocked = [pin for pin in needed if not pin_access(access, masters[component["master"]], component, [pin])
                           or any(not pin_access(tie_access[t], masters[component["master"]], component, [pin])
                                  for t in tie_access if t != f"{group}_tie_lo")]
                if not blocked:
                    chosen = (cost, name, kind, pins)
                    break
                report.append(f"spare: {name} fails pin access for {gate['label']} on {','.join(blocked)}")
            if chosen is None:
                raise Unreadable(f"no spare passes pin access for {gate['label']}")
            cost, name, kind, pins = chosen
            used[name] = gate
            gate.update(spare=name, kind=kind, pins=pins, cost=cost)
            group = next(s["group"] for s in spares if s["name"] == name)
            gate["group"] = group
            report.append(f"spare: {gate['label']} on {name} ({kind}, group {group}), cost {cost} um")
        changed = planned_nets(netlist, gates, rewires)
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        print("\n".join(report), file=sys.stderr)
        print(f"revision 3 plan: {type(error).__name__}: {error}", file=sys.stderr)
        return 2

    # OUTPUT
    lines = ["# Generated by flow/rev3_plan.py from the routed DEF of release 2.1. Do not edit."]
    for gate in gates:
        tie = f"{gate['group']}_tie_lo"
        connections = []
        for pin in sorted(gate["pins"]):
            net = gate["pins"][pin]
            connections.append(f"{pin}={tie if net is None else net}")
        connections.append(f"{output_pin(gate['kind'])}={gate['output']}")
        lines.append("\t".join(["spare", gate["spare"], SPARE_KINDS[gate["kind"]], gate["label"], ",".join(connections)]))
    for inst, pin, old, new in rewires:
        lines.append("\t".join(["rewire", inst, pin, old, new]))
    for net in sorted(changed):
        lines.append("\t".join(["net", net, changed[net]]))
    with open(args.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("# Generated by flow/rev3_plan.py. Do not edit.\n")
        handle.write("\n".join(report) + "\n")
        handle.write(f"changed nets {len(changed)}: " + ", ".join(f"{n} ({k})" for n, k in sorted(changed.items())) + "\n")
    print("\n".join(report))
    print(f"revision 3 plan: {len(gates)} spares, {len(rewires)} base pins rewired, {len(changed)} changed nets")
    return 0


def output_pin(kind):
    return "Y"


def choices(gate):
    """Spare kinds and pin nets that make the gate's function. None ties a pin low."""
    inputs = gate["inputs"]
    if gate["function"] == "or":
        return [("OR2", {"A": inputs[0], "B": inputs[1]}),
                ("AO21", {"A1": inputs[1], "A2": inputs[1], "B": inputs[0]})]
    if gate["function"] == "and3_or":
        return [("AO32", {"A1": inputs[0], "A2": inputs[1], "A3": inputs[2], "B1": inputs[3], "B2": inputs[3]})]
    raise Unreadable(f"no spare kind for {gate['function']}")


def planned_nets(netlist, gates, rewires):
    """Every net whose pins change: new nets, base nets that gain or lose a pin, and the
    tie nets of the used spares' groups."""
    changed = {}
    for gate in gates:
        changed[gate["output"]] = "new"
        for source in gate["inputs"]:
            if not source.startswith(NET_PREFIX):
                changed.setdefault(source, "gains a load")
        if "group" in gate:
            changed[f"{gate['group']}_tie_lo"] = "tie, loses pins"
    for inst, pin, old, new in rewires:
        changed[old] = "loses a load" if changed.get(old) != "gains a load" else "gains and loses a load"
    return changed


def read_held_wiring(path, changed, module):
    """release 2.1's wiring for the pin-access test without the nets that are routed
    again, and each tie net's wiring on its own."""
    def empty():
        return {"rows": [], "components": {}, "regions": {}, "groups": {}, "m1": [], "wires": [],
                "m2": defaultdict(list), "m2_columns": []}
    design = empty()
    ties = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "TRACKS" and words[1] == "Y" and words[-2] == "M2":
                    design.setdefault("m2_tracks", []).append((int(words[2]), int(words[4]), int(words[6])))
                elif words[0] == "ROW":
                    design["rows"].append({"name": words[1], "x": int(words[3]), "y": int(words[4]),
                                           "orient": words[5], "count": int(words[7]), "step": int(words[11])})
                elif words[0] == "NETS":
                    section = "NETS"
                continue
            if words[0] == "END" and words[1] == "NETS":
                break
            if words[0] == "-":
                current = plain(words[1])
                continue
            if current.endswith("_tie_lo"):
                if current not in ties:
                    ties[current] = empty()
                    ties[current]["rows"] = design["rows"]
                    ties[current]["m2_tracks"] = design["m2_tracks"]
                module.read_wiring(words, ties[current])
            elif current not in changed:
                module.read_wiring(words, design)
    return design, ties


def pin_access(plan, master, component, pins):
    """release 2.1's test on the given pins: every M2 track over the pin is free of held M2
    from the landing distance west to east of it."""
    height = master["height"]
    x, y = component["x"], component["y"]
    orient = component.get("orient")
    for pin in pins:
        for rx0, ry0, rx1, ry1 in master["pins"][pin]["rects"]:
            if orient == "FS":
                ry0, ry1 = height - ry1, height - ry0
            for track in plan.tracks:
                if y + ry0 + spare_plan.PIN_ENCLOSURE <= track <= y + ry1 - spare_plan.PIN_ENCLOSURE:
                    if not plan.m2_free(x + rx0 - spare_plan.LANDING, x + rx1 + spare_plan.LANDING, track):
                        return False
    return True


def root_clock(netlist, register):
    """The net that a register's clock comes from, through buffers, inverters and gates."""
    net = netlist.pins[register].get("CLK")
    seen = set()
    while net in netlist.driver and net not in seen:
        seen.add(net)
        inst, _ = netlist.driver[net]
        master = netlist.master_of(inst)
        pins = netlist.pins[inst]
        if master.startswith(("BUF", "INV", "HB", "CKINV")):
            net = pins["A"]
        elif master.startswith("ICG"):
            net = pins["CLK"]
        else:
            return net
    return net


def cone_leaves(netlist, cone):
    """Random values for the leaves of a cone (register outputs, ports, macro pins), and the
    register behind each."""
    generator = random.Random(SEED)
    leaves = {}
    sources = {}
    for net in sorted(cone):
        if net in netlist.driver and netlist.is_logic(netlist.driver[net][0]):
            continue
        inst = netlist.driver[net][0] if net in netlist.driver else None
        master = netlist.master_of(inst) if inst else ""
        if master.startswith(("TIELO", "TIEHI")):
            continue
        leaves[net] = generator.getrandbits(PATTERNS)
        sources[net] = inst if inst and "CLK" in netlist.pins[inst] else None
    leaves.update(constants(netlist, PATTERNS))
    return leaves, sources


def support_of(netlist, net, sources):
    found = set()
    for item in netlist.cone(net, 64):
        if item in sources:
            found.add(item)
    return found


def find_read_value(netlist, read, read_d, cone, values, leaves, width):
    """The net that the read capture loads: in the D cone, the only net whose value the
    register takes when the capture is enabled, found as the first cell input below D
    that carries the lost counts and the index decode."""
    inst, _ = netlist.driver[read_d]
    candidates = []
    for pin, net in sorted(netlist.pins[inst].items()):
        if net == read_d or net not in netlist.driver:
            continue
        support = support_of(netlist, net, {n: 1 for n in leaves})
        candidates.append((len(support), net))
    if not candidates:
        raise Unreadable(f"the D cone of {read} has no inputs")
    return max(candidates)[1]


def sync_term(netlist, cone, decode, select, sync_net, sync_positive, values, leaves, width):
    """The two input pins of a mux cell in the cone whose nets are the SYNC_PERIOD select
    and sync_period_q[8], in one product term of the cell's function."""
    selects = {n for n, v in decode.items() if v == select}
    bit_nets = {sync_net} if sync_positive else set()
    for inst, pin in netlist.loads[sync_net]:
        if netlist.master_of(inst).startswith("INV"):
            bit_nets.add(netlist.output_net(inst))
    for net in sorted(cone, key=lambda n: (cone[n], n)):
        for inst, pin in netlist.loads.get(net, ()):
            if net not in bit_nets or not netlist.is_logic(inst):
                continue
            expression = next(iter(netlist.functions[netlist.master_of(inst)].values()))
            for product in expression.split("|"):
                names = re.findall(r"\w+", product)
                if pin in names and len(names) == 2 and "~" not in product:
                    other = next(n for n in names if n != pin)
                    if netlist.pins[inst].get(other) in selects:
                        return inst, other, pin
    raise Unreadable("no mux term of the SYNC_PERIOD select and bit 8")


if __name__ == "__main__":
    sys.exit(main())
