#!/usr/bin/env python3
"""Lists the standard cells whose npc shapes can break npc.2 against a neighbour."""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def fail(message):
    sys.exit(f"npc_edge_cells: {message}")


def env_path(variable, *parts):
    root = os.environ.get(variable)
    return os.path.join(root, *parts) if root else None


def parse_args():
    parser = argparse.ArgumentParser(fromfile_prefix_chars="@")
    parser.add_argument("--gds", default=env_path("PDK_ROOT", "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"))
    parser.add_argument("--lef", default=env_path("FLOW_HOME", "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"))
    parser.add_argument("--liberty", default=env_path("PDK_ROOT", "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"))
    parser.add_argument("--layer-map", default=env_path("PDK_ROOT", "sky130A/libs.tech/klayout/tech/sky130A.lyp"))
    parser.add_argument("--deck", default=env_path("PDK_ROOT", "sky130A/libs.tech/klayout/drc/sky130A_mr.drc"))
    parser.add_argument("--layer", help="npc layer as LAYER/DATATYPE, in place of the layer map's")
    parser.add_argument("--expect", action="append", help="cell that must come out as a risk")
    parser.add_argument("--out", default="flow/npc_cells.tcl")
    parser.add_argument("--all", action="store_true", help="print every cell, not only the flagged ones")
    args = parser.parse_args()
    for name in ("gds", "lef", "liberty", "layer_map", "deck"):
        path = getattr(args, name)
        if not path or not os.path.isfile(path):
            fail(f"no {name.replace('_', ' ')} file: {path}")
    args.expect = args.expect or ["sky130_fd_sc_hd__and2_0"]
    return args


