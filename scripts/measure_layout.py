#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ENGINE = "tsu_engine"
# The specification gives the engine's utilization as 52% alone. The band of five points either side
# leaves room for the clock tree and hold buffers, which the floorplan cannot size for exactly.
TARGET_UTILIZATION = 52.0
UTILIZATION_BAND = 5.0
MAX_CHANNEL = 12.0
EPS = 1e-3


class Unreadable(Exception):
    pass


# READERS
def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")


def read_lef_sizes(paths):
    sizes = {}
    files = []
    for path in map(Path, paths):
        if path.is_dir():
            files += sorted(path.glob("*.lef"))
        elif path.is_file():
            files.append(path)
        else:
            raise Unreadable(f"no LEF file or folder {path}")
    for path in files:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
            elif name and words[:2] == ["END", name]:
                name = None
    if not sizes:
        raise Unreadable("no MACRO sizes in the LEF files given")
    return sizes


def read_names(path):
    names = {line.strip() for line in read_text(path).splitlines() if line.strip()}
    if not names:
        raise Unreadable(f"{path} is empty")
    return names


def read_def(path, sizes):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS")
    scale = float(units.group(1))

    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
        if not match:
            raise Unreadable(f"{path}: cannot read '{line}'")
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(across), int(up), int(step_x) / scale, int(step_y) / scale))
    if not rows:
        raise Unreadable(f"{path}: no ROW")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)", entry)
        if not match:
            raise Unreadable(f"{path}: cannot read component '{entry[:80]}'")
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master not in sizes:
            raise Unreadable(f"{path}: no LEF size for {master} ({name})")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        component = {"name": name, "master": master, "placed": bool(place)}
        if place:
            width, height = sizes[master]
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
            component["box"] = (x, y, x + width, y + height)
            component["orient"] = place.group(4)
        components.append(component)
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path}: COMPONENTS {section.group(1)} announced, {len(components)} read")

    hard_blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            entry = " ".join(entry.split())
            if not entry or entry.startswith("- LAYER"):
                continue
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if not entry.startswith("- PLACEMENT") or not rect:
                raise Unreadable(f"{path}: cannot read blockage '{entry[:80]}'")
            if "+ SOFT" not in entry and "+ PARTIAL" not in entry:
                hard_blockages.append(tuple(int(value) / scale for value in rect.groups()))
    return {"rows": rows, "components": components, "hard_blockages": hard_blockages}


def union_area(boxes):
    # Area of a union of rectangles, on the grid of their own edges.
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and box[2] >= x1 and box[1] <= y0 and box[3] >= y1 for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


# UTILIZATION
def utilization(args):
    sizes = read_lef_sizes(args.lef)
    physical = read_names(Path(args.cells) / "physical.txt")
    design = read_def(args.def_file, sizes)
    rows = design["rows"]
    for row in rows:
        if row[0] not in sizes:
            raise Unreadable(f"no LEF size for the row site {row[0]}")
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] * row[5] for row in rows), max(row[2] + row[4] * sizes[row[0]][1] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    unplaced = [c["name"] for c in design["components"] if not c["placed"]]
    if unplaced:
        raise Unreadable(f"{len(unplaced)} unplaced instances, such as {unplaced[0]}")
    macros = [c for c in design["components"] if c["master"] in args.macro]
    cells = [c for c in design["components"] if c["master"] not in physical and c not in macros]
    cell_area = sum(area_of(c["box"]) for c in cells)
    blocked = [clip(box, core) for box in [c["box"] for c in macros] + design["hard_blockages"]]
    blocked_area = union_area([box for box in blocked if box[2] > box[0] and box[3] > box[1]])
    free_area = core_area - blocked_area
    share = 100.0 * cell_area / free_area

    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um ({core_area:.1f} um2), "
          f"{len(macros)} macros with their keep-outs block {blocked_area:.1f} um2")
    print(f"{len(cells)} standard cells (fill, tap and decap cells left out) cover {cell_area:.1f} um2 "
          f"of {free_area:.1f} um2")
    low, high = TARGET_UTILIZATION - UTILIZATION_BAND, TARGET_UTILIZATION + UTILIZATION_BAND
    passed = low <= share <= high
    print(f"{'PASS' if passed else 'FAIL'} utilization {share:.1f}%, target {TARGET_UTILIZATION:.0f}% "
          f"(between {low:.0f}% and {high:.0f}%)")
    return 0 if passed else 1


