#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ["func_w", "func_n", "shift"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SLACK_CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
CORE_CLOCK = {"func_w": "clk_w", "func_n": "clk_n", "shift": "scan_clk"}
TOP = "clinker_acq"
WRAPPER_TOP = "clinker_acq_wrapper"
INSTANCE = "u_block"

# Tolerances in ns, derived in the integration notes. The models come from
# the layout tool's timer and the flat reference from the sign-off timer,
# which read the same clock pins up to 0.015 ns apart at the slow corner
# (R23; 0.010 ns in R07), and the difference enters both the budget's
# reference and the capture clock. Outputs may also read low by the
# reconvergence credit that the flat block takes between its launching
# register and the register of the budget, at most the spread of early and
# late arrival there.
INPUT_TOLERANCE = 0.030
OUTPUT_TOLERANCE = 0.030
LATENCY_TOLERANCE = 0.015

# Ports held by case analysis have no paths, and resets bounded by
# set_max_delay -ignore_clock_latency become setup arcs that count the clock
# latency, so neither is compared. The resets are bounded inside the block.
UNCOMPARED = {
    "func_w": {"test_mode", "scan_en", "core_rst_n", "ring_rst_n", "fec_rst_n", "clk_rst_n"},
    "func_n": {"test_mode", "scan_en", "core_rst_n", "ring_rst_n", "fec_rst_n", "clk_rst_n"},
    "shift": {"test_mode", "fec_rst_n", "clk_rst_n"},
}

root = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"model_check: FAIL: {message}")
    sys.exit(1)


