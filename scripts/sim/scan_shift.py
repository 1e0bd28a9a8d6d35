#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict

CHAINS = 16
SEED = 7

# Shift cycle in ns, as scan_shift_tb.sv drives it
PERIOD = 10
DRIVE = 2
FALL = 5
SAMPLE = 9

REPEATERS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF([HL])x")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# NETLIST
def read_netlist(path):
    """Returns the instances (name: master, pins) and the pins on every net."""
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist")
    with open(path) as handle:
        text = handle.read()
    instances = {}
    loads = defaultdict(list)
    aliases = {}
    for statement in text.split(";"):
        words = statement.strip()
        if not words or words.startswith(("module", "input", "output", "wire", "endmodule", "//")):
            continue
        if words.startswith("assign"):
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", words)
            if not match:
                raise Failure(f"unparsed assignment: {words}")
            aliases[plain(match.group(2))] = plain(match.group(1))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", words, re.S)
        if not match:
            raise Failure(f"unparsed statement: {words[:120]}")
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s*)|[^(){}]*?|\{[^}]*\})\s*\)", body):
            pins[pin] = plain(net)
        instances[name] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    if not instances:
        raise Failure(f"{path} holds no instances")
    return instances, loads, aliases


def next_stage(net, instances, loads, aliases, port, inverted=0):
    """Follows a net through repeaters to the scan inputs and the scan port that it reaches."""
    ends = []
    if net == port:
        ends.append(("port", port, inverted))
    if net in aliases:
        ends.extend(next_stage(aliases[net], instances, loads, aliases, port, inverted))
    for name, pin in loads[net]:
        master, pins = instances[name]
        if SCAN_FLOP.match(master) and pin == "SI":
            ends.append(("flop", name, inverted))
        elif REPEATERS.match(master) and pin == "A":
            flip = inverted ^ (1 if INVERTERS.match(master) else 0)
            ends.extend(next_stage(pins["Y"], instances, loads, aliases, port, flip))
    return ends


def trace_chain(index, instances, loads, aliases):
    net = f"scan_in[{index}]"
    port = f"scan_out[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        ends = next_stage(net, instances, loads, aliases, port)
        if len(ends) != 1:
            described = ", ".join(f"{kind} {name}" for kind, name, _ in ends) or "nothing"
            raise Failure(f"chain {index}: net {net} reaches {described}, not exactly one scan input")
        kind, name, inverted = ends[0]
        inversions += inverted
        if kind == "port":
            return flops, inversions
        if name in seen:
            raise Failure(f"chain {index}: {name} is reached twice")
        seen.add(name)
        master, pins = instances[name]
        flops.append((name, SCAN_FLOP.match(master).group(1), inversions % 2))
        inversions += 1
        if "QN" not in pins:
            raise Failure(f"chain {index}: {name} ({master}) has no QN connection")
        net = pins["QN"]


