#!/usr/bin/env python3
"""Holds the placed block and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import re
import sys

UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.6
ASPECT_TOLERANCE = 0.001
MARGIN_X = 16.0
MARGIN_Y = 10.0
LEAST_CHANNEL = 60.0
GCELL = 6.9
EDGE_OFFSET = 0.8
CLOCK_SPREAD = 60.0
CORE_CHAINS = 7
SOFT_BUS_BITS = 129

CLOCKS = ["clk_w", "clk_n", "clk_fec", "clk_ring", "scan_clk"]
ROW_M1 = ["u_env0", "u_fft0", "u_env1"]
ROW_M2 = ["u_avg0", "u_fft1", "u_avg1"]
SCORE = "u_score"

# port edges by name
PORT_EDGES = [
    (r"clk_w|clk_n|clk_fec|clk_ring|scan_clk", "north"),
    (r"(core|ring|fec|clk)_rst_n", "north"),
    (r"(smp|sym|nco|cfg)_.*", "north"),
    (r"soft_in_.*", "west"),
    (r"soft_out_.*", "east"),
    (r"(ring|lock)_.*", "south"),
    (r"scan_(in|out)\[\d+\]|scan_en|test_mode", "south"),
]


class ReadError(Exception):
    pass


# LEF

def read_lef(path, library):
    """Macro classes, sizes and pin directions, and layer directions."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    macro = None
    pin = None
    layer = None
    site = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SITE" and len(words) == 2 and macro is None:
            site = words[1]
        elif site is not None and words[0] == "SIZE":
            match = re.fullmatch(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
            if not match:
                raise ReadError(f"{path}:{number}: cannot read {line.strip()}")
            library["sites"][site] = (float(match.group(1)), float(match.group(2)))
        elif site is not None and words == ["END", site]:
            site = None
        elif words[0] == "MACRO" and len(words) == 2:
            macro = {"class": None, "size": None, "pins": {}, "uses": {}, "rects": {}}
            library["macros"][words[1]] = macro
            name = words[1]
        elif macro is not None and words[0] == "END" and len(words) == 2 and words[1] == name:
            if macro["size"] is None or macro["class"] is None:
                raise ReadError(f"{path}:{number}: macro {name} has no size or class")
            macro = None
        elif macro is not None and words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(w for w in words[1:] if w != ";")
        elif macro is not None and words[0] == "SIZE":
            match = re.fullmatch(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
            if not match:
                raise ReadError(f"{path}:{number}: cannot read {line.strip()}")
            macro["size"] = (float(match.group(1)), float(match.group(2)))
        elif macro is not None and words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            macro["pins"][pin] = None
        elif macro is not None and pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif pin is not None and words[0] == "RECT" and pin not in macro["rects"]:
            values = [float(v) for v in re.findall(r"-?[\d.]+", line)]
            if len(values) != 4:
                raise ReadError(f"{path}:{number}: cannot read {line.strip()}")
            macro["rects"][pin] = values
        elif pin is not None and words[0] == "DIRECTION":
            macro["pins"][pin] = words[1]
        elif pin is not None and words[0] == "USE":
            macro["uses"][pin] = words[1]
        elif macro is None and words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif macro is None and layer is not None and words[0] == "DIRECTION":
            library["layers"][layer] = words[1]
        elif macro is None and layer is not None and words[0] == "END" and words[1:] == [layer]:
            layer = None


# DEF

def def_statements(text, path):
    """Sections of a DEF file as lists of ';' statements, with line numbers."""
    sections = {}
    header = []
    current = None
    statement = []
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = stripped.split()
        if current is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS",
                            "GROUPS", "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS",
                            "SCANCHAINS", "PINPROPERTIES", "STYLES"):
                current = words[0]
                sections.setdefault(current, [])
                continue
            header.append((number, stripped))
            continue
        if words == ["END", current]:
            if statement:
                raise ReadError(f"{path}:{start}: statement without ';' in {current}")
            current = None
            continue
        if not statement:
            start = number
        statement.append(stripped)
        if stripped.endswith(";"):
            sections[current].append((start, " ".join(statement)))
            statement = []
    if current is not None:
        raise ReadError(f"{path}: section {current} has no END")
    return header, sections


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    header, sections = def_statements(text, path)
    design = {"path": path, "units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "blockages": [], "regions": {}, "groups": {}}
    for number, line in header:
        words = line.replace(";", " ;").split()
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            points = [int(v) for v in re.findall(r"-?\d+", line)]
            if len(points) != 4:
                raise ReadError(f"{path}:{number}: the die is not a rectangle")
            design["die"] = points
        elif words[0] == "ROW":
            match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
            if not match:
                raise ReadError(f"{path}:{number}: cannot read {line}")
            design["rows"].append((match.group(2), int(match.group(3)), int(match.group(4)),
                                   int(match.group(6)), int(match.group(8))))
        elif words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID",
                          "END", "TECHNOLOGY", "HISTORY"):
            continue
        else:
            raise ReadError(f"{path}:{number}: cannot read {line}")
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise ReadError(f"{path}: no units, die or rows")
    scale = float(design["units"])

    for number, statement in sections.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+)(.*);$", statement)
        if not match:
            raise ReadError(f"{path}:{number}: cannot read {statement}")
        name, master, rest = match.groups()
        component = {"master": master, "status": None, "xy": None, "orient": None, "halo": None}
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if placed:
            component["status"] = placed.group(1)
            component["xy"] = (int(placed.group(2)) / scale, int(placed.group(3)) / scale)
            component["orient"] = placed.group(4)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", rest)
        if halo:
            component["halo"] = [int(v) / scale for v in halo.groups()]
        design["components"][name] = component

    for number, statement in sections.get("PINS", []):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*);$", statement)
        if not match:
            raise ReadError(f"{path}:{number}: cannot read {statement}")
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        use = re.search(r"\+ USE (\S+)", rest)
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "net": net,
            "layer": layer.group(1) if layer else None,
            "xy": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    for number, statement in sections.get("NETS", []):
        match = re.match(r"- (\S+)(.*);$", statement)
        if not match:
            raise ReadError(f"{path}:{number}: cannot read {statement}")
        name, rest = match.groups()
        connections = re.findall(r"\( (\S+) (\S+) \)", rest.split("+", 1)[0])
        design["nets"][name] = [(a, b) for a, b in connections]

    for number, statement in sections.get("BLOCKAGES", []):
        match = re.match(r"- (PLACEMENT|LAYER (\S+))(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$",
                         statement)
        if not match:
            raise ReadError(f"{path}:{number}: cannot read {statement}")
        kind = "placement" if match.group(1) == "PLACEMENT" else "layer"
        box = [int(match.group(i)) / scale for i in range(4, 8)]
        design["blockages"].append({"kind": kind, "layer": match.group(2), "soft": "+ SOFT" in match.group(3),
                                    "partial": "+ PARTIAL" in match.group(3), "box": box})

    for number, statement in sections.get("REGIONS", []):
        match = re.match(r"- (\S+) ((?:\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ?)+)(.*);$", statement)
        if not match:
            raise ReadError(f"{path}:{number}: cannot read {statement}")
        values = [int(v) / scale for v in re.findall(r"-?\d+", match.group(2))]
        kind = re.search(r"\+ TYPE (\S+)", match.group(3))
        design["regions"][match.group(1)] = {"boxes": [values[i:i + 4] for i in range(0, len(values), 4)],
                                             "type": kind.group(1) if kind else None}

    for number, statement in sections.get("GROUPS", []):
        match = re.match(r"- (\S+)((?: [^+;]\S*)*) \+ REGION (\S+) ;$", statement)
        if not match:
            raise ReadError(f"{path}:{number}: cannot read {statement}")
        design["groups"][match.group(1)] = {"members": match.group(2).split(), "region": match.group(3)}

    design["die"] = [v / scale for v in design["die"]]
    design["scale"] = scale
    return design


