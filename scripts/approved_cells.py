#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

RULE = """\
Writes the approved ASAP7 cell list from the kit's Liberty files.

The yield rule: every cell of the RVT, LVT and SLVT libraries of every
family, at SS, TT and FF, is approved except
  (a) logic cells below unit drive: every xp size (xp33, xp5, xp67 and so
      on), the hold buffers HB*xp* among them;
  (b) AOI and OAI gates with more than four input pins, counted in Liberty.
      A gate is taken as AOI or OAI by its name or by an output function
      that is an AND-OR form of inverted inputs alone (A2O1A1I and the like);
  (c) every SLVT flop, latch and clock gate, found by its ff, latch or
      clock-gating group in Liberty.
Fillers, taps and decaps have no Liberty view. They are read from the
cell LEFs of the same three flavours (class CORE SPACER or WELLTAP). They
are not logic, so the drive rule does not touch them, and the one-site
FILLERxp5 stays to fill odd gaps in the rows. Tie cells are in Liberty and pass as x1 cells. The SRAM
flavour, the fakeram macros and LEF cells without a Liberty view that are
not fill or taps are never approved.

Outputs in OUT: approved.txt and dont_use.txt (one cell a line),
slvt.txt (every SLVT cell), physical.txt (approved fill and tap
cells) and summary.txt.
"""

FLAVOURS = ("RVT", "LVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
LIBERTY_NAME = re.compile(r"^asap7sc7p5t_(\w+?)_(RVT|LVT|SLVT|SRAM)_(SS|TT|FF)_nldm_\w+\.lib(\.gz)?$")
LEF_NAME = re.compile(r"^asap7sc7p5t_28_(R|L|SL|SRAM)_1x_\w+\.lef$")
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
QUOTED = re.compile(r'"[^"]*"')
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
BELOW_UNIT = re.compile(r"xp\d")
INVERTING_AND_OR = re.compile(r"^(AOI|OAI)\d")


class LibertyError(Exception):
    pass


def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    stack = []
    cell = None
    with opener(path, "rt", errors="strict") as stream:
        in_comment = False
        for number, line in enumerate(stream, 1):
            if in_comment:
                end = line.find("*/")
                if end < 0:
                    continue
                line = line[end + 2:]
                in_comment = False
            if "/*" in line:
                head, _, tail = line.partition("/*")
                if "*/" in tail:
                    line = head + tail.split("*/", 1)[1]
                else:
                    line = head
                    in_comment = True
            if not any(word in line for word in ("{", "}", "direction", "function", "clock_gating")):
                continue
            match = GROUP.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"inputs": 0, "flop": False, "latch": False, "gate": False, "functions": []}
                    cells[name] = cell
                elif cell is not None and len(stack) == 3:
                    if kind in ("ff", "ff_bank"):
                        cell["flop"] = True
                    elif kind in ("latch", "latch_bank"):
                        cell["latch"] = True
                line = line[match.end():]
            if cell is not None and len(stack) == 3 and stack[-1] == "pin":
                direction = DIRECTION.match(line)
                if direction and direction.group(1) == "input":
                    cell["inputs"] += 1
                function = FUNCTION.match(line)
                if function:
                    cell["functions"].append(function.group(1))
            if cell is not None and len(stack) == 2 and "clock_gating_integrated_cell" in line:
                cell["gate"] = True
            bare = QUOTED.sub("", line)
            for _ in range(bare.count("}") - bare.count("{")):
                if not stack:
                    raise LibertyError(f"{path}:{number}: unbalanced braces")
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
    if stack:
        raise LibertyError(f"{path}: file ends inside a group")
    if not cells:
        raise LibertyError(f"{path}: no cell found")
    return cells


def inverting_and_or(functions):
    for function in functions:
        literals = re.findall(r"!?\w+", function)
        if literals and all(literal.startswith("!") for literal in literals) and "*" in function and "+" in function:
            return True
    return False


def read_lef_classes(path):
    classes = {}
    macro = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                classes[macro] = ""
            elif words[0] == "CLASS" and macro and not classes[macro]:
                classes[macro] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return classes


def parse_one(path):
    return str(path), read_liberty(path)


