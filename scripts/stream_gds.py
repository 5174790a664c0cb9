#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the drawn cells and macros merged in."""

import argparse
import os
import sys

import klayout.db as db

# met1 to met5 as GDS layer numbers, with the fill layer of each
METALS = {
    "met1": (68, 36),
    "met2": (69, 41),
    "met3": (70, 34),
    "met4": (71, 51),
    "met5": (72, 59),
}
PIN = 16
DRAWING = 20
FILL = 28


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder, so the
    # full paths are given here, or the vias of the cells are lost.
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False

    # DEF fill shapes land on their metal's fill layer, not on a new one.
    lines = lefdef.layer_map.to_string().splitlines()
    lines += [f"{name}.FILL : {fill_layer}/{FILL}" for name, (_, fill_layer) in METALS.items()]
    lefdef.layer_map = db.LayerMap.from_string("\n".join(lines))

    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # drawn cells replace the abstracts that the DEF reader made from LEF
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    abstracts = {layout.cell(index).name for index in top.called_cells()
                 if not layout.cell(index).name.startswith("VIA_")}
    for gds in args.gds:
        layout.read(gds, merge)
    empty = sorted(name for name in abstracts if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"stream_gds: no drawing for {', '.join(empty[:10])}")

    # Pin shapes of the block are on datatype 16 only, and wires that meet
    # them at the edge would stop short, so each is copied to datatype 20.
    for name, (number, _) in METALS.items():
        pins = layout.find_layer(number, PIN)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING)
        top.shapes(drawing).insert(top.shapes(pins))

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(args.out)
    print(f"stream_gds: {args.out}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
