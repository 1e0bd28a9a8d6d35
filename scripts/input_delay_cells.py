#!/usr/bin/env python3
"""Counts the hold delay cells between the retire input pins and their capture registers.

Reads a flat gate-level netlist (the hand-off netlist), follows each bit of every port whose
name matches the pattern forward through buffers and delay cells, and counts the delay
cells (masters starting with HB) on the way. It prints the total, the mean for each bit
and the largest count on one bit. A netlist that it cannot read, or one with no matching
port, stops it with status 2.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]+)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--ports", default=r"rt\d_\w+", help="regular expression for the port names")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"input_delay_cells: {error}", file=sys.stderr)
        return 2

    loads = collections.defaultdict(list)
    output = {}
    master = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        master[name] = cell
        for connection in CONNECTION.finditer(body):
            pin, net = connection.group(1), connection.group(2).strip()
            if pin in OUTPUT_PINS:
                output[name] = net
            else:
                loads[net].append(name)

    bits = []
    for high, low, name in re.findall(r"input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text):
        if not re.fullmatch(args.ports, name):
            continue
        if high:
            bits += [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
        else:
            bits.append(name)
    if not master or not bits:
        print(f"input_delay_cells: {args.netlist} has no cells or no port matching {args.ports}",
              file=sys.stderr)
        return 2

    counts = []
    for bit in bits:
        count = 0
        frontier = [bit]
        visited = set()
        while frontier:
            net = frontier.pop()
            for name in loads.get(net, []):
                if name in visited:
                    continue
                visited.add(name)
                if master[name].startswith(("HB", "BUF")):
                    count += master[name].startswith("HB")
                    if name in output:
                        frontier.append(output[name])
        counts.append(count)
    print(f"{len(bits)} input bits, {sum(counts)} delay cells, {sum(counts) / len(bits):.2f} a bit, "
          f"at most {max(counts)} on one bit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
