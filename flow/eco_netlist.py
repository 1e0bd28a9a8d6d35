#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(20000)

SEQUENTIAL = {"DFFHQN", "DFFLQN", "DFFHQ", "DFFLQ", "SDFH", "SDFL", "DHL", "DLL", "DFFASRHQN", "ICG"}
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4"}
INVERTERS = {"INV", "CKINVDC"}
SYMMETRIC = re.compile(r"^(AND|NAND|OR|NOR|XOR|XNOR)\d$")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")


def cell_class(master):
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    match = re.fullmatch(r"([A-Z0-9_]+?)(x[0-9p]+[A-Za-z]*)?", base)
    return match.group(1) if match else base


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([/\[\]])", r"\\\1", name)


# LIBRARY PINS
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "USE" and master and pin and words[1] in ("POWER", "GROUND"):
                    directions[master][pin] = "SUPPLY"
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# CELL FUNCTIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*+^&|]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    return expression()


def read_liberty_functions(paths):
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ evaluate(node[1], values, mask)
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Simulation:
    """Bit-parallel random simulation from shared start values of registers, macros and ports.

    Each block of patterns draws every bus with its own density of ones, so that wide
    compares such as a count at all ones are reached as well."""

    BLOCKS = 64
    WIDTH = 64

    def __init__(self, functions, seed=1):
        import random
        self.functions = functions
        self.random = random.Random(seed)
        self.mask = (1 << (self.BLOCKS * self.WIDTH)) - 1
        self.leaves = {}
        self.densities = {}
        self.index = {}
        self.supports = {}

    def word(self, density):
        bits = self.random.getrandbits(self.WIDTH)
        for _ in range(abs(density)):
            if density > 0:
                bits |= self.random.getrandbits(self.WIDTH)
            else:
                bits &= self.random.getrandbits(self.WIDTH)
        return bits

    def leaf(self, key):
        if key not in self.leaves:
            group = re.sub(r"\[\d+\]", "", "/".join(str(k) for k in key))
            if group not in self.densities:
                self.densities[group] = [self.random.choice((-4, -2, 0, 0, 2, 4)) for _ in range(self.BLOCKS)]
            value = 0
            for block, density in enumerate(self.densities[group]):
                value |= self.word(density) << (block * self.WIDTH)
            self.leaves[key] = value
            self.index[key] = len(self.index)
        return self.leaves[key]

    def support(self, netlist, memo, net):
        """The start values that a net depends on, as a bit mask over the leaves."""
        key = (id(netlist), net)
        if key in self.supports:
            return self.supports[key]
        self.supports[key] = 0
        mask = 0
        driver = netlist.driver.get(net)
        if driver is not None and driver[0] == "port":
            self.leaf(("port", driver[1]))
            mask = 1 << self.index[("port", driver[1])]
        elif driver is not None:
            inst, pin = driver[1], driver[2]
            master = netlist.masters[inst]
            if cell_class(master) in SEQUENTIAL or master not in CELL_MASTERS:
                self.leaf(("state", inst, pin))
                mask = 1 << self.index[("state", inst, pin)]
            else:
                for p, n in netlist.pins[inst].items():
                    if DIRECTIONS.get(master, {}).get(p) == "INPUT":
                        mask |= self.support(netlist, memo, n)
        self.supports[key] = mask
        return mask

    def of(self, netlist, memo, net):
        if net in memo:
            return memo[net]
        memo[net] = 0
        if re.fullmatch(r"\d+'b[01]", net):
            value = self.mask if net.endswith("1") else 0
        else:
            driver = netlist.driver.get(net)
            if driver is None:
                value = 0
            elif driver[0] == "port":
                value = self.leaf(("port", driver[1]))
            else:
                inst, pin = driver[1], driver[2]
                master = netlist.masters[inst]
                kind = cell_class(master)
                if kind in SEQUENTIAL or master not in CELL_MASTERS:
                    value = self.leaf(("state", inst, pin))
                else:
                    function = self.functions.get(master, {}).get(pin)
                    if function is None:
                        raise SystemExit(f"{master}/{pin} has no function in the libraries")
                    values = {p: self.of(netlist, memo, n) for p, n in netlist.pins[inst].items()
                              if DIRECTIONS.get(master, {}).get(p) == "INPUT"}
                    value = evaluate(function, values, self.mask)
        memo[net] = value
        return value


