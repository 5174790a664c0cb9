#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from power_breakdown import default_libraries, read_liberty, read_netlist, unit_of

WINDOWS = ["run", "IDLE", "SPECTRUM", "PEAK", "CONFIG", "SWEEP", "LOCKED", "FAILED", "HOLD", "unknown"]
GATE_CELL = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
TREE_CELL = re.compile(r"^sky130_fd_sc_hd__((clk)?(buf|inv)_\d+|bufinv_\d+|clkdlybuf\w*)$")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$|^\d+$")
HOLD_SHOWN = 20
FLOP_PINS = {"CLK", "D", "DE", "SCD", "SCE", "RESET_B", "SET_B"}
WORKLOAD = "+test=workload"
CORE_CLOCK_CELL = "u_clock_mux.u_test_nand_o.gen_cell.u_cell"
STATE_REGISTER = "u_sequencer.state_reg"
BENCH_SCOPE = "clinker_acq_tb.dut"


def fail(message):
    print(f"gate_activity: FAIL: {message}")
    sys.exit(1)


def reference(net):
    if net.startswith("\\"):
        return f"{BENCH_SCOPE}.{net} "
    return f"{BENCH_SCOPE}.{net}"


def concatenation(nets):
    return "{" + ", ".join(reference(net) for net in reversed(nets)) + "}"


def input_loads(instances, library):
    loads = {}
    for name, (cell, pins) in instances.items():
        directions = library.get(cell, {}).get("pins", {})
        for pin, nets in pins.items():
            if directions.get(pin) == "input":
                for net in nets:
                    loads.setdefault(net, []).append((name, pin))
    return loads


def tree_nets(instances, library, loads, root):
    inverted = {}
    pending = [(root, False)]
    while pending:
        net, parity = pending.pop()
        if net in inverted:
            continue
        inverted[net] = parity
        for name, _ in loads.get(net, []):
            cell, pins = instances[name]
            if TREE_CELL.match(cell):
                for output, direction in library[cell]["pins"].items():
                    if direction == "output":
                        pending.extend((driven, parity != ("inv" in cell)) for driven in pins.get(output, []))
    return inverted


