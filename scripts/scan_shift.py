#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 8


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="chain list: chain position domain pin instance")
parser.add_argument("--out", default="build/checks/scan_shift")
parser.add_argument("--timeout", type=int, default=1800, help="seconds")
args = parser.parse_args()

root = Path(__file__).resolve().parent.parent
cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sources = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v",
           *sorted((root / "tb/macro_models").glob("*.v")),
           Path(args.netlist).resolve(), root / "tests/scan/scan_shift_tb.sv"]
for source in sources:
    if not source.is_file():
        fail(f"{source} not found")

simulate = os.environ.get("SIMULATE")
if not simulate:
    fail("SIMULATE is not set (the simulator's compile-and-run command, from tools/tools.mk)")

# chain list
lengths = [0] * CHAINS
inverted = [0] * CHAINS
for number, line in enumerate(Path(args.chains).read_text().splitlines(), 1):
    if not line.strip():
        continue
    fields = line.split()
    if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
        fail(f"{args.chains}:{number}: cannot read '{line}'")
    chain, position, pin = int(fields[0]), int(fields[1]), fields[3]
    if chain >= CHAINS:
        fail(f"{args.chains}:{number}: chain {chain} out of range")
    if position != lengths[chain]:
        fail(f"{args.chains}:{number}: chain {chain} position {position}, expected {lengths[chain]}")
    if pin not in ("Q", "Q_N"):
        fail(f"{args.chains}:{number}: output pin {pin}")
    lengths[chain] += 1
    inverted[chain] ^= (pin == "Q_N")
for chain in range(CHAINS):
    if lengths[chain] == 0:
        fail(f"chain {chain} is missing from {args.chains}")

# simulation
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
log = out / "sim.log"
plusargs = [f"+length{c}={lengths[c]}" for c in range(CHAINS)] + [f"+invert{c}={inverted[c]}" for c in range(CHAINS)]
command = shlex.split(simulate) + ["--top", "scan_shift_tb", "-DFUNCTIONAL", "-DUNIT_DELAY="] \
    + [str(s) for s in sources] + plusargs
print(f"scan_shift: {args.netlist}, chains {lengths}")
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
reported = {}
for line in text.splitlines():
    match = re.match(r"SCAN chain (\d+) length (\d+) (pass|FAIL)(.*)", line)
    if match:
        reported[int(match[1])] = (int(match[2]), match[3], match[4])
if not re.search(r"^SCAN done \d+ shifts, \d+ chains failed", text, re.M):
    fail(f"the bench did not finish, see {log}")

failed = 0
print(f"{'chain':>5} {'length':>7}  result")
for chain in range(CHAINS):
    if chain not in reported:
        print(f"{chain:>5} {lengths[chain]:>7}  no result")
        failed += 1
        continue
    length, verdict, detail = reported[chain]
    if length != lengths[chain]:
        verdict, detail = "FAIL", f": bench ran {length}, list has {lengths[chain]}"
    print(f"{chain:>5} {lengths[chain]:>7}  {verdict}{detail}")
    failed += verdict != "pass"

if failed:
    fail(f"{failed} of {CHAINS} chains")
print(f"scan_shift: PASS: {CHAINS} chains, {sum(lengths)} flops")