class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.ports = {}
        self.port_net = {}
        self.places = {}
        self.raw = {}

    def finish(self, directions):
        self.driver = {}
        self.loads = defaultdict(list)
        for inst, connections in self.pins.items():
            kinds = directions.get(self.masters[inst], {})
            for pin, net in connections.items():
                kind = kinds.get(pin)
                if kind is None:
                    raise SystemExit(f"{inst}: pin {pin} of {self.masters[inst]} is in no LEF")
                if kind == "SUPPLY":
                    continue
                if kind == "OUTPUT":
                    self.driver[net] = ("cell", inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for port, direction in self.ports.items():
            net = self.port_net.get(port)
            if net is None:
                continue
            if direction == "INPUT":
                self.driver[net] = ("port", port, None)
            else:
                self.loads[net].append((None, port))


# NETLISTS
def read_def(path):
    netlist = Netlist()
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None or section == "SPECIALNETS":
                continue
            statement += words
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                name = unescape(statement[1])
                netlist.raw[name] = statement[1]
                netlist.masters[name] = statement[2]
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "FIRM"):
                        netlist.places[name] = (int(statement[index + 2]), int(statement[index + 3]))
            elif section == "PINS":
                name = unescape(statement[1])
                net = unescape(statement[statement.index("NET") + 1])
                direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else None
                if "USE" in statement and statement[statement.index("USE") + 1] in ("POWER", "GROUND"):
                    statement = []
                    continue
                netlist.ports[name] = direction
                netlist.port_net[name] = net
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED"):
                        netlist.places[("port", name)] = (int(statement[index + 2]), int(statement[index + 3]))
            elif section == "NETS":
                name = unescape(statement[1])
                netlist.raw[name] = statement[1]
                index = 2
                while index < len(statement) and statement[index] == "(":
                    owner, pin = statement[index + 1], statement[index + 2]
                    if owner != "PIN":
                        netlist.pins[unescape(owner)][pin] = name
                    index += 4
            statement = []
    return netlist


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\[\d+:\d+\]|[().,;=\[\]{}]|\S")


def read_verilog(path):
    netlist = Netlist()
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    aliases = {}
    for words in statements:
        if not words or words[0] in ("module", "endmodule", "wire"):
            continue
        words = [word[1:] if word.startswith("\\") else word for word in words]
        if words[0] in ("input", "output", "inout"):
            direction = words[0].upper()
            bits = None
            names = words[1:]
            if names and re.fullmatch(r"\[\d+:\d+\]", names[0]):
                high, low = map(int, names[0][1:-1].split(":"))
                bits = range(min(high, low), max(high, low) + 1)
                names = names[1:]
            for name in names:
                if name == ",":
                    continue
                for bit in (bits if bits is not None else [None]):
                    port = name if bit is None else f"{name}[{bit}]"
                    netlist.ports[port] = direction
                    netlist.port_net[port] = port
            continue
        if words[0] == "assign":
            aliases[words[1]] = words[3]
            continue
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                continue
        master, name = words[0], words[1]
        netlist.masters[name] = master
        index = 2
        while index < len(words):
            if words[index] == "." and index + 1 < len(words):
                pin = words[index + 1]
                if words[index + 3] == ")":
                    index += 4
                    continue
                if words[index + 3] == "{":
                    end = words.index("}", index + 3)
                    bits = [word for word in words[index + 4:end] if word != ","]
                    for position, net in enumerate(reversed(bits)):
                        netlist.pins[name][f"{pin}[{position}]"] = net
                    index = end + 2
                    continue
                net = words[index + 3]
                netlist.pins[name][pin] = net
                index += 5
            else:
                index += 1
    for name, net in aliases.items():
        for inst in netlist.pins.values():
            for pin, value in inst.items():
                if value == name:
                    inst[pin] = net
        for port, value in netlist.port_net.items():
            if value == name:
                netlist.port_net[port] = net
    return netlist


