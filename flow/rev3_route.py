#!/usr/bin/env python3
"""Routes the changed nets of revision 3 on the lowest top layer that closes.

Each top layer is tried in turn. A round routes the changed nets in the scratch session,
splices them into the DEF and checks the whole design's design rules. Markers between a
changed net and a held wire, which the scratch session cannot see, become blockages for
the next round, as does a rewired input's landing where it differs from the old net's.
The first round with neither gives the wiring.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

import rev3_def
import spare_def

# A marker's box grows by this much on every side, in dbu, to make its blockage.
BLOCKAGE_MARGIN = 40
UNITS = 1000
# Half the size of the M2 blockage over a landing, in dbu: clear of the next M2 track.
LANDING_X = 50
LANDING_Y = 30


def run(command, environment, log):
    with open(log, "w") as handle:
        return subprocess.run(command, shell=True, env={**os.environ, **environment}, stdout=handle,
                              stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description="route the changed nets of revision 3")
    parser.add_argument("--router", required=True, help="the router's command line, without its script")
    parser.add_argument("--dir", required=True, help="the stage's folder")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--base-markers", required=True, help="release 2.1's design rule report")
    parser.add_argument("--base-def", required=True, help="release 2.1's DEF")
    parser.add_argument("--top-layers", nargs="+", required=True)
    parser.add_argument("--rounds", type=int, required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--iterations", required=True)
    parser.add_argument("--threads", required=True)
    parser.add_argument("--min-layer", required=True)
    args = parser.parse_args()
    folder = args.dir
    plan = rev3_def.read_plan(os.path.join(folder, "plan.tsv"))
    used = sorted(s["name"] for s in plan["spares"])
    objects = set(plan["nets"]) | set(used)
    base = spare_def.read_markers(args.base_markers)
    common = {"LEF_FILES": " ".join(args.lef), "THREADS": args.threads}

    for top in args.top_layers:
        blockages = os.path.join(folder, f"blockages_{top}.txt")
        with open(blockages, "w") as handle:
            handle.write(f"# Blockages of the rounds to {top}, from markers of the whole design.\n")
        for round_number in range(1, args.rounds + 1):
            tag = f"{top}_{round_number}"
            routed = os.path.join(folder, f"route_{tag}.def")
            status = run(f"{args.router} flow/rev3_route.tcl",
                         {**common, "DEF_IN": os.path.join(folder, "patched.def"), "DEF_OUT": routed,
                          "DRC_REPORT": os.path.join(folder, f"route_drc_{tag}.rpt"),
                          "CHANGED_NETS": os.path.join(folder, "changed_nets.txt"), "USED_SPARES": " ".join(used),
                          "WINDOW": args.window, "MIN_ROUTING_LAYER": args.min_layer, "TOP_LAYER": top,
                          "ROUTE_ITERATIONS": args.iterations, "BLOCKAGES": blockages},
                         os.path.join(folder, f"route_{tag}.log"))
            summary = [l.strip() for l in open(os.path.join(folder, f"route_{tag}.log"))
                       if l.startswith("changed route") or "Error" in l]
            print(f"round {tag}: " + (summary[-1] if summary else "no output"))
            if status:
                break
            trial = os.path.join(folder, f"trial_{tag}.def")
            splice = argparse.Namespace(plan=os.path.join(folder, "plan.tsv"), base=os.path.join(folder, "patched.def"),
                                        routed=routed, out=trial)
            if rev3_def.splice(splice):
                return 1
            report = os.path.join(folder, f"trial_drc_{tag}.rpt")
            if run(f"{args.router} flow/spare_drc.tcl", {**common, "DEF_FILE": trial, "DRC_REPORT": report},
                   os.path.join(folder, f"trial_drc_{tag}.log")):
                print(f"round {tag}: the design rule check failed", file=sys.stderr)
                return 1
            new = [m for m in spare_def.read_markers(report) if m not in base]
            moved = [(r, old, now) for r, old, now in rev3_def.landings(plan, args.base_def, trial) if not old & now]
            print(f"round {tag}: {len(new)} markers beyond release 2.1's, {len(moved)} rewired inputs land elsewhere")
            if not new and not moved:
                shutil.copy(routed, os.path.join(folder, "route.def"))
                with open(os.path.join(folder, "route_layer.txt"), "w") as handle:
                    handle.write(f"{top} {round_number}\n")
                return 0
            lines = []
            for kind, sources, box in new:
                names = {s.split(":", 1)[1].replace("\\", "") for s in sources.split()}
                if not names & objects:
                    print(f"round {tag}: a new marker touches no changed object: {kind} {sources} {box}", file=sys.stderr)
                    return 1
                match = re.match(r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", box)
                if not match:
                    raise spare_def.Unreadable(f"unparsed marker box {box!r}")
                x0, y0, x1, y1 = (round(float(v) * UNITS) for v in match.groups()[:4])
                lines.append(f"{match[5]} {x0 - BLOCKAGE_MARGIN} {y0 - BLOCKAGE_MARGIN} "
                             f"{x1 + BLOCKAGE_MARGIN} {y1 + BLOCKAGE_MARGIN}  # {kind} {sources}\n")
            # A rewired input keeps the old net's landing: M2 is blocked over a new landing
            # elsewhere on the pin.
            for rewire, old, now in moved:
                for x, y in sorted(now - old):
                    lines.append(f"M2 {x - LANDING_X} {y - LANDING_Y} {x + LANDING_X} {y + LANDING_Y}  "
                                 f"# landing of {rewire['inst']}/{rewire['pin']}\n")
            with open(blockages, "a") as handle:
                handle.writelines(lines)
    print("no top layer closes the changed nets", file=sys.stderr)
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, spare_def.Unreadable, ValueError) as error:
        print(f"changed route: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
