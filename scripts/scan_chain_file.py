#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

REPEATERS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF([HL])x")
EDGES = {"H": "rise", "L": "fall"}


def fail(message):
    print(f"scan chain file: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ROUTED DATABASE
def read_def(path):
    """Returns the design name, the master of every instance and the pins on every net."""
    design = None
    masters = {}
    nets = {}
    section = None
    statement = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                masters[plain(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    statement = line
                elif statement is not None:
                    statement += line
                else:
                    continue
                # Connections come first, up to the first '+' or the closing ';'.
                parts = statement.split(None, 2)
                body = parts[2] if len(parts) > 2 else ""
                end = re.search(r"(?:^|\s)[+;]", body)
                if end:
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[:end.start()])
                    nets[plain(parts[1])] = [(plain(instance), pin) for instance, pin in pins]
                    statement = None
    if not design or not masters or not nets:
        fail(f"{path} lacks DESIGN, COMPONENTS or NETS")
    return design, masters, nets


def index_pins(nets):
    """Net of every instance pin, and the loads of every net."""
    net_of = {}
    for name, pins in nets.items():
        for pin in pins:
            net_of[pin] = name
    return net_of


def stages(net, nets, masters, net_of, port):
    """The scan inputs and the scan port that a net reaches through repeaters, with the inversions on the way."""
    found = []
    for instance, pin in nets.get(net, []):
        if instance == "PIN":
            if pin == port:
                found.append(("port", pin, 0))
            continue
        master = masters.get(instance)
        if master is None:
            fail(f"net {net} reaches {instance}, which is no component")
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", instance, 0))
        elif REPEATERS.match(master) and pin == "A":
            onward = net_of.get((instance, "Y"))
            if onward is None:
                fail(f"repeater {instance} on a scan path has no output net")
            flip = 1 if INVERTERS.match(master) else 0
            found += [(kind, name, inverted ^ flip) for kind, name, inverted in
                      stages(onward, nets, masters, net_of, port)]
    return found


def trace(index, nets, masters, net_of):
    scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
    net = net_of.get(("PIN", scan_in))
    if net is None:
        fail(f"port {scan_in} is on no net")
    flops = []
    parity = 0
    seen = set()
    while True:
        ends = stages(net, nets, masters, net_of, scan_out)
        if len(ends) != 1:
            described = ", ".join(f"{kind} {name}" for kind, name, _ in ends) or "nothing"
            fail(f"chain {index}: net {net} reaches {described}, not exactly one scan input")
        kind, name, inverted = ends[0]
        parity ^= inverted
        if kind == "port":
            return scan_in, scan_out, flops, parity
        if name in seen:
            fail(f"chain {index}: {name} is reached twice")
        seen.add(name)
        edge = EDGES[SCAN_FLOP.match(masters[name]).group(1)]
        flops.append((name, masters[name], edge, parity))
        net = net_of.get((name, "QN"))
        if net is None:
            fail(f"chain {index}: {name} has no QN net")
        parity ^= 1


# SHIFT CYCLES
def shift_cycles(flops):
    """Cycles from a bit applied after a rising scan_clk edge to its strobe at scan_out before a rising edge."""
    half = 0
    for _, _, edge, _ in flops:
        half += 1 if (edge == "fall") != (half % 2 == 1) else 2
    return half // 2


def read_table(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 2 or not words[0].isdigit():
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            chains[int(words[0])].append(plain(words[1]))
    return chains


def read_spare_flops(path, masters):
    """Scan flops that the spare map lists, each of which must stand in the DEF as listed."""
    spares = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if (len(words) not in (7, 9) or len(words) == 9 and words[7] not in ("free", "used")
                    or not words[0].startswith("spare_g")):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            if masters.get(words[1]) != words[2]:
                fail(f"{path}:{number}: {words[1]} is {masters.get(words[1], 'missing')} in the DEF, "
                     f"{words[2]} in the map")
            if SCAN_FLOP.match(words[2]):
                spares.add(words[1])
    if not spares:
        fail(f"{path} lists no spare flops")
    return spares


def main():
    parser = argparse.ArgumentParser(description="Scan chain file of the hand-off, traced in the routed database.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", required=True, help="chain table written by the flow at stitching")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spares", help="spare map, whose flops are left off the chains")
    args = parser.parse_args()

    design, masters, nets = read_def(args.def_file)
    spares = read_spare_flops(args.spares, masters) if args.spares else set()
    net_of = index_pins(nets)
    table = read_table(args.table)
    if not table or sorted(table) != list(range(len(table))):
        fail(f"{args.table} lists chains {sorted(table)}, not 0 up")

    chains = []
    for index in sorted(table):
        scan_in, scan_out, flops, parity = trace(index, nets, masters, net_of)
        names = [name for name, _, _, _ in flops]
        chained = [position for position, name in enumerate(names, 1) if name in spares]
        if chained:
            fail(f"chain {index}: spare flop {names[chained[0] - 1]} is flop {chained[0]} of the chain")
        if names != table[index]:
            position = next((k for k, (a, b) in enumerate(zip(names, table[index])) if a != b),
                            min(len(names), len(table[index])))
            fail(f"chain {index}: the routed database differs from {args.table} at flop {position + 1} "
                 f"({len(names)} flops traced, {len(table[index])} in the table)")
        chains.append((index, scan_in, scan_out, flops, parity))
    scan_flops = sum(1 for name, master in masters.items() if SCAN_FLOP.match(master) and name not in spares)
    stitched = sum(len(flops) for _, _, _, flops, _ in chains)
    if stitched != scan_flops:
        fail(f"{scan_flops} scan flops in {args.def_file}, {stitched} on the chains"
             + (f", {len(spares)} spare flops left out" if spares else ""))

    polarity = lambda value: "inverted" if value else "true"
    with open(args.out, "w") as handle:
        handle.write(f"# {design} scan chains, written by scripts/scan_chain_file.py from {args.def_file} "
                     f"and {args.table}\n")
        handle.write("# shift with scan_mode and scan_en high on scan_clk; bits enter at scan_in after a rising edge "
                     "and are strobed at scan_out before one\n")
        handle.write("# polarity: inverted where a flop holds, or scan_out gives, the complement of the bit "
                     "shifted in\n")
        handle.write("# chain\tindex\tscan_in\tscan_out\tflops\tshift_cycles\tpolarity\n")
        handle.write("# flop\tchain\tposition\tinstance\tcell\tedge\tpolarity\n")
        for index, scan_in, scan_out, flops, parity in chains:
            handle.write(f"chain\t{index}\t{scan_in}\t{scan_out}\t{len(flops)}\t{shift_cycles(flops)}\t"
                         f"{polarity(parity)}\n")
            for position, (name, master, edge, inverted) in enumerate(flops, 1):
                handle.write(f"flop\t{index}\t{position}\t{name}\t{master}\t{edge}\t{polarity(inverted)}\n")
    print(f"scan chain file: {len(chains)} chains, {stitched} flops"
          + (f", {len(spares)} spare flops left out" if spares else "") + f", written to {args.out}")


if __name__ == "__main__":
    main()
