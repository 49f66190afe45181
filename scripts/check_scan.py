#!/usr/bin/env python3
"""Hold a placed netlist to the scan targets of its level.

Exit status: 0 when every target is met, 1 when one is missed, 2 when an input cannot be read.
"""
import argparse
import os
import re
import sys

ENGINE = "tsu_engine"
TOP = "spoleto_tsu"
SYNCHRONIZERS = ("tsu_sync", "tsu_reset_sync")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
REPORT_LIMIT = 5


class Unreadable(Exception):
    pass


# LEF PIN DIRECTIONS
def read_lef_pins(paths):
    files = []
    for path in paths:
        if os.path.isdir(path):
            files += [os.path.join(path, name) for name in sorted(os.listdir(path)) if name.endswith(".lef")]
        elif os.path.isfile(path):
            files.append(path)
        else:
            raise Unreadable(f"{path}: no such LEF file or folder")
    directions = {}
    for path in files:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].rstrip(";").upper()
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not directions:
        raise Unreadable("no MACRO in the LEF files given")
    return directions


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:]|\S")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}          # bit name -> INPUT or OUTPUT
        self.instances = {}      # name -> (master, {pin: net})
        self.parent = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    widths = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Unreadable(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def reference():
        token = take()
        if token.startswith("\\") or re.match(r"[A-Za-z_]", token):
            base = name(token)
            if peek() == "[":
                take("[")
                index = take()
                take("]")
                return [f"{base}[{index}]"]
            if base in widths:
                return [f"{base}[{bit}]" for bit in widths[base]]
            return [base]
        if re.match(r"\d+'", token):
            value = token.split("'")[1][1:]
            return [f"constant_{value}"]
        raise Unreadable(f"{path}: cannot read the connection '{token}'")

    def expression():
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += reference()
                if take() == "}":
                    return bits
        if peek() == ")":
            return []
        return reference()

    take("module")
    netlist.module = name(take())
    while take() != ";":
        pass
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            bits = None
            if peek() == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                bits = list(range(high, low + step, step))
            while True:
                signal = name(take())
                if bits is not None:
                    widths[signal] = bits
                if word in ("input", "output"):
                    for bit in ([f"{signal}[{b}]" for b in bits] if bits is not None else [signal]):
                        netlist.ports[bit] = word.upper()
                if take() == ";":
                    break
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise Unreadable(f"{path}: assign of unequal widths")
            for a, b in zip(left, right):
                netlist.join(a, b)
        elif re.match(r"[A-Za-z_\\]", word):
            master = name(word)
            instance = name(take())
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                bits = expression()
                take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[instance] = (master, pins)
        else:
            raise Unreadable(f"{path}: cannot read the statement starting '{word}'")
    return netlist


def repeater_of(master, pins, instance):
    """Input pin, output pin and polarity of a buffer or inverter, None for any other cell."""
    inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    # Any other cell of one input and one output stops the check, because a chain traced into
    # it would end there and read as broken.
    if INVERTER.match(master):
        return inputs[0], outputs[0], 1
    if BUFFER.match(master):
        return inputs[0], outputs[0], 0
    raise Unreadable(f"{master} has one input and one output but is not a known buffer or inverter ({instance})")


class Graph:
    """Drivers and loads of every net, with the pin directions from the LEF."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        self.repeaters = {}      # master -> (input pin, output pin, inverts)
        for port, direction in netlist.ports.items():
            net = netlist.find(port)
            if direction == "INPUT":
                self.driver[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for instance, (master, pins) in netlist.instances.items():
            if master not in directions:
                raise Unreadable(f"no LEF for {master} ({instance})")
            if master not in self.repeaters:
                self.repeaters[master] = repeater_of(master, directions[master], instance)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise Unreadable(f"{master} has no pin {pin} in the LEF ({instance})")
                net = netlist.find(net)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def repeater(self, instance):
        return self.repeaters[self.master(instance)]

    def net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return None if net is None else self.netlist.find(net)

    def back(self, net, through_gates=False):
        """Walks a net back through buffers and inverters; returns the source and the inversions."""
        inversions = 0
        for _ in range(256):
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                return source, inversions
            master = self.master(source[0])
            repeater = self.repeater(source[0])
            if repeater and source[1] == repeater[1]:
                inversions += repeater[2]
                net = self.net(source[0], repeater[0])
            elif through_gates and CLOCK_GATE.match(master):
                net = self.net(source[0], "CLK")
            else:
                return source, inversions
            if net is None:
                return None, inversions
        return None, inversions

    def scan_sinks(self, net, blocks):
        """Scan inputs, output ports and block scan inputs reached from a net through buffers and inverters."""
        sinks = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if load[0] == "port":
                    if load[1].startswith("scan_out["):
                        sinks.append((load, inversions))
                    continue
                instance, pin = load
                master = self.master(instance)
                repeater = self.repeater(instance)
                if SCAN_FLOP.match(master) and pin == "SI":
                    sinks.append((load, inversions))
                elif instance in blocks and pin.startswith("scan_in["):
                    sinks.append((load, inversions))
                elif repeater and pin == repeater[0]:
                    output = self.net(instance, repeater[1])
                    if output is not None:
                        stack.append((output, inversions + repeater[2]))
        return sinks


# SYNCHRONIZERS FROM THE RTL
def synchronizer_paths(rtl_dir, top):
    bodies = {}
    for folder, _, names in sorted(os.walk(rtl_dir)):
        for file_name in sorted(names):
            if not file_name.endswith(".sv"):
                continue
            text = open(os.path.join(folder, file_name)).read()
            text = re.sub(r"//[^\n]*", "", text)
            text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
                bodies[match.group(1)] = match.group(2)
    if top not in bodies:
        raise Unreadable(f"no module {top} under {rtl_dir}")
    paths = []
    queue = [(top, "")]
    while queue:
        module, prefix = queue.pop(0)
        for child in bodies:
            pattern = rf"\b{child}\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\("
            for instance in re.findall(pattern, bodies[module]):
                if child in SYNCHRONIZERS:
                    paths.append(prefix + instance)
                else:
                    queue.append((child, prefix + instance + "."))
    return paths


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, condition, text, examples=(), limit=REPORT_LIMIT):
        print(("PASS " if condition else "FAIL ") + text)
        if not condition:
            self.misses += 1
            for example in list(examples)[:limit]:
                print(f"     {example}")


def read_chain_list(path):
    """Flop count and feeding port or engine pin of each chain."""
    entries = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            raise Unreadable(f"{path}: cannot read '{line}'")
        entries[int(words[0])] = (int(words[1]), words[3])
    return entries


def check(level, graph, rtl_dir, chain_list, report):
    netlist = graph.netlist
    if netlist.module != level:
        raise Unreadable(f"the netlist holds module {netlist.module}, not {level}")
    instances = netlist.instances
    flops = sorted(name for name, (master, _) in instances.items() if SCAN_FLOP.match(master))
    gates = sorted(name for name, (master, _) in instances.items() if CLOCK_GATE.match(master))
    blocks = sorted(name for name, (master, _) in instances.items() if master == ENGINE)

    # Scan flops
    plain = sorted(f"{name} ({master})" for name, (master, _) in instances.items()
                   if SEQUENTIAL.match(master) and not SCAN_FLOP.match(master) and not CLOCK_GATE.match(master))
    report.check(not plain, f"{len(flops)} scan flops, {len(plain)} flops without scan", plain)

    # Scan enable
    misses = []
    for name in flops + gates + blocks:
        net = graph.net(name, "SE" if name not in blocks else "scan_en")
        source, inversions = graph.back(net) if net else (None, 0)
        if source != ("port", "scan_en") or inversions % 2:
            reached = "nothing" if source is None else "/".join(source)
            misses.append(f"{name}: reaches {reached} with {inversions} inversion(s)")
    report.check(not misses, f"scan enable of {len(flops)} flops, {len(gates)} clock gates and {len(blocks)} blocks "
                 f"reaches scan_en through buffers and inverter pairs ({len(misses)} do not)", misses)

    # Buffer tree of scan_en, for the record
    stages = 0
    fanout = 0
    queue = [netlist.find("scan_en")] if "scan_en" in netlist.ports else []
    while queue:
        net = queue.pop()
        loads = graph.loads.get(net, [])
        fanout = max(fanout, len(loads))
        for instance, pin in loads:
            repeater = graph.repeater(instance) if instance != "port" else None
            if repeater and pin == repeater[0]:
                stages += 1
                queue.append(graph.net(instance, repeater[1]))
    print(f"     scan_en tree: {stages} buffers and inverters, largest fanout {fanout}")

    # Clocks
    clock_of = {}
    untraced = []
    for name in flops:
        source, _ = graph.back(graph.net(name, "CLK"), through_gates=True)
        if source is None or source[0] != "port":
            untraced.append(name)
        else:
            clock_of[name] = source[1]
    report.check(not untraced, f"clock of every scan flop traced to a port ({len(untraced)} not)", untraced)

    # Synchronizers and their first stages
    first_stages = set()
    if rtl_dir is not None:
        empty = []
        for path in synchronizer_paths(rtl_dir, level):
            members = [name for name in flops if name.startswith(path + ".")]
            if not members:
                empty.append(path)
            for name in members:
                source, _ = graph.back(graph.net(name, "D"))
                if source is None or source[0] not in members:
                    first_stages.add(name)
        report.check(not empty, f"every synchronizer of the RTL has scan flops in the netlist ({len(empty)} have none)",
                     empty)

    # Chains
    expected = 2 if level == ENGINE else 17
    scan_ins = sorted((port for port in netlist.ports if re.fullmatch(r"scan_in\[\d+\]", port)),
                      key=lambda port: int(port[8:-1]))
    report.check(len(scan_ins) == expected, f"{len(scan_ins)} scan inputs, target {expected}")
    # Each chain is followed from its port through flops and engine chains to where it leaves.
    on_chain = {}
    chains = {}
    entered = set()
    for port in scan_ins:
        chain = int(port[8:-1])
        order = []
        engines = []             # (block, chain of the block, flops of this level before it)
        inversions = 0
        net = netlist.find(port)
        last = port
        end = None
        while True:
            sinks = graph.scan_sinks(net, blocks)
            if len(sinks) != 1:
                end = f"{len(sinks)} scan loads after {last}"
                break
            (sink, extra) = sinks[0]
            inversions += extra
            if sink[0] == "port":
                end = sink[1]
                break
            if sink[0] in blocks:
                pin = f"{sink[0]}/{sink[1]}"
                if pin in entered:
                    end = f"{pin} again (an engine chain on two chains)"
                    break
                entered.add(pin)
                number = int(sink[1][8:-1])
                engines.append((sink[0], number, len(order)))
                last = f"{sink[0]}/scan_out[{number}]"
                net = graph.net(sink[0], f"scan_out[{number}]")
                if net is None:
                    end = f"{last} open"
                    break
                continue
            if sink[0] in on_chain:
                end = f"{sink[0]} again (a loop or a flop on two chains)"
                break
            on_chain[sink[0]] = chain
            order.append(sink[0])
            inversions += 1
            last = sink[0]
            net = graph.net(sink[0], "QN")
            if net is None:
                end = f"{sink[0]} with QN open"
                break
        chains[chain] = (order, engines, end, inversions)

    for chain, (order, engines, end, inversions) in sorted(chains.items()):
        clocks = sorted({clock_of.get(name, "?") for name in order})
        passes = "".join(f"enters {block}/scan_in[{number}] after {before} flops, " for block, number, before in engines)
        print(f"     chain {chain}: {passes}{len(order)} flops on {', '.join(clocks) or 'no clock'}, "
              f"{inversions} inversions, leaves at {end}")

    off_chain = [name for name in flops if name not in on_chain]
    report.check(not off_chain, f"every scan flop on a chain ({len(off_chain)} on none)", off_chain)

    # Chain ends, engines and domains
    # A core chain of the top must enter its own engine chain before any flop of the top, so
    # that every engine scan input is fed from its port as in the RTL.
    misses = []
    for chain, (order, engines, end, inversions) in sorted(chains.items()):
        if (inversions - len(order)) % 2:
            misses.append(f"chain {chain} passes an odd number of inverters between its flops")
        if level == TOP and chain < 16:
            clock = "clk"
            own = f"u_engine_{chain // 2}/scan_in[{chain % 2}]"
            if not engines:
                misses.append(f"chain {chain} passes no engine, where {own} is expected first")
            for block, number, before in engines:
                pin = f"{block}/scan_in[{number}]"
                if pin != own:
                    misses.append(f"chain {chain} passes {pin}, where {own} is expected")
                elif before:
                    misses.append(f"chain {chain} passes {before} flops of the top before {pin}")
        else:
            clock = "fabric_clk" if level == TOP else "clk"
            for block, number, before in engines:
                misses.append(f"chain {chain} passes {block}/scan_in[{number}], which only a core chain of the top may")
        if end != f"scan_out[{chain}]":
            misses.append(f"chain {chain} leaves at {end}, not at scan_out[{chain}]")
        elif order and order[-1] in first_stages:
            misses.append(f"chain {chain} ends on the synchronizer first stage {order[-1]}")
        strangers = [name for name in order if clock_of.get(name) != clock]
        if strangers:
            misses.append(f"chain {chain} holds {len(strangers)} flops not on {clock}, such as {strangers[0]} "
                          f"({clock_of.get(strangers[0], 'untraced')})")
        if not order:
            misses.append(f"chain {chain} holds no flop")
    report.check(not misses, "chains pass their own engine chain first, leave at their ports, keep to one clock, "
                 "invert once a flop and end on no synchronizer first stage", misses, limit=64)

    # Balance
    lengths = [len(chains[chain][0]) for chain in sorted(chains) if level == ENGINE or chain < 16]
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1,
                     f"{'engine chains' if level == ENGINE else 'core shares'} of {min(lengths)} to {max(lengths)} flops, "
                     "at most one apart")

    # Chain list from the stitching
    if chain_list is not None:
        listed = read_chain_list(chain_list)
        traced = {}
        for chain, (order, engines, _, _) in chains.items():
            feed = f"{engines[-1][0]}/scan_out[{engines[-1][1]}]" if engines else f"scan_in[{chain}]"
            traced[chain] = (len(order), feed)
        differ = [f"chain {chain}: {listed.get(chain)} listed, {traced.get(chain)} traced"
                  for chain in sorted(set(traced) | set(listed))
                  if listed.get(chain) != traced.get(chain)]
        report.check(not differ, f"{chain_list} agrees with the traced chains", differ)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=[ENGINE, TOP])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF file or folder, repeatable")
    parser.add_argument("--rtl", required=True, help="RTL folder, for the synchronizers")
    parser.add_argument("--chains", help="chain list written by the stitching")
    args = parser.parse_args()
    report = Report()
    try:
        directions = read_lef_pins(args.lef)
        graph = Graph(read_netlist(args.netlist), directions)
        check(args.level, graph, args.rtl, args.chains, report)
    except Unreadable as error:
        print(f"cannot read: {error}")
        return 2
    except (KeyError, ValueError, IndexError, AttributeError) as error:
        print(f"cannot read: {type(error).__name__} {error}")
        return 2
    print(f"{args.level}: {report.misses} target(s) missed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
