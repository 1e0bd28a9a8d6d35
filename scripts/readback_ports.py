#!/usr/bin/env python3
"""Port endpoints of the sign-off timing run, and their slack in the read-back."""
import argparse
import sys


def endpoints(args):
    rows = []
    with open(args.signoff) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack":
                continue
            if len(words) < 7:
                sys.exit(f"{args.signoff}:{number}: unparsed slack line")
            side, end, start = words[1], words[5], words[6]
            if "/" not in end or "/" not in start:
                rows.append(f"{side}\t{end}\t{float(words[4]) * 1000:.3f}")
    if not rows:
        sys.exit(f"{args.signoff}: no endpoint at a port")
    with open(args.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")


def compare(args):
    worst = None
    count = 0
    with open(args.readback) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            try:
                difference = abs(float(words[2]) - float(words[3]))
            except (IndexError, ValueError):
                sys.exit(f"{args.readback}:{number}: unparsed line")
            count += 1
            if worst is None or difference > worst[0]:
                worst = (difference, words[0], words[1])
    if not count:
        sys.exit(f"{args.readback}: no endpoints")
    verdict = "PASS" if worst[0] <= args.tolerance else "FAIL"
    print(f"{verdict} {args.corner}: {count} port endpoints, read-back within {worst[0]:.3f} ps of sign-off "
          f"(worst {worst[1]} at {worst[2]}, tolerance {args.tolerance} ps)")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", help="sign-off's timing table of one corner")
    parser.add_argument("--readback", help="endpoints with both slacks")
    parser.add_argument("--out")
    parser.add_argument("--corner", default="")
    parser.add_argument("--tolerance", type=float, default=1.0)
    args = parser.parse_args()
    if args.signoff:
        endpoints(args)
    elif not compare(args):
        sys.exit(1)


if __name__ == "__main__":
    main()
