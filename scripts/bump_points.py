#!/usr/bin/env python3
import argparse
import re
import sys

# The assumed package of the Spoleto-TSU integration notes: a 16 um bump of each supply every 43.2 um
# each way, the VSS bumps half a pitch from the VDD bumps in y. Each bump feeds the M9 straps of its
# net that lie wholly under it, and is given as three points along each such strap.
PITCH = 43.2
PAD = 16.0
ORIGIN = {"VDD": (8.1, 21.6), "VSS": (27.0, 43.2)}
POINT_OFFSETS = (-6.0, 0.0, 6.0)


def fail(message):
    print(f"bump_points: {message}", file=sys.stderr)
    sys.exit(2)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    scale = float(units.group(1))
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) == 2:
        (x1, y1), (x2, y2) = corners
        corners = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no special nets")
    straps = {"VDD": [], "VSS": []}
    for block in re.split(r"^\s*- ", section.group(0), flags=re.M)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for width, x1, y1, x2, y2 in re.findall(
                r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            straps[net].append((int(x1) / scale, int(width) / scale,
                                min(int(y1), int(y2)) / scale, max(int(y1), int(y2)) / scale))
    for net, found in straps.items():
        if not found:
            fail(f"{path} has no vertical M9 strap of {net}")
    return corners, straps


def inside(polygon, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def points(polygon, straps, net):
    x0, y0 = ORIGIN[net]
    right = max(x for x, _ in polygon)
    top = max(y for _, y in polygon)
    found = []
    j = 0
    while y0 + j * PITCH + PAD / 2 <= top:
        cy = y0 + j * PITCH
        i = 0
        while x0 + i * PITCH + PAD / 2 <= right:
            cx = x0 + i * PITCH
            pad = [(cx - PAD / 2, cy - PAD / 2), (cx - PAD / 2, cy + PAD / 2), (cx + PAD / 2, cy + PAD / 2),
                   (cx + PAD / 2, cy - PAD / 2)]
            if all(inside(polygon, x + (1e-3 if x < cx else -1e-3), y + (1e-3 if y < cy else -1e-3)) for x, y in pad):
                for x, width, low, high in sorted(straps[net]):
                    if x - width / 2 >= cx - PAD / 2 and x + width / 2 <= cx + PAD / 2 and low <= cy - 6 and high >= cy + 6:
                        found.extend(("M9", round(x, 3), round(cy + offset, 3)) for offset in POINT_OFFSETS)
            i += 1
        j += 1
    if not found:
        fail(f"no bump of {net} lies on the die")
    return found


def main():
    parser = argparse.ArgumentParser(description="Writes the [power] sources of the sign-off configuration for the assumed bump pattern.")
    parser.add_argument("def_file", help="final DEF of the top")
    args = parser.parse_args()
    polygon, straps = read_def(args.def_file)
    print("# Written by scripts/bump_points.py from the top's final DEF.")
    print("[power]")
    for net in ("VDD", "VSS"):
        found = points(polygon, straps, net)
        print(f"sources.{net} = [")
        for start in range(0, len(found), 6):
            print("  " + ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in found[start:start + 6]) + ",")
        print("]")


if __name__ == "__main__":
    main()
