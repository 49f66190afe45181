#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS, with each cell's own layout merged in as an instance.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file whose LEF/DEF layer map is used")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layout of cells and blocks, in any order")
    parser.add_argument("--supply-pins", dest="supply_pins", action="append", default=[],
                        help="cells that have no layout, drawn as the metal of their LEF supply pins (glob)")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def fail(message):
    print(f"gds merge: {message}", file=sys.stderr)
    sys.exit(2)


def read_supply_pins(lef_files, names):
    """Rectangles of the POWER and GROUND pins of the named macros, as (layer, x1, y1, x2, y2)."""
    pins = {}
    for path in lef_files:
        macro = pin = layer = None
        supply = False
        for line in open(path, errors="replace"):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in names else None
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin, supply = words[1], False
            elif words[:2] == ["END", macro]:
                macro = None
            elif pin is None:
                continue
            elif words[:2] == ["END", pin]:
                pin = None
            elif words[0] == "USE":
                supply = words[1] in ("POWER", "GROUND")
            elif words[0] == "LAYER":
                layer = words[1]
            elif supply and words[0] == "RECT":
                pins.setdefault(macro, []).append((layer, *[float(word) for word in words[-4:]]))
            elif supply and words[0] == "POLYGON":
                fail(f"{path}: cannot draw the polygon of supply pin {pin} of {macro}")
    return pins


def draw_supply_pins(layout, cells, technology, lef_files):
    options = technology.load_layout_options
    config = options.lefdef_config
    layer_map = config.layer_map.dup()
    pins = read_supply_pins(lef_files, {cell.name for cell in cells})
    for cell in cells:
        if not pins.get(cell.name):
            fail(f"no LEF supply pins for {cell.name}")
        for layer, x1, y1, x2, y2 in pins[cell.name]:
            logical = layer_map.logical(db.LayerInfo(layer))
            if logical < 0:
                fail(f"no drawing layer for {layer}, a supply pin layer of {cell.name}")
            cell.shapes(layout.layer(layer_map.mapping(logical))).insert(db.DBox(x1, y1, x2, y2))


def main():
    args = parse_arguments()
    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    # DEF WITH PLACEHOLDERS
    # Every macro is read as a ghost cell, which the layouts read next replace by name. The LEF
    # paths are made absolute, because KLayout would count them from the DEF's folder.
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.def_file} gives {len(tops)} top cells")
    top = tops[0]
    top_name = top.name
    wanted = sorted(layout.cell(index).name for index in top.each_child_cell())
    if not wanted:
        fail(f"{args.def_file} places no cell")

    # CELL LAYOUTS
    # A cell that an earlier file has already given keeps that layout: a block brings the kit's
    # cells and vias again, and adding their shapes twice would double them.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, gds_options)

    # UNUSED CELLS
    # The libraries bring every cell they hold. Only the tree under the design's own cell is kept.
    for cell in list(layout.top_cells()):
        if cell.name != top_name:
            layout.prune_cell(cell.cell_index(), -1)
    if len(layout.top_cells()) != 1:
        fail("the design's cell is not the only top cell after the merge")

    # CELLS WITHOUT LAYOUT
    # A macro that the kit ships without layout is drawn as the metal of its LEF supply pins. Left
    # empty, the block's supply vias onto those pins stand alone as short M4 pads, which break
    # M4.W.3 once the block is placed in a level above, where its GDS is read as it is. Signal pins
    # stay undrawn: the router's own wires reach them, and a pin drawn alone where no wire does is
    # narrower than M4's least width.
    missing = []
    drawn = []
    for index in layout.top_cell().each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell():
            if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.supply_pins):
                cell.ghost_cell = False
                drawn.append(cell)
            else:
                missing.append(cell.name)
    for cell in layout.each_cell():
        if cell.is_ghost_cell() and cell.name not in missing:
            missing.append(cell.name)
    if missing:
        fail(f"no layout for {len(missing)} cell(s): {', '.join(sorted(missing)[:10])}")
    if drawn:
        draw_supply_pins(layout, drawn, technology, args.lef)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    names = ", ".join(sorted(cell.name for cell in drawn)) or "none"
    print(f"gds merge: {top_name} with {len(wanted)} cells under it, {len(drawn)} drawn as their LEF supply pins ({names}), written to {args.out}")


if __name__ == "__main__":
    main()
