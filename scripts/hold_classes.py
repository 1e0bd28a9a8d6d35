#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict

FIELDS = ["cell", "master", "area_um2", "class", "slack_ps", "sink", "start"]


def read_table(path):
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"hold_classes.py: {error}")
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != FIELDS:
            sys.exit(f"hold_classes.py: {path}: unexpected header {reader.fieldnames}")
        rows = {}
        for number, row in enumerate(reader, 2):
            try:
                float(row["area_um2"])
                if row["slack_ps"] != "none":
                    float(row["slack_ps"])
            except (TypeError, ValueError):
                sys.exit(f"hold_classes.py: {path}:{number}: unparsed line")
            rows[row["cell"]] = row
    if not rows:
        sys.exit(f"hold_classes.py: {path} lists no repair cell")
    return rows


def main():
    parser = argparse.ArgumentParser(description="hold repair cells by path class, with slack before repair")
    parser.add_argument("tables", nargs="+", metavar="CORNER=FILE")
    args = parser.parse_args()

    corners = []
    tables = {}
    for item in args.tables:
        corner, _, path = item.partition("=")
        if not path:
            sys.exit(f"hold_classes.py: expected CORNER=FILE, got {item}")
        corners.append(corner)
        tables[corner] = read_table(path)
    cells = tables[corners[0]]
    for corner in corners[1:]:
        if set(tables[corner]) != set(cells):
            sys.exit(f"hold_classes.py: {corner} lists other repair cells than {corners[0]}")

    # The class is taken at the first corner; each corner gives its own worst slack.
    count = defaultdict(int)
    area = defaultdict(float)
    worst = defaultdict(dict)
    for name, row in cells.items():
        group = row["class"]
        count[group] += 1
        area[group] += float(row["area_um2"])
        for corner in corners:
            slack = tables[corner][name]["slack_ps"]
            if slack != "none":
                worst[group][corner] = min(worst[group].get(corner, float("inf")), float(slack))

    header = f"{'class':<46} {'cells':>6} {'area um2':>9}" + "".join(f" {'worst ' + c:>10}" for c in corners)
    print("Hold repair cells by path class, worst hold slack before repair in ps")
    print(header)
    for group in sorted(count, key=lambda g: -count[g]):
        slacks = "".join(f" {worst[group][c]:>10.1f}" if c in worst[group] else f" {'untimed':>10}" for c in corners)
        print(f"{group:<46} {count[group]:>6} {area[group]:>9.1f}{slacks}")
    print(f"{'all':<46} {len(cells):>6} {sum(area.values()):>9.1f}")


if __name__ == "__main__":
    main()
