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
    parser.add_argument("--pins-only", dest="pins_only", action="append", default=[],
                        help="cells that have no layout, drawn as the metal of their LEF pins (glob)")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def fail(message):
    print(f"gds merge: {message}", file=sys.stderr)
    sys.exit(2)


def read_connected_pins(def_file, masters):
    """Pins of the named masters on a net that joins them to some other pin, by master."""
    instances = {}
    connected = {master: set() for master in masters}
    section = None
    statement = []
    for line in open(def_file, errors="replace"):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in masters:
            instances[words[1]] = words[2]
        elif section == "NETS":
            statement.extend(words)
            if words[-1] != ";":
                continue
            ends = [(statement[index + 1], statement[index + 2]) for index in range(len(statement) - 3)
                    if statement[index] == "(" and statement[index + 3] == ")"
                    and not statement[index + 1].lstrip("-").isdigit() and statement[index + 1] != "*"]
            statement = []
            if len(ends) < 2:
                continue
            for instance, pin in ends:
                if instance in instances:
                    connected[instances[instance]].add(pin)
    return connected


def pin_names(lef_files, masters):
    """Name of every LEF pin rectangle of the named masters, keyed by master, layer and box, and the
    supply pins of each master."""
    names = {}
    supply = set()
    for path in lef_files:
        macro = pin = layer = None
        for line in open(path, errors="replace"):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in masters else None
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
            elif words[:2] == ["END", macro]:
                macro = None
            elif pin is not None and words[:2] == ["END", pin]:
                pin = None
            elif pin is not None and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                supply.add((macro, pin))
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                box = tuple(round(float(word) * 1000) for word in words[-4:])
                names[(macro, layer, box)] = pin
    return names, supply


def draw_lef_pins(layout, cells, technology, lef_files, def_file):
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files[:1]]
    config.produce_lef_pins = True
    config.produce_lef_labels = False
    config.produce_obstructions = False
    config.produce_cell_outlines = False
    suffix = config.lef_pins_suffix
    layer_map = config.layer_map.dup()
    options.lefdef_config = config

    abstracts = db.Layout()
    for path in lef_files[1:]:
        abstracts.read(os.path.abspath(path), options)

    # Pins are read onto the pin purpose of each layer; they are drawn on its routing purpose.
    targets = {}
    for index in abstracts.layer_indexes():
        name = abstracts.get_info(index).name
        if not name.endswith(suffix):
            continue
        logical = layer_map.logical(db.LayerInfo(name[: -len(suffix)]))
        if logical < 0:
            fail(f"no drawing layer for the LEF pin layer {name}")
        targets[index] = layout.layer(layer_map.mapping(logical))

    # A pin that no net reaches, such as an unread RAM output, is left out. Drawn alone it is a
    # short stub narrower than the layer's least width, since no wire lands on it.
    masters = {cell.name for cell in cells}
    connected = read_connected_pins(def_file, masters)
    names, supply = pin_names(lef_files[1:], masters)
    for cell in cells:
        abstract = abstracts.cell(cell.name)
        if abstract is None:
            fail(f"no LEF macro for {cell.name}")
        count = 0
        for source, target in targets.items():
            layer = abstracts.get_info(source).name[: -len(suffix)]
            for shape in abstract.shapes(source).each():
                box = shape.dbbox()
                key = (cell.name, layer, tuple(round(value * 1000) for value in (box.left, box.bottom, box.right, box.top)))
                pin = names.get(key)
                if pin is None:
                    fail(f"a pin shape of {cell.name} on {layer} at {box} has no LEF pin name")
                if pin not in connected[cell.name] and (cell.name, pin) not in supply:
                    continue
                cell.shapes(target).insert(shape.dpolygon)
                count += 1
        if count == 0:
            fail(f"the LEF macro {cell.name} has no pin shapes")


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
    # A macro that the kit ships without layout is drawn as the metal of its LEF pins, which is how
    # the sign-off takes it where it is placed. Left empty, the supply vias that land on its M4 pins
    # are cut off from them once the block is placed in a level above, and each breaks M4.W.3.
    missing = []
    drawn = []
    for index in layout.top_cell().each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell():
            if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.pins_only):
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
        draw_lef_pins(layout, drawn, technology, args.lef, args.def_file)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    names = ", ".join(sorted(cell.name for cell in drawn)) or "none"
    print(f"gds merge: {top_name} with {len(wanted)} cells under it, {len(drawn)} drawn from their LEF pins ({names}), written to {args.out}")


if __name__ == "__main__":
    main()