def gated_registers(instances, library, loads, gates):
    flops = {gate: [] for gate in gates}
    others = {gate: {} for gate in gates}
    for gate, clock in gates.items():
        pending = [(clock, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                info = library.get(cell, {})
                if TREE_CELL.match(cell):
                    outputs = [pin for pin, direction in info["pins"].items() if direction == "output"]
                    for output in outputs:
                        for driven in pins.get(output, []):
                            pending.append((driven, inverted != ("inv" in cell)))
                elif info.get("kind") == "flop" and pin in info["clocks"]:
                    flops[gate].append((name, inverted != pin.endswith("_N")))
                else:
                    others[gate][f"{cell}/{pin}"] = others[gate].get(f"{cell}/{pin}", 0) + 1
    return flops, others


def hold_terms(instances, library, name):
    cell, pins = instances[name]

    def term(net):
        return net if CONSTANT.match(net) else reference(net)

    if not pins.get("D"):
        fail(f"gated register {name} ({cell}) has no D connection")
    if len(pins["D"]) != 1:
        fail(f"gated register {name} ({cell}) has D on {len(pins['D'])} nets")
    if pins.get("Q"):
        state = term(pins["Q"][0])
    elif pins.get("Q_N"):
        state = f"~{term(pins['Q_N'][0])}"
    else:
        fail(f"gated register {name} ({cell}) has no output connection to compare")
    inputs = [pin for pin, direction in library.get(cell, {}).get("pins", {}).items() if direction == "input"]
    unknown = sorted(pin for pin in inputs if pin not in FLOP_PINS)
    if unknown:
        fail(f"gated register {name} ({cell}) has input {', '.join(unknown)}, which the hold check does not model")
    open_pins = sorted(pin for pin in inputs if len(pins.get(pin, [])) != 1)
    if open_pins:
        fail(f"gated register {name} ({cell}) has {', '.join(open_pins)} not on exactly one net")
    loaded = term(pins["D"][0])

    # an enable flop loads D only with DE high, a scan flop SCD with SCE high
    if pins.get("DE"):
        loaded = f"({term(pins['DE'][0])} ? {loaded} : {state})"
    if pins.get("SCE"):
        loaded = f"({term(pins['SCE'][0])} ? {term(pins['SCD'][0])} : {loaded})"

    # high while neither asynchronous pin is asserted
    live = [term(pins[pin][0]) for pin in ("RESET_B", "SET_B") if pins.get(pin)]
    return loaded, state, " & ".join(live) if live else "1'b1"


def read_windows(path):
    lines = []
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        try:
            if len(fields) != 3 or fields[1] not in WINDOWS[:-1]:
                raise ValueError
            minimum = float(fields[2])
            if not 0.0 <= minimum <= 1.0:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
        lines.append((fields[0], fields[1], minimum))
    if not lines:
        fail(f"{path} lists no gate")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Idle cycles of each unit and closed cycles of each clock gate "
                                                 "in a testbench run of a netlist, and the hold rule of the gates.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--windows", help="lines: gate instance, window, minimum closed fraction "
                                           "(default tests/power/gate_windows.txt)")
    parser.add_argument("--plusargs", default=WORKLOAD,
                        help=f"the testbench run, as listed in design.json (default {WORKLOAD}); the gate windows "
                             "are judged on the workload run only")
    parser.add_argument("--out", default="build/checks/gate_activity")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    args.windows = args.windows or str(root / "tests/power/gate_windows.txt")
    workload = args.plusargs == WORKLOAD
    expected = read_windows(args.windows) if workload else []
    run = " ".join(argument.split("=", 1)[-1] for argument in shlex.split(args.plusargs)) or "default"
    simulate = os.environ.get("SIMULATE")
    if not simulate:
        fail("SIMULATE is not set (the simulator's compile-and-run command, from tools/tools.mk)")

    # bench as the sign-off runs it, with the netlist for the RTL
    try:
        bench = json.loads((root / "design.json").read_text())["bench"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the bench of design.json: {error}")
    if args.plusargs not in bench["plusargs"]:
        fail(f"design.json does not list the run {args.plusargs}")
    cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    sources = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v",
               *sorted((root / "tb/macro_models").glob("*.v")), Path(args.netlist).resolve(),
               *[root / name for name in bench["files"]], root / "tests/power/activity_probe.sv"]
    for source in sources:
        if not source.is_file():
            fail(f"{source} not found")

    # registers by unit, gates, core clock and state from the netlist
    library = read_liberty(default_libraries())
    instances, _ = read_netlist(args.netlist)
    units = {}
    gates = {}
    state = [None] * 4
    core_clock = None
    for name, (cell, pins) in instances.items():
        if GATE_CELL.match(cell):
            if not pins.get("GCLK"):
                fail(f"gate {name} has no GCLK net")
            gates[name] = pins["GCLK"][0]
            continue
        if name == CORE_CLOCK_CELL:
            core_clock = pins.get("Y", [None])[0]
        if library.get(cell, {}).get("kind") not in ("flop", "latch"):
            continue
        if pins.get("Q"):
            net, inverted = pins["Q"][0], False
        elif pins.get("Q_N"):
            net, inverted = pins["Q_N"][0], True
        else:
            continue
        units.setdefault(unit_of(name) or "unattributed", []).append(net)
        match = re.match(re.escape(STATE_REGISTER) + r"\[(\d)\](\$|$)", name)
        if match and int(match[1]) < 4:
            state[int(match[1])] = ("~" if inverted else "") + reference(net)
    if core_clock is None:
        fail(f"{CORE_CLOCK_CELL} (the core clock's output stage) is not in the netlist")
    if None in state:
        fail(f"{STATE_REGISTER}[3:0] is not complete in the netlist")
    if not gates:
        fail("the netlist has no clock gate")
    unit_names = sorted(units, key=lambda unit: (unit.startswith("gen_lane["), unit))
    gate_names = sorted(gates)

    # registers behind each gate, through the clock tree's buffers and inverters
    loads = input_loads(instances, library)
    gated, other_loads = gated_registers(instances, library, loads, gates)

    # A held edge is an edge of the mux output, so every gate with registers
    # behind it must take the core clock, uninverted, through the tree.
    core_tree = tree_nets(instances, library, loads, core_clock)
    for gate in gate_names:
        clock = instances[gate][1].get("CLK", [None])[0]
        if gated[gate] and core_tree.get(clock) is not False:
            fail(f"{gate} has registers behind it but does not take the core clock's rising edge on CLK")
    # Only the mux legs' gates end on logic. Any other cell in a gate's tree
    # would hide the registers behind it from the hold check.
    for gate in gate_names:
        if other_loads[gate] and not gate.startswith("u_clock_mux."):
            fail(f"{gate} drives {', '.join(sorted(other_loads[gate]))} in its tree, which is no tree cell")
    for gate in gate_names:
        for name, inverted in gated[gate]:
            if inverted:
                fail(f"{name} takes the falling edge of {gate}, which the hold check does not cover")
    hold_flops = [(name, gate) for gate in gate_names for name, _ in gated[gate]]
    if not hold_flops:
        fail("no register is clocked through a clock gate")

    # generated part of the probe
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"localparam int UNITS = {len(unit_names)};",
             f"localparam int GATES = {len(gate_names)};",
             "localparam string UNIT_NAMES [UNITS] = '{" + ", ".join(f'"{u}"' for u in unit_names) + "};",
             "localparam string GATE_NAMES [GATES] = '{" + ", ".join(f'"{g}"' for g in gate_names) + "};",
             f"wire core_clock = {reference(core_clock)};",
             "wire core_reset_n = clinker_acq_tb.core_rst_n;",
             "wire [3:0] state = {" + ", ".join(state[3::-1]) + "};",
             f"wire [GATES-1:0] gate_clock = {concatenation([gates[g] for g in gate_names])};"]
    for index, unit in enumerate(unit_names):
        width = len(units[unit])
        lines.append(f"wire [{width - 1}:0] unit_{index} = {concatenation(units[unit])};")
        lines.append(f"logic [{width - 1}:0] unit_{index}_last;")
    lines.append("task automatic sample_units(output bit [UNITS-1:0] changed);")
    for index in range(len(unit_names)):
        lines.append(f"  changed[{index}] = unit_{index} !== unit_{index}_last;")
        lines.append(f"  unit_{index}_last = unit_{index};")
    lines.append("endtask")

    # functional D against Q of each gated register
    lines.append(f"localparam int HOLD_FLOPS = {len(hold_flops)};")
    first = 0
    checked = []
    for index, gate in enumerate(gate_names):
        width = len(gated[gate])
        if not width:
            continue
        terms = [hold_terms(instances, library, name) for name, _ in gated[gate]]
        for part, kind in enumerate(("next", "state", "live")):
            joined = ", ".join(term[part] for term in reversed(terms))
            lines.append(f"wire [{width - 1}:0] hold_{kind}_{index} = {{{joined}}};")
        lines.append(f"logic [{width - 1}:0] hold_next_{index}_last;")
        lines.append(f"logic [{width - 1}:0] hold_state_{index}_last;")
        lines.append(f"bit [{width - 1}:0] hold_reset_{index}_last;")
        lines.append(f"bit [{width - 1}:0] hold_live_{index}_bits;")

        # A reset asserted in the edge's own time step, after the edge was
        # sampled, also leaves the register out. Unknown counts as asserted.
        lines.append(f"always @(hold_live_{index})")
        lines.append("  if (edge_sampled && $realtime == edge_time) begin")
        lines.append(f"    hold_live_{index}_bits = hold_live_{index};")
        lines.append(f"    hold_reset_{index}_last |= ~hold_live_{index}_bits;")
        lines.append("  end")
        checked.append((index, width, first))
        first += width
    lines.append("task automatic sample_holds();")
    for index, _, _ in checked:
        lines.append(f"  hold_next_{index}_last = $sampled(hold_next_{index});")
        lines.append(f"  hold_state_{index}_last = $sampled(hold_state_{index});")
        lines.append(f"  hold_live_{index}_bits = $sampled(hold_live_{index});")
        lines.append(f"  hold_reset_{index}_last = ~hold_live_{index}_bits;")
        lines.append(f"  hold_live_{index}_bits = hold_live_{index};")
        lines.append(f"  hold_reset_{index}_last |= ~hold_live_{index}_bits;")
    lines.append("endtask")
    lines.append("task automatic check_holds(input bit [GATES-1:0] gate_closed);")
    for index, width, offset in checked:
        lines.append(f"  if (!gate_closed[{index}])")
        lines.append(f"    hold_loads[{index}] += $countones(hold_next_{index}_last ^ hold_state_{index}_last);")
        lines.append(f"  if (gate_closed[{index}] && hold_next_{index}_last !== hold_state_{index}_last)")
        lines.append(f"    for (int i = 0; i < {width}; i++)")
        lines.append(f"      if (hold_next_{index}_last[i] !== hold_state_{index}_last[i])")
        lines.append(f"        if (hold_reset_{index}_last[i])")
        lines.append(f"          hold_resets[{index}]++;")
        lines.append("        else")
        lines.append(f"          note_hold({offset} + i, {index}, hold_next_{index}_last[i], hold_state_{index}_last[i]);")
    lines.append("endtask")
    (out / "activity_nets.svh").write_text("\n".join(lines) + "\n")

    # the bench's run
    log = out / "sim.log"
    command = shlex.split(simulate) + ["--top", "clinker_acq_tb", "--top", "activity_probe",
                                       "-DFUNCTIONAL", "-DUNIT_DELAY=", f"-I{out.resolve()}"] \
        + [f"-I{root / path}" for path in bench.get("inc", [])] + [str(s) for s in sources] + shlex.split(args.plusargs)
    print(f"gate_activity: {args.netlist}, run {run}, {sum(len(nets) for nets in units.values())} registers in "
          f"{len(unit_names)} units, {len(gate_names)} clock gates")
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=out, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s, see {log}")
    text = log.read_text(errors="replace")

    # The bench passes when its last line, ahead of the probe's report and
    # apart from compiler warnings, is BENCH PASS, and it reported no error.
    # A failed run still gets its hold report, which may explain the failure.
    bench_lines = [line for line in text.split("\nACTIVITY cycles ", 1)[0].splitlines()
                   if ": warning: " not in line]
    reasons = []
    if result.returncode != 0:
        reasons.append(f"simulator exited with {result.returncode}, see {log}")
    if re.search(r"^BENCH FAIL$|^ERROR\b|^\[\d+\] ERROR\b", text, re.M):
        reasons.append(f"the {run} run reported an error, see {log}")
    elif not bench_lines or bench_lines[-1] != "BENCH PASS":
        reasons.append(f"the {run} run did not end in BENCH PASS, see {log}")
    if not re.search(rf"^ACTIVITY done units {len(unit_names)} gates {len(gate_names)}$", text, re.M):
        print("\n".join(text.splitlines()[-20:]))
        fail(", ".join(reasons + [f"the probe did not report, see {log}"]))
    if not re.search(rf"^HOLD done flops {len(hold_flops)} gates {len(gate_names)}$", text, re.M):
        fail(f"the probe did not report the hold check, see {log}")
    edges = re.search(r"^HOLD edges (\d+) glitches (\d+)$", text, re.M)
    if not edges:
        fail(f"the probe did not report its core-clock edges, see {log}")
    if int(edges[2]):
        fail(f"the core clock rose {edges[2]} times in the time step of an earlier rise, see {log}")
    if not int(edges[1]):
        fail(f"no core-clock edge in the {run} run")
    print(f"gate_activity: {run} run in {time.time() - started:.0f} s, {edges[1]} core-clock edges")

    # fractions
    cycles = [0] * len(WINDOWS)
    idle = {unit: [None] * len(WINDOWS) for unit in unit_names}
    closed = {gate: [None] * len(WINDOWS) for gate in gate_names}
    for match in re.finditer(r"^ACTIVITY (cycles|unit|gate) (?:(\S+) )?(\d+) (\d+)$", text, re.M):
        window, count = int(match[3]), int(match[4])
        if match[1] == "cycles":
            cycles[window] = count
        elif match[1] == "unit" and match[2] in idle:
            idle[match[2]][window] = count
        elif match[1] == "gate" and match[2] in closed:
            closed[match[2]][window] = count
    for table in (idle, closed):
        for name, counts in table.items():
            if None in counts:
                fail(f"the probe did not report {name}, see {log}")
    if cycles[0] == 0:
        fail("no core-clock cycle after reset")
    shown = [w for w in range(len(WINDOWS)) if cycles[w] or w == 0]

    def fraction(count, window):
        return count / cycles[window] if cycles[window] else None

    def row(label, counts):
        return f"{label:<58}" + "".join(f" {fraction(counts[w], w):>8.3f}" for w in shown)

    print(f"{'window':<58}" + "".join(f" {WINDOWS[w]:>8}" for w in shown))
    print(f"{'core-clock cycles':<58}" + "".join(f" {cycles[w]:>8}" for w in shown))
    print("idle fraction: no register of the unit changes value")
    for unit in unit_names:
        print(row(unit, idle[unit]))
    print("closed fraction: the gate's output does not rise")
    for gate in gate_names:
        print(row(gate, closed[gate]))
    if cycles[-1]:
        print(f"gate_activity: {cycles[-1]} cycles with an unknown sequencer state")

    # gates against their expected windows
    failed = 0
    if not workload:
        print(f"gate_activity: the gate windows are set for the workload run, so the {run} run is not judged on them")
    listed = {gate for gate, _, _ in expected}
    for gate, window_name, minimum in expected:
        window = WINDOWS.index(window_name)
        if gate not in closed:
            print(f"FAIL {gate} {window_name} not in the netlist")
            failed += 1
            continue
        measured = fraction(closed[gate][window], window)
        if measured is None:
            print(f"FAIL {gate} {window_name} no cycle in this window")
            failed += 1
        elif measured < minimum:
            print(f"FAIL {gate} {window_name} closed {measured:.3f} below {minimum:.3f}")
            failed += 1
        else:
            print(f"PASS {gate} {window_name} closed {measured:.3f} at least {minimum:.3f}")
    for gate in gate_names:
        if workload and gate not in listed:
            print(f"FAIL {gate} run not in {args.windows}")
            failed += 1

    # hold rule
    events = {gate: None for gate in gate_names}
    changes = {}
    resets = {}
    for match in re.finditer(r"^HOLD gate (\S+) (\d+) (\d+) (\d+)$", text, re.M):
        if match[1] in events:
            events[match[1]] = int(match[2])
            changes[match[1]] = int(match[3])
            resets[match[1]] = int(match[4])
    flop_events = {}
    for match in re.finditer(r"^HOLD flop (\d+) (\d+) (\S+)$", text, re.M):
        index = int(match[1])
        if index >= len(hold_flops):
            fail(f"the probe reported register {index} of {len(hold_flops)}, see {log}")
        flop_events[index] = (int(match[2]), match[3])
    for gate, count in events.items():
        if count is None:
            fail(f"the probe did not report the hold events of {gate}, see {log}")
    if sum(events.values()) != sum(count for count, _ in flop_events.values()):
        fail(f"the hold events of the gates and of the registers disagree, see {log}")
    plain = {}
    for unit, name in ((unit_of(name) or "unattributed", name) for name, (cell, _) in instances.items()
                       if library.get(cell, {}).get("kind") == "flop"):
        plain.setdefault(unit, set()).add(name)
    under_gate = {name for name, _ in hold_flops}
    print("hold rule: at each core-clock edge that a gate does not pass, D of every register behind it equals Q,")
    print("unless the register's own asynchronous reset or set is asserted before or in that edge's time step")
    print("(flops behind the gate, flops of its unit on the plain clock, D unlike Q at passed edges, at held edges")
    print("in reset, and at held edges out of reset, which are the events)")
    print(f"{'gate':<58} {'flops':>8} {'plain':>8} {'passed':>8} {'reset':>8} {'held':>8}  "
          "other loads of the gated tree")
    for gate in gate_names:
        unit = unit_of(gate) or "unattributed"
        outside = len(plain.get(unit, set()) - under_gate)
        loads = ", ".join(f"{count} {load}" for load, count in sorted(other_loads[gate].items())) or "none"
        print(f"{gate:<58} {len(gated[gate]):>8} {outside:>8} {changes[gate]:>8} {resets[gate]:>8} "
              f"{events[gate]:>8}  {loads}")
    print(f"hold rule: {len(hold_flops)} registers behind {len(gate_names)} gates, "
          f"{sum(len(names) for names in plain.values()) - len(hold_flops)} on a plain clock are not checked")
    for match in list(re.finditer(r"^HOLD event (\S+) (\d+) (\S) (\S)$", text, re.M))[:HOLD_SHOWN]:
        name, gate = hold_flops[int(match[2])]
        print(f"hold event at {match[1]} ns: {name} behind {gate}, D {match[3]} Q {match[4]}")
    report = out / "hold_events.txt"
    with open(report, "w") as handle:
        for index in sorted(flop_events, key=lambda index: (-flop_events[index][0], hold_flops[index])):
            name, gate = hold_flops[index]
            handle.write(f"{name} {gate} {flop_events[index][0]} {flop_events[index][1]}\n")
    offenders = sorted(flop_events, key=lambda index: hold_flops[index])
    for index in offenders[:HOLD_SHOWN]:
        name, gate = hold_flops[index]
        print(f"FAIL hold {name} {gate} {flop_events[index][0]} events, first at {flop_events[index][1]} ns")
    if len(offenders) > HOLD_SHOWN:
        print(f"FAIL hold {len(offenders) - HOLD_SHOWN} more registers in {report}")

    print(f"gate_activity: run {run}, {len(gate_names)} gates, {sum(1 for gate in gate_names if gated[gate])} "
          f"with registers, {len(hold_flops)} registers behind gates, {sum(events.values())} hold events")
    if failed:
        reasons.append(f"{failed} of {len(expected)} gate windows")
    if offenders:
        reasons.append(f"{sum(events.values())} hold-rule events on {len(offenders)} registers, see {report}")
    if reasons:
        fail(", ".join(reasons))
    print(f"gate_activity: PASS: hold rule on {len(hold_flops)} registers")
    if workload:
        print(f"gate_activity: PASS: {len(expected)} gate windows, {len(gate_names)} gates")


if __name__ == "__main__":
    main()
