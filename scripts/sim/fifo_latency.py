#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

LINE = re.compile(r"^retire to FIFO write: (\d+) groups without a spill, best (-?\d+), worst (-?\d+) clk_core cycles, "
                  r"bound (\d+); (\d+) with a spill, worst (-?\d+); (\d+) not timed, (\d+) lane records unmatched$")


class Failure(Exception):
    pass


def run_name(words):
    return ",".join(re.sub(r"^\+", "", word) for word in words)


def verdict(text):
    """Why a run is no pass, or None."""
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if any("BENCH FAIL" in line for line in lines):
        return next(line for line in lines if "BENCH FAIL" in line)
    if "BENCH PASS" not in lines:
        return "no BENCH PASS"
    errors = [line for line in lines if line.startswith("ERROR")]
    if errors:
        return errors[0]
    return None


def main():
    parser = argparse.ArgumentParser(description="Every bench run on the RTL with the FIFO write monitor bound in.")
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--monitor", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="macro and cell models")
    parser.add_argument("--simulator", required=True, help="command line of the simulator")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        bench = design["bench"]
        runs = [shlex.split(entry) for entry in bench["plusargs"]]
        period = design["clocks"][0]["period_ns"]
        if not runs:
            raise Failure(f"{args.design} lists no bench runs")
        for path in [*design["files"], *bench["files"], args.monitor, *args.models]:
            if not os.path.isfile(path):
                raise Failure(f"{path} does not exist")
        if not shlex.split(args.simulator):
            raise Failure("no simulator command line")

        print(f"{'run':<22} {'groups':>6} {'best':>4} {'worst':>5} {'spilled':>7} {'worst':>5} "
              f"{'untimed':>7} {'unmatched':>9}  verdict")
        misses = []
        totals = {"groups": 0, "worst": -1, "spilled": 0, "worst_spilled": -1, "best": None}
        for words in runs:
            name = run_name(words)
            log = os.path.join(args.out, f"run.{name}.log")
            command = shlex.split(args.simulator) + ["--top", bench["top"], *args.models, *design["files"],
                                                     *bench["files"], args.monitor, *words, f"+period_ns={period:g}"]
            with open(log, "w") as handle:
                try:
                    result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
                except subprocess.TimeoutExpired:
                    raise Failure(f"run {name} ran past {args.timeout} s, see {log}")
                except FileNotFoundError as error:
                    raise Failure(f"the simulator cannot be started: {error}")
            with open(log) as handle:
                text = handle.read()
            found = [LINE.match(line.strip()) for line in text.splitlines() if line.startswith("retire to FIFO write:")]
            problem = verdict(text)
            if result.returncode != 0:
                problem = f"the simulator exited with {result.returncode}"
            if len(found) != 1 or not found[0]:
                problem = problem or f"no measured retire to FIFO write line in {log}"
                print(f"{name:<22} {'-':>6} {'-':>4} {'-':>5} {'-':>7} {'-':>5} {'-':>7} {'-':>9}  FAIL {problem}")
                misses.append(f"{name}: {problem}")
                continue
            groups, best, worst, bound, spilled, worst_spilled, untimed, unmatched = (int(value) for value in
                                                                                      found[0].groups())
            if not problem and worst > bound:
                problem = f"worst {worst} over the bound of {bound}"
            if not problem and (untimed or unmatched):
                problem = f"{untimed} groups not timed, {unmatched} lane records unmatched"
            shown = lambda value: "-" if value < 0 else value
            print(f"{name:<22} {groups:>6} {shown(best):>4} {shown(worst):>5} {spilled:>7} {shown(worst_spilled):>5} {untimed:>7} "
                  f"{unmatched:>9}  {'FAIL ' + problem if problem else 'pass'}")
            if problem:
                misses.append(f"{name}: {problem}")
            totals["groups"] += groups
            totals["spilled"] += spilled
            totals["worst"] = max(totals["worst"], worst)
            totals["worst_spilled"] = max(totals["worst_spilled"], worst_spilled)
            if groups:
                totals["best"] = best if totals["best"] is None else min(totals["best"], best)
        if totals["groups"] == 0:
            misses.append("no group was timed in any run")
        if misses:
            raise Failure(f"{len(misses)} of {len(runs)} runs: " + "; ".join(misses))
        print(f"PASS retire to FIFO write: {totals['groups']} groups without a spill over {len(runs)} runs, "
              f"{totals['best']} to {totals['worst']} clk_core cycles (bound {bound}); {totals['spilled']} groups "
              f"with a spill, worst {totals['worst_spilled']}")
    except (Failure, OSError, KeyError, IndexError, ValueError) as failure:
        print(f"FAIL retire to FIFO write: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
