#!/usr/bin/env python3
"""Takes a routed DEF and puts back the start's wiring on every net but the listed ones."""
import argparse
import sys


def read_nets(path):
    """Returns the lines before NETS, the nets as (name, text) in order, and the lines after."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"splice_def: {path} has no NETS section")
    nets = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if current is None:
            if not stripped.startswith("- "):
                sys.exit(f"splice_def: {path}: unparsed line in NETS: {stripped[:80]}")
            current = [stripped.split()[1], [line]]
        else:
            current[1].append(line)
        if stripped.endswith(";"):
            nets.append((current[0], "".join(current[1])))
            current = None
    if current is not None:
        sys.exit(f"splice_def: {path}: net {current[0]} does not end")
    declared = int(lines[start].split()[1])
    if declared != len(nets):
        sys.exit(f"splice_def: {path} declares {declared} nets and holds {len(nets)}")
    return lines[:start], nets, lines[end:]


def read_section(lines, keyword):
    """The index of a section's first and last line, and its items in order."""
    start = next((i for i, line in enumerate(lines) if line.startswith(keyword + " ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END " + keyword)), None)
    if start is None or end is None or end < start:
        sys.exit(f"splice_def: no {keyword} section")
    items = []
    for line in lines[start + 1:end]:
        if line.strip().startswith("- "):
            items.append([line.strip().split()[1], line])
        elif items:
            items[-1][1] += line
        else:
            sys.exit(f"splice_def: unparsed line in {keyword}: {line.strip()[:80]}")
    return start, end, items


def connections(text):
    """The net's first statement, its pins, without the wiring."""
    return text.split("+")[0].split()


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--start", required=True, help="DEF before the change")
parser.add_argument("--routed", required=True, help="DEF after the change and the router")
parser.add_argument("--nets", required=True, help="file with the names of the changed nets, one a line")
parser.add_argument("--pins", help="pin names in the order in which the DEF is to list them")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.nets) as handle:
    changed = {line.strip() for line in handle if line.strip()}
if not changed:
    sys.exit("splice_def: no changed nets listed")

_, start_nets, _ = read_nets(args.start)
head, routed_nets, tail = read_nets(args.routed)
start_text = dict(start_nets)
routed_names = {name for name, _ in routed_nets}

missing = sorted(changed - routed_names)
if missing:
    sys.exit(f"splice_def: changed nets missing from the routed DEF: {' '.join(missing)}")

kept = 0
restored = []
out_nets = []
for name, text in routed_nets:
    if name in changed:
        out_nets.append(text)
        continue
    if name not in start_text:
        sys.exit(f"splice_def: net {name} is new but not listed as changed")
    old = start_text[name]
    if connections(old) != connections(text):
        sys.exit(f"splice_def: net {name} changed its pins but is not listed as changed")
    if old != text:
        restored.append(name)
    else:
        kept += 1
    out_nets.append(old)
dropped = sorted(set(start_text) - routed_names)
if dropped:
    sys.exit(f"splice_def: nets of the start missing after the change: {' '.join(dropped[:10])}")

if args.pins:
    with open(args.pins) as handle:
        order = [line.strip() for line in handle if line.strip()]
    start, end, pins = read_section(head, "PINS")
    by_name = dict(pins)
    if sorted(order) != sorted(by_name) or len(order) != len(pins):
        sys.exit("splice_def: the pin order names other pins than the routed DEF")
    head = head[:start + 1] + [by_name[name] for name in order] + head[end:]

with open(args.out, "w") as handle:
    handle.writelines(head)
    handle.write(f"NETS {len(out_nets)} ;\n")
    handle.writelines(out_nets)
    handle.writelines(tail)
print(f"splice_def: {len(changed)} changed nets from the routed DEF, {kept} nets unchanged, "
      f"{len(restored)} nets given back their start wiring")
for name in restored:
    print(f"splice_def: start wiring given back to {name}")