# STRUCTURAL SIGNATURES
class Signatures:
    """Hash-consed structure of each net back to registers, macros, ports and constants."""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def of(self, netlist, memo, net):
        if net in memo:
            if memo[net] is None:
                return self.intern(("loop", net))
            return memo[net]
        memo[net] = None
        if re.fullmatch(r"\d+'b[01]", net):
            memo[net] = self.intern(("const", net[-1]))
            return memo[net]
        driver = netlist.driver.get(net)
        if driver is None:
            value = self.intern(("undriven", net))
        elif driver[0] == "port":
            value = self.intern(("port", driver[1]))
        else:
            inst, pin = driver[1], driver[2]
            master = netlist.masters[inst]
            kind = cell_class(master)
            inputs = {p: n for p, n in netlist.pins[inst].items() if p != pin and
                      DIRECTIONS.get(master, {}).get(p) == "INPUT"}
            if kind in SEQUENTIAL or master not in CELL_MASTERS:
                value = self.intern(("state", inst, pin))
            elif kind == "TIEHI":
                value = self.intern(("const", "1"))
            elif kind == "TIELO":
                value = self.intern(("const", "0"))
            elif kind in TRANSPARENT:
                value = self.of(netlist, memo, inputs["A"])
            elif kind in INVERTERS:
                inner = self.of(netlist, memo, inputs["A"])
                value = INVERTED.get(inner)
                if value is None:
                    value = self.intern(("INV", inner))
                    INVERTED[value] = inner
            else:
                signed = {p: self.of(netlist, memo, n) for p, n in inputs.items()}
                if SYMMETRIC.match(kind):
                    key = (kind, pin, tuple(sorted(signed.values())))
                elif GROUPED.match(kind):
                    groups = defaultdict(list)
                    for p, value in signed.items():
                        groups[p[0]].append(value)
                    key = (kind, pin, tuple((g, tuple(sorted(v))) for g, v in sorted(groups.items())))
                else:
                    key = (kind, pin, tuple(sorted(signed.items())))
                value = self.intern(key)
        memo[net] = value
        return value


