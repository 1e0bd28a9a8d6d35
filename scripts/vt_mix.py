#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 28.0
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_components(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL Vt mix: {path} does not exist")
    masters = []
    declared = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[:1] == ["-"]:
                if len(words) < 3:
                    sys.exit(f"FAIL Vt mix: {path}:{number}: unparsed component: {line.strip()}")
                masters.append(words[2])
    if declared is None or len(masters) != declared:
        sys.exit(f"FAIL Vt mix: {path} declares {declared} components, {len(masters)} were read")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells in the routed block.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="macro masters, which are not standard cells")
    args = parser.parse_args()

    counts = {"all": Counter(), "logic": Counter()}
    for master in read_components(args.def_file):
        if master in args.macros:
            continue
        match = CELL.match(master)
        if not match:
            sys.exit(f"FAIL Vt mix: {master} is neither a kit cell of a known threshold nor a listed macro")
        vt = VT_NAMES[match.group(1)]
        counts["all"][vt] += 1
        if not PHYSICAL.match(master):
            counts["logic"][vt] += 1

    # Fillers, taps and decaps carry no logic and are left out of the judged count.
    print(f"{'cells':<34} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'total':>7} {'SLVT %':>7}")
    labels = {"logic": "placed, less fillers, taps, decaps", "all": "placed, every standard cell"}
    for kind in ("logic", "all"):
        total = sum(counts[kind].values())
        if total == 0:
            sys.exit(f"FAIL Vt mix: no standard cells in {args.def_file}")
        share = 100.0 * counts[kind]["SLVT"] / total
        print(f"{labels[kind]:<34} {counts[kind]['RVT']:>7} {counts[kind]['LVT']:>7} {counts[kind]['SLVT']:>7} "
              f"{total:>7} {share:>7.2f}")
    share = 100.0 * counts["logic"]["SLVT"] / sum(counts["logic"].values())
    verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
    print(f"{verdict} Vt mix: SLVT on {share:.2f}% of the logic cells (limit {SLVT_LIMIT_PCT:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
