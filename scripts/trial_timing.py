#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TIME_LIMIT_S = 1800


class Failed(Exception):
    pass


# TRIAL TOP

def netlist_ports(path, top):
    """(direction, range, name) of each port, from the module's declarations."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not module:
        raise Failed("%s has no module %s" % (path, top))
    names = [name.strip() for name in module.group(1).split(",")]
    body = text[module.end():]
    declared = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?([^;]+);", body, re.M):
        for name in match.group(3).split(","):
            declared[name.strip()] = (match.group(1), (match.group(2) or "").strip())
    missing = [name for name in names if name not in declared]
    if missing:
        raise Failed("%s: ports without a declaration, such as %s" % (path, missing[0]))
    return [(declared[name][0], declared[name][1], name) for name in names]


def write_trial_top(ports, top, trial_top, instance, path):
    lines = ["module %s (" % trial_top, ",\n".join("    %s" % name for _, _, name in ports) + ");"]
    for direction, width, name in ports:
        lines.append("  %s %s;" % (direction, " ".join(part for part in (width, name) if part)))
    connections = ",\n".join("    .%s(%s)" % (name, name) for _, _, name in ports)
    lines.append("  %s %s (\n%s);" % (top, instance, connections))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# FIGURES OF THE MODEL SESSION

def model_ports(figures):
    """Rows for the ports file: the forwarded clock pins, the ports that the model relates
    to a forwarded clock and those under a path delay bound, with a group name for each."""
    clocks, related, bounded = {}, {}, {}
    with open(figures) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "clock":
                clocks[words[1]] = (words[2], words[3])
            elif words[0] == "related":
                related[words[1]] = (words[2], words[3])
            elif words[0] == "bound":
                bounded[words[1]] = words[2]
    if not clocks or not related or not bounded:
        raise Failed("%s lacks forwarded clocks, related ports or bounded ports" % figures)
    rows = [(port, "clock", name, master) for name, (port, master) in sorted(clocks.items())]
    rows += [(port, "related", clock, clocks[clock][1]) for port, (direction, clock) in sorted(related.items())]
    rows += [(port, "bounded", "", "") for port in sorted(bounded)]
    groups = {port: "%s %ss" % (clock, direction) for port, (direction, clock) in related.items()}
    groups.update({port: "bounded %ss" % direction for port, direction in bounded.items()})
    return rows, groups


# SESSIONS

def run(command, environment, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            raise Failed("%s ran past %d s" % (log, TIME_LIMIT_S))
    if result.returncode:
        raise Failed("%s ended with %d" % (log, result.returncode))


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 3:
                raise Failed("%s line %d: unparsed: %s" % (path, number, line.strip()))
            name, side, value = words
            slacks[(name, side)] = None if value == "none" else float(value)
    return slacks


def signoff_ports(path):
    """Output port slacks from the sign-off run's facts of this mode and corner."""
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack" and len(words) >= 6:
                side = words[1]
                key = (words[5], side)
                value = float(words[4]) * 1000
                found[key] = min(value, found.get(key, value))
    if not found:
        raise Failed("%s holds no slack" % path)
    return found


# COMPARISON