def core_box(design, library):
    """The core is the box of the rows."""
    scale = design["scale"]
    boxes = []
    for site, x, y, count, step in design["rows"]:
        if site not in library["sites"]:
            raise ReadError(f"{design['path']}: rows of site {site}, which no LEF holds")
        height = library["sites"][site][1]
        boxes.append((x / scale, y / scale, (x + count * step) / scale, y / scale + height))
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]


def placed_box(component, library):
    width, height = library["macros"][component["master"]]["size"]
    x, y = component["xy"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def macro_paths(design, library):
    found = {}
    for name, component in design["components"].items():
        macro = library["macros"].get(component["master"])
        if macro is None:
            raise ReadError(f"{design['path']}: {name} has master {component['master']}, which no LEF holds")
        if macro["class"].startswith("BLOCK"):
            match = re.fullmatch(r"(u_\w+)[./]u_macro", name)
            if not match:
                raise ReadError(f"{design['path']}: macro {name} is not named as an SRAM wrapper's")
            found[match.group(1)] = name
    return found


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, group, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {group}: {message}")
        return condition


def check_outline(checks, design, library):
    die = design["die"]
    core = core_box(design, library)
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    checks.expect("outline", abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE,
                  f"die {width:.2f} x {height:.2f} um is {aspect:.5f}:1, not {ASPECT}:1")
    margins = {"west": core[0] - die[0], "east": die[2] - core[2],
               "south": core[1] - die[1], "north": die[3] - core[3]}
    for side, margin in margins.items():
        target = MARGIN_X if side in ("west", "east") else MARGIN_Y
        checks.expect("outline", abs(margin - target) < 0.005, f"{side} margin is {margin:.3f} um, not {target}")
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        macro = library["macros"][component["master"]]
        area = macro["size"][0] * macro["size"][1]
        if macro["class"].startswith("BLOCK"):
            macro_area += area
        elif macro["class"] == "CORE WELLTAP":
            continue
        else:
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    checks.expect("outline", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"floorplan utilization {100 * utilization:.2f} %, not {100 * UTILIZATION:.0f} %")
    print(f"outline: die {width:.2f} x {height:.2f} um ({aspect:.5f}:1), core {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um, utilization {100 * utilization:.2f} %")


def edge_of(point, die):
    x, y = point
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]),
                 "north": abs(die[3] - y)}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 2.0 else None


