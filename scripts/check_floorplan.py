#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan targets of its level.

Exit status: 0 when every target is met, 1 when one is missed, 2 when an input cannot be read.
"""
import argparse
import os
import re
import sys

TARGET_UTILIZATION = 0.52
UTILIZATION_FLOOR = 0.47
UTILIZATION_CEILING = 0.60
MAX_ASPECT = 2.0
MAX_CHANNEL = 12.0
SRAM = "fakeram7_64x28"
ENGINE = "tsu_engine"
TOP_LAYER = {"tsu_engine": "M6", "spoleto_tsu": "M7"}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
EPS = 1e-3
ROW_HEIGHT = 0.27
NOTCH_PIN_INSET = 0.072
# The link receiver's corner: about 35% of the bounding box's width and 40% of its height
# The notch may be larger than that share, by up to five points, but no smaller than half a point below it.
NOTCH_SHARE = (0.35, 0.40)
NOTCH_SHARE_SHORT = 0.005
NOTCH_SHARE_OVER = 0.05
# Lanes 0 and 1 enter beside the notch's corner, at the mouth of the left channel
LOW_LANE_REACH = 20.0


class Unreadable(Exception):
    pass


def read_settings(path):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        text = re.sub(r";\s*#.*$", "", line).strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)", text)
        if not match:
            raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
        values[match.group(1)] = match.group(2).strip("{}")
    return values


def read_lef_sizes(paths):
    sizes = {}
    files = []
    for path in paths:
        if os.path.isdir(path):
            files += [os.path.join(path, name) for name in sorted(os.listdir(path)) if name.endswith(".lef")]
        elif os.path.isfile(path):
            files.append(path)
        else:
            raise Unreadable(f"{path}: no such LEF file or folder")
    for path in files:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not sizes:
        raise Unreadable("no MACRO sizes in the LEF files given")
    return sizes


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    design = {"components": [], "pins": [], "blockages": [], "layer_blockages": [], "rows": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Unreadable(f"{path}: no UNITS")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not die:
        raise Unreadable(f"{path}: no DIEAREA")
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (lx, ly), (ux, uy) = points
        points = [(lx, ly), (ux, ly), (ux, uy), (lx, uy)]
    design["die"] = points

    for name, x, y, count, step in re.findall(r"^ROW (\S+) \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        design["rows"].append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale, int(y) / scale + ROW_HEIGHT))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)", entry)
        if not match:
            raise Unreadable(f"{path}: cannot read component '{entry[:80]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        component = {"name": match.group(1).replace("\\", ""), "master": match.group(2), "placed": bool(place)}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / scale, y=int(place.group(3)) / scale,
                             orient=place.group(4))
        design["components"].append(component)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no PINS section")
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        name = re.match(r"- (\S+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not name or not shapes or not place:
            raise Unreadable(f"{path}: cannot read pin '{entry[:80]}'")
        if place.group(4) != "N":
            raise Unreadable(f"{path}: pin {name.group(1)} has orientation {place.group(4)}, only N is read")
        px, py = int(place.group(2)), int(place.group(3))
        rects = [(layer, (px + int(a)) / scale, (py + int(b)) / scale, (px + int(c)) / scale, (py + int(d)) / scale)
                 for layer, a, b, c, d in shapes]
        design["pins"].append({"name": name.group(1).replace("\\", ""), "use": use.group(1) if use else "SIGNAL",
                               "rects": rects})

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            entry = " ".join(entry.split())
            if not entry:
                continue
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if not rect:
                raise Unreadable(f"{path}: cannot read blockage '{entry[:80]}'")
            box = tuple(int(value) / scale for value in rect.groups())
            if entry.startswith("- PLACEMENT"):
                design["blockages"].append({"box": box, "soft": "+ SOFT" in entry})
            elif entry.startswith("- LAYER"):
                design["layer_blockages"].append({"layer": entry.split()[2], "box": box})
            else:
                raise Unreadable(f"{path}: cannot read blockage '{entry[:80]}'")
    return design


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, condition, text):
        print(("PASS " if condition else "FAIL ") + text)
        if not condition:
            self.misses += 1


def bounds(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def inside(inner, outer):
    return (inner[0] >= outer[0] - EPS and inner[1] >= outer[1] - EPS
            and inner[2] <= outer[2] + EPS and inner[3] <= outer[3] + EPS)


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_routing(report, settings, level):
    low = settings.get("min_routing_layer")
    high = settings.get("max_routing_layer")
    report.check(low == "M2", f"lowest signal layer {low}, target M2")
    report.check(high == TOP_LAYER[level], f"highest signal layer {high}, target {TOP_LAYER[level]}")


def check_engine(design, settings, sizes, report):
    die = bounds(design["die"])
    report.check(len(design["die"]) == 4, "engine die is a rectangle")
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    report.check(aspect <= MAX_ASPECT + EPS, f"aspect {aspect:.2f}:1 ({width:.2f} x {height:.2f} um), at most {MAX_ASPECT:.0f}:1")

    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    unplaced = []
    for component in design["components"]:
        if component["master"] not in sizes:
            raise Unreadable(f"no LEF size for {component['master']}")
        if not component["placed"]:
            unplaced.append(component["name"])
            continue
        w, h = sizes[component["master"]]
        area += w * h
    report.check(not unplaced, f"{len(unplaced)} unplaced instances" + (f", first {unplaced[0]}" if unplaced else ""))
    utilization = area / core_area
    report.check(abs(float(settings["utilization"]) - TARGET_UTILIZATION) < EPS,
                 f"core sized for {float(settings['utilization']):.0%} utilization, target {TARGET_UTILIZATION:.0%}")
    report.check(UTILIZATION_FLOOR <= utilization <= UTILIZATION_CEILING,
                 f"utilization {utilization:.1%}, between {UTILIZATION_FLOOR:.0%} and {UTILIZATION_CEILING:.0%}")

    rams = sorted((c for c in design["components"] if c["master"] == SRAM), key=lambda c: c["name"])
    report.check(len(rams) == 8, f"{len(rams)} instances of {SRAM}, expected 8")
    halo = float(settings["macro_halo"])
    hard = [b["box"] for b in design["blockages"] if not b["soft"]]
    soft = [b["box"] for b in design["blockages"] if b["soft"]]
    for index, ram in enumerate(rams):
        if not ram["placed"]:
            report.check(False, f"{ram['name']} is placed")
            continue
        box = box_of(ram, sizes)
        west = index < 4
        if west:
            report.check(abs(box[0] - core[0]) < EPS, f"{ram['name']} flush with the west core edge (x {box[0]:.3f})")
            report.check(ram["orient"] == "FN", f"{ram['name']} mirrored (MY) with pins facing east, is {ram['orient']}")
        else:
            report.check(abs(box[2] - core[2]) < EPS, f"{ram['name']} flush with the east core edge (x {box[2]:.3f})")
            report.check(ram["orient"] == "N", f"{ram['name']} unmirrored (R0) with pins facing west, is {ram['orient']}")
        pin_side = (box[2] + halo, box[1], box[2] + 2 * halo, box[3]) if west else (box[0] - 2 * halo, box[1], box[0] - halo, box[3])
        grown = (box[0] - (0 if west else halo), box[1] - halo, box[2] + (halo if west else 0), box[3] + halo)
        report.check(any(inside(grown, b) for b in hard), f"{ram['name']} has a hard keep-out of {halo} um")
        report.check(any(inside(pin_side, b) for b in hard + soft),
                     f"{ram['name']} keep-out on the pin side at least {2 * halo:.2f} um")

    signal = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    off_edge = [p["name"] for p in signal if not any(abs(r[4] - die[3]) < EPS for r in p["rects"])]
    report.check(signal and not off_edge, f"{len(signal)} signal pins on the north edge" +
                 (f", {len(off_edge)} elsewhere such as {off_edge[0]}" if off_edge else ""))
    clock = [p for p in signal if p["name"] == "clk"]
    middle = (die[0] + die[2]) / 2
    slot = float(settings["clock_slot"])
    report.check(len(clock) == 1 and all(abs((r[1] + r[3]) / 2 - middle) <= slot / 2 + EPS for r in clock[0]["rects"]),
                 f"clk within {slot / 2} um of the middle of the north edge")
    supply = [p for p in design["pins"] if p["use"] in ("POWER", "GROUND")]
    report.check(len(supply) >= 2 and all(r[0] == "M6" for p in supply for r in p["rects"]),
                 "supply pins are M6 straps")
    check_routing(report, settings, "tsu_engine")


def check_top(design, settings, sizes, report):
    points = design["die"]
    die = bounds(points)
    report.check(len(points) == 6, f"top die is an L ({len(points)} corners)")
    corner = [p for p in points if p[0] > die[0] + EPS and p[0] < die[2] - EPS and p[1] > die[1] + EPS and p[1] < die[3] - EPS]
    if len(corner) != 1:
        report.check(False, "the notch has one inner corner")
        return
    notch_x, notch_y = corner[0]
    notch = (die[0], notch_y, notch_x, die[3])
    report.check(notch_x <= die[2] / 2 and notch_y >= die[3] / 2, f"notch at the top-left, {notch_x:.2f} x {die[3] - notch_y:.2f} um")
    shares = ((notch_x - die[0]) / (die[2] - die[0]), (die[3] - notch_y) / (die[3] - die[1]))
    for share, wanted, side in zip(shares, NOTCH_SHARE, ("width", "height")):
        report.check(wanted - NOTCH_SHARE_SHORT - 1e-6 <= share <= wanted + NOTCH_SHARE_OVER + 1e-6,
                     f"notch takes {100 * share:.2f}% of the box's {side}, about {100 * wanted:.0f}% wanted")
    # The west strip and the north margin that widen the notch hold no rows.
    if not design["rows"]:
        raise Unreadable("no ROW statements")
    row_top = max(row[3] for row in design["rows"])
    row_west = min(row[0] for row in design["rows"])
    print(f"INFO rows start {row_west - die[0]:.3f} um from the west edge and end {die[3] - row_top:.3f} um below the north edge")
    report.check(any(inside((notch[0], notch[1] + 0.5, notch[2] - 0.5, notch[3]), b["box"]) for b in design["blockages"] if not b["soft"]),
                 "notch is a placement blockage")
    for layer in ROUTING_LAYERS:
        report.check(any(b["layer"] == layer and inside((notch[0], notch[1] + 0.5, notch[2] - 0.5, notch[3]), b["box"])
                         for b in design["layer_blockages"]), f"notch is a routing blockage on {layer}")

    engines = [c for c in design["components"] if c["master"] == ENGINE]
    report.check(len(engines) == 8, f"{len(engines)} instances of {ENGINE}, expected 8")
    unplaced = [c["name"] for c in design["components"] if not c["placed"]]
    report.check(not unplaced, f"{len(unplaced)} unplaced instances" + (f", first {unplaced[0]}" if unplaced else ""))
    boxes = {}
    for engine in engines:
        if engine["placed"]:
            boxes[engine["name"]] = box_of(engine, sizes)
    rows = sorted({round(box[1], 3) for box in boxes.values()})
    report.check(len(rows) == 3, f"engines stand in {len(rows)} rows, expected 3")
    if len(rows) == 3:
        # The lower row faces the south strip and the middle row the spine, both mirrored.
        expected = {rows[0]: "FS", rows[1]: "FS", rows[2]: "N"}
        for engine in engines:
            if engine["name"] in boxes:
                want = expected[round(boxes[engine["name"]][1], 3)]
                report.check(engine["orient"] == want, f"{engine['name']} orientation {engine['orient']}, expected {want}")

        # Strips and the gap are whole rows, so each may differ from its setting by half a row.
        height = max(box[3] - box[1] for box in boxes.values())
        regions = [
            ("south strip under the lower row", rows[0] - die[1], "bottom_strip"),
            ("gap between the middle and upper rows", rows[2] - rows[1] - height, "upper_row_gap"),
            ("top strip over the upper row", row_top - rows[2] - height, "top_strip"),
        ]
        for where, size, name in regions:
            wanted = float(settings[name])
            report.check(abs(size - wanted) <= ROW_HEIGHT / 2 + EPS, f"{where} {size:.3f} um, set for {wanted} um")
    for name, box in boxes.items():
        report.check(inside(box, die) and not (box[0] < notch[2] - EPS and box[3] > notch[1] + EPS),
                     f"{name} inside the die and clear of the notch")
    for name, box in boxes.items():
        right = [other[0] - box[2] for other_name, other in boxes.items()
                 if other_name != name and other[0] >= box[2] - EPS and min(box[3], other[3]) - max(box[1], other[1]) > EPS]
        above = [other[1] - box[3] for other_name, other in boxes.items()
                 if other_name != name and other[1] >= box[3] - EPS and min(box[2], other[2]) - max(box[0], other[0]) > EPS]
        for gap, direction in ((min(right, default=None), "east"), (min(above, default=None), "north")):
            if gap is not None:
                report.check(gap <= MAX_CHANNEL + EPS, f"channel {gap:.3f} um {direction} of {name}, at most {MAX_CHANNEL:.0f} um")
    if len(boxes) == 8 and len(rows) == 3:
        columns = sorted({round(box[0], 3) for box in boxes.values()})
        width = max(box[2] - box[0] for box in boxes.values())
        height = max(box[3] - box[1] for box in boxes.values())
        # The notch ends at the left column's east edge, so that the left channel runs on along it to
        # the top strip and no net between the channel and the strip has to cross the engines.
        # The west strip under the notch holds no rows.
        lower_west = min((row[0] for row in design["rows"] if row[1] < notch_y - EPS), default=columns[0])
        report.check(lower_west >= columns[0] - EPS,
                     f"rows below the notch's lower edge start at {lower_west:.3f} um, at or east of the left column at {columns[0]:.3f} um")
        report.check(abs(notch_x - (columns[0] + width)) < EPS,
                     f"notch's inner edge at {notch_x:.3f} um, on the left column's east edge at {columns[0] + width:.3f} um")
        reach = float(settings["low_lane_pins"])
        report.check(reach <= LOW_LANE_REACH + EPS, f"lanes 0 and 1 within {reach} um of the notch's corner, at most {LOW_LANE_REACH:.0f} um")
        low_lanes = (notch_x - reach, notch_x)
        mouth_seed = (columns[1] + width, columns[2])
        spine = (rows[0] + height, rows[1])
        strip = (rows[2] + height, row_top)

        # A pin lies on the die side of its edge (inward is +1 where the die lies at greater x or y)
        # with its near end exactly the inset away from the edge.
        def on_edge(pin, axis, value, inward, low, high, inset):
            for layer, lx, ly, ux, uy in pin["rects"]:
                edge = (lx, ux) if axis == "x" else (ly, uy)
                span = (ly, uy) if axis == "x" else (lx, ux)
                depth = sorted((position - value) * inward for position in edge)
                if abs(depth[0] - inset) < EPS and span[0] >= low - EPS and span[1] <= high + EPS:
                    return True
            return False

        # Lane pins stand just inside the notch edges, because the router takes the notch for an
        # obstruction and a pin that touches it cannot be reached. The receiver is told the inset.
        inset = float(settings["notch_pin_inset"])
        report.check(abs(inset - NOTCH_PIN_INSET) < EPS, f"lane pins set in {inset} um from the notch, target {NOTCH_PIN_INSET} um")
        groups = [
            (r"lane[01]_", "y", notch_y, -1, low_lanes, "the notch's lower edge beside its corner", NOTCH_PIN_INSET),
            (r"lane[23]_", "x", notch_x, 1, strip, "the notch's inner edge beside the top strip", NOTCH_PIN_INSET),
            (r"seed_", "y", die[1], 1, mouth_seed, "the bottom edge between the middle and right columns", 0.0),
            (r"(h\w+|crossing_\w+|clk|fabric_clk|rst_n|fabric_rst_n)$", "x", die[0], 1, spine, "the left edge at the spine", 0.0),
        ]
        pins = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
        for pattern, axis, value, inward, (low, high), where, depth in groups:
            members = [p for p in pins if re.match(pattern, p["name"].split("[")[0] if "[" in p["name"] else p["name"])]
            wrong = [p["name"] for p in members if not on_edge(p, axis, value, inward, low, high, depth)]
            report.check(members and not wrong, f"{len(members)} pins /{pattern}/ on {where}" +
                         (f", {len(wrong)} elsewhere such as {wrong[0]}" if wrong else ""))
    check_routing(report, settings, "spoleto_tsu")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="the level's settings.tcl")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or folder; may be repeated")
    args = parser.parse_args()
    report = Report()
    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.def_file)
        if args.level == "tsu_engine":
            check_engine(design, settings, sizes, report)
        else:
            check_top(design, settings, sizes, report)
    except (Unreadable, KeyError, ValueError) as error:
        print(f"ERROR cannot check {args.def_file}: {error}")
        return 2
    print(f"{args.level}: {report.misses} target(s) missed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