def compare(corner, rows, groups, model, flat, signoff, tolerance):
    """Lines of the corner's table and a list of faults."""
    faults = []
    table = {}
    for port, group, clock, master in rows:
        sides = ("early", "late") if group == "clock" else ("max", "min")
        for side in sides:
            key = (port, side)
            if key not in model or key not in flat:
                faults.append("%s %s %s: missing from a session" % (corner, port, side))
                continue
            if (model[key] is None) != (flat[key] is None):
                faults.append("%s %s %s: timed in only one of model %s and flat %s"
                              % (corner, port, side, model[key], flat[key]))
                continue
            if model[key] is None:
                continue
            difference = abs(model[key] - flat[key])
            if difference > tolerance:
                faults.append("%s %s %s: model %.1f ps, flat %.1f ps" % (corner, port, side, model[key], flat[key]))
            if group == "clock":
                name = "%s arrival, %s" % (port, side)
            else:
                name = "%s, %s" % (groups[port], "setup" if side == "max" else "hold")
            reference = signoff.get((port, side)) if signoff is not None and group != "clock" else None
            entry = table.setdefault(name, [0, None, None, 0.0, None])
            entry[0] += 1
            entry[1] = model[key] if entry[1] is None else min(entry[1], model[key])
            entry[2] = flat[key] if entry[2] is None else min(entry[2], flat[key])
            entry[3] = max(entry[3], difference)
            if reference is not None:
                entry[4] = reference if entry[4] is None else min(entry[4], reference)
    lines = []
    for name in sorted(table):
        count, worst_model, worst_flat, difference, reference = table[name]
        lines.append("%-3s %-32s %5d %10.1f %10.1f %8.1f %10s" % (
            corner, name, count, worst_model, worst_flat, difference,
            "%.1f" % reference if reference is not None else "-"))
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description="Times the ports at a trial top from the timing models and against a flat read-back.")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "LIBS"),
                        help="corner and its libraries, kit and macro")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views and model figures")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", required=True, help="the block's functional constraints")
    parser.add_argument("--trial-sdc", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--signoff", help="folder of the sign-off run's functional timing, by corner")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    try:
        os.makedirs(args.out, exist_ok=True)
        netlist = os.path.join(args.handoff, args.top + ".v")
        trial_top = args.top + "_trial"
        instance = "u_te"
        top_netlist = os.path.join(args.out, "trial_top.v")
        write_trial_top(netlist_ports(netlist, args.top), args.top, trial_top, instance, top_netlist)

        jobs = []
        plans = {}
        for corner, libs in args.corner:
            figures = os.path.join(args.handoff, "model_%s.tsv" % corner)
            rows, groups = model_ports(figures)
            ports_file = os.path.join(args.out, "ports_%s.tsv" % corner)
            with open(ports_file, "w") as handle:
                handle.write("".join("\t".join(row) + "\n" for row in rows))
            plans[corner] = (rows, groups)
            for mode in ("model", "flat"):
                environment = dict(os.environ, MODE=mode, CORNER=corner, PORTS_FILE=ports_file,
                                   TRIAL_SDC=args.trial_sdc, TOP=args.top,
                                   OUT_FILE=os.path.join(args.out, "%s_%s.tsv" % (mode, corner)))
                if mode == "model":
                    kit = [lib for lib in libs.split() if "INVBUF" in os.path.basename(lib)]
                    environment.update(LIB_FILES=" ".join(kit), TOP_NETLIST=top_netlist, TRIAL_TOP=trial_top,
                                       INSTANCE=instance,
                                       MODEL_LIB=os.path.join(args.handoff, "%s_%s.lib" % (args.top, corner)))
                else:
                    environment.update(LIB_FILES=libs, NETLIST=netlist, SDC_FILE=args.sdc,
                                       SPEF_FILE=os.path.join(args.handoff, "%s_%s.spef" % (args.top, corner)))
                log = os.path.join(args.out, "%s_%s.log" % (mode, corner))
                jobs.append(([args.sta, "-threads", "1", "-no_init", "-exit", args.tcl], environment, log))

        # Two sessions at a time, one thread each.
        with ThreadPoolExecutor(max_workers=2) as pool:
            for result in [pool.submit(run, *job) for job in jobs]:
                result.result()

        print("%-3s %-32s %5s %10s %10s %8s %10s" % ("", "ports and check", "ports", "model ps", "flat ps",
                                                   "diff ps", "sign-off"))
        for corner, libs in args.corner:
            rows, groups = plans[corner]
            model = read_slacks(os.path.join(args.out, "model_%s.tsv" % corner))
            flat = read_slacks(os.path.join(args.out, "flat_%s.tsv" % corner))
            signoff = None
            if args.signoff:
                signoff = signoff_ports(os.path.join(args.signoff, corner, "sta.tsv"))
            lines, corner_faults = compare(corner, rows, groups, model, flat, signoff, args.tolerance)
            print("\n".join(lines))
            faults += corner_faults
    except (OSError, Failed) as fault:
        print("trial timing: %s" % fault, file=sys.stderr)
        return 1
    if faults:
        print("trial timing: %d differences over %.1f ps or untimed, such as:" % (len(faults), args.tolerance),
              file=sys.stderr)
        for fault in faults[:10]:
            print("  " + fault, file=sys.stderr)
        return 1
    print("trial timing: model and flat agree within %.1f ps at every port and corner" % args.tolerance)
    return 0


if __name__ == "__main__":
    sys.exit(main())
