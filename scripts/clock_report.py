#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from collections import defaultdict

# TARGETS
# Insertion delay from the clk_core pin and skew, in ps, as the specification gives them.
INSERTION_LIMITS = {"clk_core": 350.0, "clk_half": 420.0, "clk_quarter": 420.0}
SKEW_LIMIT = 80.0
DIVIDED = ("clk_half", "clk_quarter")
# Sink kinds clocked from the root ahead of every tree.
AHEAD = ("divider", "source")


class Unreadable(Exception):
    pass


def read_arrivals(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    sinks = {}
    kinds = defaultdict(list)
    pairs = {"data": [], "scan": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "sink" and len(words) == 6:
                    _, kind, pin, clock, edge, arrival = words
                    if kind not in ("register", "divider", "source", "macro") or edge not in ("rise", "fall"):
                        raise ValueError(kind)
                    # Registers are named by cell, as the pairs name them; a macro has
                    # two clock pins and is named by pin.
                    cell = pin if kind == "macro" else pin.rsplit("/", 1)[0]
                    if cell in sinks:
                        raise Unreadable(f"{path}:{number}: {cell} is listed twice")
                    sinks[cell] = (kind, clock, float(arrival))
                    kinds[kind].append(cell)
                elif words[0] == "pair" and len(words) == 4 and words[3] in pairs:
                    pairs[words[3]].append((words[1], words[2]))
                else:
                    raise ValueError(words[0])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
    if not kinds["register"]:
        raise Unreadable(f"{path} lists no registers")
    if not kinds["macro"]:
        raise Unreadable(f"{path} lists no macro clock pins")
    if not kinds["divider"]:
        raise Unreadable(f"{path} lists no divider registers")
    if not pairs["data"]:
        raise Unreadable(f"{path} lists no register pairs")
    for kind in pairs:
        for launch, capture in pairs[kind]:
            for cell in (launch, capture):
                if cell not in sinks:
                    raise Unreadable(f"{path}: pair names {cell}, which has no clock arrival")
    return sinks, kinds, pairs


def pair_classes(sinks, pairs):
    """The worst skew of each class of pairs: by launch and capture clock, and apart for
    pairs with a register clocked ahead of the trees."""
    classes = {}
    for launch, capture in pairs:
        ahead = sinks[launch][0] in AHEAD or sinks[capture][0] in AHEAD
        key = (sinks[launch][1], sinks[capture][1], ahead)
        skew = abs(sinks[launch][2] - sinks[capture][2])
        count, worst, worst_pair = classes.get(key, (0, -1.0, None))
        if skew > worst:
            worst, worst_pair = skew, (launch, capture)
        classes[key] = (count + 1, worst, worst_pair)
    return classes


def judge(sinks, kinds, pairs, report):
    misses = []

    # TREES
    # The registers and macro clock pins of each clock's tree are judged together. The
    # divider and its reset synchronizer are clocked from the root ahead of every tree
    # and are judged below, with every pair they form.
    report(f"{'tree':<12} {'registers':>9} {'macro pins':>10} {'earliest':>9} {'latest':>9} {'skew':>7} "
           f"{'limit':>7}  verdict")
    for clock, limit in INSERTION_LIMITS.items():
        registers = [sinks[cell][2] for cell in kinds["register"] if sinks[cell][1] == clock]
        macros = [sinks[pin][2] for pin in kinds["macro"] if sinks[pin][1] == clock]
        if not registers:
            raise Unreadable(f"no registers on {clock}")
        arrivals = registers + macros
        earliest, latest = min(arrivals), max(arrivals)
        skew = latest - earliest
        verdict = []
        if latest > limit:
            verdict.append(f"insertion over {limit:.0f}")
        if skew > SKEW_LIMIT:
            verdict.append(f"skew over {SKEW_LIMIT:.0f}")
        misses += [f"{clock}: {v}" for v in verdict]
        report(f"{clock:<12} {len(registers):>9} {len(macros):>10} {earliest:>9.1f} {latest:>9.1f} {skew:>7.1f} "
               f"{limit:>7.0f}  {'; '.join(verdict) or 'pass'}")

    # AHEAD OF THE TREES
    report("")
    ahead = sorted(kinds["divider"] + kinds["source"])
    for cell in ahead:
        kind, clock, arrival = sinks[cell]
        verdict = "pass" if arrival <= INSERTION_LIMITS[clock] else f"insertion over {INSERTION_LIMITS[clock]:.0f}"
        if verdict != "pass":
            misses.append(f"{cell}: {verdict}")
        report(f"{kind} register {cell}: {arrival:.1f} ps on {clock} ({verdict})")
    spread = max(sinks[cell][2] for cell in ahead) - min(sinks[cell][2] for cell in ahead)
    verdict = "pass" if spread <= SKEW_LIMIT else f"over {SKEW_LIMIT:.0f}"
    if spread > SKEW_LIMIT:
        misses.append(f"registers ahead of the trees: skew {spread:.1f} ps")
    report(f"registers ahead of the trees: {len(ahead)}, skew {spread:.1f} ps ({verdict})")

    # REGISTER PAIRS
    # Every pair that a data path joins is judged, inside a clock and across clocks.
    report("")
    report(f"{'launch':<12} {'capture':<12} {'ahead':<6} {'pairs':>7} {'worst skew':>10}  worst pair")
    for (launch_clock, capture_clock, ahead_pair), (count, skew, pair) in sorted(pair_classes(sinks, pairs["data"]).items()):
        verdict = "pass" if skew <= SKEW_LIMIT else f"over {SKEW_LIMIT:.0f}"
        if skew > SKEW_LIMIT:
            misses.append(f"{launch_clock} to {capture_clock}{' ahead' if ahead_pair else ''}: pair skew {skew:.1f} ps")
        report(f"{launch_clock:<12} {capture_clock:<12} {'yes' if ahead_pair else 'no':<6} {count:>7} {skew:>10.1f}  "
               f"{pair[0]} -> {pair[1]} ({verdict})")
    crossing = [(a, b) for a, b in pairs["data"] if (sinks[a][1] == "clk_core") != (sinks[b][1] == "clk_core")]
    if not crossing:
        raise Unreadable("no crossing pairs between clk_core and the divided clocks")

    # SCAN HOPS
    # A scan data pin carries data only in shift mode, where every register is on
    # scan_clk; hold on these hops is timed and repaired in both modes.
    report("")
    for (launch_clock, capture_clock, ahead_pair), (count, skew, pair) in sorted(pair_classes(sinks, pairs["scan"]).items()):
        report(f"scan hops {launch_clock} to {capture_clock}{' ahead' if ahead_pair else ''}: {count}, worst "
               f"{skew:.1f} ps ({pair[0]} -> {pair[1]}), shift-mode paths, not judged as functional pairs")

    for clock in INSERTION_LIMITS:
        macros = [sinks[pin][2] for pin in kinds["macro"] if sinks[pin][1] == clock]
        if macros:
            report(f"macro clock pins on {clock}: {len(macros)}, {min(macros):.1f} to {max(macros):.1f} ps, "
                   f"judged in the tree above")
    return misses


def main():
    parser = argparse.ArgumentParser(description="clock skew and insertion delay of a placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="slow-corner Liberty files")
    parser.add_argument("--platform", required=True, help="platform folder with setRC.tcl")
    parser.add_argument("--parasitics", choices=("extracted", "estimated"), default="extracted")
    parser.add_argument("--rules", help="extraction rules, for extracted parasitics")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", required=True, help="folder for the arrivals, log and report")
    parser.add_argument("--arrivals", help="judge this arrivals file instead of running the timer")
    parser.add_argument("--spares", help="spare map; its flops must be reached by no clock and are left out")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    arrivals = args.arrivals or os.path.join(args.out, "clock_arrivals.tsv")
    lines = []

    def report(text):
        print(text)
        lines.append(text)

    try:
        if not args.arrivals:
            for path in [args.def_file, args.sdc] + args.lef + args.lib:
                if not os.path.isfile(path):
                    raise Unreadable(f"{path} does not exist")
            if args.parasitics == "extracted" and not (args.rules and os.path.isfile(args.rules)):
                raise Unreadable("extracted parasitics need an existing --rules file")
            if os.path.exists(arrivals):
                os.remove(arrivals)
            spares = []
            if args.spares:
                with open(args.spares) as handle:
                    for line in handle:
                        if line.startswith("#") or not line.strip():
                            continue
                        fields = line.rstrip("\n").split("\t")
                        if len(fields) not in (7, 9) or len(fields) == 9 and fields[7] not in ("free", "used"):
                            raise Unreadable(f"{args.spares}: unparsed line {line!r}")
                        spares.append(fields[1])
                if not spares:
                    raise Unreadable(f"{args.spares} lists no spares")
            environment = dict(os.environ, LEF_FILES=" ".join(args.lef), LIB_FILES=" ".join(args.lib),
                               DEF_FILE=args.def_file, SDC_FILE=args.sdc, PLATFORM_DIR=args.platform,
                               PARASITICS=args.parasitics, RC_RULES=args.rules or "", ARRIVALS_FILE=arrivals,
                               SPARE_CELLS=" ".join(spares))
            script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")
            log = os.path.join(args.out, "clock_report.log")
            with open(log, "w") as handle:
                result = subprocess.run([args.openroad, "-exit", "-no_init", "-no_splash", script],
                                        env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
            if result.returncode != 0:
                raise Unreadable(f"the timer stopped with status {result.returncode}, see {log}")
        sinks, kinds, pairs = read_arrivals(arrivals)
        report(f"Clock arrivals at the slow corner, late, from the clk_core pin, in ps "
               f"({args.parasitics} parasitics, {args.def_file})")
        report("")
        misses = judge(sinks, kinds, pairs, report)
    except (Unreadable, subprocess.TimeoutExpired, OSError) as error:
        print(f"clock_report: {error}", file=sys.stderr)
        return 2

    report("")
    report("FAIL " + "; ".join(misses) if misses else "PASS clock skew and insertion delay")
    with open(os.path.join(args.out, "clock_report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
