#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ["func_w", "func_n", "shift"]
CORNERS = {"ss_100C_1v60": "slow", "ff_n40C_1v95": "fast"}
RC_RULES = {"ss_100C_1v60": "max", "tt_025C_1v80": "nom", "ff_n40C_1v95": "min"}
LEGS = ["u_clock_mux.u_gate_w", "u_clock_mux.u_gate_n"]
CHECKS = {"max": "setup", "min": "hold"}

root = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"gating_checks: FAIL: {message}")
    sys.exit(1)


def rc_rules(corner, extract):
    if not extract:
        return ""
    rules = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.tech/openlane" \
        / f"rules.openrcx.sky130A.{RC_RULES[corner]}.calibre"
    if not rules.is_file():
        fail(f"{rules} not found")
    return str(rules)


def make_report(layout_def, extract, mode, corner, spef, propagated, out, timeout):
    folder = out / mode / corner
    folder.mkdir(parents=True, exist_ok=True)
    extracted = out / "parasitics" / f"{mode}.{corner}.spef"
    extracted.parent.mkdir(exist_ok=True)
    environment = dict(os.environ, LAYOUT_DEF=str(layout_def), MODE=mode, CORNER=corner,
                       ROLE=CORNERS[corner], MODE_SDC=str(root / f"constraints/clinker_acq_{mode}.sdc"),
                       SPEF=str(extracted) if extract else spef.replace("CORNER", corner) if spef else "",
                       RC_RULES=rc_rules(corner, extract),
                       PROPAGATED=str(int(propagated)),
                       VIEW_DIR=str(root / "build/layout/views"))
    log = folder / "gating.rpt"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(root / "scripts/gating_checks.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=root, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"{mode} {corner}: timer ran past {timeout} s"
    finally:
        extracted.unlink(missing_ok=True)
    if result.returncode != 0 or f"gating: done {mode} {corner}" not in log.read_text(errors="replace"):
        return f"{mode} {corner}: timer failed, see {log}"
    return None


# One path block of report_checks: Startpoint, Endpoint with its kind on the
# next line, Path Type, and the closing slack line.
PATH = re.compile(r"^Startpoint: (?P<start>\S+).*?^Endpoint: (?P<end>\S+)\s*\n\s*\((?P<kind>[^)]*)\).*?"
                  r"^Path Type: (?P<type>max|min).*?^\s*(?P<slack>-?[0-9.]+)\s+slack \((?P<verdict>MET|VIOLATED)\)",
                  re.M | re.S)


GATE_LINE = re.compile(r"^gating: gate (\S+)\.gen_cell\.u_cell$", re.M)


def read_checks(folder):
    checks = {}
    gates = set()
    files = sorted(path for path in folder.glob("*") if path.is_file())
    for path in files:
        text = path.read_text(errors="replace")
        gates.update(GATE_LINE.findall(text))
        for match in PATH.finditer(text):
            end = match["end"]
            gate = next((g for g in gates if end in (f"{g}.gen_cell.u_cell", f"{g}.gen_cell.u_cell/GATE")), None)
            if gate is None:
                continue
            if "clock gating-check" not in match["kind"]:
                fail(f"{path}: {end} is reported as '{match['kind']}', not as a clock-gating check")
            key = (gate, CHECKS[match["type"]])
            slack = float(match["slack"])
            if key not in checks or slack < checks[key][0]:
                checks[key] = (slack, match["start"], path.name)
    return files, sorted(gates), checks


parser = argparse.ArgumentParser(description="Clock-gating checks of the clock mux legs in every mode and corner.")
parser.add_argument("--reports", required=True, help="timing reports, one folder per MODE/CORNER")
parser.add_argument("--def", dest="layout_def", help="first write the reports from this layout with the timer")
parser.add_argument("--extract", action="store_true", help="extract parasitics from the routed layout")
parser.add_argument("--spef", help="parasitics with CORNER in the name; placement estimates without it")
parser.add_argument("--propagated", action="store_true", help="clocks through the built tree")
parser.add_argument("--timeout", type=int, default=900, help="seconds for each timer run")
args = parser.parse_args()

reports = Path(args.reports)
if args.layout_def:
    layout_def = Path(args.layout_def).resolve()
    if not layout_def.is_file():
        fail(f"{layout_def} not found")
    print(f"gating_checks: timing {layout_def} in {len(MODES)} modes at {len(CORNERS)} corners"
          f" with {'extracted' if args.extract else 'read' if args.spef else 'estimated placement'} parasitics"
          f" and {'propagated' if args.propagated else 'ideal'} clocks")
    with ThreadPoolExecutor(max_workers=6) as pool:
        runs = [pool.submit(make_report, layout_def, args.extract, mode, corner, args.spef, args.propagated, reports,
                            args.timeout)
                for mode in MODES for corner in CORNERS]
    errors = [run.result() for run in runs if run.result()]
    if errors:
        fail("; ".join(errors))

# table
missing = []
negative = []
counted = 0
gate_sets = {}
print(f"{'mode':<7} {'corner':<13} {'gate':<32} {'check':<6} {'slack (ns)':>10}  from")
for mode in MODES:
    for corner in CORNERS:
        folder = reports / mode / corner
        if not folder.is_dir():
            missing.append(f"{mode}/{corner} (no folder)")
            continue
        files, gates, checks = read_checks(folder)
        if not files:
            missing.append(f"{mode}/{corner} (no report)")
            continue
        missing.extend(f"{mode}/{corner}/{leg} (not listed)" for leg in LEGS if leg not in gates)
        gate_sets[(mode, corner)] = tuple(gates)
        for gate in gates:
            for check in CHECKS.values():
                if (gate, check) not in checks:
                    print(f"{mode:<7} {corner:<13} {gate:<32} {check:<6} {'missing':>10}")
                    missing.append(f"{mode}/{corner}/{gate}/{check}")
                    continue
                counted += 1
                slack, start, _ = checks[(gate, check)]
                print(f"{mode:<7} {corner:<13} {gate:<32} {check:<6} {slack:>10.3f}  {start}")
                if slack < 0:
                    negative.append(f"{mode}/{corner}/{gate}/{check} {slack:.3f} ns")

if len(set(gate_sets.values())) > 1:
    missing.append("the gates listed differ between modes or corners")
if missing or negative:
    fail(", ".join([f"missing {m}" for m in missing] + [f"negative slack {n}" for n in negative]))
legs = len(MODES) * len(CORNERS) * len(LEGS) * len(CHECKS)
print(f"gating_checks: PASS: {counted} checks, none negative ({legs} of the mux legs,"
      f" {counted - legs} of {len(next(iter(gate_sets.values()))) - len(LEGS)} datapath gates)")