def soft_bus_band(design):
    regions = [design["regions"][name] for name in ("soft_bus_stage1", "soft_bus_stage2") if name in design["regions"]]
    if len(regions) != 2:
        return None
    bottoms = {round(r["boxes"][0][1], 3) for r in regions}
    tops = {round(r["boxes"][0][3], 3) for r in regions}
    if len(bottoms) != 1 or len(tops) != 1:
        return None
    return bottoms.pop(), tops.pop()


def check_pins(checks, design, library):
    die = design["die"]
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    checks.expect("pins", len(signal_pins) > 0, "no signal pins")
    middle = (die[0] + die[2]) / 2.0
    for name, pin in sorted(signal_pins.items()):
        if not checks.expect("pins", pin["xy"] is not None, f"{name} is not placed"):
            continue
        wanted = None
        for pattern, edge in PORT_EDGES:
            if re.fullmatch(pattern, name):
                wanted = edge
                break
        checks.expect("pins", wanted is not None, f"{name} has no edge in the plan")
        edge = edge_of(pin["xy"], die)
        checks.expect("pins", edge == wanted, f"{name} is on the {edge} edge, not the {wanted} edge")
        checks.expect("pins", pin["layer"] in ("met1", "met2", "met3", "met4"),
                      f"{name} is on {pin['layer']}, outside met1 to met4")
        if name in CLOCKS:
            checks.expect("pins", abs(pin["xy"][0] - middle) <= CLOCK_SPREAD,
                          f"clock {name} is {pin['xy'][0] - middle:.1f} um from the middle of the north edge")


def check_soft_bus(checks, design, library):
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    band = soft_bus_band(design)
    checks.expect("softbus", band is not None, "no soft-bus band: two stage regions of one height are needed")
    for side in ("in", "out"):
        names = [f"soft_{side}_data[{bit}]" for bit in range(SOFT_BUS_BITS - 1)] + [f"soft_{side}_valid"]
        heights = []
        for name in names:
            pin = signal_pins.get(name)
            if not checks.expect("softbus", pin is not None and pin["xy"] is not None, f"{name} is missing"):
                return
            checks.expect("softbus", pin["layer"] == "met3", f"{name} is on {pin['layer']}, not met3")
            heights.append(pin["xy"][1])
            if band:
                checks.expect("softbus", band[0] <= pin["xy"][1] <= band[1],
                              f"{name} at {pin['xy'][1]:.2f} um lies outside the band {band[0]:.2f} to {band[1]:.2f}")
        checks.expect("softbus", all(a < b for a, b in zip(heights, heights[1:])),
                      f"soft_{side} bits are not in order with bit 0 southmost")
    for bit in range(SOFT_BUS_BITS - 1):
        west = signal_pins[f"soft_in_data[{bit}]"]["xy"][1]
        east = signal_pins[f"soft_out_data[{bit}]"]["xy"][1]
        checks.expect("softbus", abs(west - east) < 0.001, f"soft bus bit {bit} is at {west:.2f} um west, {east:.2f} um east")


