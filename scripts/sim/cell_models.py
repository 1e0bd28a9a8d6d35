#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

KIT_SUFFIX = "_ASAP7_75t_R"
SUFFIXES = ("L", "SL")
PRIMITIVE = re.compile(r"^primitive\s.*?^endprimitive\s*$", re.S | re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def netlist_masters(path):
    masters = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+_ASAP7_75t_\w+)\s", line)
            if match:
                masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Copy the kit's RVT cell models under the LVT and SLVT names.")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        sys.exit(f"cell_models.py: no cell models in {args.kit}")
    os.makedirs(args.out, exist_ok=True)

    # The kit repeats its primitives in every file, so only the first copy keeps them.
    modules = set()
    primitives_written = False
    written = []
    for suffix in SUFFIXES:
        for source in sources:
            with open(source) as handle:
                text = handle.read()
            text = text.replace(KIT_SUFFIX, f"_ASAP7_75t_{suffix}")
            if primitives_written:
                text = PRIMITIVE.sub("", text)
            elif PRIMITIVE.search(text):
                primitives_written = True
            modules.update(MODULE.findall(text))
            target = os.path.join(args.out, os.path.basename(source).replace("_RVT_", f"_{suffix}VT_"))
            with open(target, "w") as handle:
                handle.write(text)
            written.append(target)

    missing = sorted(netlist_masters(args.netlist) - modules)
    if missing:
        sys.exit(f"cell_models.py: no model for {len(missing)} cells of the netlist: {' '.join(missing)}")
    with open(os.path.join(args.out, "cells.f"), "w") as handle:
        handle.write("\n".join(written) + "\n")
    print(f"cell models: {len(modules)} modules in {len(written)} files under {args.out}")


if __name__ == "__main__":
    main()
