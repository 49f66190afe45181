#!/usr/bin/env python3
import argparse
import re
import sys


def cut_engine_reset(text, engine):
    block = re.search(rf"\btsu_engine\s+{engine}\s*\((.*?)\);", text, re.S)
    if not block:
        raise ValueError(f"no instance {engine} of tsu_engine")
    body, count = re.subn(r"\.rst_n\s*\(\s*[^()]*?\s*\)", ".rst_n(1'b1)", block.group(1))
    if count != 1:
        raise ValueError(f"{engine} has {count} rst_n connections")
    return text[:block.start(1)] + body + text[block.end(1):]


def hold_output(text, port):
    # The port's driver is cut loose, and a flop that only holds its own value drives the port instead.
    drivers = re.findall(rf"\.(?:Y|Q|QN|CON|SN)\s*\(\s*{port}\s*\)", text)
    if len(drivers) != 1:
        raise ValueError(f"{len(drivers)} cell outputs drive {port}, expected 1")
    text = re.sub(rf"\.(Y|Q|QN|CON|SN)\s*\(\s*{port}\s*\)", r".\1(xcheck_cut)", text, count=1)
    module = re.search(r"^module\s+spoleto_tsu\b[^;]*;\n(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError("no module spoleto_tsu")
    wires = "  wire xcheck_cut;\n  wire xcheck_hold;\n"
    cells = (f"  INVx1_ASAP7_75t_R xcheck_hold_inverter (.Y(xcheck_hold), .A({port}));\n"
             f"  DFFHQNx1_ASAP7_75t_R xcheck_hold_flop (.QN({port}), .D(xcheck_hold), .CLK(clk));\n")
    return (text[:module.start(1)] + wires + text[module.start(1):module.end(1)] + cells
            + text[module.end(1):])


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the top netlist with one planted fault.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut-engine-reset", metavar="INSTANCE", help="tie this engine's rst_n inactive")
    fault.add_argument("--hold-output", metavar="PORT", help="drive this output from a flop that is never reset")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            text = handle.read()
        if args.cut_engine_reset:
            text = cut_engine_reset(text, args.cut_engine_reset)
        else:
            text = hold_output(text, args.hold_output)
        with open(args.output, "w") as handle:
            handle.write(text)
    except (OSError, ValueError) as error:
        print(f"xcheck_plant: {args.netlist}: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
