#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PHASES = ["power-up", "core_rst_n", "ring_rst_n", "fec_rst_n", "clk_rst_n"]


def fail(message):
    print(f"four_state: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Four-state simulation of the RTL through every reset.")
parser.add_argument("--design", default="design.json", help="file list of the RTL")
parser.add_argument("--rtl-dir", help="take the RTL files from this folder instead of rtl/")
parser.add_argument("--out", default="build/checks/four_state")
parser.add_argument("--timeout", type=int, default=900, help="seconds")
args = parser.parse_args()

root = Path(__file__).resolve().parent.parent
simulate = os.environ.get("SIMULATE")
if not simulate:
    fail("SIMULATE is not set (the simulator's compile-and-run command, from tools/tools.mk)")

# sources
try:
    design = json.loads((root / args.design).read_text())
    rtl = [root / name for name in design["files"]]
    includes = [root / name for name in design.get("inc", [])]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the file list {args.design}: {error}")
if args.rtl_dir:
    rtl_dir = Path(args.rtl_dir).resolve()
    rtl = [rtl_dir / path.name if path.parent == root / "rtl" else path for path in rtl]
    includes = [rtl_dir / "include"] + includes

cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
bench = [root / "tb/acq_tb_pkg.sv", root / "tb/acq_clock_source.sv", root / "tb/acq_ring_bfm.sv",
         root / "tests/four_state/four_state_tb.sv"]
sources = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v",
           *sorted((root / "tb/macro_models").glob("*.v")), *rtl, *bench]
for source in sources:
    if not source.is_file():
        fail(f"{source} not found")

# simulation
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
log = out / "sim.log"
command = shlex.split(simulate) + ["--top", "four_state_tb", "-DFUNCTIONAL", "-DUNIT_DELAY="] \
    + [f"-I{path}" for path in includes if path.is_dir()] + [str(s) for s in sources]
print(f"four_state: {len(rtl)} RTL files{' from ' + args.rtl_dir if args.rtl_dir else ''}")
try:
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=out, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"simulation ran past {args.timeout} s, see {log}")
text = log.read_text(errors="replace")
if result.returncode != 0:
    print("\n".join(text.splitlines()[-20:]))
    fail(f"simulator exited with {result.returncode}, see {log}")

# verdict
for line in text.splitlines():
    if line.startswith("FOUR_STATE [") or " ERROR " in line:
        print(line)

phases = {}
for match in re.finditer(r"^FOUR_STATE phase (\S+) samples (\d+) unknown (\d+)", text, re.M):
    phases[match[1]] = (int(match[2]), int(match[3]))
done = re.search(r"^FOUR_STATE done samples (\d+) unknown (\d+) bench errors (\d+)", text, re.M)
if not done:
    fail(f"the bench did not finish, see {log}")

failed = []
print(f"{'reset':<12} {'samples':>8} {'unknown':>8}")
for phase in PHASES:
    if phase not in phases:
        print(f"{phase:<12} {'-':>8} {'-':>8}  missing")
        failed.append(f"{phase} not run")
        continue
    samples, unknown = phases[phase]
    print(f"{phase:<12} {samples:>8} {unknown:>8}")
    if samples == 0:
        failed.append(f"{phase} not sampled")
    if unknown:
        failed.append(f"{unknown} unknown samples after {phase}")
if int(done[3]):
    failed.append(f"{done[3]} bench errors")

if failed:
    fail(", ".join(failed))
print(f"four_state: PASS: {done[1]} samples of the control outputs, none unknown")
