#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

parser = argparse.ArgumentParser()
parser.add_argument("outcomes")
parser.add_argument("build_dir")
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()

# TASK TABLE
tasks = []
for number, line in enumerate(open(args.outcomes), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split(maxsplit=5)
    if len(fields) != 6 or fields[3] not in ("PASS", "FAIL") or not fields[4].isdigit():
        sys.exit(f"run_proofs.py: {args.outcomes} line {number} cannot be read")
    proof_set, sby_file, task, expected, limit, mutant = fields
    tasks.append(dict(set=proof_set, sby=sby_file, task=task, expected=expected,
                      limit=int(limit), mutant=mutant.strip()))


def judge(log_path, returncode):
    if not os.path.exists(log_path):
        return "NO LOG", ""
    text = open(log_path, errors="replace").read()
    done = re.findall(r"\] DONE \((\w+), rc=(\d+)\)", text)
    if len(done) != 1:
        return "UNPARSED", f"{len(done)} DONE lines"
    status, code = done[0]
    if status not in ("PASS", "FAIL"):
        return status, ""
    if int(code) != returncode or returncode != {"PASS": 0, "FAIL": 2}[status]:
        return "UNPARSED", f"DONE rc={code}, sby exit {returncode}"
    engines = re.findall(r"summary: engine_\d+ \(.*\) returned (\w+)", text)
    if not engines:
        return "UNPARSED", "no engine result"
    if status == "PASS":
        if any(result.lower() != "pass" for result in engines):
            return "UNPARSED", "engine results " + ",".join(engines)
        return "PASS", ""
    failed = re.search(r"summary:\s+failed assertion \S+ at ([\w.]+:\d+)\S* step (\d+)", text)
    if "FAIL" not in engines or not failed:
        return "UNPARSED", "no failed assertion"
    return "FAIL", f"step {failed.group(2)}, {failed.group(1)}"


def run(entry):
    workdir = os.path.join(args.build_dir, entry["set"])
    log_path = os.path.join(workdir, entry["task"] + ".log")
    # sby runs its tasks one at a time with -j 1, so the jobs here are the
    # only parallel work
    command = ["sby", "-f", "-j", "1", "-d", entry["task"], entry["sby"], entry["task"]]
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=workdir, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            returncode = process.wait(timeout=entry["limit"])
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            entry.update(got="TIMEOUT", note=f"limit {entry['limit']} s", seconds=time.time() - start)
            return entry
    entry["seconds"] = time.time() - start
    entry["got"], entry["note"] = judge(log_path, returncode)
    return entry


# RUNS
# The longest limits start first.
order = sorted(tasks, key=lambda entry: -entry["limit"])
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    list(pool.map(run, order))

# REPORT
width = max(len(entry["set"] + entry["task"]) for entry in tasks) + 1
misses = 0
lines = []
for entry in tasks:
    good = entry["got"] == entry["expected"]
    misses += not good
    lines.append(f"{entry['set'] + '/' + entry['task']:<{width}}  {entry['mutant']:<44}  "
                 f"expected {entry['expected']}  got {entry['got']:<8}  {entry['seconds']:5.0f} s"
                 f"{'  ' + entry['note'] if entry['note'] else ''}{'' if good else '  <<'}")
if misses:
    lines.append(f"MUTANT PROOFS FAIL: {misses} of {len(tasks)} outcomes not as expected")
else:
    lines.append(f"MUTANT PROOFS PASS: all {len(tasks)} outcomes as expected")
print("\n".join(lines))
open(os.path.join(args.build_dir, "outcomes.log"), "w").write("\n".join(lines) + "\n")
sys.exit(1 if misses else 0)