def area_of(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# CHANNELS
def channels(args):
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file, sizes)
    engines = sorted((c for c in design["components"] if c["master"] == ENGINE), key=lambda c: c["name"])
    if len(engines) != 8:
        raise Unreadable(f"{len(engines)} instances of {ENGINE}, expected 8")
    unplaced = [c["name"] for c in engines if not c["placed"]]
    if unplaced:
        raise Unreadable(f"{unplaced[0]} is not placed")

    # A channel is the gap between two engines that face each other across it.
    misses = 0
    seen = 0
    widest = 0.0
    for engine in engines:
        box = engine["box"]
        for direction in ("east", "north"):
            gaps = []
            for other in engines:
                if other is engine:
                    continue
                near = other["box"]
                if direction == "east" and near[0] >= box[2] - EPS and min(box[3], near[3]) - max(box[1], near[1]) > EPS:
                    gaps.append((near[0] - box[2], other["name"]))
                if direction == "north" and near[1] >= box[3] - EPS and min(box[2], near[2]) - max(box[0], near[0]) > EPS:
                    gaps.append((near[1] - box[3], other["name"]))
            if not gaps:
                continue
            gap, neighbour = min(gaps)
            seen += 1
            widest = max(widest, gap)
            passed = gap <= MAX_CHANNEL + EPS
            misses += not passed
            print(f"{'PASS' if passed else 'FAIL'} channel {gap:.3f} um between {engine['name']} and "
                  f"{neighbour} ({direction}), at most {MAX_CHANNEL:.0f} um")
    if seen == 0:
        raise Unreadable("no two engines face each other")
    print(f"{seen} channels, the widest {widest:.3f} um")
    return 1 if misses else 0


# CLOCKS
CLOCK_LINE = re.compile(r"^clock (\S+) (\S+) (\S+) (\S+): insertion (-?[\d.]+) to (-?[\d.]+) ps, "
                        r"spread (-?[\d.]+) ps, skew (-?[\d.]+) ps, (\d+) sinks$")


def clocks(args):
    rows = []
    unread = []
    for path in args.reports:
        try:
            lines = read_text(path).splitlines()
            found = []
            for line in lines:
                if not line.startswith("clock "):
                    if line.strip():
                        raise Unreadable(f"{path}: cannot read '{line}'")
                    continue
                match = CLOCK_LINE.match(line)
                if not match:
                    raise Unreadable(f"{path}: cannot read '{line}'")
                level, mode, corner, clock, low, high, spread, skew, sinks = match.groups()
                if int(sinks) == 0:
                    raise Unreadable(f"{path}: clock {clock} reaches no register")
                found.append((level, mode, corner, clock, float(low), float(high), float(spread), float(skew),
                              int(sinks)))
            if not found:
                raise Unreadable(f"{path}: no clock line")
            rows += found
        except Unreadable as error:
            unread.append(str(error))
    if rows:
        print(f"{'level':12s} {'mode':6s} {'corner':6s} {'clock':12s} {'insertion (ps)':>17s} {'spread':>8s} "
              f"{'skew':>8s} {'sinks':>7s}")
    for level, mode, corner, clock, low, high, spread, skew, sinks in rows:
        print(f"{level:12s} {mode:6s} {corner:6s} {clock:12s} {low:8.1f} to {high:5.1f} {spread:8.1f} "
              f"{skew:8.1f} {sinks:7d}")
    if rows:
        print("The specification sets no limit on skew or insertion delay, so these figures are reported, not judged.")
    for text in unread:
        print(f"ERROR measure_layout clocks: {text}")
    return 2 if unread else 0


def main():
    parser = argparse.ArgumentParser(description="Measure a final or placed layout against the block's targets.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("utilization", help="standard-cell utilization of the engine's free core area")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True, help="LEF file or folder; may be repeated")
    command.add_argument("--cells", default="build/cells", help="folder of physical.txt")
    command.add_argument("--macro", action="append", default=["fakeram7_64x28"], help="hard macro master")
    command.set_defaults(run=utilization)

    command = commands.add_parser("channels", help="channel widths between the top's engines")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True, help="LEF file or folder; may be repeated")
    command.set_defaults(run=channels)

    command = commands.add_parser("clocks", help="table of the clock figures written by scripts/measure_clocks.tcl")
    command.add_argument("reports", nargs="+")
    command.set_defaults(run=clocks)

    args = parser.parse_args()
    try:
        return args.run(args)
    except Unreadable as error:
        print(f"ERROR measure_layout {args.command}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
