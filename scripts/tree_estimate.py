#!/usr/bin/env python3
"""Estimates the insertion delay and skew of the core and clk_fec clock trees
at the slow corner from a placed DEF, before the trees are built."""

import argparse
import math
import sys

from check_floorplan import BUFFER, GATE, INVERTER, Netlist, ReadError, placed_box, read_def, read_lef

# slow-corner budget of one path from the clock port to a register
PORT_BUFFER = 0.3
MUX_STAGES = 0.8
WIRE_NS_PER_MM = 0.6
STAGE_LENGTH = 300.0
GATE_AND_LEAF = 0.8
LEAF = 0.5

TREES = [
    # name, clock port, domain of the sinks, mux instance on the way, insertion and skew targets
    ("core", "clk_w", "core", "u_test_nand_o", 3.5, 0.6),
    ("clk_fec", "clk_fec", "fec", None, 3.0, 0.5),
]


def pin_position(design, library, inst, pin):
    component = design["components"][inst]
    macro = library["macros"][component["master"]]
    box = placed_box(component, library)
    rect = macro["rects"].get(pin)
    if rect is None or not macro["class"].startswith("BLOCK"):
        return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
    width, height = macro["size"]
    x, y = (rect[0] + rect[2]) / 2.0, (rect[1] + rect[3]) / 2.0
    orient = component["orient"]
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    if orient not in ("N", "FN", "FS", "S"):
        raise ReadError(f"{inst} has the orientation {orient}, which the estimate does not turn")
    return (box[0] + x, box[1] + y)


def gated(netlist, inst, pin):
    """True when a clock gate lies between the sink and its tree root."""
    net = netlist.net_of.get((inst, pin))
    for _ in range(1000):
        source = netlist.driver.get(net)
        if source is None or source[0] == "PIN":
            return False
        master = netlist.master(source[0])
        if GATE.search(master):
            return True
        if BUFFER.search(master) or INVERTER.search(master):
            net = netlist.net_of.get((source[0], "A"))
        else:
            return False
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    try:
        library = {"macros": {}, "layers": {}, "sites": {}}
        for path in args.lef:
            read_lef(path, library)
        design = read_def(args.def_file)
        netlist = Netlist(design, library)
    except (ReadError, OSError, KeyError, ValueError) as error:
        print(f"tree_estimate: cannot read the layout: {error!r}")
        return 1

    print("Clock tree estimate at the slow corner (an estimate from the placement, before the tree)")
    print(f"model: port buffer {PORT_BUFFER} ns, mux stages {MUX_STAGES} ns, {WIRE_NS_PER_MM} ns/mm of wire "
          f"as one buffer stage per {STAGE_LENGTH:.0f} um, clock gate and leaf {GATE_AND_LEAF} ns, leaf alone {LEAF} ns")
    print(f"{'tree':8} {'sinks':>6} {'longest wire':>13} {'insertion':>10} {'target':>7} {'spread':>7} {'target':>7}")
    for name, port, domain, mux, insertion_target, skew_target in TREES:
        pin = design["pins"].get(port)
        if pin is None or pin["xy"] is None:
            print(f"tree_estimate: the port {port} is not placed")
            return 1
        root = pin["xy"]
        via = None
        if mux:
            found = [n for n in design["components"] if mux in n]
            if len(found) != 1:
                print(f"tree_estimate: expected one {mux}, found {len(found)}")
                return 1
            via = pin_position(design, library, found[0], "Y")
        sinks = []
        for inst, component in design["components"].items():
            macro = library["macros"][component["master"]]
            clock_pins = [p for p in ("CLK", "CLK_N", "clk0") if p in macro["pins"]]
            if not clock_pins or component["xy"] is None or "GATE" in macro["pins"]:
                continue
            pin_name = clock_pins[0]
            if pin_name == "clk0":
                net = netlist.net_of.get((inst, "clk0"))
                root_pin, _ = netlist.trace(net, True)
                if root_pin is None or root_pin[0] == "PIN" or "u_test_nand_o" not in root_pin[0]:
                    continue
                sink_domain = "core"
            else:
                sink_domain = netlist.domain(inst)
            if sink_domain != domain:
                continue
            position = pin_position(design, library, inst, pin_name)
            if via:
                wire = abs(via[0] - root[0]) + abs(via[1] - root[1]) + abs(position[0] - via[0]) + abs(position[1] - via[1])
            else:
                wire = abs(position[0] - root[0]) + abs(position[1] - root[1])
            stages = math.ceil(wire / STAGE_LENGTH)
            leaf = GATE_AND_LEAF if gated(netlist, inst, pin_name) else LEAF
            delay = PORT_BUFFER + (MUX_STAGES if mux else 0.0) + stages * STAGE_LENGTH / 1000.0 * WIRE_NS_PER_MM + leaf
            sinks.append((delay, wire, inst))
        if not sinks:
            print(f"tree_estimate: no sinks found for the {name} tree")
            return 1
        longest = max(sinks)
        shortest = min(sinks)
        spread = longest[0] - shortest[0]
        print(f"{name:8} {len(sinks):6d} {max(s[1] for s in sinks) / 1000.0:10.2f} mm {longest[0]:8.2f} ns "
              f"{insertion_target:5.1f} ns {spread:5.2f} ns {skew_target:5.1f} ns")
        print(f"  latest sink {longest[2]} over {longest[1]:.0f} um of wire; earliest {shortest[2]} over {shortest[1]:.0f} um")
        verdict = "within" if longest[0] <= insertion_target else "over"
        print(f"  insertion {verdict} the target by {abs(insertion_target - longest[0]):.2f} ns (estimate)")
        if spread > skew_target:
            print(f"  the tree must delay the nearest sinks by up to {spread - skew_target:.2f} ns to meet the skew "
                  f"target, which leaves the insertion unchanged (estimate)")
        far = sum(1 for s in sinks if s[1] > 1500.0)
        print(f"  {far} of {len(sinks)} sinks lie beyond 1.5 mm of wire from the root")
    return 0


if __name__ == "__main__":
    sys.exit(main())
