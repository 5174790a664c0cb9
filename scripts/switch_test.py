#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = {"ss_100C_1v60": "slow", "ff_n40C_1v95": "fast"}
RC_RULES = {"ss_100C_1v60": "max", "tt_025C_1v80": "nom", "ff_n40C_1v95": "min"}
DIRECTIONS = ["w_to_n", "n_to_w", "steady"]
# the grade of the requirements: clk_w at 78.75 MHz, no core clock phase under
# 6.0 ns; the 94.5 MHz grade runs with --period-w 10.582 --min-phase 5.0
PERIOD_W = 12.698
MIN_PHASE = 6.0
MUX_OUTPUT = ("core clock at the mux", "u_clock_mux.u_test_nand_o.gen_cell.u_cell", "Y")
SRAM_SINKS = ["u_env0.u_macro", "u_avg1.u_macro", "u_score.u_macro"]
FLOP_SINKS = 24

root = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"switch_test: FAIL: {message}")
    sys.exit(1)


def rc_rules(corner, extract):
    if not extract:
        return ""
    rules = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.tech/openlane" \
        / f"rules.openrcx.sky130A.{RC_RULES[corner]}.calibre"
    if not rules.is_file():
        fail(f"{rules} not found")
    return str(rules)


def write_sdf(layout_def, extract, corner, spef, sdf, timeout):
    log = sdf.with_suffix(".log")
    extracted = sdf.with_suffix(".spef")
    sdf.unlink(missing_ok=True)
    environment = dict(os.environ, LAYOUT_DEF=str(layout_def), CORNER=corner, ROLE=CORNERS[corner],
                       MODE_SDC=str(root / "constraints/clinker_acq_func_w.sdc"),
                       SPEF=str(extracted) if extract else spef.replace("CORNER", corner) if spef else "",
                       RC_RULES=rc_rules(corner, extract),
                       SDF=str(sdf),
                       VIEW_DIR=str(root / "build/layout/views"))
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(root / "scripts/switch_test.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=root, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"{corner}: timer ran past {timeout} s"
    finally:
        extracted.unlink(missing_ok=True)
    if result.returncode != 0 or not sdf.is_file():
        return f"{corner}: no SDF, see {log}"
    return None


def simulate(command, corner, sdf, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "sim.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command + [f"+sdf={sdf.resolve()}"], stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=folder, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"{corner}: simulation ran past {timeout} s, see {log}"
    if result.returncode != 0:
        return f"{corner}: simulator exited with {result.returncode}, see {log}"
    return None


def escaped(name):
    return "\\" + name + " "


parser = argparse.ArgumentParser(description="Live clock switches on a netlist with layout delays.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="layout_def", help="layout from which the SDF of each corner is written")
parser.add_argument("--extract", action="store_true", help="extract parasitics from the routed layout")
parser.add_argument("--spef", help="parasitics with CORNER in the name; placement estimates without it")
parser.add_argument("--sdf", help="existing SDF files with CORNER in the name, instead of --def")
parser.add_argument("--sink", action="append", default=[], help="further clock pin to watch, INSTANCE/PIN")
parser.add_argument("--period-w", type=float, default=PERIOD_W, help="clk_w period in ns")
parser.add_argument("--min-phase", type=float, default=MIN_PHASE, help="shortest core clock phase allowed, ns")
parser.add_argument("--switches", type=int, default=200, help="in each direction")
parser.add_argument("--out", default="build/checks/switch_test")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
args = parser.parse_args()
if not 0.0 < args.min_phase < args.period_w / 2:
    fail(f"minimum phase {args.min_phase} ns is not inside half of the clk_w period {args.period_w} ns")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
netlist = Path(args.netlist).resolve()
if not netlist.is_file():
    fail(f"{netlist} not found")
simulate_timed = os.environ.get("SIMULATE_TIMED")
if not simulate_timed:
    fail("SIMULATE_TIMED is not set (the simulator's command for timed netlists, from tools/tools.mk)")

# delays
if args.sdf:
    sdfs = {corner: Path(args.sdf.replace("CORNER", corner)) for corner in CORNERS}
elif args.layout_def:
    layout_def = Path(args.layout_def).resolve()
    if not layout_def.is_file():
        fail(f"{layout_def} not found")
    sdfs = {corner: out / f"{corner}.sdf" for corner in CORNERS}
    print(f"switch_test: writing SDF from {args.layout_def} with "
          f"{'extracted' if args.extract else 'read' if args.spef else 'estimated placement'} parasitics")
    with ThreadPoolExecutor(max_workers=2) as pool:
        runs = [pool.submit(write_sdf, layout_def, args.extract, corner, args.spef, sdfs[corner], args.timeout)
                for corner in CORNERS]
    errors = [run.result() for run in runs if run.result()]
    if errors:
        fail("; ".join(errors))
else:
    fail("give --def or --sdf")
for corner, sdf in sdfs.items():
    if not sdf.is_file():
        fail(f"{sdf} not found")

# probes: the mux output, three SRAM clock pins and flops spread over the core
text = netlist.read_text(errors="replace")
flops = sorted(set(re.findall(r"^\s*sky130_fd_sc_hd__s?dfx?[rs]?tp_\d+\s+\\(\S+)\s", text, re.M)))
flops = [name for name in flops if not name.startswith(("u_clock_mux.", "u_ring_if.", "u_soft_bus.", "u_fec_"))]
if len(flops) < FLOP_SINKS:
    fail(f"only {len(flops)} core flops found in {netlist}")
probes = [MUX_OUTPUT] + [(f"{name} clk0", name, "clk0") for name in SRAM_SINKS]
probes += [(f"{flops[i * len(flops) // FLOP_SINKS]} CLK", flops[i * len(flops) // FLOP_SINKS], "CLK")
           for i in range(FLOP_SINKS)]
for sink in args.sink:
    instance, _, pin = sink.replace("\\", "").rpartition("/")
    probes.append((f"{instance} {pin}", instance, pin))
for _, instance, _ in probes:
    if f"\\{instance} " not in text:
        fail(f"{instance} is not in {netlist}")
lines = [f"localparam int PROBES = {len(probes)};",
         "string probe_name [PROBES] = '{" + ", ".join(f'"{label}"' for label, _, _ in probes) + "};",
         "wire [PROBES-1:0] probe;"]
lines += [f"assign probe[{index}] = dut.{escaped(instance)}.{pin};" for index, (_, instance, pin) in enumerate(probes)]
(out / "switch_probes.svh").write_text("\n".join(lines) + "\n")

# simulation at each corner
cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sources = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v", *sorted((root / "tb/macro_models").glob("*.v")),
           netlist, root / "tb/acq_tb_pkg.sv", root / "tb/acq_clock_source.sv", root / "tb/acq_ring_bfm.sv",
           root / "tests/switch/switch_tb.sv"]
for source in sources:
    if not source.is_file():
        fail(f"{source} not found")
command = shlex.split(simulate_timed) + ["--top", "switch_tb", f"-I{out.resolve()}"] + [str(s) for s in sources] \
    + [f"+switches={args.switches}", f"+min_phase={args.min_phase}",
                                                f"+period_w={args.period_w}"]
print(f"switch_test: {args.switches} switches each way on {args.netlist}, {len(probes)} probes, "
      f"clk_w {args.period_w} ns, minimum phase {args.min_phase} ns")
with ThreadPoolExecutor(max_workers=2) as pool:
    runs = [pool.submit(simulate, command, corner, sdfs[corner], out / corner, args.timeout) for corner in CORNERS]
errors = [run.result() for run in runs if run.result()]
if errors:
    fail("; ".join(errors))

# verdict
problems = []
print(f"{'corner':<13} {'direction':<9} {'switches':>8} {'mux high':>9} {'mux low':>8} {'sink high':>10} {'sink low':>9}")
for corner in CORNERS:
    log = (out / corner / "sim.log").read_text(errors="replace")
    for line in log.splitlines():
        if line.startswith("SWITCH [") or " ERROR " in line:
            print(f"  {corner}: {line}")
    done = re.search(r"^SWITCH done w_to_n (\d+) n_to_w (\d+) longest (\S+) (\S+) ns edges (\d+) short (\d+) "
                     r"unknown (\d+) hung (\d+) errors (\d+)", log, re.M)
    if not done:
        problems.append(f"{corner}: the bench did not finish")
        continue
    phases = {}
    for match in re.finditer(r"^SWITCH phase (.+) (\S+) high (\S+) low (\S+)$", log, re.M):
        phases[(match[1], match[2])] = (float(match[3]), float(match[4]))
    counts = {"w_to_n": int(done[1]), "n_to_w": int(done[2]), "steady": None}
    for direction in DIRECTIONS:
        mux = phases.get((MUX_OUTPUT[0], direction))
        sinks = [value for (label, bucket), value in phases.items() if bucket == direction and label != MUX_OUTPUT[0]]
        if mux is None or len(sinks) != len(probes) - 1:
            problems.append(f"{corner} {direction}: phases missing")
            continue
        sink_high = min(value[0] for value in sinks)
        sink_low = min(value[1] for value in sinks)
        count = "" if counts[direction] is None else counts[direction]
        figures = " ".join(f"{value:>{width}.3f}" if value < 1e8 else f"{'none':>{width}}"
                           for value, width in ((mux[0], 9), (mux[1], 8), (sink_high, 10), (sink_low, 9)))
        print(f"{corner:<13} {direction:<9} {count:>8} {figures}")
        shortest = min(mux[0], mux[1], sink_high, sink_low)
        if max(mux[0], mux[1], sink_high, sink_low) > 1e8:
            problems.append(f"{corner} {direction}: a probe saw no whole phase")
        if shortest < args.min_phase:
            problems.append(f"{corner} {direction}: phase of {shortest:.3f} ns")
        if counts[direction] is not None and counts[direction] < args.switches:
            problems.append(f"{corner} {direction}: {counts[direction]} of {args.switches} switches completed")
    print(f"{corner:<13} longest switch {done[3]} ns (W to N), {done[4]} ns (N to W), {done[5]} clock edges")
    for label, index in (("phases under the limit", 6), ("unknown clock edges", 7), ("hung switches", 8),
                         ("bench errors", 9)):
        if int(done[index]):
            problems.append(f"{corner}: {done[index]} {label}")

if problems:
    fail(", ".join(problems))
print(f"switch_test: PASS: clk_w {args.period_w} ns, no core clock phase under {args.min_phase} ns at {len(CORNERS)} corners")
