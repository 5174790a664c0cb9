#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Compares two abstract LEFs, leaving out their antenna figures.")
parser.add_argument("reference")
parser.add_argument("candidate")
args = parser.parse_args()

ANTENNA = re.compile(r"^\s*ANTENNA[A-Z]+\s")


def fail(message):
    print(f"FAIL lef: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not any(line.startswith("MACRO ") for line in lines) or not any(line.startswith("END LIBRARY") for line in lines):
        fail(f"{path} is not a whole LEF abstract (no MACRO or END LIBRARY)")
    kept = []
    antenna = 0
    pin = ""
    for number, line in enumerate(lines, 1):
        match = re.match(r"^\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        if ANTENNA.match(line):
            antenna += 1
            continue
        kept.append((number, pin, " ".join(line.split())))
    return kept, antenna


reference, reference_antenna = read(args.reference)
candidate, candidate_antenna = read(args.candidate)

differences = []
for index in range(max(len(reference), len(candidate))):
    left = reference[index] if index < len(reference) else (0, "", "<end of file>")
    right = candidate[index] if index < len(candidate) else (0, "", "<end of file>")
    if left[2] != right[2]:
        differences.append((left, right))

for left, right in differences[:10]:
    print(f"  line {left[0]} (pin {left[1] or '-'}): {left[2]}")
    print(f"  line {right[0]} (pin {right[1] or '-'}): {right[2]}")
if differences:
    fail(f"{len(differences)} lines differ outside the antenna figures")
print(f"lef: {len(reference)} lines equal, {reference_antenna} and {candidate_antenna} antenna lines left out")