# the edge of the port 0 control pins after placement, and the data edge
CONTROL_EDGE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
DATA_EDGE = {"N": "south", "FN": "south", "FS": "north", "S": "north"}


def check_macros(checks, design, library):
    core = core_box(design, library)
    die = design["die"]
    paths = macro_paths(design, library)
    wanted = set(ROW_M1 + ROW_M2 + [SCORE])
    checks.expect("macros", set(paths) == wanted, f"SRAMs {sorted(paths)}, expected {sorted(wanted)}")
    if set(paths) != wanted:
        return
    band = soft_bus_band(design)
    boxes = {}
    for path, name in paths.items():
        component = design["components"][name]
        checks.expect("macros", component["status"] in ("FIXED", "FIRM"), f"{path} is {component['status']}")
        boxes[path] = placed_box(component, library)
        box = boxes[path]
        checks.expect("macros", core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1]
                      and box[3] <= core[3] + 1e-6, f"{path} lies outside the core")
        checks.expect("macros", component["halo"] is not None and min(component["halo"]) > 0, f"{path} has no halo")
        offset = (box[3] - die[1] - EDGE_OFFSET) / GCELL
        checks.expect("macros", abs(offset - round(offset)) * GCELL < 0.01,
                      f"{path} top edge {box[3]:.3f} um is not {EDGE_OFFSET} um above the {GCELL} um grid")
        for side, value, edge in (("west", box[0], core[0]), ("east", box[2], core[2]),
                                  ("south", box[1], core[1]), ("north", box[3], core[3])):
            gap = abs(value - edge)
            checks.expect("macros", gap < 0.001 or gap >= LEAST_CHANNEL,
                          f"{path} stands {gap:.2f} um off the {side} core edge: flush or a channel is needed")
        orient = component["orient"]
        if path == SCORE:
            faces = "north"
        else:
            faces = "south" if path in ROW_M1 else "north"
        checks.expect("macros", DATA_EDGE.get(orient) == faces,
                      f"{path} in orientation {orient} does not face its data edge {faces}")
        if band:
            corridor_side = box[1] >= band[1] if path in ROW_M1 + [SCORE] else box[3] <= band[0]
            checks.expect("macros", corridor_side, f"{path} is on the wrong side of the soft-bus band")
    for a in boxes:
        for b in boxes:
            if a < b:
                overlap = boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2] and \
                    boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]
                checks.expect("macros", not overlap, f"{a} overlaps {b}")
    checks.expect("macros", abs(boxes["u_fft0"][0] - boxes["u_fft1"][0]) < 0.001 and
                  boxes["u_fft0"][1] > boxes["u_fft1"][3], "u_fft0 does not stand above u_fft1")
    for row in (ROW_M1 + [SCORE], ROW_M2):
        ordered = sorted(row, key=lambda p: boxes[p][0])
        for west, east in zip(ordered, ordered[1:]):
            gap = boxes[east][0] - boxes[west][2]
            checks.expect("macros", gap >= LEAST_CHANNEL - 1e-6, f"{west} and {east} are {gap:.2f} um apart")
    # control pins face a channel, never a core edge or a neighbor closer than the least channel
    for path, name in paths.items():
        box = boxes[path]
        side = CONTROL_EDGE[design["components"][name]["orient"]]
        if side == "west":
            room = box[0] - max([core[0]] + [boxes[p][2] for p in boxes if boxes[p][2] <= box[0] and
                                              boxes[p][1] < box[3] and box[1] < boxes[p][3]])
        else:
            room = min([core[2]] + [boxes[p][0] for p in boxes if boxes[p][0] >= box[2] and
                                     boxes[p][1] < box[3] and box[1] < boxes[p][3]]) - box[2]
        checks.expect("macros", room >= LEAST_CHANNEL - 1e-6,
                      f"{path} control pins face {room:.2f} um on its {side} side")


