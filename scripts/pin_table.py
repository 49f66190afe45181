#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INTERFACES = [
    ("lanes 0 and 1", r"lane[01]_"),
    ("lanes 2 and 3", r"lane[23]_"),
    ("crossing number", r"crossing_"),
    ("seeds", r"seed_"),
    ("AHB-Lite", r"h[a-z]+"),
    ("clocks and resets", r"(clk|fabric_clk|rst_n|fabric_rst_n)$"),
    ("scan", r"scan_"),
]


def interface_of(name):
    for label, pattern in INTERFACES:
        if re.match(pattern, name):
            return label
    return None


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"^DIEAREA (.*);", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and area and pins):
        sys.exit(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    outline = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    entries = []
    for block in re.split(r"^\s*- ", pins.group(1), flags=re.M)[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if not (layer and place):
            sys.exit(f"{path}: pin {name} has no layer or placement")
        entries.append((name, layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale))
    return outline, entries


def edge_of(x, y, outline, tolerance):
    # Each edge of the outline polygon is named by the side of the box it faces.
    xs = [p[0] for p in outline]
    ys = [p[1] for p in outline]
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1 and abs(x - x0) <= tolerance and min(y0, y1) - tolerance <= y <= max(y0, y1) + tolerance:
            if x0 == min(xs):
                return "west", y
            if x0 == max(xs):
                return "east", y
            return "notch, inner vertical edge", y
        if y0 == y1 and abs(y - y0) <= tolerance and min(x0, x1) - tolerance <= x <= max(x0, x1) + tolerance:
            if y0 == min(ys):
                return "south", x
            if y0 == max(ys):
                return "north", x
            return "notch, lower edge", x
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tolerance", type=float, default=0.5, help="um from the edge")
    args = parser.parse_args()
    outline, entries = read_def(args.def_file)
    groups = defaultdict(list)
    errors = []
    for name, layer, x, y in entries:
        interface = interface_of(name)
        edge, position = edge_of(x, y, outline, args.tolerance)
        if interface is None or edge is None:
            errors.append(f"{name} at ({x}, {y}): interface {interface}, edge {edge}")
            continue
        groups[(edge, interface, layer)].append(position)
    if errors:
        sys.exit("unplaced or unknown pins:\n  " + "\n  ".join(errors))
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - edge\n     - interface\n     - layer\n     - pins\n     - span along the edge (um)")
    for (edge, interface, layer), positions in sorted(groups.items()):
        print(f"   * - {edge}\n     - {interface}\n     - {layer}\n     - {len(positions)}")
        print(f"     - {min(positions):.3f} to {max(positions):.3f}")
    print(f"\n{sum(len(p) for p in groups.values())} signal pins", file=sys.stderr)


if __name__ == "__main__":
    main()
