#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
CONSTRAINTS = root / "constraints"
SOURCE = re.compile(r"^\s*source \[file join \$constraints_dir (\S+)\]\s*$")
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]


def fail(message):
    print(f"view_sdc: FAIL: {message}")
    sys.exit(1)


def mode_sdc(mode):
    path = CONSTRAINTS / f"clinker_acq_{mode}.sdc"
    if not path.is_file():
        fail(f"{path} not found")
    return path


# a copy of the mode's constraints without driving cells, for the models
def model_copy(mode, out):
    out.mkdir(parents=True, exist_ok=True)
    dropped = 0
    for path in [mode_sdc(mode)] + sorted(CONSTRAINTS.glob("*.tcl")):
        kept = []
        for line in path.read_text().splitlines():
            if re.match(r"^\s*set_driving_cell\b", line):
                dropped += 1
                continue
            kept.append(line)
        (out / path.name).write_text("\n".join(kept) + "\n")
    if dropped == 0:
        fail(f"no set_driving_cell in the constraints of {mode}, so the copy would not differ")


def inlined(path):
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        if match and "derates" in match[1]:
            continue
        if match:
            lines.extend(inlined(CONSTRAINTS / match[1]))
        else:
            lines.append(line)
    return lines


def statements(lines):
    # groups of comment lines, each with the command below it and whether a
    # blank line came before; a command ends where its braces close
    groups = []
    comments = []
    command = []
    blank = False
    depth = 0
    for line in lines:
        if not command and (line.startswith("#") or not line.strip()):
            if line.strip():
                comments.append(line)
            else:
                comments = []
                blank = True
            continue
        command.append(line)
        depth += line.count("{") - line.count("}")
        if depth <= 0 and not line.rstrip().endswith("\\"):
            groups.append((blank or bool(comments), comments, command))
            comments = []
            command = []
            blank = False
            depth = 0
    return groups


def keep(command):
    text = " ".join(command)
    word = text.split()[0]
    if word == "set" and "constraints_dir" in text:
        return False
    if word in ("create_clock", "set_clock_uncertainty", "set_load", "set_driving_cell", "port_budget", "set"):
        return True
    if word == "set_case_analysis":
        return "get_ports" in text
    if word in ("set_max_delay", "set_false_path"):
        return "-from [get_ports" in text and "-to" not in text
    return False


def read_arrivals(files):
    arrivals = {}
    for path in files:
        match = re.search(r"(\w+)\.(ss_100C_1v60|tt_025C_1v80|ff_n40C_1v95)\.log$", path.name)
        if not match:
            fail(f"{path}: name does not give mode and corner")
        lines = [line for line in path.read_text().splitlines() if line.startswith("check: arrival ")]
        if not lines:
            fail(f"{path}: no arrivals")
        for line in lines:
            words = line.split()
            if len(words) != 11:
                fail(f"{path}: cannot read '{line}'")
            arrivals.setdefault(match[2], {})[words[2]] = (float(words[6]), float(words[8]))
    return arrivals


BUDGET = """\
# Budgets count from the mean clock arrival at the block's registers. The
# early and late arrival at the register nearest the mean stand for the top
# registers' arrival, which the top balances to them. Set BLOCK_CORNER to
# the corner of the session.
set block_arrival {{
{table}}}
set block_corner ss_100C_1v60
if {{[info exists ::env(BLOCK_CORNER)]}} {{
  set block_corner $::env(BLOCK_CORNER)
}}
if {{![dict exists $block_arrival $block_corner]}} {{
  error "BLOCK_CORNER $block_corner is none of [dict keys $block_arrival]"
}}
set ::block_latency [dict get $block_arrival $block_corner]

proc port_budget {{way share clocks ports}} {{
  set add {{}}
  foreach clock $clocks {{
    lassign [dict get $::block_latency $clock] early late
    set period [get_property [get_clocks $clock] period]
    if {{$way eq "input"}} {{
      set_input_delay -clock $clock -max [expr {{$share * $period + $late}}] {{*}}$add $ports
      set_input_delay -clock $clock -min $early -add_delay $ports
    }} else {{
      set_output_delay -clock $clock -max [expr {{$share * $period - $early}}] {{*}}$add $ports
      set_output_delay -clock $clock -min [expr {{-$late}}] -add_delay $ports
    }}
    set add -add_delay
  }}
}}
"""


# The block seen from its pins: clocks, case analysis on ports, drivers and
# loads, port budgets and the bounds on the resets. Derates, inner pins and
# crossings inside the block are in its model.
def top_sdc(mode, arrivals, out):
    table = ""
    for corner in CORNERS:
        if corner not in arrivals:
            fail(f"no arrivals for {mode} at {corner}")
        entries = " ".join(f"{clock} {{{early:.3f} {late:.3f}}}" for clock, (early, late) in sorted(arrivals[corner].items()))
        table += f"  {corner} {{{entries}}}\n"
    body = [f"# generated by make views (scripts/view_sdc.py) from constraints/clinker_acq_{mode}.sdc"]
    budget_written = False
    for blank, comments, command in statements(inlined(mode_sdc(mode))):
        if not keep(command):
            continue
        if command[0].startswith("port_budget") and not budget_written:
            body.append("")
            body.extend(BUDGET.format(table=table).splitlines())
            budget_written = True
            blank = True
        if blank:
            body.append("")
        body.extend(comments + command)
    if not budget_written:
        fail(f"no port budgets in the constraints of {mode}")
    out.write_text("\n".join(body).rstrip() + "\n")


parser = argparse.ArgumentParser(description="Constraint files for the hand-off views.")
commands = parser.add_subparsers(dest="command", required=True)
model_parser = commands.add_parser("model", help="the mode's constraints without driving cells")
model_parser.add_argument("--mode", required=True)
model_parser.add_argument("--out", type=Path, required=True)
top_parser = commands.add_parser("top", help="the mode's constraints at the block's pins")
top_parser.add_argument("--mode", required=True)
top_parser.add_argument("--arrivals", type=Path, nargs="+", required=True)
top_parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()

if args.command == "model":
    model_copy(args.mode, args.out)
else:
    top_sdc(args.mode, read_arrivals(args.arrivals), args.out)
