#!/usr/bin/env python3
"""Builds the testbench from a tree of sources and runs every run of design.json.

Runs named in the expectations file must fail and print each of their messages there;
every other run must pass.
"""
import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", default="design.json", help="file lists and runs")
parser.add_argument("--source", required=True, help="folder whose rtl/ and tb/ take the place of the project's")
parser.add_argument("--out", required=True)
parser.add_argument("--expect-fail", help="lines of 'RUN: message' for runs that must fail with that message")
parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
args = parser.parse_args()

root = Path.cwd()
source = Path(args.source)
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
design = json.loads(Path(args.design).read_text())


def place(name):
    """A project path, taken from the source tree if it lies under rtl/ or tb/."""
    path = Path(name)
    if path.parts[0] in ("rtl", "tb"):
        return source / path
    return root / path


expected = {}
if args.expect_fail:
    for line in Path(args.expect_fail).read_text().splitlines():
        if not line.strip():
            continue
        run, separator, message = line.partition(":")
        if not separator or not message.strip():
            sys.exit(f"bench_runs: unparsed line in {args.expect_fail}: {line}")
        expected.setdefault(run.strip(), []).append(message.strip())

kit = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
bench = design["bench"]
files = [place(name) for name in design["files"]] + [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"]
files += sorted((source / "tb/macro_models").glob("*.v")) + [place(name) for name in bench["files"]]
includes = [place(name) for name in design["inc"] + bench["inc"]]
for path in files + includes:
    if not path.exists():
        sys.exit(f"bench_runs: {path} not found")

command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
           "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
           "-DFUNCTIONAL", "-DUNIT_DELAY=", "--Mdir", str(out / "obj")]
command += [f"-I{path}" for path in includes] + [str(path) for path in files]
with open(out / "build.log", "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        sys.exit(f"bench_runs: the bench did not build, see {out / 'build.log'}")

period = design["clocks"][0]["period_ns"]
runs = [entry.split() for entry in bench["plusargs"]]
names = [",".join(word.lstrip("+") for word in words) for words in runs]
unknown = sorted(set(expected) - set(names))
if unknown:
    sys.exit(f"bench_runs: expected failures name no run: {' '.join(unknown)}")

misses = 0
for name, words in zip(names, runs):
    log_path = out / f"{name}.log"
    try:
        result = subprocess.run([str(out / "obj" / f"V{bench['top']}"), *words, f"+period_ns={period}"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        text = result.stdout
    except subprocess.TimeoutExpired:
        text = ""
        result = None
    log_path.write_text(text)
    verdicts = [line for line in text.splitlines() if line in ("BENCH PASS", "BENCH FAIL")]
    passed = (result is not None and result.returncode == 0 and verdicts and verdicts[-1] == "BENCH PASS"
              and "BENCH FAIL" not in verdicts)
    if name in expected:
        found = {message: [line for line in text.splitlines() if message in line] for message in expected[name]}
        missing = [message for message, lines in found.items() if not lines]
        if passed or missing:
            wanted = "' and '".join(missing or expected[name])
            print(f"bench_runs: {name}: MISS, expected to fail with '{wanted}', see {log_path}")
            misses += 1
        else:
            print(f"bench_runs: {name}: fails as expected")
            for lines in found.values():
                for line in lines[:2]:
                    print(f"  {line}")
    elif passed:
        print(f"bench_runs: {name}: passes")
    else:
        state = "timed out" if result is None else "fails"
        print(f"bench_runs: {name}: MISS, {state}, see {log_path}")
        misses += 1

if misses:
    print(f"bench_runs: FAIL: {misses} of {len(names)} runs not as expected")
    sys.exit(1)
print(f"bench_runs: PASS: {len(names)} runs as expected, {len(expected)} of them failing")
