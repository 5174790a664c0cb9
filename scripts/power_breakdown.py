#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_")
TREE_CELL = re.compile(r"__(clkbuf|clkinv|clkinvlp|buf|inv|bufinv|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_")
COLUMNS = ["sequential", "combinational", "clock", "other"]
REPORT_FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                  "combinational_power_mw", "leakage_power_mw"]


def fail(message):
    print(f"power_breakdown: FAIL: {message}")
    sys.exit(1)


def read_liberty(paths):
    cells = {}
    cell = None
    pin = None
    token = re.compile(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)|\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)'
                       r'|\bdirection\s*:\s*"?(\w+)|\bclock\s*:\s*"?(true)|\b(ff|latch)\s*\('
                       r'|\b(clock_gating_integrated_cell)\b')
    for path in paths:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            fail(f"cannot read the library {path}: {error}")
        for match in token.finditer(text):
            if match[1]:
                cell = cells.setdefault(match[1], {"pins": {}, "clocks": set(), "kind": "logic"})
                pin = None
            elif cell is None:
                continue
            elif match[2]:
                pin = match[3]
            elif match[4] and pin:
                cell["pins"].setdefault(pin, match[4])
            elif match[5] and pin:
                cell["clocks"].add(pin)
            elif match[6] and cell["kind"] == "logic":
                cell["kind"] = "flop" if match[6] == "ff" else "latch"
            elif match[7]:
                cell["kind"] = "gate"
    return cells


def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    names = []
    for item in text.split(","):
        item = item.strip()
        if item:
            names.append(item)
    return names


