#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spec")
parser.add_argument("source_dir")
parser.add_argument("out_dir")
args = parser.parse_args()


def fail(message):
    sys.exit(f"make_variants.py: {args.spec}: {message}")


# SPEC
# "[name] file" starts a variant. A run of "- " lines is the text to find and
# the run of "+ " lines after it the text to put in its place.
variants = []
for number, line in enumerate(open(args.spec).read().splitlines(), 1):
    header = re.fullmatch(r"\[(\w+)\]\s+(\S+)", line)
    if header:
        variants.append((header.group(1), header.group(2), []))
    elif line.startswith(("-", "+")):
        if not variants or line[1:2] not in ("", " "):
            fail(f"line {number} is not part of a variant")
        edits = variants[-1][2]
        if line[0] == "-" and (not edits or edits[-1][1]):
            edits.append(([], []))
        elif line[0] == "+" and not edits:
            fail(f"line {number} adds text before any text to find")
        edits[-1][0 if line[0] == "-" else 1].append(line[2:])
    elif line.strip() and not line.startswith("#"):
        fail(f"line {number} cannot be read")

# VARIANTS
for name, file, edits in variants:
    original = open(os.path.join(args.source_dir, file)).read()
    text = original
    if not edits:
        fail(f"variant {name} changes nothing")
    for old_lines, new_lines in edits:
        old = "\n".join(old_lines) + "\n"
        new = "\n".join(new_lines) + "\n" if new_lines else ""
        count = min(original.count(old), text.count(old))
        if count != 1 or original.count(old) != 1:
            fail(f"variant {name}: found {count} times, not once, in {file}:\n{old}")
        if old == new:
            fail(f"variant {name}: an edit leaves the text unchanged")
        text = text.replace(old, new)
    open(os.path.join(args.out_dir, name + ".sv"), "w").write(text)
    print(f"{name}.sv made from {file}")
