#!/usr/bin/env python3
# ============================================================================
# worst_paths.py  Worst setup paths grouped by unit and class
# ============================================================================
"""Reads the table of worst_paths.tcl and prints the worst path of each
start and end register group, worst first, with its unit and class, and the
count and worst slack of each unit and class."""

import argparse
import csv
import re
import sys
from collections import defaultdict

MACRO = re.compile(r"fakeram")


def group_name(pin):
    """Register group of a pin: the instance path without bit indices."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\$_[A-Z_]+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"_\d+_$", "", name)
    return name


def unit_of(pin, ports):
    if pin in ports or "/" not in pin:
        return "port"
    first = pin.split(".")[0].split("/")[0]
    return first if first.startswith("u_") else "(top)"


def kind(pin, cell):
    if not cell:
        return "in" if pin.endswith("__in") else "port"
    if MACRO.search(cell):
        return "macro"
    if cell.startswith("ICG"):
        return "gate"
    return "reg"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    rows = []
    with open(args.table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                row["slack"] = float(row["slack_ps"])
            except (TypeError, ValueError):
                sys.exit(f"worst_paths: unreadable line {row}")
            rows.append(row)
    if not rows:
        sys.exit("worst_paths: no paths in the table")

    ports = {row["start"] for row in rows if not row["start_cell"]} | \
            {row["end"] for row in rows if not row["end_cell"]}

    def describe(row):
        start_kind = "in" if not row["start_cell"] else kind(row["start"], row["start_cell"])
        end_kind = "out" if not row["end_cell"] else kind(row["end"], row["end_cell"])
        return (unit_of(row["start"], ports), unit_of(row["end"], ports), f"{start_kind}-{end_kind}")

    groups = {}
    for row in rows:
        key = (group_name(row["start"]), group_name(row["end"]))
        if key not in groups or row["slack"] < groups[key]["slack"]:
            groups[key] = row

    print(f"# {args.title}".rstrip())
    print(f"{'slack_ps':>9}  {'ends':>5}  {'start unit':<14} {'end unit':<14} {'class':<11} start group -> end group")
    ends = defaultdict(int)
    for row in rows:
        ends[(group_name(row["start"]), group_name(row["end"]))] += 1
    ordered = sorted(groups.items(), key=lambda item: item[1]["slack"])
    for key, row in ordered[:args.count]:
        start_unit, end_unit, path_class = describe(row)
        print(f"{row['slack']:9.1f}  {ends[key]:5d}  {start_unit:<14} {end_unit:<14} {path_class:<11} "
              f"{key[0]} -> {key[1]}")

    print()
    print(f"{'unit (end)':<16} {'class':<11} {'endpoints':>9} {'worst_ps':>9}")
    summary = defaultdict(lambda: [0, 0.0])
    for row in rows:
        if row["slack"] >= 0:
            continue
        _, end_unit, path_class = describe(row)
        entry = summary[(end_unit, path_class)]
        entry[0] += 1
        entry[1] = min(entry[1], row["slack"])
    for (unit, path_class), (count, worst) in sorted(summary.items(), key=lambda item: item[1][1]):
        print(f"{unit:<16} {path_class:<11} {count:9d} {worst:9.1f}")


if __name__ == "__main__":
    main()
