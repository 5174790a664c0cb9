#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = {"func_w": "clk_w", "func_n": "clk_n", "shift": "scan_clk"}
CORNERS = {"ss_100C_1v60": "slow", "tt_025C_1v80": "typical", "ff_n40C_1v95": "fast"}
RC_RULES = {"ss_100C_1v60": "max", "tt_025C_1v80": "nom", "ff_n40C_1v95": "min"}

# skew and insertion limits in ns, and the duty-cycle distortion from pin to
# sink: 0.208 ns on the core tree is the 94.5 MHz grade's budget (5.208 ns pin
# phase to 5.0 ns sink phase), below the 0.25 ns of 78.75 MHz
LIMITS = {"core": (0.6, 3.5), "fec": (0.5, 3.0)}
DISTORTION = {"core": 0.208, "fec": 0.25}

root = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"tree_measure: FAIL: {message}")
    sys.exit(1)


def rc_rules(corner, extract):
    if not extract:
        return ""
    rules = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.tech/openlane" \
        / f"rules.openrcx.sky130A.{RC_RULES[corner]}.calibre"
    if not rules.is_file():
        fail(f"{rules} not found")
    return str(rules)


def measure(layout_def, extract, mode, corner, spef, out, timeout):
    out.mkdir(parents=True, exist_ok=True)
    log = out / f"{mode}.{corner}.log"
    extracted = out / f"{mode}.{corner}.spef"
    environment = dict(os.environ, LAYOUT_DEF=str(layout_def), MODE=mode, CORNER=corner, ROLE=CORNERS[corner],
                       MODE_SDC=str(root / f"constraints/clinker_acq_{mode}.sdc"),
                       SPEF=str(extracted) if extract else spef.replace("CORNER", corner) if spef else "",
                       RC_RULES=rc_rules(corner, extract),
                       VIEW_DIR=str(root / "build/layout/views"))
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(root / "scripts/tree_measure.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=root, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"{mode} {corner}: timer ran past {timeout} s, see {log}"
    finally:
        extracted.unlink(missing_ok=True)
    if result.returncode != 0:
        return f"{mode} {corner}: timer exited with {result.returncode}, see {log}"
    return None


def summarize(log, mode):
    text = log.read_text(errors="replace")
    if not re.search(r"^tree: done ", text, re.M):
        fail(f"{log} is incomplete")
    periods = {m[1]: float(m[2]) for m in re.finditer(r"^tree: clock (\S+) period (\S+)", text, re.M)}
    clocks = {"core": MODES[mode], "fec": "clk_fec"}
    foreign = re.findall(r"^tree: foreign (\S+) (\S+) (\S+)", text, re.M)
    trees = {}
    for line in text.splitlines():
        if not line.startswith("tree: sink "):
            continue
        fields = line.split()
        if len(fields) != 7:
            fail(f"{log}: cannot read '{line}'")
        tree, kind, pin = fields[2], fields[3], fields[4]
        try:
            rise, fall = float(fields[5]), float(fields[6])
        except ValueError:
            fail(f"{log}: no arrival at {pin} ('{line}')")
        if tree not in clocks or clocks[tree] not in periods:
            fail(f"{log}: clock of the {tree} tree is not defined")
        if abs(rise) > 1e6 or abs(fall) > 1e6:
            fail(f"{log}: {clocks[tree]} does not reach {pin}")
        distortion = abs((fall - periods[clocks[tree]] / 2) - rise)
        trees.setdefault(tree, []).append((rise, distortion, pin, kind))
    return trees, foreign


parser = argparse.ArgumentParser(description="Skew, insertion and duty-cycle distortion of the built clock trees.")
parser.add_argument("--def", dest="layout_def", required=True, help="layout with its clock tree")
parser.add_argument("--extract", action="store_true", help="extract parasitics from the routed layout")
parser.add_argument("--spef", help="parasitics with CORNER in the name; placement estimates without it")
parser.add_argument("--out", default="build/checks/tree_measure")
parser.add_argument("--timeout", type=int, default=1200, help="seconds for each timer run")
args = parser.parse_args()

layout_def = Path(args.layout_def).resolve()
if not layout_def.is_file():
    fail(f"{layout_def} not found")
out = Path(args.out)
parasitics = "extracted" if args.extract else "read" if args.spef else "estimated placement"
print(f"tree_measure: {args.layout_def} with {parasitics} parasitics, OCV derates off")
with ThreadPoolExecutor(max_workers=8) as pool:
    runs = [pool.submit(measure, layout_def, args.extract, mode, corner, args.spef, out, args.timeout)
            for mode in MODES for corner in CORNERS]
errors = [run.result() for run in runs if run.result()]
if errors:
    fail("; ".join(errors))

# table
misses = []
print(f"{'mode':<7} {'corner':<13} {'tree':<5} {'sinks':>6} {'min':>6} {'max':>6} {'skew':>6} {'dcd':>6}  latest sink")
for mode in MODES:
    for corner in CORNERS:
        trees, foreign = summarize(out / f"{mode}.{corner}.log", mode)
        for tree, name, master in foreign:
            misses.append(f"{mode}/{corner}: the {tree} clock reaches {name} ({master})")
        for tree, (skew_limit, insertion_limit) in LIMITS.items():
            sinks = trees.get(tree, [])
            if not sinks:
                misses.append(f"{mode}/{corner}/{tree}: no sinks")
                continue
            low = min(sinks)
            high = max(sinks)
            worst_distortion = max(sinks, key=lambda sink: sink[1])
            skew = high[0] - low[0]
            print(f"{mode:<7} {corner:<13} {tree:<5} {len(sinks):>6} {low[0]:>6.3f} {high[0]:>6.3f} {skew:>6.3f}"
                  f" {worst_distortion[1]:>6.3f}  {high[2]}")
            if skew > skew_limit:
                misses.append(f"{mode}/{corner}/{tree} skew {skew:.3f} ns over {skew_limit}")
            if high[0] > insertion_limit:
                misses.append(f"{mode}/{corner}/{tree} insertion {high[0]:.3f} ns over {insertion_limit} at {high[2]}")
            if worst_distortion[1] > DISTORTION[tree]:
                misses.append(f"{mode}/{corner}/{tree} duty-cycle distortion {worst_distortion[1]:.3f} ns"
                              f" over {DISTORTION[tree]} at {worst_distortion[2]}")

if misses:
    for miss in misses[:40]:
        print(f"  {miss}")
    fail(f"{len(misses)} misses")
print(f"tree_measure: PASS: {len(MODES)} modes at {len(CORNERS)} corners")