def check_keepouts(checks, design, library):
    soft = [b for b in design["blockages"] if b["kind"] == "placement" and b["soft"]]
    checks.expect("keepouts", len(soft) >= 6, f"{len(soft)} soft placement blockages, expected the channels and band")
    paths = macro_paths(design, library)
    boxes = {p: placed_box(design["components"][n], library) for p, n in paths.items()}
    for row in (ROW_M1 + [SCORE], ROW_M2):
        ordered = sorted((p for p in row if p in boxes), key=lambda p: boxes[p][0])
        for west, east in zip(ordered, ordered[1:]):
            x = (boxes[west][2] + boxes[east][0]) / 2.0
            y = (max(boxes[west][1], boxes[east][1]) + min(boxes[west][3], boxes[east][3])) / 2.0
            covered = any(b["box"][0] <= x <= b["box"][2] and b["box"][1] <= y <= b["box"][3] for b in soft)
            checks.expect("keepouts", covered, f"the channel between {west} and {east} has no soft blockage")
    band = soft_bus_band(design)
    if band:
        middle = ((design["die"][0] + design["die"][2]) / 2.0, (band[0] + band[1]) / 2.0)
        covered = any(b["box"][0] <= middle[0] <= b["box"][2] and b["box"][1] <= middle[1] <= b["box"][3] for b in soft)
        checks.expect("keepouts", covered, "the soft-bus band has no soft blockage")
    groups = design["groups"]
    for stage in ("stage1", "stage2"):
        members = [m for g in groups.values() for m in g["members"] if re.search(rf"u_soft_bus[./]{stage}_", m)]
        expected = [n for n in design["components"] if re.search(rf"u_soft_bus[./]{stage}_", n)]
        checks.expect("keepouts", len(expected) >= SOFT_BUS_BITS and sorted(members) == sorted(expected),
                      f"{len(members)} of {len(expected)} soft-bus {stage} registers are in a region's group")
        for group in groups.values():
            if not any(re.search(rf"u_soft_bus[./]{stage}_", m) for m in group["members"]):
                continue
            region = design["regions"].get(group["region"])
            if not checks.expect("keepouts", region is not None, f"the {stage} group has no region"):
                continue
            x0, y0, x1, y1 = region["boxes"][0]
            for member in group["members"]:
                component = design["components"][member]
                if component["xy"] is None:
                    checks.expect("keepouts", False, f"{member} is not placed")
                    continue
                box = placed_box(component, library)
                checks.expect("keepouts", x0 - 1e-6 <= box[0] and box[2] <= x1 + 1e-6 and y0 - 1e-6 <= box[1]
                              and box[3] <= y1 + 1e-6, f"{member} lies outside its region")
            west = abs(x0 - core_box(design, library)[0]) < 1.0
            east = abs(x1 - core_box(design, library)[2]) < 1.0
            checks.expect("keepouts", west if stage == "stage1" else east,
                          f"the {stage} region is not at the {'west' if stage == 'stage1' else 'east'} edge")


# scan

BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
INVERTER = re.compile(r"__(clkinv|inv|clkinvlp|bufinv)_\d+$")
GATE = re.compile(r"__s?dlclkp_\d+$")
SCAN_FLOP = re.compile(r"__se?df\w+_\d+$")


class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = {}
        self.driver = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    port = design["pins"].get(pin)
                    if port is None:
                        raise ReadError(f"{design['path']}: net {net} names the unknown port {pin}")
                    if port["direction"] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                component = design["components"].get(inst)
                if component is None:
                    raise ReadError(f"{design['path']}: net {net} names the unknown instance {inst}")
                direction = library["macros"][component["master"]]["pins"].get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def trace(self, net, through_gates):
        """Walks back from a net; gives (root instance or port, inversions)."""
        inverted = 0
        for _ in range(1000):
            source = self.driver.get(net)
            if source is None:
                return None, inverted
            inst, pin = source
            if inst == "PIN":
                return ("PIN", pin), inverted
            master = self.master(inst)
            if BUFFER.search(master):
                net = self.net_of.get((inst, "A"))
            elif INVERTER.search(master):
                inverted ^= 1
                net = self.net_of.get((inst, "A"))
            elif through_gates and GATE.search(master):
                net = self.net_of.get((inst, "CLK"))
            else:
                return (inst, pin), inverted
            if net is None:
                return None, inverted
        return None, inverted

    def domain(self, inst):
        net = self.net_of.get((inst, "CLK")) or self.net_of.get((inst, "CLK_N"))
        if net is None:
            return "unclocked"
        root, _ = self.trace(net, True)
        if root is None:
            return "unknown"
        if root[0] == "PIN":
            return {"clk_fec": "fec", "clk_w": "leg", "clk_n": "leg"}.get(root[1], root[1])
        if "u_test_nand_o" in root[0]:
            return "core"
        if "u_ring_nand_o" in root[0]:
            return "ring"
        return "unknown"


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"(\d+) (\d+) (core|ring) (Q|Q_N) (\S+)", line.strip())
            if not match:
                raise ReadError(f"{path}:{number}: cannot read {line.strip()}")
            chain, position = int(match.group(1)), int(match.group(2))
            entries = chains.setdefault(chain, [])
            if position != len(entries):
                raise ReadError(f"{path}:{number}: position {position} out of order")
            entries.append({"domain": match.group(3), "output": match.group(4), "inst": match.group(5)})
    return chains


