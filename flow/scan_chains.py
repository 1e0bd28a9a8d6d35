#!/usr/bin/env python3
import argparse
import re
import sys

SYNC_FIRST_STAGE = re.compile(r"u_sync_\w+?\\?[./]stage1(?![0-9A-Za-z_])")
RESET_REGISTER = re.compile(r"\$_SDFF")
RESET_ONLY_REGISTER = re.compile(r"\$_SDFF_")


def read_rows(path, width):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != width:
                sys.exit(f"scan_chains.py: {path}:{number}: expected {width} fields, got {len(words)}")
            rows.append(words)
    return rows


# CHAINS

def split_even(items, parts):
    """Cut a sorted list into parts whose sizes differ by one at most."""
    size, extra = divmod(len(items), parts)
    groups = []
    start = 0
    for part in range(parts):
        end = start + size + (1 if part < extra else 0)
        groups.append(items[start:end])
        start = end
    return groups


def zigzag(flops, bucket, north):
    """Row by row in horizontal buckets, alternating west-east and east-west."""
    rows = {}
    for flop in flops:
        rows.setdefault(flop["y"] // bucket, []).append(flop)
    order = []
    for turn, key in enumerate(sorted(rows, reverse=not north)):
        order += sorted(rows[key], key=lambda f: f["x"], reverse=bool(turn % 2))
    return order


def order_column(flops, bucket):
    # Falling-edge flops lead and rising-edge flops follow, so that shift never passes
    # from a rising-edge flop into a falling-edge one, which would skip a bit in the same
    # clock cycle. Within each edge the flops of one clock stay together, because every
    # hop from one clock tree into another needs hold cells in both modes. The divided
    # trees arrive after the clk_core tree, so the clocks are taken in reverse order of
    # their names (clk_quarter, clk_half, clk_core), and a hop between trees goes from
    # a later tree into an earlier one, where hold is met. The groups are walked north
    # and south in turn from scan_in. A last group that would end in the north goes up
    # its west half and down its east half, towards scan_out.
    groups = []
    for edge in ("F", "R"):
        for domain in sorted({f["domain"] for f in flops if f["edge"] == edge}, reverse=True):
            groups.append([f for f in flops if f["edge"] == edge and f["domain"] == domain])
    chain = []
    for index, group in enumerate(groups):
        north = index % 2 == 0
        if north and index == len(groups) - 1:
            middle = sorted(f["x"] for f in group)[len(group) // 2]
            chain += zigzag([f for f in group if f["x"] < middle], bucket, True)
            chain += zigzag([f for f in group if f["x"] >= middle], bucket, False)
        else:
            chain += zigzag(group, bucket, north)

    # A chain must not end on the first stage of a reset synchronizer, because scan_out
    # would then follow an asynchronous pin. Move that flop one place towards the head.
    for end in range(len(chain) - 1, 0, -1):
        if not SYNC_FIRST_STAGE.search(chain[end]["name"]):
            break
        chain[end - 1], chain[end] = chain[end], chain[end - 1]
    if chain and SYNC_FIRST_STAGE.search(chain[-1]["name"]):
        sys.exit("scan_chains.py: a chain holds only synchronizer first stages")

    # A chain ends on a register with a reset, so that scan_out is known once the
    # block is out of reset. A register without one (FIFO read data, a snapshot)
    # holds an unknown value after power-on, and one with an enable as well can load
    # an unwritten FIFO word after reset (a lane register). The nearest rising-edge
    # register with a reset and no enable moves to the tail, or else the nearest with
    # a reset.
    for pattern in (RESET_ONLY_REGISTER, RESET_REGISTER):
        tail = [end for end in range(len(chain)) if chain[end]["edge"] == "R" and pattern.search(chain[end]["name"])]
        if tail:
            chain.append(chain.pop(tail[-1]))
            break
    else:
        sys.exit("scan_chains.py: a chain holds no rising-edge register with a reset")
    return chain


def is_tail_candidate(flop):
    return flop["edge"] == "R" and RESET_REGISTER.search(flop["name"]) is not None


def plan_chains(flops, count, bucket):
    columns = split_even(sorted(flops, key=lambda f: (f["x"], f["y"])), count)

    # Some columns hold only registers without a reset (macro input and read data
    # registers). Each of those takes the nearest reset register of a neighbouring
    # column in exchange for one of its own, so lengths stay equal.
    for index, column in enumerate(columns):
        if any(is_tail_candidate(f) for f in column):
            continue
        centre = sorted(f["x"] for f in column)[len(column) // 2]
        donors = [(abs(f["x"] - centre), other, f) for other in range(len(columns)) if other != index
                  for f in columns[other] if is_tail_candidate(f)
                  and sum(is_tail_candidate(g) for g in columns[other]) > 1]
        if not donors:
            sys.exit("scan_chains.py: no register with a reset can end chain %d" % index)
        _, other, flop = min(donors, key=lambda d: d[0])
        swap = min(column, key=lambda f: abs(f["x"] - flop["x"]) + abs(f["y"] - flop["y"]))
        columns[other].remove(flop)
        columns[other].append(swap)
        column.remove(swap)
        column.append(flop)
    return [order_column(column, bucket) for column in columns]


# SCAN ENABLE TREE

def bisect(points, parts):
    """Median cuts along the longer side into parts groups of near equal size."""
    if parts == 1:
        return [points]
    xs = [p["x"] for p in points]
    ys = [p["y"] for p in points]
    axis = "x" if max(xs) - min(xs) >= max(ys) - min(ys) else "y"
    ordered = sorted(points, key=lambda p: (p[axis], p["x" if axis == "y" else "y"]))
    west = parts // 2
    cut = len(ordered) * west // parts
    return bisect(ordered[:cut], west) + bisect(ordered[cut:], parts - west)


def plan_tree(loads, fanout):
    levels = []
    current = loads
    while True:
        groups = bisect(current, -(-len(current) // fanout))
        level = len(levels)
        buffers = []
        for index, group in enumerate(groups):
            buffers.append({"level": level, "index": index, "children": group,
                            "x": sum(p["x"] for p in group) // len(group),
                            "y": sum(p["y"] for p in group) // len(group)})
        levels.append(buffers)
        if len(buffers) <= fanout:
            return levels
        current = buffers


def main():
    parser = argparse.ArgumentParser(description="scan chain order and scan_en buffer tree by location")
    parser.add_argument("flops", help="name, x, y, edge (R or F) and clock of every scan flop")
    parser.add_argument("loads", help="instance, pin, x, y of every scan_en load")
    parser.add_argument("chains_out")
    parser.add_argument("tree_out")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--fanout", type=int, required=True)
    parser.add_argument("--bucket", type=int, required=True, help="height of a zigzag row in nm")
    args = parser.parse_args()

    flops = [{"name": n, "x": int(x), "y": int(y), "edge": e, "domain": d}
             for n, x, y, e, d in read_rows(args.flops, 5)]
    if any(f["edge"] not in "RF" for f in flops):
        sys.exit("scan_chains.py: a flop edge is neither R nor F")
    chains = plan_chains(flops, args.chains, args.bucket)
    with open(args.chains_out, "w") as handle:
        for number, chain in enumerate(chains):
            for flop in chain:
                handle.write(f"{number}\t{flop['name']}\n")
    lengths = [len(c) for c in chains]
    print(f"Scan chains: {len(chains)} chains over {len(flops)} flops, {min(lengths)} to {max(lengths)} long, "
          f"{sum(f['edge'] == 'F' for f in flops)} falling-edge flops at chain heads")

    loads = [{"inst": i, "pin": p, "x": int(x), "y": int(y)} for i, p, x, y in read_rows(args.loads, 4)]
    levels = plan_tree(loads, args.fanout)
    with open(args.tree_out, "w") as handle:
        for buffers in levels:
            for buffer in buffers:
                handle.write(f"buffer\t{buffer['level']}\t{buffer['index']}\t{buffer['x']}\t{buffer['y']}\n")
        for buffers in levels:
            for buffer in buffers:
                for child in buffer["children"]:
                    if "inst" in child:
                        target = f"pin\t{child['inst']}\t{child['pin']}"
                    else:
                        target = f"buffer\t{child['level']}\t{child['index']}"
                    handle.write(f"load\t{buffer['level']}\t{buffer['index']}\t{target}\n")
    print(f"Scan enable tree: {len(loads)} loads, " +
          ", ".join(f"{len(b)} buffers at level {n}" for n, b in enumerate(levels)))


if __name__ == "__main__":
    main()
