"""Legal random retire groups with a pc that is unique for each group."""

import random

from te_model import Group

MASK48 = (1 << 48) - 1


def unique_pc(core, serial):
    return ((0x100 + 0x37 * core) << 36 | (serial << 2)) & MASK48


def random_group(rng, pc, last_target, ctx=0x5a5a):
    br_valid = rng.choice([0, 1, 1, 3, 3])
    br_taken = rng.randrange(4)
    br_indirect = 0
    excp = False
    kind = rng.random()
    if kind < 0.3 and br_valid:
        slot = 1 if br_valid == 3 else 0
        br_indirect = 1 << slot
        br_taken |= 1 << slot
    elif kind < 0.4:
        excp = True
    distance = rng.random()
    if distance < 0.4:
        target = (last_target & ~0xFF) | rng.randrange(256)
    elif distance < 0.7:
        target = last_target ^ rng.randrange(1 << 24)
    elif distance < 0.85:
        target = rng.randrange(1 << 48)
    else:
        target = pc ^ MASK48
    return Group(pc=pc, ctx=ctx, br_valid=br_valid, br_taken=br_taken,
                 br_indirect=br_indirect, excp=excp, target=target & MASK48)


def random_traffic(seed, cycles, cores=4, load=0.7):
    """Per cycle, one Group or None per core."""
    rng = random.Random(seed)
    serial = [0] * cores
    last = [0x0000_4100_3010] * cores
    trace = []
    for _ in range(cycles):
        row = []
        for core in range(cores):
            if rng.random() < load:
                group = random_group(rng, unique_pc(core, serial[core]), last[core])
                serial[core] += 1
                if group.address_event():
                    last[core] = group.target
                row.append(group)
            else:
                row.append(None)
        trace.append(row)
    return trace
