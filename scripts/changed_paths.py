#!/usr/bin/env python3
"""Table of the worst path through each changed net of revision 3, at SS and FF, with
the slack of the same start and end points on release 2.1."""

import argparse
import sys


def read_paths(path):
    paths = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "PATH":
                continue
            if len(words) == 5 and words[4] in ("none", "tied"):
                paths[(words[1], words[2], words[3])] = (words[4], None, None)
            elif len(words) == 7:
                paths[(words[1], words[2], words[3])] = (float(words[4]), words[5], words[6])
            else:
                raise ValueError(f"{path}: unparsed line {line!r}")
    if not paths:
        raise ValueError(f"{path} has no PATH lines")
    return paths


def main():
    parser = argparse.ArgumentParser(description="tabulate the changed nets' paths")
    parser.add_argument("--new", nargs="+", required=True, help="revision 3's PATH files")
    parser.add_argument("--old", nargs="+", required=True, help="release 2.1's PATH files for the same points")
    parser.add_argument("--pairs", help="write the start and end points of the new paths here and stop")
    args = parser.parse_args()
    try:
        new = {}
        for path in args.new:
            new.update(read_paths(path))
        if args.pairs:
            with open(args.pairs, "w") as handle:
                for (corner, net, check), (slack, start, end) in sorted(new.items()):
                    if start:
                        handle.write(f"{net} {check} {start} {end}\n")
            return 0
        old = {}
        for path in args.old:
            old.update(read_paths(path))
    except (OSError, ValueError) as error:
        print(f"changed paths: {error}", file=sys.stderr)
        return 2
    print(f"{'net':22s} {'check':6s} {'corner':6s} {'release 2.1':>12s} {'release 3.0':>12s}  start -> end")
    worst = None
    for (corner, net, check), (slack, start, end) in sorted(new.items(), key=lambda i: (i[0][1], i[0][2], i[0][0])):
        if start is None:
            print(f"{net:22s} {check:6s} {corner:6s} {'-':>12s} {slack:>12s}")
            continue
        before = old.get((corner, net, check))
        if before is None:
            print(f"changed paths: no release 2.1 figure for {net} {check} {corner}", file=sys.stderr)
            return 2
        shown = "no path" if before[1] is None else f"{before[0]:.1f}"
        print(f"{net:22s} {check:6s} {corner:6s} {shown:>12s} {slack:12.1f}  {start} -> {end}")
        worst = slack if worst is None else min(worst, slack)
    if worst is None:
        print("changed paths: no timed path", file=sys.stderr)
        return 2
    print(f"worst slack in the table: {worst:.1f} ps")
    return 0 if worst >= 0 else 1


if __name__ == "__main__":
    sys.exit(main())
