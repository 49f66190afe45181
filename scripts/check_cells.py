#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

USAGE = """\
Holds a Verilog netlist to the approved cell list.

  list  every cell instance, counted through the hierarchy, is on the
        approved list or is a macro named by --allow;
  slvt  SLVT cells are at most --max-slvt percent of the standard-cell
        instances of the level (macros and fill, tap and decap cells are
        left out of the count).

Exit 0 when every check asked for passes, 1 when one fails and 2 when an
input is missing or a line of the netlist cannot be read.
"""

TOKEN = re.compile(
    r"""\s*(?:
        (?P<escaped>\\\S+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+(?:\.\d+)?)
      | (?P<string>"(?:[^"\\]|\\.)*")
      | (?P<symbol>[()\[\]{};,.#:=?~!&|^+\-*/<>%@])
    )""",
    re.VERBOSE,
)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "logic", "supply0", "supply1",
                "parameter", "localparam", "assign", "defparam", "genvar", "specparam", "wand", "wor"}


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"\(\*.*?\*\)", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].lstrip()
            if not rest:
                break
            line += text[position:len(text) - len(rest)].count("\n")
            raise NetlistError(f"line {line}: cannot read '{rest[:30].splitlines()[0]}'")
        line += text[position:match.start(match.lastgroup)].count("\n")
        value = match.group(match.lastgroup)
        if match.lastgroup == "escaped":
            value = value[1:]
        tokens.append((match.lastgroup, value, line))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        at = self.index + offset
        return self.tokens[at] if at < len(self.tokens) else ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("file ends inside a module")
        if value is not None and token[1] != value:
            raise NetlistError(f"line {token[2]}: expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def skip_balanced(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            kind, value, _ = self.take()
            if kind == "symbol" and value == opening:
                depth += 1
            elif kind == "symbol" and value == closing:
                depth -= 1

    def skip_statement(self):
        while True:
            kind, value, _ = self.take()
            if kind == "symbol" and value == ";":
                return

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            kind, value, line = self.take()
            if kind != "name" or value not in ("module", "macromodule"):
                raise NetlistError(f"line {line}: expected 'module', found '{value}'")
            name = self.take()[1]
            if name in found:
                raise NetlistError(f"line {line}: module {name} is defined twice")
            found[name] = self.module_body()
        return found

    def module_body(self):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.skip_balanced("(", ")")
        self.take(";")
        instances = []
        while True:
            kind, value, line = self.peek()
            if kind == "end":
                raise NetlistError("file ends inside a module")
            if kind == "name" and value == "endmodule":
                self.take()
                return instances
            if kind == "name" and value in DECLARATIONS:
                self.skip_statement()
                continue
            if kind not in ("name", "escaped"):
                raise NetlistError(f"line {line}: cannot read '{value}'")
            cell = self.take()[1]
            if self.peek()[1] == "#":
                self.take("#")
                self.skip_balanced("(", ")")
            while True:
                kind, instance, line = self.take()
                if kind not in ("name", "escaped"):
                    raise NetlistError(f"line {line}: expected an instance name of {cell}, found '{instance}'")
                if self.peek()[1] == "[":
                    self.skip_balanced("[", "]")
                self.skip_balanced("(", ")")
                instances.append((cell, instance, line))
                separator = self.take()
                if separator[1] == ";":
                    break
                if separator[1] != ",":
                    raise NetlistError(f"line {separator[2]}: expected ';' after instance {instance}")


def read_names(path):
    try:
        names = {line.strip() for line in Path(path).read_text().splitlines() if line.strip()}
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    if not names:
        raise NetlistError(f"{path} is empty")
    return names


def count_leaves(modules, top):
    counts = Counter()
    cache = {}

    def leaves(name, trail):
        if name in trail:
            raise NetlistError(f"module {name} instantiates itself")
        if name in cache:
            return cache[name]
        result = Counter()
        for cell, _, _ in modules[name]:
            if cell in modules:
                result.update(leaves(cell, trail | {name}))
            else:
                result[cell] += 1
        cache[name] = result
        return result

    counts.update(leaves(top, frozenset()))
    return counts


def kind_of(cell, physical, macros):
    if cell in macros:
        return "macros"
    if cell in physical:
        return "fill and taps"
    for prefix, kind in (("SDF", "flops"), ("DFF", "flops"), ("DH", "latches"), ("DL", "latches"),
                         ("ICG", "clock gates"), ("BUF", "buffers"), ("HB", "buffers"),
                         ("INV", "inverters"), ("CKINV", "inverters"), ("TIE", "ties")):
        if cell.startswith(prefix):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one module that nothing instantiates)")
    parser.add_argument("--cells", default="build/cells", help="folder of approved.txt, slvt.txt and physical.txt")
    parser.add_argument("--allow", action="append", default=[], help="macro or hardened block allowed by name")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--only", choices=("list", "slvt"), action="append", help="run this check alone")
    parser.add_argument("--report", help="also write the cell counts to this file")
    parser.add_argument("--counts-only", action="store_true", help="count the cells and run no check")
    args = parser.parse_args()
    checks = args.only or ["list", "slvt"]

    try:
        folder = Path(args.cells)
        approved = read_names(folder / "approved.txt")
        slvt = read_names(folder / "slvt.txt")
        physical = read_names(folder / "physical.txt")
        try:
            text = Path(args.netlist).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise NetlistError(f"cannot read {args.netlist}: {error}")
        modules = Parser(tokenize(strip_comments(text))).modules()
        if not modules:
            raise NetlistError("no module found")
        if args.top:
            if args.top not in modules:
                raise NetlistError(f"top module {args.top} is not in the netlist")
            top = args.top
        else:
            used = {cell for body in modules.values() for cell, _, _ in body}
            tops = sorted(set(modules) - used)
            if len(tops) != 1:
                raise NetlistError(f"give --top: the netlist has {len(tops)} top modules {tops}")
            top = tops[0]
        counts = count_leaves(modules, top)
    except NetlistError as error:
        print(f"check_cells: {args.netlist}: {error}", file=sys.stderr)
        return 2
    if not counts:
        print(f"check_cells: {args.netlist}: {top} holds no cell", file=sys.stderr)
        return 2

    macros = set(args.allow)
    kinds = Counter()
    for cell, number in counts.items():
        kinds[kind_of(cell, physical, macros)] += number
    standard = sum(number for cell, number in counts.items() if cell not in macros and cell not in physical)
    slvt_count = sum(number for cell, number in counts.items() if cell in slvt)
    share = 100.0 * slvt_count / standard if standard else 0.0

    lines = [f"netlist {args.netlist}, top {top}"]
    lines += [f"  {kind:14s} {number:8d}" for kind, number in sorted(kinds.items())]
    lines.append(f"  {'total':14s} {sum(counts.values()):8d}")
    lines.append(f"  SLVT share {share:.1f}% of {standard} standard cells")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.report:
        Path(args.report).write_text(report)

    if args.counts_only:
        return 0
    failed = False
    if "list" in checks:
        refused = sorted((cell, number) for cell, number in counts.items()
                         if cell not in approved and cell not in macros)
        for cell, number in refused:
            noun = "instance" if number == 1 else "instances"
            print(f"FAIL list: {number} {noun} of {cell}, which is not approved")
        if refused:
            failed = True
        else:
            print("PASS list: every cell is approved")
    if "slvt" in checks:
        if standard == 0:
            print("FAIL slvt: the level holds no standard cell to count")
            failed = True
        elif share > args.max_slvt:
            print(f"FAIL slvt: SLVT share {share:.1f}% is above {args.max_slvt:g}%")
            failed = True
        else:
            print(f"PASS slvt: SLVT share {share:.1f}% is at most {args.max_slvt:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
