#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

IDLE_LIMIT_PCT = 15.0
MACRO_BUDGET_MW = 2.0
WINDOWS = ("idle", "sustained")
NUMBER = r"([-+0-9.eE]+)"


class Failure(Exception):
    pass


def run(command, log, timeout, env=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran past {timeout} s, see {log}")
        except (FileNotFoundError, IndexError) as error:
            raise Failure(f"cannot start {command[:1]}: {error}")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}")


# SIMULATION
def simulate(window, args):
    raw = os.path.join(args.out, f"{window}_raw.vcd")
    log = os.path.join(args.out, f"{window}_sim.log")
    for stale in (raw, os.path.join(args.out, f"{window}.vcd")):
        if os.path.exists(stale):
            os.remove(stale)
    with open(args.models) as handle:
        models = handle.read().split()
    command = shlex.split(args.simulator) + ["--top", "power_top", *models, args.macro_model, args.netlist,
                                             *args.bench, f"+test={window}", f"+window={window}", f"+vcd={raw}"]
    run(command, log, args.timeout)
    with open(log) as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    if errors:
        raise Failure(f"the {window} run reports {len(errors)} errors, first: {errors[0]}")
    times = re.findall(r"power: window (opens|closes) at ([0-9.]+) ns", text)
    if [kind for kind, _ in times] != ["opens", "closes"]:
        raise Failure(f"the {window} run did not open and close its window, see {log}")
    if not os.path.isfile(raw):
        raise Failure(f"the {window} run wrote no {raw}")
    escape_scopes(raw, os.path.join(args.out, f"{window}.vcd"))
    os.remove(raw)
    return float(times[1][1]) - float(times[0][1])


def escape_scopes(source, target):
    """Escapes the dividers and brackets in the cell scopes, as the database spells instance names."""
    depth = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("$scope"):
                depth += 1
                words = line.split()
                if depth > 3:
                    words[2] = re.sub(r"([/\[\]])", r"\\\1", words[2])
                    line = " ".join(words) + "\n"
            elif line.startswith("$upscope"):
                depth -= 1
            writer.write(line)
            if line.startswith("$enddefinitions"):
                break
        for block in iter(lambda: reader.read(1 << 20), ""):
            writer.write(block)


# POWER
def start_power(window, args):
    env = dict(os.environ, LEF_FILES=" ".join(args.lef), LIB_FILES=" ".join(args.lib), DEF_FILE=args.def_file,
               SDC_FILE=args.sdc, PLATFORM_DIR=args.platform, RC_RULES=args.rules, VCD_SCOPE="power_top/bench/dut",
               VCD_FILE=os.path.join(args.out, f"{window}.vcd"), SPEF_FILE=os.path.join(args.out, f"{window}.spef"),
               MACRO_MASTER=args.macro_master)
    log = open(os.path.join(args.out, f"{window}_power.log"), "w")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl")
    command = shlex.split(args.openroad) + ["-exit", "-no_init", "-no_splash", "-threads", "1", script]
    try:
        return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=env), log
    except FileNotFoundError as error:
        log.close()
        raise Failure(f"cannot start the timer: {error}")


