#!/usr/bin/env python3
"""Write the GDS of a small test block from its DEF: the die outline and an M2 plate that fills it."""
import argparse
import re

import klayout.db as db

DIEAREA = (235, 0)
M1 = (19, 0)
M2 = (20, 0)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--cell", help="top cell name (default: the DEF's design)")
parser.add_argument("--overhang", type=float, default=0.0, help="um of M1 left beyond the west and south edges")
args = parser.parse_args()

text = open(args.def_file).read()
design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
units = float(re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M).group(1))
corners = [float(value) / units for value in re.search(r"^DIEAREA(.*);", text, re.M).group(1).replace("(", " ").replace(")", " ").split()]

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell(args.cell or design)
die = db.DBox(corners[0], corners[1], corners[2], corners[3])
top.shapes(layout.layer(*DIEAREA)).insert(die)
top.shapes(layout.layer(*M2)).insert(die)
if args.overhang > 0:
    top.shapes(layout.layer(*M1)).insert(db.DBox(die.left - args.overhang, die.bottom - args.overhang, die.left + 1, die.bottom + 1))
layout.write(args.out)