def check_scan(checks, design, library, chains):
    netlist = Netlist(design, library)
    checks.expect("scan", sorted(chains) == list(range(CORE_CHAINS + 1)),
                  f"chains {sorted(chains)}, expected 0 to {CORE_CHAINS}")
    core_lengths = [len(chains.get(c, [])) for c in range(CORE_CHAINS)]
    checks.expect("scan", core_lengths and max(core_lengths) - min(core_lengths) <= 1,
                  f"core chains are not of equal length: {core_lengths}")
    seen = {}
    for chain, entries in sorted(chains.items()):
        wanted = "ring" if chain == CORE_CHAINS else "core"
        previous = ("PIN", f"scan_in[{chain}]")
        for position, entry in enumerate(entries):
            inst = entry["inst"]
            if not checks.expect("scan", inst in design["components"], f"chain {chain}: {inst} is not in the layout"):
                continue
            checks.expect("scan", inst not in seen, f"{inst} is in chains {seen.get(inst)} and {chain}")
            seen[inst] = chain
            checks.expect("scan", SCAN_FLOP.search(netlist.master(inst)) is not None,
                          f"{inst} is a {netlist.master(inst)}, not a scan flop")
            domain = netlist.domain(inst)
            checks.expect("scan", domain == wanted and entry["domain"] == wanted,
                          f"chain {chain}: {inst} is clocked from the {domain} tree, chain wants {wanted}")
            source, inverted = netlist.trace(netlist.net_of.get((inst, "SCD")), False)
            checks.expect("scan", source == previous and not inverted, f"chain {chain} is broken before {inst}")
            enable, inverted = netlist.trace(netlist.net_of.get((inst, "SCE")), False)
            checks.expect("scan", enable == ("PIN", "scan_en") and not inverted,
                          f"{inst} SCE is not driven by scan_en")
            previous = (inst, entry["output"])
        last = entries[-1]["inst"] if entries else None
        if last:
            checks.expect("scan", not re.search(r"u_sync|reset_sync", last),
                          f"chain {chain} ends on the synchronizer stage {last}")
        out_net = design["pins"].get(f"scan_out[{chain}]", {}).get("net")
        source, inverted = netlist.trace(out_net, False)
        checks.expect("scan", source == previous and not inverted,
                      f"scan_out[{chain}] is not driven by the end of chain {chain}")
    unchained = [n for n, c in design["components"].items()
                 if SCAN_FLOP.search(c["master"]) and n not in seen]
    checks.expect("scan", not unchained, f"{len(unchained)} scan flops are in no chain, such as {unchained[:3]}")
    print(f"scan: chains of {core_lengths} core flops and {len(chains.get(CORE_CHAINS, []))} ring flops")


# soft-bus registers
# The layout may buffer the nets between the soft-bus flops, but every flop
# keeps the name and master that synthesis gave it, and none is added.