def read_power(path, macros):
    with open(path) as handle:
        text = handle.read()
    wireless = re.search(r"^Found (\d+) unannotated drivers\.$", text, re.M)
    if not wireless:
        raise Failure(f"{path} has no parasitic annotation count")
    annotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated:
        raise Failure(f"{path} has no activity annotation count")
    if int(annotated.group(1)) != 0:
        raise Failure(f"{path}: {annotated.group(1)} pins have no activity from the simulation")
    try:
        design = text.split("POWER DESIGN\n", 1)[1].split("POWER MACROS\n", 1)[0]
        listing = text.split("POWER MACROS\n", 1)[1].split("POWER END\n", 1)[0]
    except IndexError:
        raise Failure(f"{path} lacks a power report section")
    groups = {}
    for line in design.splitlines():
        match = re.match(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[0-9.]+%$", line.strip())
        if match:
            groups[match.group(1)] = float(match.group(5)) * 1e3
    for group in ("Macro", "Total"):
        if group not in groups:
            raise Failure(f"{path}: no {group} row in the power report")
    instances = {}
    for line in listing.splitlines():
        words = line.split()
        if len(words) == 5 and re.fullmatch(NUMBER, words[0]):
            instances[words[4].replace("\\", "")] = [float(word) * 1e3 for word in words[:4]]
        elif words and not re.match(r"^(Internal|Power|-+)", line.strip()):
            raise Failure(f"{path}: unparsed line: {line.strip()}")
    if len(instances) != macros:
        raise Failure(f"{path} lists {len(instances)} macros, the layout holds {macros}")
    listed = sum(values[3] for values in instances.values())
    if abs(listed - groups["Macro"]) > 0.01 * max(groups["Macro"], 1e-3):
        raise Failure(f"{path}: the macros add up to {listed:.3f} mW, the Macro row gives {groups['Macro']:.3f} mW")
    return groups["Total"] - groups["Macro"], groups["Macro"], instances, int(wireless.group(1))


def count_macros(def_file, master):
    count = 0
    with open(def_file) as handle:
        for line in handle:
            if re.match(rf"^\s*-\s+\S+\s+{re.escape(master)}\b", line):
                count += 1
    if count == 0:
        raise Failure(f"{def_file} holds no {master}")
    return count


def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power of the routed block.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="typical-corner Liberty")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--rules", required=True, help="extraction rules")
    parser.add_argument("--macro-master", required=True)
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--models", required=True, help="file list of the cell models")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench and the power top")
    parser.add_argument("--simulator", required=True, help="command line of the simulator")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        if not shlex.split(args.simulator):
            raise Failure("no simulator command line")
        macros = count_macros(args.def_file, args.macro_master)
        spans = {window: simulate(window, args) for window in WINDOWS}

        # Both windows are timed at once, one thread each.
        jobs = {window: start_power(window, args) for window in WINDOWS}
        results = {}
        for window, (process, log) in jobs.items():
            try:
                code = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                process.kill()
                raise Failure(f"power of the {window} run took over {args.timeout} s")
            finally:
                log.close()
            if code != 0:
                raise Failure(f"power of the {window} run exited with {code}, see {log.name}")
            results[window] = read_power(log.name, macros)

        # A driver without parasitics is a net without wires, such as an unused input port.
        print(f"{'run':<10} {'window ns':>9} {'cells mW':>9} {'macros mW':>9} {'drivers without wires':>22}")
        for window in WINDOWS:
            cells, macro_total, _, wireless = results[window]
            print(f"{window:<10} {spans[window]:>9.1f} {cells:>9.3f} {macro_total:>9.3f} {wireless:>22}")

        print(f"\nmacro power on the sustained run, {MACRO_BUDGET_MW} mW each in the power grid budget (not judged)")
        print(f"{'instance':<34} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}")
        instances = results["sustained"][2]
        for name in sorted(instances):
            internal, switching, leakage, total = instances[name]
            mark = "  over budget" if total > MACRO_BUDGET_MW else ""
            print(f"{name:<34} {internal:>9.3f} {switching:>9.3f} {leakage:>9.3f} {total:>9.3f}{mark}")

        ratio = 100.0 * results["idle"][0] / results["sustained"][0]
        verdict = "PASS" if ratio <= IDLE_LIMIT_PCT else "FAIL"
        print(f"\n{verdict} idle power: {results['idle'][0]:.3f} mW against {results['sustained'][0]:.3f} mW "
              f"of standard cells, {ratio:.1f}% (limit {IDLE_LIMIT_PCT:.0f}%)")
        if verdict == "FAIL":
            sys.exit(1)
    except Failure as failure:
        print(f"FAIL idle power: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
