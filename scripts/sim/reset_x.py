#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

# Outputs judged from the release of the domain resets on. The lanes carry record bytes,
# and bytes past a record's count are stale, so an unknown lane word is printed and not
# judged, whether phy_valid is high or low.
JUDGED = ("phy_valid", "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid", "sb_flush_done",
          "clk_half_out", "clk_quarter_out", "scan_out", "axi_bresp", "axi_rresp", "axi_rdata")
WHEN = {"axi_bresp": "while axi_bvalid", "axi_rresp": "while axi_rvalid", "axi_rdata": "while axi_rvalid"}


class Failure(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description="Four-state power-on reset of the routed netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="file list of the cell models")
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command line of the simulator")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    log = os.path.join(args.out, "reset_x.log")

    try:
        if not shlex.split(args.simulator):
            raise Failure("no simulator command line")
        for path in (args.netlist, args.models, args.macro_model, args.bench):
            if not os.path.isfile(path):
                raise Failure(f"{path} does not exist")
        with open(args.models) as handle:
            models = handle.read().split()
        command = shlex.split(args.simulator) + ["--top", "reset_x_tb", *models, args.macro_model, args.netlist,
                                                 args.bench]
        with open(log, "w") as handle:
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise Failure(f"the simulation ran past {args.timeout} s, see {log}")
            except FileNotFoundError as error:
                raise Failure(f"the simulator cannot be started: {error}")
        with open(log) as handle:
            text = handle.read()
        stopped = re.search(r"reset x-check: (no .*|STATUS.IDLE .*|still running .*)$", text, re.M)
        if stopped:
            raise Failure(f"the sequence stopped: {stopped.group(1)}")
        if result.returncode != 0:
            raise Failure(f"the simulation exited with {result.returncode}, see {log}")
        if not re.search(r"^reset x-check: done at cycle \d+$", text, re.M):
            raise Failure(f"{log} does not reach the end of the sequence")

        for line in re.findall(r"^reset x-check: (STATUS .*|sb_flush_done .*|domain resets .*)$", text, re.M):
            print(line)
        outputs = {}
        for name, samples, unknown, first in re.findall(
                r"^output (\w+) samples (\d+) unknown (\d+) first (-?\d+)$", text, re.M):
            outputs[name] = (int(samples), int(unknown), int(first))
        missing = [name for name in JUDGED if name not in outputs]
        if missing:
            raise Failure(f"{log} has no count for {' '.join(missing)}")

        print(f"\n{'output':<16} {'samples':>8} {'unknown':>8} {'first':>6}  when")
        misses = []
        for name in JUDGED:
            samples, unknown, first = outputs[name]
            if samples == 0:
                misses.append(f"{name} never sampled")
            elif unknown:
                misses.append(f"{name} unknown in {unknown} of {samples} samples from cycle {first}")
            print(f"{name:<16} {samples:>8} {unknown:>8} {first if first >= 0 else '-':>6}  "
                  f"{WHEN.get(name, 'every clk_core cycle')}")
        bits = re.search(r"^scan_out bits unknown ([01]{16})$", text, re.M)
        if not bits:
            raise Failure(f"{log} has no scan_out bit mask")
        unknown_chains = [str(15 - index) for index, bit in enumerate(bits.group(1)) if bit == "1"]
        if unknown_chains:
            print(f"scan_out bits unknown: {' '.join(reversed(unknown_chains))}")
        for kind, samples, unknown in re.findall(r"^lanes (idle|valid) samples (\d+) unknown (\d+)$", text, re.M):
            print(f"lane words with phy_valid {'low' if kind == 'idle' else 'high'}: {unknown} of {samples} "
                  f"unknown (not judged)")

        if misses:
            raise Failure("; ".join(misses))
        print("PASS reset x-check: no judged output unknown after reset")
    except Failure as failure:
        print(f"FAIL reset x-check: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