def read_text(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def read_deck(path):
    text = read_text(path)
    layer = re.search(r"^\s*npc\s*=\s*polygons\(\s*(\d+)\s*,\s*(\d+)\s*\)", text, re.M)
    spacing = re.search(r"npc\.(?:space|isolated)\(\s*([\d.]+)[^)]*\)\.output\(\s*\"npc\.2\"", text)
    if not layer or not spacing:
        fail(f"no npc layer or npc.2 spacing in {path}")
    return (int(layer.group(1)), int(layer.group(2))), float(spacing.group(1))


def read_layer_map(path):
    text = read_text(path)
    layers = {}
    for name in ("npc.drawing", "boundary"):
        match = re.search(r"<name>" + re.escape(name) + r" - (\d+)/(\d+)</name>", text)
        if not match:
            fail(f"no {name} layer in {path}")
        layers[name] = (int(match.group(1)), int(match.group(2)))
    return layers


def read_lef(path):
    macros = {}
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", read_text(path), re.M | re.S):
        body = match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        origin = re.search(r"ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
        kind = re.search(r"CLASS\s+([^;]+);", body)
        if not size or not kind:
            fail(f"macro {match.group(1)} in {path} has no SIZE or CLASS")
        x, y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
        macros[match.group(1)] = (-x, -y, float(size.group(1)) - x, float(size.group(2)) - y, kind.group(1).split()[0])
    if not macros:
        fail(f"no macro in {path}")
    return macros


def read_functions(path):
    functions = {}
    for match in re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)(.*?)(?=^\s*cell\s*\(|\Z)', read_text(path), re.M | re.S):
        found = re.findall(r'function\s*:\s*"([^"]*)"', match.group(2))
        functions[match.group(1)] = " ".join(sorted(found))
    if not functions:
        fail(f"no cell in {path}")
    return functions


# The flow bars the low-power and probe cells, and the spare-cell macro is only
# ever placed by hand.
def usable(name, kind):
    short = name.split("__")[-1]
    return kind == "CORE" and not short.startswith(("lpflow_", "probe", "macro_"))


def face_key(region):
    return tuple(sorted(str(polygon) for polygon in region.each()))


def main():
    args = parse_args()

    # rule and layers from the kit
    deck_layer, spacing = read_deck(args.deck)
    layer_map = read_layer_map(args.layer_map)
    npc_layer = layer_map["npc.drawing"]
    if args.layer:
        match = re.fullmatch(r"(\d+)/(\d+)", args.layer)
        if not match:
            fail(f"layer {args.layer} is not LAYER/DATATYPE")
        npc_layer = (int(match.group(1)), int(match.group(2)))

    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    npc_index = layout.find_layer(*npc_layer)
    if npc_index is None:
        fail(f"layer {npc_layer[0]}/{npc_layer[1]} is not in {args.gds}")
    if npc_layer != deck_layer:
        fail(f"layer {npc_layer[0]}/{npc_layer[1]} is not the deck's npc layer {deck_layer[0]}/{deck_layer[1]}")
    boundary_index = layout.find_layer(*layer_map["boundary"])
    spacing_dbu = round(spacing / dbu)

    macros = read_lef(args.lef)
    functions = read_functions(args.liberty)

    # outline from the LEF, which the placer abuts, checked against the drawn boundary
    cells = {}
    parsed = 0
    for cell in layout.each_cell():
        if cell.name not in macros:
            continue
        parsed += 1
        left, bottom, right, top, kind = macros[cell.name]
        if not usable(cell.name, kind):
            continue
        outline = db.Box(round(left / dbu), round(bottom / dbu), round(right / dbu), round(top / dbu))
        if boundary_index is not None:
            drawn = db.Region(cell.begin_shapes_rec(boundary_index)).bbox()
            if not drawn.empty() and drawn != outline:
                fail(f"{cell.name}: drawn boundary {drawn} differs from the LEF outline {outline}")
        npc = db.Region(cell.begin_shapes_rec(npc_index))
        npc.merge()
        if npc.is_empty():
            continue
        box = npc.bbox()
        cells[cell.name] = {
            "outline": outline,
            "npc": npc,
            "top": outline.top - box.top,
            "bottom": box.bottom - outline.bottom,
            "left": box.left - outline.left,
            "right": outline.right - box.right,
        }
    if parsed == 0:
        fail(f"no cell of {args.lef} found in {args.gds}")
    if not cells:
        fail(f"no usable cell has shapes on {npc_layer[0]}/{npc_layer[1]}")

    # Rows are flipped alternately, so cells in facing rows meet top to top or
    # bottom to bottom at any horizontal offset, and shapes at d1 and d2 from the
    # edge are at least d1 + d2 apart. One of a failing pair is then below half
    # the spacing, and such a cell also fails against its own copy, so the cells
    # below half the spacing are the smallest set that clears every pair.
    edge_cells = sorted(name for name, data in cells.items() if 2 * min(data["top"], data["bottom"]) < spacing_dbu)
    edge_pairs = 0
    names = sorted(cells)
    for index, first in enumerate(names):
        for second in names[index:]:
            for edge in ("top", "bottom"):
                if cells[first][edge] + cells[second][edge] < spacing_dbu:
                    edge_pairs += 1

    # Cells in one row share their vertical position, so the side check places
    # every pair of edge profiles against each other, either cell mirrored.
    depth = 3 * spacing_dbu
    faces = {}
    cell_faces = {}
    for name, data in cells.items():
        outline = data["outline"]
        window = db.Box(0, outline.bottom - depth, depth, outline.top + depth)
        left_face = data["npc"].moved(-outline.left, 0) & db.Region(window)
        right_face = data["npc"].transformed(db.Trans(db.Trans.M90, outline.right, 0)) & db.Region(window)
        keys = []
        for face in (left_face, right_face):
            face.merge()
            key = face_key(face)
            faces.setdefault(key, face)
            keys.append(key)
        cell_faces[name] = keys

    def abut(first, second):
        region = faces[first].transformed(db.Trans(db.Trans.M90, 0, 0)) + faces[second]
        region.merge()
        return region.space_check(spacing_dbu).count() > 0

    for key, face in faces.items():
        if face.space_check(spacing_dbu).count():
            owners = [name for name, keys in cell_faces.items() if key in keys]
            fail(f"npc.2 inside the edge profile of {owners[0]}")
    face_list = sorted(faces)
    conflicts = set()
    for index, first in enumerate(face_list):
        for second in face_list[index:]:
            if abut(first, second):
                conflicts.add((first, second))
                conflicts.add((second, first))

    partners = {name: set() for name in cells}
    for first in names:
        for second in names:
            if any((a, b) in conflicts for a in cell_faces[first] for b in cell_faces[second]):
                partners[first].add(second)

    # cover of the pairs: cells that meet their own copy, then the most connected
    side_cells = {name for name in names if name in partners[name]}
    open_pairs = {(a, b) for a in names for b in partners[a] if a < b and a not in side_cells and b not in side_cells}
    while open_pairs:
        counts = {}
        for a, b in open_pairs:
            counts[a] = counts.get(a, 0) + 1
            counts[b] = counts.get(b, 0) + 1
        chosen = max(sorted(counts), key=lambda name: counts[name])
        side_cells.add(chosen)
        open_pairs = {pair for pair in open_pairs if chosen not in pair}
    side_cells = sorted(side_cells)

    missing = [name for name in args.expect if name not in edge_cells and name not in side_cells]
    if missing:
        fail(f"expected risk cell not found: {' '.join(missing)}")

    # other drive strengths of the same function without the risk
    def alternatives(name, risky):
        base = re.sub(r"_\d+$", "", name)
        return [other for other in names
                if other != name and re.sub(r"_\d+$", "", other) == base and other not in risky
                and functions.get(other) == functions.get(name)]

    # table
    risky = set(edge_cells) | set(side_cells)
    width = max(len(name) for name in names) - len("sky130_fd_sc_hd__")
    print(f"npc.2 spacing {spacing:.3f} um on {npc_layer[0]}/{npc_layer[1]}, top/bottom risk below {spacing / 2:.3f} um")
    side_pairs = len({frozenset(pair) for pair in conflicts})
    print(f"{len(cells)} usable cells with npc, {len(faces)} edge profiles, "
          f"{edge_pairs} top/bottom cell pairs and {side_pairs} side profile pairs below the spacing")
    print(f"{'cell':<{width}} {'top':>6} {'bottom':>6} {'left':>6} {'right':>6}  risk  other drives / side partners")
    for name in names:
        data = cells[name]
        near = min(data["top"], data["bottom"]) < spacing_dbu
        if not (args.all or name in risky or near):
            continue
        flags = ("edge " if name in edge_cells else "") + ("side" if name in side_cells else "")
        note = ""
        if name in edge_cells:
            note = " ".join(a.split("__")[-1] for a in alternatives(name, set(edge_cells))) or "none"
        if name in side_cells:
            others = " ".join(a.split("__")[-1] for a in alternatives(name, set(side_cells))) or "none"
            met = sorted(p.split("__")[-1] for p in partners[name])
            fillers = [p for p in met if p.startswith(("decap", "fill"))]
            note = f"{note} {others}; meets {len(met)} cells, {' '.join(fillers) or 'no filler'}".strip()
        distances = " ".join(f"{data[edge] * dbu:6.3f}" for edge in ("top", "bottom", "left", "right"))
        print(f"{name.split('__')[-1]:<{width}} {distances}  {flags or '-':<5} {note}")

    # tcl lists, written only when every check above has passed
    lines = [
        "# generated by scripts/npc_edge_cells.py from the cell library GDS, do not edit",
        f"# npc.2 spacing {spacing:.3f} um, npc layer {npc_layer[0]}/{npc_layer[1]}",
        "set npc_edge_cells {" + " ".join(edge_cells) + "}",
        "set npc_side_cells {" + " ".join(side_cells) + "}",
    ]
    directory = os.path.dirname(os.path.abspath(args.out))
    with tempfile.NamedTemporaryFile("w", dir=directory, delete=False, suffix=".tmp") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(handle.name, args.out)
    print(f"wrote {args.out}: {len(edge_cells)} top/bottom and {len(side_cells)} side cells")


if __name__ == "__main__":
    main()