def read_netlist(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        fail(f"cannot read the netlist {path}: {error}")
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for match in statement.finditer(text):
        cell, name, body = match[1], match[2], match[3]
        if cell == "module":
            continue
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for pin in connection.finditer(body):
            pins[pin[1]] = net_names(pin[2])
        instances[name] = (cell, pins)
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        if match[1] is None:
            outputs.add(match[3])
        else:
            high, low = int(match[1]), int(match[2])
            for bit in range(min(high, low), max(high, low) + 1):
                outputs.add(f"{match[3]}[{bit}]")
    return instances, outputs


def unit_of(name):
    if "." not in name:
        return None
    return name.split(".", 1)[0]


def default_libraries():
    root = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
    libraries = [root / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"]
    design = json.loads((Path(__file__).resolve().parent.parent / "design.json").read_text())
    for macro in design["macros"]:
        libraries.append(root / f"sky130_sram_macros/lib/{macro}_TT_1p8V_25C.lib")
    return [str(path) for path in libraries]


def read_power(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the power report {path}: {error}")
    with handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path}:1: header {first}, expected {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if fields[0] in power:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            power[fields[0]] = (fields[1], values[3])
    if not power:
        fail(f"{path} lists no instance")
    return power


def main():
    parser = argparse.ArgumentParser(description="Power of each unit from the sign-off power report.")
    parser.add_argument("--instances", required=True, help="power per instance (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="routed flat netlist")
    parser.add_argument("--report", help="the sign-off report.json, for its power figures")
    parser.add_argument("--liberty", action="append", help="cell and macro libraries (default: the kit's)")
    args = parser.parse_args()

    for path in [args.instances, args.netlist] + ([args.report] if args.report else []):
        if not Path(path).is_file():
            fail(f"{path} not found")
    power = read_power(args.instances)
    library = read_liberty(args.liberty or default_libraries())
    instances, outputs = read_netlist(args.netlist)
    if not instances:
        fail(f"no instance read from {args.netlist}")

    # every listed instance must be in the netlist
    missing = [name for name in power if name not in instances]
    if missing:
        fail(f"{len(missing)} instances of {args.instances} not in the netlist, first {missing[0]}")
    unlisted = [name for name in instances if name not in power]
    for name, (cell, _) in instances.items():
        if cell not in library and PHYSICAL.search(cell):
            library[cell] = {"pins": {pin: "input" for pin in instances[name][1]}, "clocks": set(), "kind": "logic"}
        if cell not in library:
            fail(f"cell {cell} of {name} is in no library")
        if power.get(name, (cell,))[0] != cell:
            fail(f"{name} is {cell} in the netlist and {power[name][0]} in {args.instances}")

    # drivers and loads
    driver = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        directions = library[cell]["pins"]
        for pin, nets in pins.items():
            direction = directions.get(pin)
            if direction is None:
                fail(f"pin {pin} of {cell} ({name}) is not in its library")
            for net in nets:
                if direction == "output":
                    driver[net] = name
                else:
                    loads[net].append(name)

    def kind(name):
        cell = instances[name][0]
        if PHYSICAL.search(cell):
            return "physical"
        return library[cell]["kind"]

    def is_macro(name):
        return instances[name][0].startswith("sky130_sram_")

    # clock tree: buffers and inverters with flat names above a clock pin
    tree_sinks = defaultdict(lambda: defaultdict(int))
    clock_named = set()
    for name, (cell, pins) in instances.items():
        for pin in library[cell]["clocks"]:
            if kind(name) in ("physical",) or pin not in pins:
                continue
            unit = unit_of(name) or "unattributed"
            for net in pins[pin]:
                seen = set()
                source = driver.get(net)
                while source and source not in seen and unit_of(source) is None \
                        and TREE_CELL.search(instances[source][0]):
                    seen.add(source)
                    tree_sinks[source][unit] += 1
                    inputs = [n for p, ns in instances[source][1].items()
                              if library[instances[source][0]]["pins"].get(p) == "input" for n in ns]
                    source = driver.get(inputs[0]) if len(inputs) == 1 else None
                if source and unit_of(source) and kind(source) == "logic":
                    clock_named.add(source)

    # named logic ahead of the tree, such as the clock mux
    pending = list(clock_named)
    while pending:
        cell, pins = instances[pending.pop()]
        for pin, nets in pins.items():
            if library[cell]["pins"].get(pin) != "input":
                continue
            for net in nets:
                source = driver.get(net)
                if source and source not in clock_named and unit_of(source) and kind(source) == "logic":
                    clock_named.add(source)
                    pending.append(source)

    # output cones of the other flat cells
    units = sorted({unit_of(name) for name in instances if unit_of(name)})
    units += ["ports", "unattributed"]
    bit = {unit: 1 << index for index, unit in enumerate(units)}
    cone = {}

    def endpoint(name):
        if unit_of(name):
            return bit[unit_of(name)]
        if kind(name) in ("flop", "latch", "gate"):
            return bit["unattributed"]
        return None

    def fanout(name):
        cell, pins = instances[name]
        result = []
        for pin, nets in pins.items():
            if library[cell]["pins"].get(pin) != "output":
                continue
            for net in nets:
                if net in outputs:
                    result.append(None)
                result.extend(load for load in loads.get(net, []) if kind(load) != "physical")
        return result

    for start in instances:
        if start in cone or endpoint(start) is not None or kind(start) == "physical" or is_macro(start):
            continue
        stack = [(start, iter(fanout(start)))]
        cone[start] = 0
        while stack:
            name, pending = stack[-1]
            advanced = False
            for load in pending:
                if load is None:
                    cone[name] |= bit["ports"]
                    continue
                mark = endpoint(load)
                if mark is not None:
                    cone[name] |= mark
                elif load in cone:
                    cone[name] |= cone[load]
                else:
                    cone[load] = 0
                    stack.append((load, iter(fanout(load))))
                    advanced = True
                    break
            if not advanced:
                stack.pop()
                if stack:
                    cone[stack[-1][0]] |= cone[name]

    # shares
    table = defaultdict(lambda: defaultdict(float))
    unreached = []
    for name, (cell, _) in instances.items():
        watts = power.get(name, (cell, 0.0))[1]
        category = kind(name)
        if category == "physical":
            table["physical"]["other"] += watts
            table["physical"]["cells"] += 1
            continue
        if is_macro(name):
            table["macros"]["other"] += watts
            table["macros"]["cells"] += 1
            continue
        unit = unit_of(name)
        if unit:
            column = {"flop": "sequential", "latch": "sequential", "gate": "clock"}.get(category, "combinational")
            if name in tree_sinks or name in clock_named:
                column = "clock"
            table[unit][column] += watts
            table[unit]["cells"] += 1
            if column == "sequential":
                table[unit]["registers"] += 1
            continue
        if category in ("flop", "latch"):
            table["unattributed"]["sequential"] += watts
            table["unattributed"]["cells"] += 1
            table["unattributed"]["registers"] += 1
            continue
        if name in tree_sinks or category == "gate":
            sinks = tree_sinks.get(name) or {"unattributed": 1}
            count = sum(sinks.values())
            for sink_unit, number in sinks.items():
                table[sink_unit]["clock"] += watts * number / count
                table[sink_unit]["cells"] += number / count
            continue
        reached = [unit for unit in units if cone.get(name, 0) & bit[unit]]
        if not reached:
            unreached.append(name)
            reached = ["unattributed"]
        for unit in reached:
            table[unit]["combinational"] += watts / len(reached)
            table[unit]["cells"] += 1 / len(reached)

    # table
    lanes = [unit for unit in table if unit.startswith("gen_lane[")]
    lanes.sort(key=lambda unit: int(re.search(r"\d+", unit)[0]))
    named = sorted(unit for unit in table if unit not in lanes and unit not in ("ports", "unattributed", "physical", "macros"))
    rows = named + lanes
    if lanes:
        for key in ["registers", "cells"] + COLUMNS:
            table["lanes"][key] = sum(table[unit][key] for unit in lanes)
    extra = [unit for unit in ("ports", "unattributed") if unit in table]
    total = defaultdict(float)
    for unit in rows + extra + ["physical", "macros"]:
        for key in ["registers", "cells"] + COLUMNS:
            total[key] += table[unit][key]

    def line(label, values):
        watts = sum(values[key] for key in COLUMNS)
        return (f"{label:<18} {values['registers']:>9.0f} {values['cells']:>9.0f} {values['sequential'] * 1e3:>10.3f}"
                f" {values['combinational'] * 1e3:>13.3f} {values['clock'] * 1e3:>9.3f} {watts * 1e3:>9.3f}")

    print(f"{'unit':<18} {'registers':>9} {'cells':>9} {'sequential':>10} {'combinational':>13} {'clock':>9} {'total':>9}")
    for unit in rows:
        print(line(unit, table[unit]))
    if lanes:
        print(line("lanes", table["lanes"]))
    for unit in extra + ["physical", "macros"]:
        print(line(unit, table[unit]))
    print(line("total", total))
    print("power in mW; shared logic is split equally between the units that it feeds")

    listed = sum(watts for _, watts in power.values())
    counted = sum(total[key] for key in COLUMNS)
    logic = counted - table["macros"]["other"]
    print(f"power_breakdown: {len(instances)} instances, {len(unlisted)} without a row, "
          f"{len(unreached)} that reach no register")
    print(f"power_breakdown: sum of the report {listed * 1e3:.3f} mW, of the table {counted * 1e3:.3f} mW, "
          f"logic {logic * 1e3:.3f} mW")

    if args.report:
        try:
            figures = json.loads(Path(args.report).read_text())["figures"]
            values = {key: float(figures[key]) for key in REPORT_FIGURES}
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"cannot read the power figures of {args.report}: {error}")
        for key in REPORT_FIGURES:
            print(f"report {key:<24} {values[key]:>10.3f}")
        print(f"report {'logic_power_mw':<24} {values['power_mw'] - values['macro_power_mw']:>10.3f}")

    if abs(counted - listed) > 1e-3 * abs(listed):
        fail(f"table total {counted * 1e3:.3f} mW against {listed * 1e3:.3f} mW in {args.instances}")
    print("power_breakdown: PASS")


if __name__ == "__main__":
    main()