def main():
    parser = argparse.ArgumentParser(description=RULE, formatter_class=argparse.RawDescriptionHelpFormatter)
    flow_home = os.environ.get("FLOW_HOME", "")
    parser.add_argument("--lib-dir", default=f"{flow_home}/platforms/asap7/lib/NLDM")
    parser.add_argument("--lef-dir", default=f"{flow_home}/platforms/asap7/lef")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("out", help="output folder")
    args = parser.parse_args()

    lib_dir, lef_dir = Path(args.lib_dir), Path(args.lef_dir)
    if not lib_dir.is_dir() or not lef_dir.is_dir():
        sys.exit(f"approved_cells: missing {lib_dir} or {lef_dir}")

    # LIBERTY FILES
    selected, skipped = [], []
    for path in sorted(lib_dir.iterdir()):
        match = LIBERTY_NAME.match(path.name)
        if not match:
            skipped.append(path)
            continue
        family, flavour, corner = match.group(1), match.group(2), match.group(3)
        selected.append((path, family, flavour, corner))
    if not selected:
        sys.exit(f"approved_cells: no Liberty file in {lib_dir}")
    for flavour in list(FLAVOURS) + ["SRAM"]:
        for corner in CORNERS:
            if not any(f == flavour and c == corner for _, _, f, c in selected):
                sys.exit(f"approved_cells: no {flavour} library at {corner} in {lib_dir}")

    with ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        try:
            parsed = dict(pool.map(parse_one, [entry[0] for entry in selected]))
        except (LibertyError, OSError, UnicodeDecodeError, EOFError) as error:
            sys.exit(f"approved_cells: {error}")

    # CELLS BY FLAVOUR
    cells = {}
    for path, family, flavour, corner in selected:
        for name, facts in parsed[str(path)].items():
            known = cells.setdefault(name, dict(facts, flavour=flavour, family=family, corners=set()))
            if known["flavour"] != flavour:
                sys.exit(f"approved_cells: {name} is in both {known['flavour']} and {flavour} libraries")
            for key in ("inputs", "flop", "latch", "gate", "functions"):
                if known[key] != facts[key]:
                    sys.exit(f"approved_cells: {name} differs between corners in {key}")
            known["corners"].add(corner)

    # PHYSICAL CELLS
    physical = {}
    unviewed = []
    for path in sorted(lef_dir.iterdir()):
        if not path.name.endswith(".lef") or path.name.startswith(("fakeram", "fakeregfile")):
            continue
        if "tech" in path.name:
            continue
        lef_match = LEF_NAME.match(path.name)
        tag = lef_match.group(1) if lef_match else None
        for name, kind in read_lef_classes(path).items():
            if name in cells:
                continue
            flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}.get(tag)
            if flavour and ("SPACER" in kind or "WELLTAP" in kind or "ENDCAP" in kind):
                physical[name] = flavour
            else:
                unviewed.append(name)

    # YIELD RULE
    approved, refused = [], {}
    for name, facts in sorted(cells.items()):
        base = name.split("_ASAP7")[0]
        if facts["flavour"] not in FLAVOURS:
            refused[name] = "flavour"
        elif facts["corners"] != set(CORNERS):
            refused[name] = "corners"
        elif BELOW_UNIT.search(base):
            refused[name] = "below unit drive"
        elif (INVERTING_AND_OR.match(base) or inverting_and_or(facts["functions"])) and facts["inputs"] > 4:
            refused[name] = "AOI/OAI over four inputs"
        elif facts["flavour"] == "SLVT" and (facts["flop"] or facts["latch"] or facts["gate"]):
            refused[name] = "SLVT sequential"
        else:
            approved.append(name)
    for name, flavour in sorted(physical.items()):
        if flavour not in FLAVOURS:
            refused[name] = "flavour"
        else:
            approved.append(name)
    for name in sorted(set(unviewed)):
        refused.setdefault(name, "no Liberty view")
    approved.sort()

    # OUTPUTS
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    flavour_of = {name: facts["flavour"] for name, facts in cells.items()}
    flavour_of.update(physical)
    slvt = sorted(name for name, flavour in flavour_of.items() if flavour == "SLVT")
    (out / "approved.txt").write_text("".join(f"{name}\n" for name in approved))
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in sorted(refused)))
    (out / "slvt.txt").write_text("".join(f"{name}\n" for name in slvt))
    (out / "physical.txt").write_text("".join(f"{name}\n" for name in approved if name in physical))

    reasons = {}
    for reason in refused.values():
        reasons[reason] = reasons.get(reason, 0) + 1
    lines = [
        f"Liberty files read: {len(selected)} ({len(skipped)} other files in the folder not read)",
        f"cells with a Liberty view: {len(cells)}, physical cells from LEF: {len(physical)}",
        f"approved: {len(approved)} ("
        + ", ".join(f"{flavour} {sum(1 for n in approved if flavour_of[n] == flavour)}" for flavour in FLAVOURS)
        + ")",
        f"refused: {len(refused)}",
    ]
    lines += [f"  {reason}: {count}" for reason, count in sorted(reasons.items())]
    summary = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(summary)
    sys.stdout.write(summary)


if __name__ == "__main__":
    main()