SOFT_BUS = "u_soft_bus"
SOFT_BUS_REGISTERS = 2 * SOFT_BUS_BITS
REGISTER = re.compile(r"__(s?e?df[a-z]+|dl[xr][tb][pn])_\d+$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][\w?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:#=])
""", re.S | re.X)


def verilog_tokens(text, path):
    tokens = []
    end = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != end:
            break
        end = match.end()
        if match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group(match.lastgroup), match.start()))
    if end != len(text):
        line = text.count("\n", 0, end) + 1
        raise ReadError(f"{path}:{line}: cannot read {text[end:end + 40].splitlines()[0]!r}")
    return tokens


def read_verilog_cells(path):
    """Cell instances of a flat gate netlist, as name to master and pin nets."""
    with open(path) as handle:
        text = handle.read()
    tokens = verilog_tokens(text, path)
    index = 0

    def fail(message):
        position = tokens[min(index, len(tokens) - 1)][2] if tokens else 0
        raise ReadError(f"{path}:{text.count(chr(10), 0, position) + 1}: {message}")

    def peek():
        return tokens[index][1] if index < len(tokens) and tokens[index][0] == "symbol" else None

    def take(value=None, name=False):
        nonlocal index
        if index >= len(tokens):
            fail("the file ends inside a module")
        kind, token, _ = tokens[index]
        if value is not None and (kind == "escaped" or token != value):
            fail(f"expected '{value}', found '{token}'")
        if name and kind not in ("word", "escaped"):
            fail(f"expected a name, found '{token}'")
        index += 1
        return kind, token

    def skip_statement():
        while take()[1] != ";" or tokens[index - 1][0] != "symbol":
            pass

    def expression():
        depth = 1
        words = []
        while True:
            kind, token = take()
            if kind == "symbol" and token == "(":
                depth += 1
            elif kind == "symbol" and token == ")":
                depth -= 1
                if depth == 0:
                    return "".join(words)
            words.append(token)

    modules = {}
    while index < len(tokens):
        take("module")
        module = take(name=True)[1]
        cells = modules.setdefault(module, {})
        skip_statement()
        while True:
            kind, master = take(name=True)
            if kind == "word" and master == "endmodule":
                break
            if kind == "word" and master in DECLARATIONS:
                skip_statement()
                continue
            if peek() == "#":
                take("#")
                take("(")
                expression()
            name = take(name=True)[1]
            take("(")
            pins = {}
            while peek() != ")":
                if pins:
                    take(",")
                take(".")
                pin = take(name=True)[1]
                take("(")
                pins[pin] = expression()
            take(")")
            take(";")
            if name in cells:
                fail(f"instance {name} is declared twice")
            cells[name] = {"master": master, "pins": pins}
    if len(modules) != 1:
        raise ReadError(f"{path}: {len(modules)} modules {sorted(modules)}, expected one flat netlist")
    return modules.popitem()[1]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def layout_cells(path, placed):
    """Layout instances, from a DEF or a gate netlist, as name to master and pin nets."""
    if path.endswith(".v"):
        return read_verilog_cells(path)
    if not path.endswith(".def"):
        raise ReadError(f"{path}: neither a DEF (.def) nor a netlist (.v)")
    design = placed if path == placed["path"] else read_def(path)
    if not design["components"]:
        raise ReadError(f"{path}: no components")
    cells = {unescape(name): {"master": c["master"], "pins": {}} for name, c in design["components"].items()}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            cell = cells.get(unescape(inst))
            if cell is not None:
                cell["pins"][pin] = net
    return cells


def listing(items, separator=", ", limit=10):
    items = list(items)
    shown = separator.join(items[:limit])
    return shown + (f"{separator}and {len(items) - limit} more" if len(items) > limit else "")


def check_bus_registers(checks, synthesized, layout):
    def registers(cells):
        return {n: c["master"] for n, c in cells.items()
                if n.startswith((SOFT_BUS + ".", SOFT_BUS + "/")) and REGISTER.search(c["master"])}

    wanted = registers(synthesized)
    found = registers(layout)
    missing = sorted(n for n in wanted if n not in layout)
    changed = sorted(n for n in wanted if n in layout and layout[n]["master"] != wanted[n])
    added = sorted(n for n in found if n not in wanted)
    # a clone keeps the input nets of its original but takes a new name
    bus_inputs = {layout[n]["pins"].get("D") for n in wanted if n in layout} - {None}
    cloned = sorted(n for n, c in layout.items() if n not in synthesized and n not in found
                    and REGISTER.search(c["master"]) and c["pins"].get("D") in bus_inputs)

    differences = []
    if len(wanted) != SOFT_BUS_REGISTERS:
        differences.append(f"{len(wanted)} registers synthesized")
    differences += [f"{n} missing" for n in missing]
    differences += [f"{n} is {layout[n]['master']}, not {wanted[n]}" for n in changed]
    differences += [f"{n} added ({found[n]})" for n in added]
    differences += [f"{n} cloned ({layout[n]['master']})" for n in cloned]
    if len(found) != SOFT_BUS_REGISTERS:
        differences.append(f"{len(found)} registers in the layout")

    checks.expect("busregs", len(wanted) == SOFT_BUS_REGISTERS,
                  f"the synthesized netlist holds {len(wanted)} soft-bus registers, not {SOFT_BUS_REGISTERS}")
    checks.expect("busregs", not missing, f"soft-bus registers missing from the layout: {listing(missing)}")
    checks.expect("busregs", not changed, "soft-bus registers at another master: " +
                  listing(f"{n} is {layout[n]['master']}, not {wanted[n]}" for n in changed))
    checks.expect("busregs", not added, "registers under the soft bus that synthesis did not make: " +
                  listing(f"{n} ({found[n]})" for n in added))
    checks.expect("busregs", not cloned, "registers beside the soft bus on the data input of one of its registers: " +
                  listing(f"{n} ({layout[n]['master']})" for n in cloned))
    checks.expect("busregs", len(found) == SOFT_BUS_REGISTERS,
                  f"the layout holds {len(found)} soft-bus registers, not {SOFT_BUS_REGISTERS}")
    if differences:
        print(f"soft bus: {listing(differences, '; ')}")
    else:
        print(f"soft bus: {len(found)} registers, unchanged")


def check_flow_settings(checks, flow_dir):
    ranges = []
    for path in sorted(glob.glob(f"{flow_dir}/*.tcl")):
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                code = line.split("#", 1)[0]
                if "set_routing_layers" in code and "proc " not in code:
                    match = re.search(r"-signal\s+(\S+)", code)
                    if not match:
                        raise ReadError(f"{path}:{number}: set_routing_layers without -signal")
                    ranges.append((path, number, match.group(1)))
    checks.expect("layers", bool(ranges), "the flow sets no signal routing layers")
    for path, number, value in ranges:
        checks.expect("layers", value == "met1-met4", f"{path}:{number}: signals on {value}, not met1-met4")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="DEF of the placed block")
    parser.add_argument("--chains", help="chain list of the stitch stage")
    parser.add_argument("--flow", help="folder of the layout scripts")
    parser.add_argument("--synth", help="synthesized netlist")
    parser.add_argument("--layout", help="DEF or netlist whose soft-bus registers are compared, by default --placed")
    all_groups = ["outline", "pins", "softbus", "macros", "keepouts", "scan", "busregs", "layers"]
    parser.add_argument("--only", action="append", choices=all_groups)
    args = parser.parse_args()
    groups = set(args.only or all_groups)

    checks = Checks()
    try:
        library = {"macros": {}, "layers": {}, "sites": {}}
        for path in args.lef:
            read_lef(path, library)
        placed = read_def(args.placed)
        if "outline" in groups:
            if not args.floorplan:
                raise ReadError("the outline check needs --floorplan")
            check_outline(checks, read_def(args.floorplan), library)
        if "pins" in groups:
            check_pins(checks, placed, library)
        if "softbus" in groups:
            check_soft_bus(checks, placed, library)
        if "macros" in groups:
            check_macros(checks, placed, library)
        if "keepouts" in groups:
            check_keepouts(checks, placed, library)
        if "scan" in groups:
            if not args.chains:
                raise ReadError("the scan check needs --chains")
            check_scan(checks, placed, library, read_chains(args.chains))
        if "busregs" in groups:
            if not args.synth:
                raise ReadError("the soft-bus register check needs --synth")
            check_bus_registers(checks, read_verilog_cells(args.synth), layout_cells(args.layout or args.placed, placed))
        if "layers" in groups:
            if not args.flow:
                raise ReadError("the layer check needs --flow")
            check_flow_settings(checks, args.flow)
    except (ReadError, OSError, KeyError, ValueError, IndexError) as error:
        if isinstance(error, OSError) and error.filename:
            print(f"FAIL input: {error.filename}: {error.strerror}")
        else:
            print(f"FAIL input: {error!r}")
        print(f"check_floorplan: {checks.passed} passed, {checks.failed + 1} failed")
        return 1
    print(f"check_floorplan: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