DIRECTIONS = {}
CELL_MASTERS = set()
RARE = 0.02
LEAF_LOADS = 4
LEAF_REACH = 20000
ENABLE_LOADS = 2
PORT_BUFFER = "BUFx2_ASAP7_75t_L"
INVERTED = {}


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description="functional ECO plan from a resynthesized netlist")
    parser.add_argument("--netlist", required=True, help="resynthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the frozen base")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True, help="standard cell LEFs")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the standard cells")
    parser.add_argument("--chains", required=True, help="chain table of the frozen base")
    parser.add_argument("--flops", required=True, help="scan flops of the frozen base by clock")
    parser.add_argument("--arrivals", required=True, help="clock arrivals of the frozen base's registers")
    parser.add_argument("--scan-domain", default="clk_half")
    parser.add_argument("--per-chain", type=int, default=2)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    DIRECTIONS.update(read_lef_directions(args.lef))
    CELL_MASTERS.update(read_lef_directions(args.cell_lef).keys())
    new = read_verilog(args.netlist)
    old = read_def(args.def_file)
    new.finish(DIRECTIONS)
    old.finish(DIRECTIONS)
    signatures = Signatures()
    new_memo = {}
    old_memo = {}
    report = open(args.report, "w")
    simulation = Simulation(read_liberty_functions(args.lib))
    new_values = {}
    old_values = {}

    # A pin whose structure differs only counts as changed if random simulation from the
    # same start tells the two functions apart, because synthesis restructures logic that
    # the patch never touched.
    def differs(new_net, old_net):
        if signatures.of(new, new_memo, new_net) == signatures.of(old, old_memo, old_net):
            return False
        return simulation.of(new, new_values, new_net) != simulation.of(old, old_values, old_net)

    # OLD NETS BY SIGNATURE
    old_by_signature = defaultdict(list)
    for net, driver in old.driver.items():
        old_by_signature[signatures.of(old, old_memo, net)].append(net)

    def old_root(candidates):
        roots = [n for n in candidates if old.driver[n][0] == "port" or
                 cell_class(old.masters[old.driver[n][1]]) not in TRANSPARENT]
        return sorted(roots or candidates)[0]

    # CHANGED SINKS
    changed = []
    clock_mismatch = []
    new_state = []
    for inst, master in sorted(new.masters.items()):
        kind = cell_class(master)
        if not (kind in SEQUENTIAL or master not in CELL_MASTERS):
            continue
        if inst not in old.masters:
            new_state.append(inst)
            continue
        for pin, net in sorted(new.pins[inst].items()):
            if DIRECTIONS.get(master, {}).get(pin) != "INPUT":
                continue
            old_net = old.pins[inst].get(pin)
            if old_net is None:
                raise SystemExit(f"{inst}/{pin} is not connected in the base")
            if not differs(net, old_net):
                continue
            if pin == "CLK":
                clock_mismatch.append((inst, pin))
            elif kind not in ("DFFHQN", "DFFLQN"):
                raise SystemExit(f"{inst}/{pin} ({master}) differs from the base, and only flop inputs may")
            else:
                changed.append((inst, pin))
    for port, direction in sorted(new.ports.items()):
        if direction != "OUTPUT" or port.startswith("scan_out"):
            continue
        if differs(new.port_net[port], old.port_net[port]):
            changed.append((None, port))
    removed_state = sorted(i for i, m in old.masters.items()
                           if cell_class(m) in SEQUENTIAL - {"ICG"} and i not in new.masters)
    if clock_mismatch:
        raise SystemExit(f"clock pins differ from the base: {clock_mismatch[:5]}")
    if removed_state:
        raise SystemExit(f"registers of the base are gone: {removed_state[:5]}")

    # CONES
    plan = []
    created = {}
    created_nets = {}
    reused = set()
    matched = set()
    flops = []
    input_buffers = {}
    master_of = {}

    # A net of the new cone is taken from the base when its structure matches, or when it
    # depends on exactly the same registers and ports and its simulated function matches
    # one that is neither almost always 0 nor almost always 1. The equivalence check of
    # the finished netlist against the patched RTL stands behind the second kind of match.
    old_by_value = {}
    for net in sorted(old.driver):
        value = simulation.of(old, old_values, net)
        ones = bin(value).count("1")
        if RARE * simulation.mask.bit_length() < ones < (1 - RARE) * simulation.mask.bit_length():
            key = (value, simulation.support(old, old_values, net))
            old_by_value.setdefault(key, []).append(net)

    # An input port reaches new logic through the buffer that the base has behind it, or
    # else through a new buffer at the port, so that no port meets logic directly.
    def port_net(port):
        port_side = old.port_net[port]
        buffered = sorted(n for n, driver in old.driver.items() if driver[0] == "cell"
                          and cell_class(old.masters[driver[1]]) in TRANSPARENT
                          and old.pins[driver[1]].get("A") == port_side)
        if buffered:
            reused.add(buffered[0])
            return buffered[0]
        name = "eco_input_" + re.sub(r"[^A-Za-z0-9_]", "_", port)
        out_net = name + "_net"
        if name not in created:
            plan.append(("cell", name, PORT_BUFFER))
            master_of[name] = PORT_BUFFER
            plan.append(("net", out_net))
            plan.append(("connect", name, "Y", out_net))
            plan.append(("connect", name, "A", port_side))
            created[name] = None
            input_buffers[name] = port
        return out_net

    def map_net(net):
        signature = signatures.of(new, new_memo, net)
        driver = new.driver.get(net)
        if driver is not None and driver[0] == "port":
            return port_net(driver[1])
        if signature in old_by_signature:
            chosen = old_root(old_by_signature[signature])
            reused.add(chosen)
            return chosen
        value = (simulation.of(new, new_values, net), simulation.support(new, new_values, net))
        if value in old_by_value:
            chosen = old_root(old_by_value[value])
            reused.add(chosen)
            matched.add(chosen)
            return chosen
        if net in created_nets:
            return created_nets[net]
        driver = new.driver.get(net)
        if driver is None or driver[0] != "cell":
            raise SystemExit(f"net {net} has no counterpart in the base and no cell drives it")
        inst, pin = driver[1], driver[2]
        master = new.masters[inst]
        kind = cell_class(master)
        if kind in SEQUENTIAL:
            name = inst
            edge = {"DFFHQN": "H", "DFFLQN": "L"}.get(kind)
            if edge is None:
                raise SystemExit(f"{inst}: no scan twin for {master}")
            master = master.replace(f"DFF{edge}QN", f"SDF{edge}")
            flops.append(name)
        else:
            name = "eco_" + inst.strip("_").replace("/", "_")
        out_net = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", net.strip("_"))
        created_nets[net] = out_net
        first = name not in created
        if first:
            plan.append(("cell", name, master))
            master_of[name] = master
        plan.append(("net", out_net))
        plan.append(("connect", name, pin, out_net))
        created[name] = inst
        if not first:
            return out_net
        for input_pin, input_net in sorted(new.pins[inst].items()):
            if input_pin == pin or DIRECTIONS[new.masters[inst]].get(input_pin) != "INPUT":
                continue
            if kind in SEQUENTIAL and input_pin == "CLK":
                continue
            plan.append(("connect", name, input_pin, map_net(input_net)))
        return out_net

    for inst in new_state:
        map_net(new.pins[inst][next(p for p, d in DIRECTIONS[new.masters[inst]].items() if d == "OUTPUT")])
    rewired = []
    for inst, pin in changed:
        if inst is None:
            target = map_net(new.port_net[pin])
            plan.append(("port", pin, target))
        else:
            target = map_net(new.pins[inst][pin])
            plan.append(("rewire", inst, pin, target))
        rewired.append((inst, pin))

    # PLACES
    # Each new cell starts at the mean of the pins it connects to, found by a few rounds of
    # averaging, since new cells connect to each other as well.
    members = defaultdict(list)
    for step in plan:
        if step[0] == "connect":
            members[step[3]].append(step[1])
        elif step[0] == "rewire":
            members[step[3]].append(step[1])
        elif step[0] == "port":
            members[step[2]].append(("port", step[1]))
    for net in reused:
        driver = old.driver[net]
        members[net].append(driver[1] if driver[0] == "cell" else ("port", driver[1]))
    cell_nets = defaultdict(set)
    for net, names in members.items():
        for name in names:
            cell_nets[name].add(net)
    places = {name: (0, 0) for name in created}
    fixed = {name: old.places[name] for names in members.values() for name in names
             if name not in created and name in old.places}
    for name, port in input_buffers.items():
        places[name] = old.places[("port", port)]
        fixed[name] = places[name]

    def spread(movable):
        for round_index in range(40):
            for name in sorted(movable):
                points = []
                for net in cell_nets[name]:
                    for other in members[net]:
                        if other == name:
                            continue
                        if other in fixed:
                            points.append(fixed[other])
                        elif other in created and round_index:
                            points.append(places[other])
                if points:
                    places[name] = (sum(p[0] for p in points) // len(points),
                                    sum(p[1] for p in points) // len(points))

    spread(set(created) - set(input_buffers))

    # CLOCKS OF NEW FLOPS
    # A new flop hangs on the clock net of a nearby base flop whose clock has the same
    # structure, which is a leaf of the tree that already serves its domain. A leaf takes
    # at most LEAF_LOADS new flops, so that its slew and arrival stay as they were. Among
    # the leaves within LEAF_REACH of the nearest, a flop of a divided clock takes the
    # one that the base's clock report puts earliest and a clk_core flop the latest, so
    # that the new crossings from the divided clocks into clk_core keep their pair skew
    # within the limit.
    edges = {}
    with open(args.flops) as flop_file:
        for line in flop_file:
            words = line.rstrip("\n").split("\t")
            edges[unescape(words[0])] = (words[3], words[4])
    arrival = {}
    with open(args.arrivals) as arrival_file:
        for line in arrival_file:
            words = line.rstrip("\n").split("\t")
            if words[0] == "sink" and words[1] == "register":
                arrival[words[2].rsplit("/", 1)[0]] = float(words[5])
    clock_steps = []
    reference = {}
    leaf_loads = defaultdict(int)
    base_flops = [i for i, m in old.masters.items() if cell_class(m) in ("SDFH", "SDFL") and
                  "CLK" in old.pins[i] and i in old.places]
    for name in flops:
        source = created[name]
        signature = signatures.of(new, new_memo, new.pins[source]["CLK"])
        candidates = [i for i in base_flops if signatures.of(old, old_memo, old.pins[i]["CLK"]) == signature]
        candidates = [i for i in candidates if leaf_loads[old.pins[i]["CLK"]] < LEAF_LOADS and i in arrival]
        if not candidates:
            raise SystemExit(f"{name}: no base flop has the same clock on a leaf with room")
        nearest = min(distance(old.places[i], places[name]) for i in candidates)
        near = [i for i in candidates if distance(old.places[i], places[name]) <= nearest + LEAF_REACH]
        late = -1 if edges[near[0]][1] == "clk_core" else 1
        chosen = min(near, key=lambda i: (late * arrival[i], distance(old.places[i], places[name])))
        leaf_loads[old.pins[chosen]["CLK"]] += 1
        reference[name] = chosen
        clock_steps.append(("clock", name, chosen))
    plan += clock_steps

    # Each new flop starts beside its reference flop, near the leaf buffer. Each new gate
    # then starts at the mean place of the registers that its output reaches, so that a
    # cone stays beside the register it feeds and a long net, if any, leaves the cone once
    # rather than being spread over all of its levels.
    for name in flops:
        places[name] = old.places[reference[name]]
        fixed[name] = places[name]
    driven = {}
    readers = defaultdict(list)
    for step in plan:
        if step[0] == "connect":
            direction = DIRECTIONS.get(master_of.get(step[1], ""), {}).get(step[2])
            if direction == "OUTPUT":
                driven[step[1]] = step[3]
            else:
                readers[step[3]].append(step[1])
        elif step[0] == "rewire":
            readers[step[3]].append(step[1])
    sinks = {}

    def reached(name):
        if name in sinks:
            return sinks[name]
        sinks[name] = []
        found = []
        for reader in readers.get(driven.get(name), []):
            if reader in created and reader not in flops and reader not in input_buffers:
                found += reached(reader)
            elif reader in fixed:
                found.append(fixed[reader])
        sinks[name] = found
        return found

    for name in created:
        if name in flops or name in input_buffers:
            continue
        points = reached(name)
        if points:
            places[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    # SCAN CHAINS
    # New flops are shared out in rounds, one to each chain a round, so chain lengths stay
    # within one flop. Within a round each flop goes to the chain with the nearest place
    # for it: between two rising-edge flops of its own clock, or, in a chain without
    # them, ahead of the first rising-edge flop of the next clock in reverse name order,
    # where the chain order would put such a group, or else ahead of the chain's last flop.
    # The order rules so still hold.
    chains = defaultdict(list)
    with open(args.chains) as chain_file:
        for line in chain_file:
            chain, name = line.rstrip("\n").split("\t")
            chains[int(chain)].append(unescape(name))

    def gaps(members, domain):
        """The flops that a new flop of the domain may be put ahead of."""
        group = [members[i + 1] for i, n in enumerate(members[:-1]) if edges.get(n) == ("R", domain)
                 and members[i + 1] in edges]
        if group:
            return group
        later = [n for n in members[:-1] if edges.get(n, ("", ""))[0] == "R" and edges[n][1] < domain]
        if later:
            return [later[0]]
        return [members[-1]]

    domain_of = {name: edges[reference[name]][1] for name in flops}
    if any(edges[reference[name]][0] != "R" for name in flops):
        raise SystemExit("a new flop hangs on a falling-edge clock, which the chain order does not place")
    queue = sorted(flops, key=lambda n: (domain_of[n], places[n]))
    rounds = [queue[start:start + len(chains)] for start in range(0, len(queue), len(chains))]
    for batch in rounds:
        options = []
        for name in batch:
            for chain in chains:
                following = min(gaps(chains[chain], domain_of[name]),
                                key=lambda n: distance(old.places[n], places[name]))
                options.append((distance(old.places[following], places[name]), name, chain, following))
        placed_flops = set()
        used_chains = set()
        for _, name, chain, following in sorted(options):
            if name in placed_flops or chain in used_chains:
                continue
            placed_flops.add(name)
            used_chains.add(chain)
            plan.append(("scan", name, following, chain))
            chains[chain].insert(chains[chain].index(following), name)
    # SCAN ENABLE OF NEW FLOPS
    # Each new flop takes scan_en from the nearest leaf of the base's scan_en tree that has
    # taken fewer than ENABLE_LOADS new flops, so that no leaf's slew grows much.
    enable_loads = defaultdict(int)
    for name in flops:
        candidates = [i for i in base_flops if "SE" in old.pins[i] and enable_loads[old.pins[i]["SE"]] < ENABLE_LOADS]
        nearest = min(candidates, key=lambda i: distance(old.places[i], places[name]))
        enable_loads[old.pins[nearest]["SE"]] += 1
        plan.append(("enable", name, nearest))

    lengths = [len(members) for members in chains.values()]
    if max(lengths) - min(lengths) > 1:
        raise SystemExit(f"chain lengths {min(lengths)} to {max(lengths)} after the ECO")
    with open(args.chains_out, "w") as chain_file:
        for chain in sorted(chains):
            for name in chains[chain]:
                chain_file.write(f"{chain}\t{escape(name)}\n")

    # PLAN
    # Names are written as the database holds them, with the hierarchy escaped.
    def database_name(name):
        if isinstance(name, int):
            return str(name)
        if name in old.raw:
            return old.raw[name]
        if name in flops:
            return escape(name)
        return name

    with open(args.plan, "w") as plan_file:
        for step in plan:
            if step[0] == "cell":
                x, y = places[step[1]]
                plan_file.write(f"cell\t{database_name(step[1])}\t{step[2]}\t{x}\t{y}\n")
            elif step[0] in ("port", "net"):
                plan_file.write("\t".join([step[0]] + list(step[1:])) + "\n")
            elif step[0] in ("connect", "rewire"):
                words = [step[0], database_name(step[1]), step[2], database_name(step[3])]
                plan_file.write("\t".join(words) + "\n")
            else:
                plan_file.write("\t".join([step[0]] + [database_name(word) for word in step[1:]]) + "\n")

    print(f"ECO plan: {len(rewired)} changed pins, {len(new_state)} new registers, "
          f"{len(created) - len(flops)} new gates, {len(flops)} new flops, {len(reused)} base nets reused "
          f"({len(matched)} of them by function)",
          file=report)
    for inst, pin in rewired:
        print(f"changed\t{inst if inst else 'port'}\t{pin}", file=report)
    for name in flops:
        print(f"new flop\t{name}\t{places[name][0]}\t{places[name][1]}", file=report)
    report.close()
    print(open(args.report).readline().strip())


if __name__ == "__main__":
    main()
