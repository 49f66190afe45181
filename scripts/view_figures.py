#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

# LIBERTY READER
# Enough of the format for the views that the flow writes: groups, simple attributes and the
# index and values lists of tables.
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse(text):
    tokens = [t for t in TOKEN.findall(text.replace("\\\n", " ")) if not t.startswith("/*")]
    position = 0

    def group(kind, args):
        nonlocal position
        node = {"kind": kind, "args": args, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                node["attrs"][name] = value.strip('"')
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, args))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attrs"].setdefault(name, args)
            else:
                raise ValueError(f"unexpected token {tokens[position]!r} after {name!r}")
        return node

    root = group("file", [])
    if not root["groups"] or root["groups"][0]["kind"] != "library":
        raise ValueError("no library group")
    return root["groups"][0]


def numbers(values):
    return [float(x) for x in ",".join(values).replace(" ", "").split(",") if x]


def lookup(table, templates, x, y=None):
    template = templates.get(table["args"][0] if table["args"] else "", {"attrs": {}})
    attrs = dict(template["attrs"])
    attrs.update(table["attrs"])
    values = numbers(table["attrs"]["values"])
    if "index_1" not in attrs:
        return values[0]
    index_1 = numbers(attrs["index_1"])
    index_2 = numbers(attrs["index_2"]) if "index_2" in attrs else None
    if index_2 is None:
        return interpolate(index_1, values, x)
    rows = [values[i * len(index_2):(i + 1) * len(index_2)] for i in range(len(index_1))]
    return interpolate(index_1, [interpolate(index_2, row, y) for row in rows], x)


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    i = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    fraction = (x - index[i]) / (index[i + 1] - index[i])
    return values[i] + fraction * (values[i + 1] - values[i])


def arcs(cell, pin_name, related, timing_type):
    for pin in cell["groups"]:
        if pin["kind"] == "pin" and pin["args"] == [pin_name]:
            for timing in pin["groups"]:
                a = timing["attrs"]
                if timing["kind"] == "timing" and a.get("related_pin", pin_name) == related and a.get("timing_type") == timing_type:
                    yield timing
            return
    raise ValueError(f"no pin {pin_name}")


def table(timing, kind):
    for group in timing["groups"]:
        if group["kind"] == kind:
            return group
    raise ValueError(f"no {kind} table")


def figures(path, cell_name, slew, load):
    library = parse(open(path).read())
    templates = {g["args"][0]: g for g in library["groups"] if g["kind"] == "lu_table_template"}
    cells = [g for g in library["groups"] if g["kind"] == "cell" and g["args"] == [cell_name]]
    if not cells:
        raise ValueError(f"{path}: no cell {cell_name}")
    cell = cells[0]

    def delay(pin, related, timing_type, kind, early):
        # Early arcs carry an sdf_cond in the views that the flow writes.
        found = [t for t in arcs(cell, pin, related, timing_type) if ("sdf_cond" in t["attrs"]) == early]
        if len(found) != 1:
            raise ValueError(f"{path}: {len(found)} {'early' if early else 'late'} {timing_type} arcs {related} to {pin}")
        return lookup(table(found[0], kind), templates, slew, load)

    tree = [next(arcs(cell, "clk", "clk", f"{bound}_clock_tree_path")) for bound in ("min", "max")]
    setup = next(arcs(cell, "seed_ready", "clk", "setup_rising"))
    hold = next(arcs(cell, "seed_ready", "clk", "hold_rising"))
    return {
        "clk insertion, rising, min / max": (lookup(table(tree[0], "cell_rise"), templates, slew),
                                             lookup(table(tree[1], "cell_rise"), templates, slew)),
        "clk to seed_valid, rising, max / min": (delay("seed_valid", "clk", "rising_edge", "cell_rise", False),
                                                 delay("seed_valid", "clk", "rising_edge", "cell_rise", True)),
        "fabric_clk to hreadyout, rising, max": (delay("hreadyout", "fabric_clk", "rising_edge", "cell_rise", False),),
        "seed_ready setup / hold, rising": (lookup(table(setup, "rise_constraint"), templates, slew, slew),
                                            lookup(table(hold, "rise_constraint"), templates, slew, slew)),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+", help="Liberty views, one a corner")
    parser.add_argument("--cell", default="spoleto_tsu")
    parser.add_argument("--slew", type=float, default=20.0, help="input slew in ps")
    parser.add_argument("--load", type=float, default=5.0, help="output load in fF")
    args = parser.parse_args()
    for path in args.views:
        try:
            result = figures(path, args.cell, args.slew, args.load)
        except (ValueError, KeyError, IndexError, StopIteration) as error:
            sys.exit(f"{path}: {error!r}")
        print(path)
        for name, values in result.items():
            print(f"  {name}: {' / '.join(f'{v:.1f}' for v in values)} ps")


if __name__ == "__main__":
    main()
