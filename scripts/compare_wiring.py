#!/usr/bin/env python3
"""Fails unless every net of a layout that is not listed as changed has the start's pins and wiring."""
import argparse
import sys


def nets_of(path):
    """The nets of a DEF's NETS section, by name, with their whole text."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        sys.exit(f"compare_wiring: {error}")
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"compare_wiring: {path} has no NETS section")
    nets = {}
    name = None
    text = []
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if name is None:
            if not stripped.startswith("- "):
                sys.exit(f"compare_wiring: {path}: unparsed line in NETS: {stripped[:80]}")
            name = stripped.split()[1]
            text = []
        text.append(stripped)
        if stripped.endswith(";"):
            if name in nets:
                sys.exit(f"compare_wiring: {path}: net {name} appears twice")
            nets[name] = "\n".join(text)
            name = None
    if name is not None:
        sys.exit(f"compare_wiring: {path}: net {name} does not end")
    declared = int(lines[start].split()[1])
    if declared != len(nets):
        sys.exit(f"compare_wiring: {path} declares {declared} nets and holds {len(nets)}")
    return nets


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--start", required=True, help="DEF before the change")
parser.add_argument("--final", required=True, help="DEF after the change")
parser.add_argument("--nets", required=True, help="file with the names of the changed nets, one a line")
args = parser.parse_args()

try:
    with open(args.nets) as handle:
        changed = {line.strip() for line in handle if line.strip()}
except OSError as error:
    sys.exit(f"compare_wiring: {error}")
if not changed:
    sys.exit("compare_wiring: no changed nets listed")

start = nets_of(args.start)
final = nets_of(args.final)
faults = []
missing = sorted(changed - set(final))
if missing:
    faults.append(f"changed nets missing from the layout: {' '.join(missing)}")
for name in sorted(set(start) - set(final) - changed):
    faults.append(f"net {name} of the start is gone")
unchanged = 0
rerouted = 0
for name, text in sorted(final.items()):
    if name in changed:
        rerouted += start.get(name) != text
        continue
    if name not in start:
        faults.append(f"net {name} is new but not listed as changed")
    elif start[name] != text:
        faults.append(f"net {name} changed but is not listed as changed")
    else:
        unchanged += 1
for fault in faults[:20]:
    print(f"compare_wiring: {fault}")
if faults:
    sys.exit(f"compare_wiring: FAIL: {len(faults)} faults")
print(f"compare_wiring: {len(changed)} nets listed as changed, {rerouted} of them differ from the start; "
      f"{unchanged} other nets have the start's pins and wiring")
