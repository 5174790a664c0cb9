#!/usr/bin/env python3
"""Sorts failing setup endpoints from scripts/path_table.tcl into classes.

    path_classes.py MODE=FILE.tsv [MODE=FILE.tsv ...]

Prints one table row per mode and class: count, worst slack, the logic depth
and the cell and wire delay of the worst path, and the units involved.
"""
import collections
import csv
import re
import sys

CLASSES = [
    "inside a unit",
    "between units",
    "SRAM read (falling edge)",
    "into an SRAM",
    "clock-gate enable",
    "port",
    "bounded crossing",
]


def unit(name):
    if "/" not in name:
        return "port"
    instance = name.rsplit("/", 1)[0]
    lane = re.match(r"gen_lane\[\d+\]\.(u_\w+)", instance)
    if lane:
        return lane.group(1)
    return instance.split(".")[0]


def classify(row):
    start, end = row["startpoint"], row["endpoint"]
    if row["kind"] == "max_delay" or row["launch"] != row["capture"]:
        return "bounded crossing"
    if "/" not in start or "/" not in end or row["kind"] == "output":
        return "port"
    if row["kind"] == "gating" or re.search(r"u_clock_gate\w*\.", end) or end.endswith("/GATE"):
        return "clock-gate enable"
    if ".u_macro/" in start:
        return "SRAM read (falling edge)"
    if ".u_macro/" in end:
        return "into an SRAM"
    if unit(start) == unit(end):
        return "inside a unit"
    return "between units"


def main(arguments):
    if not arguments:
        sys.exit(__doc__)
    print("mode\tclass\tcount\tworst_ns\tdepth\tcell_ns\twire_ns\tunits")
    for argument in arguments:
        mode, _, path = argument.partition("=")
        if not path:
            sys.exit(f"path_classes: expected MODE=FILE, got {argument}")
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        header = ["slack", "startpoint", "endpoint", "launch", "capture", "depth", "cell_ns", "wire_ns", "kind"]
        for row in rows:
            if list(row.keys()) != header or None in row.values():
                sys.exit(f"path_classes: {path}: unreadable row {row}")
        groups = collections.defaultdict(list)
        for row in rows:
            groups[classify(row)].append(row)
        for name in CLASSES:
            members = groups.get(name, [])
            if not members:
                print(f"{mode}\t{name}\t0\t-\t-\t-\t-\t-")
                continue
            worst = min(members, key=lambda row: float(row["slack"]))
            units = collections.Counter(f"{unit(row['startpoint'])}>{unit(row['endpoint'])}" for row in members)
            summary = " ".join(f"{pair}:{count}" for pair, count in units.most_common(6))
            print(f"{mode}\t{name}\t{len(members)}\t{float(worst['slack']):.3f}\t{worst['depth']}"
                  f"\t{float(worst['cell_ns']):.3f}\t{float(worst['wire_ns']):.3f}\t{summary}")


if __name__ == "__main__":
    main(sys.argv[1:])