def read_plan(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist")
    chains = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 2 or not words[0].isdigit():
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            chains[int(words[0])].append(plain(words[1]))
    return chains


# HAND-OFF CHAIN FILE
def read_chain_file(path):
    """Chains of the hand-off file: ports, length, shift cycles, polarity and the flops in shift order."""
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist")
    chains = {}
    with open(path) as handle:
        first = handle.readline()
        if not first.startswith("# ") or "written by" not in first:
            raise Failure(f"{path} does not begin with the line that names its writer")
        for number, line in enumerate(handle, 2):
            if line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if words[0] == "chain" and len(words) == 7 and words[1].isdigit():
                chains[int(words[1])] = {"scan_in": words[2], "scan_out": words[3], "length": int(words[4]),
                                         "cycles": int(words[5]), "polarity": words[6], "flops": []}
            elif words[0] == "flop" and len(words) == 7 and int(words[1]) in chains:
                chain = chains[int(words[1])]
                if int(words[2]) != len(chain["flops"]) + 1:
                    raise Failure(f"{path}:{number}: flop {words[2]} of chain {words[1]} out of order")
                chain["flops"].append((words[3], words[5], words[6]))
            else:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise Failure(f"chain {index} of {path} states {chain['length']} flops and lists {len(chain['flops'])}")
        chain["arrival"] = arrival(chain["flops"])
    return chains


def read_spare_flops(path, instances):
    """Scan flops that the spare map lists, each of which must stand in the netlist as listed."""
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist")
    spares = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if (len(words) not in (7, 9) or len(words) == 9 and words[7] not in ("free", "used")
                    or not words[0].startswith("spare_g")):
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            if not SCAN_FLOP.match(words[2]):
                continue
            if instances.get(words[1], ("missing",))[0] != words[2]:
                raise Failure(f"{path}:{number}: the netlist has no {words[2]} {words[1]}")
            spares.add(words[1])
    if not spares:
        raise Failure(f"{path} lists no spare flops")
    return spares


def read_pin_order(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 7:
                raise Failure(f"{path}: unparsed line: {line.strip()}")
            ports[words[2]] = words[3]
    return ports


def against_file(index, chain, flops, inversions):
    """Why the traced chain differs from the file's chain, or None."""
    if (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
        return f"the file gives ports {chain['scan_in']} and {chain['scan_out']}"
    polarity = lambda value: "inverted" if value else "true"
    traced = [(name, {"H": "rise", "L": "fall"}[edge], polarity(parity)) for name, edge, parity in flops]
    for position, (seen, stated) in enumerate(zip(traced, chain["flops"]), 1):
        if seen != stated:
            return f"flop {position} is {' '.join(seen)} in the netlist, {' '.join(stated)} in the file"
    if len(traced) != len(chain["flops"]):
        return f"{len(traced)} flops in the netlist, {len(chain['flops'])} in the file"
    if polarity(inversions % 2) != chain["polarity"]:
        return f"scan_out is {polarity(inversions % 2)} in the netlist, {chain['polarity']} in the file"
    return None


# FLOP VALUES
# In the last cycles of the random pattern every flop's value is read through its
# inverted output, which tests the file's order and polarity flop by flop.
PEEKS = 8


def write_peek(path, plan):
    lines = ["`timescale 1ns/1ps", "", "module scan_peek;", "", "  initial begin",
             "    string peek_file;", "    int first;", "    int count;", "    int handle;",
             '    if ($value$plusargs("peek=%s", peek_file) && $value$plusargs("peek_from=%d", first)',
             '        && $value$plusargs("peek_count=%d", count)) begin',
             '      handle = $fopen(peek_file, "w");',
             "      for (int cycle = first; cycle < first + count; cycle++) begin",
             "        wait (scan_shift_tb.cycles == cycle);",
             f"        #{SAMPLE};"]
    for index in range(CHAINS):
        for name, _, _ in plan[index]["flops"]:
            lines.append(f'        $fwrite(handle, "%b", ~scan_shift_tb.dut.\\{name} .QN);')
        lines.append('        $fwrite(handle, "\\n");')
    lines += ["      end", "      $fclose(handle);", "    end", "  end", "", "endmodule", "",
              "bind scan_shift_tb scan_peek u_peek();", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def read_peek(path, plan):
    """[peek][chain] strings of flop values in shift order."""
    if not os.path.isfile(path):
        raise Failure(f"the simulation wrote no {path}")
    with open(path) as handle:
        lines = [line.strip().lower() for line in handle if line.strip()]
    if len(lines) != PEEKS * CHAINS:
        raise Failure(f"{path} has {len(lines)} lines, {PEEKS * CHAINS} expected")
    held = []
    for step in range(PEEKS):
        row = lines[step * CHAINS:(step + 1) * CHAINS]
        for index, line in enumerate(row):
            if len(line) != len(plan[index]["flops"]) or any(bit not in "01xz" for bit in line):
                raise Failure(f"{path}: peek {step} of chain {index} is unparsed")
        held.append(row)
    return held


def arrival(flops):
    """Half cycles from a bit applied after a rising edge to each flop taking it."""
    half = 0
    times = []
    for _, edge, _ in flops:
        half += 1 if (edge == "fall") != (half % 2 == 1) else 2
        times.append(half)
    return times


# TIMING
def shift_delay(edges):
    """Cycles from driving a bit on scan_in to reading it on scan_out."""
    time = DRIVE
    for edge in edges:
        if edge == "L":
            time = (time - FALL) // PERIOD * PERIOD + PERIOD + FALL
        else:
            time = time // PERIOD * PERIOD + PERIOD
    return (time - SAMPLE + PERIOD - 1) // PERIOD


# PATTERN
def make_stimulus(longest):
    """All zeros, all ones, then a random pattern, each long enough to pass every chain."""
    generator = random.Random(SEED)
    span = longest + 16
    rows = [[0] * CHAINS for _ in range(span)]
    rows += [[1] * CHAINS for _ in range(span)]
    rows += [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(2 * span)]
    rows += [[0] * CHAINS for _ in range(span)]
    phases = [("zeros", 0, span), ("ones", span, 2 * span), ("pattern", 2 * span, 4 * span),
              ("zeros", 4 * span, 5 * span)]
    return rows, phases


def write_rows(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write("".join(str(row[chain]) for chain in reversed(range(CHAINS))) + "\n")


def read_response(path, cycles):
    if not os.path.isfile(path):
        raise Failure(f"the simulation wrote no {path}")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            word = line.strip().lower()
            if len(word) != CHAINS or any(bit not in "01xz" for bit in word):
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            rows.append(word[::-1])
    if len(rows) != cycles:
        raise Failure(f"{path} has {len(rows)} cycles, {cycles} were driven")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of the routed netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="chain plan written by the flow")
    parser.add_argument("--chain-file", help="chain file of the hand-off, which then sets the expected response")
    parser.add_argument("--pin-order", help="pin order of the hand-off, which must list the chain file's ports")
    parser.add_argument("--models", required=True, help="file list of the cell models")
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command line of the simulator")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--spares", help="spare map, whose flops are left off the chains")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        # CHAINS FROM THE NETLIST
        if bool(args.chains) == bool(args.chain_file):
            raise Failure("give either --chains or --chain-file")
        instances, loads, aliases = read_netlist(args.netlist)
        spares = read_spare_flops(args.spares, instances) if args.spares else set()
        plan = read_plan(args.chains) if args.chains else read_chain_file(args.chain_file)
        if sorted(plan) != list(range(CHAINS)):
            raise Failure(f"{args.chains or args.chain_file} lists chains {sorted(plan)}, not 0 to {CHAINS - 1}")
        if args.pin_order and args.chain_file:
            ports = read_pin_order(args.pin_order)
            for index, chain in plan.items():
                if ports.get(chain["scan_in"]) != "input" or ports.get(chain["scan_out"]) != "output":
                    raise Failure(f"chain {index}: {args.pin_order} lacks input {chain['scan_in']} "
                                  f"or output {chain['scan_out']}")
        chains = []
        differences = []
        stitched = 0
        for index in range(CHAINS):
            flops, inversions = trace_chain(index, instances, loads, aliases)
            stitched += len(flops)
            names = [name for name, _, _ in flops]
            chained = [position for position, name in enumerate(names, 1) if name in spares]
            if chained:
                raise Failure(f"chain {index}: spare flop {names[chained[0] - 1]} is flop {chained[0]} of the chain")
            edges = [edge for _, edge, _ in flops]
            if args.chain_file:
                # The file alone sets the expected response, as it does for the tester.
                chain = plan[index]
                difference = against_file(index, chain, flops, inversions)
                if difference:
                    differences.append(f"chain {index}: {difference}")
                falling = sum(1 for _, edge, _ in chain["flops"] if edge == "fall")
                chains.append((chain["length"], falling, int(chain["polarity"] == "inverted"), chain["cycles"]))
                continue
            if names != plan[index]:
                position = next((k for k, (a, b) in enumerate(zip(names, plan[index])) if a != b),
                                min(len(names), len(plan[index])))
                raise Failure(f"chain {index}: the netlist differs from the plan at flop {position} "
                              f"({len(names)} flops in the netlist, {len(plan[index])} planned)")
            chains.append((len(flops), edges.count("L"), inversions % 2, shift_delay(edges)))
        scan_flops = sum(1 for name, (master, _) in instances.items()
                         if SCAN_FLOP.match(master) and name not in spares)
        if stitched != scan_flops:
            raise Failure(f"{scan_flops} scan flops in the netlist, {stitched} on the chains"
                          + (f", {len(spares)} spare flops left out" if spares else ""))

        # SIMULATION
        rows, phases = make_stimulus(max(delay for _, _, _, delay in chains))
        stimulus = os.path.join(args.out, "scan_stimulus.txt")
        response = os.path.join(args.out, "scan_response.txt")
        log = os.path.join(args.out, "scan_sim.log")
        write_rows(stimulus, rows)
        if os.path.exists(response):
            os.remove(response)
        if not shlex.split(args.simulator):
            raise Failure("no simulator command line")
        with open(args.models) as handle:
            models = handle.read().split()
        command = shlex.split(args.simulator) + ["--top", "scan_shift_tb", *models, args.macro_model,
                                                 args.netlist, args.bench, f"+stimulus={stimulus}",
                                                 f"+response={response}"]
        if args.chain_file:
            peek_first = phases[2][2] - PEEKS
            peek_response = os.path.join(args.out, "scan_peek.txt")
            peek_module = os.path.join(args.out, "scan_peek.sv")
            write_peek(peek_module, plan)
            if os.path.exists(peek_response):
                os.remove(peek_response)
            command += [peek_module, f"+peek={peek_response}", f"+peek_from={peek_first}", f"+peek_count={PEEKS}"]
        with open(log, "w") as handle:
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise Failure(f"the simulation ran past {args.timeout} s, see {log}")
            except FileNotFoundError as error:
                raise Failure(f"the simulator cannot be started: {error}")
        if result.returncode != 0:
            raise Failure(f"the simulation exited with {result.returncode}, see {log}")
        with open(log) as handle:
            if f"scan shift: {len(rows)} cycles" not in handle.read():
                raise Failure(f"{log} does not report the {len(rows)} cycles that were driven")
        seen = read_response(response, len(rows))

        # COMPARISON
        print(f"{'chain':>5} {'flops':>6} {'falling':>7} {'invert':>6} {'delay':>5} "
              f"{'zeros':>6} {'ones':>6} {'pattern':>7} {'wrong':>6}  first wrong cycle")
        misses = 0
        for index, (length, falling, parity, delay) in enumerate(chains):
            counts = defaultdict(int)
            wrong = 0
            first = "-"
            for cycle in range(delay, len(rows)):
                expected = str(rows[cycle - delay][index] ^ parity)
                phase = next(name for name, start, end in phases if start <= cycle - delay < end)
                counts[phase] += 1
                if seen[cycle][index] != expected:
                    wrong += 1
                    if first == "-":
                        first = f"{cycle} ({seen[cycle][index]}, expected {expected})"
            misses += wrong
            print(f"{index:>5} {length:>6} {falling:>7} {'yes' if parity else 'no':>6} {delay:>5} "
                  f"{counts['zeros']:>6} {counts['ones']:>6} {counts['pattern']:>7} {wrong:>6}  {first}")
        if args.chain_file:
            held = read_peek(peek_response, plan)
            print(f"{'chain':>5} {'flops':>6} {'peeks':>6} {'wrong':>6}  first wrong flop")
            for index in range(CHAINS):
                wrong = 0
                first = "-"
                for position, (name, edge, polarity) in enumerate(plan[index]["flops"]):
                    for step in range(PEEKS):
                        cycle = peek_first + step
                        source = (2 * cycle + 1 - plan[index]["arrival"][position]) // 2
                        expected = str(rows[source][index] ^ (polarity == "inverted"))
                        if held[step][index][position] != expected:
                            wrong += 1
                            if first == "-":
                                first = f"{position + 1} {name} ({held[step][index][position]}, expected {expected})"
                misses += wrong
                print(f"{index:>5} {len(plan[index]['flops']):>6} {PEEKS:>6} {wrong:>6}  {first}")
        for difference in differences:
            print(f"netlist against the chain file: {difference}")
        if misses or differences:
            raise Failure(f"{misses} scan bits came out wrong, {len(differences)} chains differ from the chain file")
        print(f"PASS scan shift: {CHAINS} chains, {stitched} flops, {len(rows)} shift cycles"
              + (f", every flop read {PEEKS} times" if args.chain_file else "")
              + (f", {len(spares)} spare flops left out" if spares else ""))
    except Failure as failure:
        print(f"FAIL scan shift: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
