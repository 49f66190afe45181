#!/usr/bin/env python3
"""Hold a level's hand-off abstract (LEF) to its final DEF and GDS.

Exit status: 0 when the abstract matches, 1 when it does not, 2 when an input cannot be read.
"""
import argparse
import os
import re
import sys

EPS = 1e-6
ROUTING_LAYER = re.compile(r"M\d+$")
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if not ok:
            self.misses += 1

    def note(self, text):
        print(f"NOTE {text}")


def open_text(path):
    try:
        return open(path, errors="replace")
    except OSError as error:
        raise Unreadable(f"{path}: {error}")


def rect(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# LEF
def read_lef(path):
    macro = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "MACRO":
                    if macro is not None:
                        raise Unreadable(f"{path}:{number}: a second MACRO {words[1]}")
                    macro = {"name": words[1], "origin": (0.0, 0.0), "size": None}
                elif macro is None:
                    continue
                elif section is None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif section is None and words[0] == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif section is None and words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    pins[words[1]] = pin
                    section = ("PIN", words[1])
                elif section is None and words[0] == "OBS":
                    section = ("OBS", None)
                elif section is not None and words[:2] == ["END", section[1]] and section[0] == "PIN":
                    section = None
                    layer = None
                elif section == ("OBS", None) and words == ["END"]:
                    section = None
                    layer = None
                elif section is not None and words[0] == "LAYER":
                    layer = words[1]
                    if section[0] == "OBS":
                        obstructions.setdefault(layer, [])
                elif section is not None and words[0] == "RECT":
                    if layer is None:
                        raise Unreadable(f"{path}:{number}: RECT before any LAYER")
                    box = rect(words[1:5])
                    if section[0] == "PIN":
                        pin["shapes"].append((layer, box))
                    else:
                        obstructions[layer].append(box)
                elif section is not None and section[0] == "PIN" and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif section is not None and section[0] == "PIN" and words[0] == "USE":
                    pin["use"] = words[1]
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
    if macro is None:
        raise Unreadable(f"{path}: no MACRO")
    if macro["size"] is None:
        raise Unreadable(f"{path}: MACRO {macro['name']} has no SIZE")
    if not pins:
        raise Unreadable(f"{path}: MACRO {macro['name']} has no PIN")
    macro["pins"] = pins
    macro["obstructions"] = obstructions
    return macro


# DEF
def transform(box, orientation, origin):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turned = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    points = [turned(x, y) for x, y in corners]
    return rect([points[0][0] + origin[0], points[0][1] + origin[1], points[1][0] + origin[0], points[1][1] + origin[1]])


def read_def_pin(statement, units, path):
    words = statement
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            if shapes:
                ports.append(shapes)
            shapes = []
        elif word == "LAYER":
            layer = words[index + 1]
            step = index + 2
            if words[step] == "MASK":
                step += 2
            if words[step] == "SPACING" or words[step] == "DESIGNRULEWIDTH":
                step += 2
            if words[step] != "(" or words[step + 3] != ")" or words[step + 4] != "(" or words[step + 7] != ")":
                raise Unreadable(f"{path}: pin {name}: cannot read its LAYER shape")
            box = rect([words[step + 1], words[step + 2], words[step + 5], words[step + 6]])
            shapes.append((layer, tuple(value / units for value in box)))
            index = step + 7
        elif word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTATIONS:
                raise Unreadable(f"{path}: pin {name}: cannot read its placement")
            origin = (float(words[index + 2]) / units, float(words[index + 3]) / units)
            shapes.append(("@", (origin, words[index + 5])))
            index += 5
        elif word == "POLYGON":
            raise Unreadable(f"{path}: pin {name}: POLYGON pin shapes are not read")
        index += 1
    if shapes:
        ports.append(shapes)
    for port in ports:
        placements = [shape for shape in port if shape[0] == "@"]
        if len(placements) != 1:
            raise Unreadable(f"{path}: pin {name}: a port without exactly one placement")
        origin, orientation = placements[0][1]
        for layer, box in port:
            if layer != "@":
                pin["shapes"].append((layer, transform(box, orientation, origin)))
    return name, pin


def read_def(path):
    design = {"name": None, "units": None, "die": None, "pins": {}, "routed": {}}
    section = None
    statement = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if section is None:
                    if words[0] == "DESIGN":
                        design["name"] = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        design["units"] = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                        if len(numbers) < 4 or len(numbers) % 2:
                            raise Unreadable(f"{path}:{number}: cannot read the DIEAREA")
                        design["die_points"] = list(zip(numbers[0::2], numbers[1::2]))
                    elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if words[:2] == ["END", section]:
                    section = None
                    statement = []
                    continue
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if statement[0] != "-":
                    raise Unreadable(f"{path}:{number}: a {section} statement that does not start with '-'")
                if section == "PINS":
                    if design["units"] is None:
                        raise Unreadable(f"{path}: PINS before UNITS")
                    name, pin = read_def_pin(statement, design["units"], path)
                    design["pins"][name] = pin
                else:
                    for index, word in enumerate(statement[:-1]):
                        if word in WIRE_KEYWORDS and ROUTING_LAYER.match(statement[index + 1]):
                            layer = statement[index + 1]
                            design["routed"][layer] = design["routed"].get(layer, 0) + 1
                statement = []
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
    if design["name"] is None or design["units"] is None or "die_points" not in design:
        raise Unreadable(f"{path}: no DESIGN, UNITS or DIEAREA")
    points = design["die_points"]
    if len(points) == 2:
        points = [points[0], (points[0][0], points[1][1]), points[1], (points[1][0], points[0][1])]
    design["die_points"] = [(x / design["units"], y / design["units"]) for x, y in points]
    xs = [x for x, _ in design["die_points"]]
    ys = [y for _, y in design["die_points"]]
    design["die"] = (min(xs), min(ys), max(xs), max(ys))
    if not design["pins"]:
        raise Unreadable(f"{path}: no PINS")
    if not design["routed"]:
        raise Unreadable(f"{path}: no routed wires in NETS or SPECIALNETS")
    return design


# GDS
# Only the shapes of a layer whose box leaves the die are visited, because the top holds millions.
def read_gds(path, layer_names, die):
    try:
        import klayout.db as db
    except ImportError as error:
        raise Unreadable(f"the klayout module is needed to read {path}: {error}")
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = layout.top_cells()
    if not tops:
        raise Unreadable(f"{path}: no cell")
    gds = {"tops": [cell.name for cell in tops], "layers": {}, "labels": []}
    if len(tops) != 1:
        return gds
    top = tops[0]
    die_box = db.DBox(*die).to_itype(layout.dbu)
    frame = db.Region(die_box.enlarged(10 ** 9, 10 ** 9)) - db.Region(die_box)
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if box.empty():
            continue
        info = layout.get_info(index)
        name = layer_names.get(f"{info.layer}/{info.datatype}", f"{info.layer}/{info.datatype}")
        if not die_box.contains(box.p1) or not die_box.contains(box.p2):
            inside = box & die_box
            shapes = db.RecursiveShapeIterator(layout, top, index, frame, True)
            shapes.shape_flags = db.Shapes.SAll - db.Shapes.STexts
            while not shapes.at_end():
                inside += shapes.shape().bbox().transformed(shapes.trans())
                shapes.next()
            texts = db.RecursiveShapeIterator(layout, top, index, frame, False)
            texts.shape_flags = db.Shapes.STexts
            while not texts.at_end():
                spot = texts.shape().bbox().transformed(texts.trans())
                gds["labels"].append((spot.left * layout.dbu, spot.bottom * layout.dbu, name, texts.cell().name))
                texts.next()
            box = inside
        if not box.empty():
            gds["layers"][name] = tuple(value * layout.dbu for value in (box.left, box.bottom, box.right, box.top))
    return gds


def read_layer_names(path):
    if path is None:
        return {}
    with open_text(path) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names[f"{layer}/{datatype}"] = name
    if not names:
        raise Unreadable(f"{path}: no layer map")
    return names


def fmt(box):
    return "(" + " ".join(f"{value:.3f}" for value in box) + ")"


def compare(lef, design, gds, tolerance, report):
    name = design["name"]
    report.check(lef["name"] == name, f"LEF macro {lef['name']}, DEF design {name}")

    # SIZE AND ORIGIN
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    size_ok = abs(lef["size"][0] - width) <= tolerance + EPS and abs(lef["size"][1] - height) <= tolerance + EPS
    report.check(size_ok, f"SIZE {lef['size'][0]:.3f} by {lef['size'][1]:.3f}, DIEAREA bounding box "
                          f"{width:.3f} by {height:.3f}")
    origin_ok = abs(lef["origin"][0] + x0) <= tolerance + EPS and abs(lef["origin"][1] + y0) <= tolerance + EPS
    report.check(origin_ok, f"ORIGIN {lef['origin'][0]:.3f} {lef['origin'][1]:.3f} against the DIEAREA's "
                            f"lower left corner {x0:.3f} {y0:.3f}")

    # PINS
    lef_pins = lef["pins"]
    def_pins = design["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    report.check(len(lef_pins) == len(def_pins) and not missing and not extra,
                 f"{len(lef_pins)} LEF pins, {len(def_pins)} DEF pins"
                 + (f"; not in the LEF: {', '.join(missing[:8])}" if missing else "")
                 + (f"; not in the DEF: {', '.join(extra[:8])}" if extra else ""))
    common = sorted(set(lef_pins) & set(def_pins))
    wrong = [f"{pin} ({lef_pins[pin]['direction']} against {def_pins[pin]['direction']})" for pin in common
             if lef_pins[pin]["direction"] != def_pins[pin]["direction"]]
    report.check(not wrong, f"directions of {len(common)} pins" + (f"; differ: {', '.join(wrong[:8])}" if wrong else ""))
    wrong = [f"{pin} ({lef_pins[pin]['use']} against {def_pins[pin]['use']})" for pin in common
             if lef_pins[pin]["use"] != def_pins[pin]["use"]]
    report.check(not wrong, f"uses of {len(common)} pins" + (f"; differ: {', '.join(wrong[:8])}" if wrong else ""))
    wrong = []
    for pin in common:
        lef_layers = sorted({layer for layer, _ in lef_pins[pin]["shapes"]})
        def_layers = sorted({layer for layer, _ in def_pins[pin]["shapes"]})
        if lef_layers != def_layers:
            wrong.append(f"{pin} ({'+'.join(lef_layers) or 'none'} against {'+'.join(def_layers) or 'none'})")
    report.check(not wrong, f"pin layers of {len(common)} pins" + (f"; differ: {', '.join(wrong[:8])}" if wrong else ""))
    layers = {}
    for pin in common:
        for layer, _ in def_pins[pin]["shapes"]:
            layers.setdefault(layer, set()).add(pin)
    report.note("DEF pins by layer: " + ", ".join(f"{layer} {len(pins)}" for layer, pins in sorted(layers.items())))

    # Signal pins must also stand where the layout has them; supply pins are written cut to the outline.
    def near(a, b):
        return all(abs(p - q) <= tolerance + EPS for p, q in zip(a, b))
    moved = []
    signals = [pin for pin in common if def_pins[pin]["use"] not in ("POWER", "GROUND")]
    for pin in signals:
        lef_shapes = sorted(lef_pins[pin]["shapes"])
        def_shapes = sorted(def_pins[pin]["shapes"])
        if len(lef_shapes) != len(def_shapes) or not all(
                a[0] == b[0] and near(a[1], b[1]) for a, b in zip(lef_shapes, def_shapes)):
            shown = fmt(lef_shapes[0][1]) if lef_shapes else "none"
            placed = fmt(def_shapes[0][1]) if def_shapes else "none"
            moved.append(f"{pin} (LEF {shown}, DEF {placed})")
    report.check(not moved, f"shapes of {len(signals)} signal pins" + (f"; {len(moved)} differ, such as {', '.join(moved[:4])}" if moved else ""))

    # OBSTRUCTIONS
    obstructed = sorted((layer for layer in lef["obstructions"] if ROUTING_LAYER.match(layer)), key=lambda text: int(text[1:]))
    routed = sorted(design["routed"], key=lambda text: int(text[1:]))
    report.note(f"DEF routes on {' '.join(routed)}; LEF obstructs {' '.join(obstructed) or 'no routing layer'}"
                f" (and {len(lef['obstructions']) - len(obstructed)} other layers)")
    open_layers = [layer for layer in routed if layer not in lef["obstructions"]]
    report.check(not open_layers, "every layer the DEF routes on is obstructed in the LEF"
                 + (f"; open: {' '.join(open_layers)}" if open_layers else ""))
    empty = [layer for layer in obstructed if not lef["obstructions"][layer]]
    report.check(not empty, "every obstructed layer has a shape" + (f"; empty: {' '.join(empty)}" if empty else ""))

    # GDS
    if gds is None:
        return
    report.check(gds["tops"] == [name], f"GDS top cell {' '.join(gds['tops'])}, design {name}")
    if len(gds["tops"]) != 1:
        return
    if not gds["layers"]:
        report.check(False, "GDS has no shapes")
        return
    boxes = gds["layers"].values()
    extent = (min(box[0] for box in boxes), min(box[1] for box in boxes),
              max(box[2] for box in boxes), max(box[3] for box in boxes))
    over = (x0 - extent[0], y0 - extent[1], extent[2] - x1, extent[3] - y1)
    sides = ("west", "south", "east", "north")
    outside = [f"{side} {value * 1000:.0f} nm" for side, value in zip(sides, over) if value > tolerance + EPS]
    short = [f"{side} {-value * 1000:.0f} nm" for side, value in zip(sides, over) if value < -(tolerance + EPS)]
    culprits = []
    for layer, box in sorted(gds["layers"].items()):
        beyond = max(x0 - box[0], y0 - box[1], box[2] - x1, box[3] - y1)
        if beyond > tolerance + EPS:
            culprits.append(f"{layer} {beyond * 1000:.0f} nm")
    report.check(not outside and not short,
                 f"GDS shapes' bounding box {fmt(extent)}, DIEAREA's {fmt(design['die'])}, tolerance {tolerance * 1000:.0f} nm"
                 + (f"; beyond the die: {', '.join(outside)} ({', '.join(culprits)})" if outside else "")
                 + (f"; short of the die: {', '.join(short)}" if short else ""))
    labels = [spot for spot in gds["labels"]
              if spot[0] < x0 - tolerance - EPS or spot[1] < y0 - tolerance - EPS
              or spot[0] > x1 + tolerance + EPS or spot[1] > y1 + tolerance + EPS]
    if labels:
        spot = labels[0]
        report.note(f"{len(labels)} text labels lie outside the die and are left out of the bounding box, "
                    f"such as one on {spot[2]} of {spot[3]} at {spot[0]:.3f} {spot[1]:.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True, help="the level's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--gds", help="the level's final GDS")
    parser.add_argument("--layer-map", help="KLayout technology file whose LEF/DEF layer map names the GDS layers")
    parser.add_argument("--tolerance", type=float, default=0.001, help="in microns (default one DEF unit, 0.001)")
    args = parser.parse_args()
    report = Report()
    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file)
        gds = read_gds(args.gds, read_layer_names(args.layer_map), design["die"]) if args.gds else None
        if gds is None:
            report.note("no GDS given: top cell and bounding box unchecked")
        compare(lef, design, gds, args.tolerance, report)
    except Unreadable as error:
        print(f"ERROR cannot check {args.lef}: {error}")
        return 2
    print(f"{design['name']} abstract: {report.misses} check(s) failed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