def write_wrapper(netlist, path):
    ports = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
            if match:
                ports.append((match[1], match[2] or "", match[3]))
            elif re.match(r"^\s*(wire|sky130_|endmodule)", line):
                break
    if len(ports) < 10:
        fail(f"{netlist}: found {len(ports)} ports in the module header")
    lines = [f"module {WRAPPER_TOP} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in ports]
    lines.append(f"  {TOP} {INSTANCE} (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run_model(args, mode, corner, model, wrapper):
    log = args.out / f"model.{mode}.{corner}.log"
    environment = dict(os.environ, SIDE="model", CORNER_LIB=args.corner_lib[corner], TECH_LEF=args.tech_lef,
                       BLOCK_LEF=str(args.handoff / f"{TOP}.lef"), MODEL_LIB=str(model), WRAPPER=str(wrapper),
                       WRAPPER_TOP=WRAPPER_TOP, BLOCK_INSTANCE=INSTANCE,
                       VIEW_SDC=str(args.handoff / f"{TOP}_{mode}.sdc"), BLOCK_CORNER=corner)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(root / "scripts/port_timing.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=root,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return f"{mode} {corner}: timer ran past {args.timeout} s, see {log}"
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "check: done" not in text:
        return f"{mode} {corner}: timer failed, see {log}"
    return None


def read_side(log):
    ports = {}
    clock_pins = {}
    arrivals = {}
    if not log.is_file():
        fail(f"{log} not found")
    text = log.read_text(errors="replace")
    if "check: done" not in text:
        fail(f"{log} is incomplete")
    for line in text.splitlines():
        if not line.startswith("check: "):
            continue
        words = line.split()
        if words[1] == "port":
            if len(words) != 8:
                fail(f"{log}: cannot read '{line}'")
            ports[words[2]] = {"direction": words[3],
                               "setup": None if words[5] == "none" else float(words[5]),
                               "hold": None if words[7] == "none" else float(words[7])}
        elif words[1] == "clock_pin":
            clock_pins[words[2]] = (float(words[4]), float(words[6]))
        elif words[1] == "arrival":
            arrivals[words[2]] = (float(words[6]), float(words[8]))
    return ports, clock_pins, arrivals


# min_clock_tree_path and max_clock_tree_path of a clock pin: rise values by
# input transition
def tree_paths(lib, clock):
    text = lib.read_text()
    start = text.find(f'pin("{clock}")')
    if start < 0:
        fail(f"{lib}: no pin {clock}")
    end = text.find("\n    pin(", start + 1)
    block = text[start:end if end > 0 else len(text)]
    templates = {m[1]: [float(v) for v in m[2].split(",")]
                 for m in re.finditer(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]+)"\)', text)}
    paths = {}
    for kind in ("min", "max"):
        match = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{{\s*values\(\"([^\"]+)\"\)", block)
        if not match:
            fail(f"{lib}: {clock} has no {kind}_clock_tree_path")
        paths[kind] = (templates[match[1]], [float(v) for v in match[2].split(",")])
    return paths


def lookup(table, slew):
    index, values = table
    position = min(max(bisect.bisect_left(index, slew), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    share = (slew - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


def read_tree(folder, mode, corner):
    log = folder / f"{mode}.{corner}.log"
    if not log.is_file():
        fail(f"{log} not found: run the tree measurement on the views' parasitics first")
    text = log.read_text(errors="replace")
    if not re.search(r"^tree: done ", text, re.M):
        fail(f"{log} is incomplete")
    trees = {}
    for line in text.splitlines():
        if line.startswith("tree: sink "):
            fields = line.split()
            trees.setdefault(fields[2], []).append(float(fields[5]))
    return {tree: (min(values), max(values)) for tree, values in trees.items()}


def main():
    parser = argparse.ArgumentParser(description="Timing models in a wrapper against the flat routed block.")
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--tree", type=Path, required=True, help="tree measurement on the views' parasitics")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--corner-lib", action="append", default=[], help="CORNER=LIB")
    parser.add_argument("--case", type=Path, help="file of 'MODE CORNER MODEL' lines to time instead")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.corner_lib = dict(item.split("=", 1) for item in args.corner_lib)
    args.out.mkdir(parents=True, exist_ok=True)

    runs = [(mode, corner, args.handoff / f"{TOP}_{mode}_{corner}.lib") for mode in MODES for corner in CORNERS]
    if args.case:
        runs = []
        for line in args.case.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                mode, corner, model = line.split()
                runs.append((mode, corner, args.handoff / model))
    for mode, corner, model in runs:
        if not model.is_file():
            fail(f"{model} not found")
    wrapper = args.out / "wrapper.v"
    write_wrapper(args.handoff / f"{TOP}.v", wrapper)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = [pool.submit(run_model, args, mode, corner, model, wrapper) for mode, corner, model in runs]
    errors = [result.result() for result in results if result.result()]
    if errors:
        fail("; ".join(errors))

    misses = []
    print("port slacks, worst of each kind (ns)")
    print(f"{'mode':<7} {'corner':<13} {'ports':<8} {'check':<6} {'flat':>8} {'model':>8} {'worst diff':>10}  at")
    for mode, corner, model in runs:
        if corner not in SLACK_CORNERS:
            continue
        flat, _, arrivals = read_side(args.handoff / "flat" / f"{mode}.{corner}.log")
        wrapped, _, _ = read_side(args.out / f"model.{mode}.{corner}.log")
        spread = max(late - early for early, late in arrivals.values())
        if set(flat) != set(wrapped):
            misses.append(f"{mode}/{corner}: ports differ: {sorted(set(flat) ^ set(wrapped))[:5]}")
        for direction in ("input", "output"):
            for check in ("setup", "hold"):
                worst_flat = worst_model = None
                worst = (0.0, "")
                for name in sorted(set(flat) & set(wrapped)):
                    if flat[name]["direction"] != direction or name in UNCOMPARED[mode]:
                        continue
                    a, b = flat[name][check], wrapped[name][check]
                    if a is None and b is None:
                        continue
                    if a is None or b is None:
                        misses.append(f"{mode}/{corner}: {name} {check} is timed in one side only ({a}, {b})")
                        continue
                    worst_flat = a if worst_flat is None else min(worst_flat, a)
                    worst_model = b if worst_model is None else min(worst_model, b)
                    difference = b - a
                    if abs(difference) > abs(worst[0]):
                        worst = (difference, name)
                    if direction == "input":
                        bad = abs(difference) > INPUT_TOLERANCE
                        limit = f"within {INPUT_TOLERANCE}"
                    else:
                        bad = difference > OUTPUT_TOLERANCE or difference < -(spread + OUTPUT_TOLERANCE)
                        limit = f"between -{spread + OUTPUT_TOLERANCE:.3f} and {OUTPUT_TOLERANCE}"
                    if bad:
                        misses.append(f"{mode}/{corner}: {name} {check} model {b:.4f} flat {a:.4f}, "
                                      f"difference {difference:+.4f} not {limit}")
                if worst_flat is None:
                    continue
                print(f"{mode:<7} {corner:<13} {direction:<8} {check:<6} {worst_flat:>8.3f} {worst_model:>8.3f}"
                      f" {worst[0]:>+10.4f}  {worst[1]}")

    # latencies: the model's tree paths at the pin's slew, after the port driver,
    # against the measured tree on the same parasitics
    print("clock latency, model against the tree measurement (ns)")
    print(f"{'mode':<7} {'corner':<13} {'clock':<9} {'tree min':>8} {'model':>8} {'tree max':>8} {'model':>8}")
    for mode, corner, model in runs:
        _, clock_pins, _ = read_side(args.out / f"model.{mode}.{corner}.log")
        tree = read_tree(args.tree, mode, corner)
        for clock, name in ((CORE_CLOCK[mode], "core"), ("clk_fec", "fec")):
            if clock not in clock_pins or name not in tree:
                misses.append(f"{mode}/{corner}: no {clock} pin or {name} tree to compare")
                continue
            arrival, slew = clock_pins[clock]
            paths = tree_paths(model, clock)
            early = arrival + lookup(paths["min"], slew)
            late = arrival + lookup(paths["max"], slew)
            print(f"{mode:<7} {corner:<13} {clock:<9} {tree[name][0]:>8.3f} {early:>8.3f} {tree[name][1]:>8.3f} {late:>8.3f}")
            # The model's tree paths also cover the leg synchronizers on the raw
            # clock, and in shift the ring registers on scan_clk, which the core
            # tree leaves out. So its shortest path may only be shorter and, in
            # shift, its longest only longer.
            low, high = tree[name]
            if early > low + LATENCY_TOLERANCE:
                misses.append(f"{mode}/{corner}: {clock} min latency model {early:.3f}, tree {low:.3f}")
            longer_allowed = mode == "shift" and name == "core"
            if late < high - LATENCY_TOLERANCE or (late > high + LATENCY_TOLERANCE and not longer_allowed):
                misses.append(f"{mode}/{corner}: {clock} max latency model {late:.3f}, tree {high:.3f}")

    if misses:
        for miss in misses[:40]:
            print(f"  {miss}")
        fail(f"{len(misses)} misses")
    print(f"model_check: PASS: {len(runs)} models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
