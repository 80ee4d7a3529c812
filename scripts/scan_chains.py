#!/usr/bin/python3
"""Trace the scan chains of a structural netlist and write the length of each."""

import argparse
import re
import sys

# Buffers and inverters that a repair step may put on a chain
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
LOCKUP_CELL = "sg13g2_dllrq_1"
LOCKUP_PREFIX = "scan_lockup_"
FIRST_STAGE = re.compile(r"(^|[./\\])stage1($|[$\s\[])")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        self.widths = {}


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def declare(module, statement):
    match = DECLARATION.match(statement.strip())
    if not match:
        return False
    direction, msb, lsb, names = match.groups()
    msb = int(msb) if msb is not None else None
    lsb = int(lsb) if lsb is not None else None
    for name in names.split(","):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        if name:
            module.ports[name] = direction
            module.widths[name] = (msb, lsb)
    return True


def parse_modules(path, want_instances):
    text = strip_comments(open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1).lstrip("\\"))
        modules[module.name] = module

        # Directions from an ANSI header or from the body
        direction = None
        for piece in match.group(3).split(","):
            if re.match(r"\s*(input|output|inout)\b", piece):
                declare(module, piece)
                direction = piece.split()[0]
            elif direction is not None:
                declare(module, direction + " " + piece)
        body = match.group(4)
        for statement in body.split(";"):
            if re.match(r"\s*(input|output|inout)\b", statement):
                declare(module, statement)
            elif want_instances:
                parse_statement(module, statement, path)
    return modules


def parse_statement(module, statement, path):
    tokens = TOKEN.findall(statement)
    if not tokens:
        return
    keyword = tokens[0]
    if keyword == "wire":
        if len(tokens) >= 6 and tokens[1] == "[":
            msb, lsb = int(tokens[2]), int(tokens[4])
            for name in tokens[6:]:
                if name != ",":
                    module.widths[name.lstrip("\\")] = (msb, lsb)
        return
    if keyword in ("supply0", "supply1", "tri", "specify", "endspecify", "timescale"):
        return
    if keyword == "assign":
        split = tokens.index("=")
        left = net_bits(module, tokens[1:split])
        right = net_bits(module, tokens[split + 1:])
        if len(left) != len(right):
            sys.exit("%s: cannot parse assign in %s: %s" % (path, module.name, statement.strip()[:120]))
        for target, source in zip(left, right):
            module.assigns[target] = source
        return
    if len(tokens) < 4 or tokens[2] != "(":
        sys.exit("%s: cannot parse statement in %s: %s" % (path, module.name, statement.strip()[:120]))
    cell = tokens[0].lstrip("\\")
    name = tokens[1].lstrip("\\")
    pins = {}
    position = 3
    while position < len(tokens) - 1:
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            sys.exit("%s: cannot parse connections of %s" % (path, name))
        pin = tokens[position + 1].lstrip("\\")
        depth = 0
        end = position + 2
        while True:
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = net_bits(module, tokens[position + 3:end])
        position = end + 1
    module.instances[name] = (cell, pins)


def net_bits(module, tokens):
    """Bit names of a connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        result = []
        depth = 0
        start = 1
        for index in range(1, len(tokens)):
            if tokens[index] == "{":
                depth += 1
            elif tokens[index] == "}":
                if depth == 0:
                    result += net_bits(module, tokens[start:index])
                    break
                depth -= 1
            elif tokens[index] == "," and depth == 0:
                result += net_bits(module, tokens[start:index])
                start = index + 1
        return result
    name = tokens[0]
    if name.startswith("\\"):
        return [name[1:]]
    if re.match(r"\d+'", name) or name.isdigit():
        return ["const:" + name]
    if len(tokens) >= 4 and tokens[1] == "[":
        if tokens[3] == ":":
            return bits(name, int(tokens[2]), int(tokens[4]))
        return ["%s[%s]" % (name, tokens[2])]
    msb, lsb = module.widths.get(name, (None, None))
    return bits(name, msb, lsb)


class Netlist:
    """One module with its pins resolved to bit names and every net's driver."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.drivers = {}
        for name, (cell, pins) in module.instances.items():
            directions = library.get(cell)
            if directions is None:
                sys.exit("no model gives the pins of %s (instance %s)" % (cell, name))
            for pin, nets in pins.items():
                port = directions.ports.get(pin)
                if port is None:
                    sys.exit("%s has no pin %s (instance %s)" % (cell, pin, name))
                if port != "output":
                    continue
                msb, lsb = directions.widths[pin]
                for pin_bit, net in zip(bits(pin, msb, lsb), nets):
                    self.drivers[net] = (name, pin_bit)
        for target, source in module.assigns.items():
            self.drivers[target] = ("assign", source)

    def pin_net(self, instance, pin_bit):
        cell, pins = self.module.instances[instance]
        pin = pin_bit.split("[")[0]
        msb, lsb = self.library[cell].widths[pin]
        nets = pins.get(pin)
        if nets is None:
            return None
        return dict(zip(bits(pin, msb, lsb), nets)).get(pin_bit)


class Chain:
    def __init__(self):
        self.flops = []
        self.length = 0
        self.latches = 0
        self.inverted = False
        self.path = []
        self.error = None
        self.first_stages = []


def trace(netlist, index, blocks, visited):
    """Walk chain index back from its scan_out port to its scan_in port."""
    module = netlist.module
    chain = Chain()
    net = "scan_out[%d]" % index

    # Walking back, the first flop met after the chain's end or after a lockup latch is
    # where the chain leaves its clock branch. A synchronizer's first stage must not be
    # there, since its output would then feed more than its second stage.
    leaving = True
    while chain.error is None:
        if net == "scan_in[%d]" % index:
            break
        if re.match(r"scan_in\[\d+\]$", net):
            chain.error = "reaches port %s" % net
            break
        driver = netlist.drivers.get(net)
        if driver is None:
            chain.error = "net %s has no driver" % net
            break
        instance, pin = driver
        if instance == "assign":
            net = pin
            continue
        cell = module.instances[instance][0]
        seen = (instance, pin) if cell in blocks else instance
        if seen in visited:
            chain.error = "joins chain %d at %s" % (visited[seen], instance)
            break
        visited[seen] = index

        # Hard block: its own chain of the same bit
        if cell in blocks:
            match = re.match(r"scan_out\[(\d+)\]$", pin)
            if not match:
                chain.error = "%s/%s is not a scan output" % (instance, pin)
                break
            inner = blocks[cell][int(match.group(1))]
            chain.length += inner.length
            chain.latches += inner.latches
            chain.inverted ^= inner.inverted
            chain.path.append("%s(%d)" % (instance, inner.length))
            net = netlist.pin_net(instance, "scan_in[%s]" % match.group(1))
        elif "SCD" in netlist.library[cell].ports and pin in ("Q", "Q_N"):
            chain.flops.append(instance)
            if leaving and FIRST_STAGE.search(instance):
                chain.first_stages.append(instance)
            leaving = False
            chain.length += 1
            chain.inverted ^= pin == "Q_N"
            net = netlist.pin_net(instance, "SCD")
        elif cell == LOCKUP_CELL and instance.startswith(LOCKUP_PREFIX) and pin == "Q":
            chain.latches += 1
            leaving = True
            chain.path.append(instance)
            net = netlist.pin_net(instance, "D")
        elif BUFFERS.match(cell) and pin == "X":
            net = netlist.pin_net(instance, "A")
        elif INVERTERS.match(cell) and pin == "Y":
            chain.inverted = not chain.inverted
            net = netlist.pin_net(instance, "A")
        else:
            chain.error = "%s (%s) pin %s drives the chain" % (instance, cell, pin)
        if net is None:
            chain.error = "open input on %s" % instance
    chain.flops.reverse()
    return chain


def chains_of(netlist, blocks):
    msb, lsb = netlist.module.widths.get("scan_out", (None, None))
    if msb is None:
        sys.exit("%s has no scan_out bus" % netlist.module.name)
    result = {}
    visited = {}
    for index in range(min(msb, lsb), max(msb, lsb) + 1):
        result[index] = trace(netlist, index, blocks, visited)
    return result, visited


def read_library(paths):
    library = {}
    for path in paths:
        library.update(parse_modules(path, False))
    return library


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True, help="module to trace")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hard block, traced through its own chains")
    parser.add_argument("--models", nargs="+", default=[], help="Verilog files that give the pins of every cell")
    parser.add_argument("--out", required=True, help="file of chain lengths for the testbench")
    arguments = parser.parse_args()
    library = read_library(arguments.models)

    # Hard blocks first, each traced on its own
    blocks = {}
    failed = False
    for path in arguments.block:
        for name, module in parse_modules(path, True).items():
            library[name] = module
            blocks[name], _ = chains_of(Netlist(module, library), {})
            for index, chain in blocks[name].items():
                if chain.error:
                    print("block %s chain %d: broken, %s" % (name, index, chain.error))
                    failed = True
                for flop in chain.first_stages:
                    print("block %s chain %d: leaves a clock branch on %s, a synchronizer's first stage" % (name, index, flop))
                    failed = True

    modules = parse_modules(arguments.netlist, True)
    if arguments.top not in modules:
        sys.exit("%s has no module %s" % (arguments.netlist, arguments.top))
    netlist = Netlist(modules[arguments.top], library)
    chains, visited = chains_of(netlist, blocks)

    # Every scan flop must sit on exactly one chain
    scan_flops = [name for name, (cell, _) in netlist.module.instances.items()
                  if cell in library and "SCD" in library[cell].ports]
    missing = [name for name in scan_flops if name not in visited]

    with open(arguments.out, "w") as out:
        for index, chain in sorted(chains.items()):
            through = " through " + " ".join(chain.path) if chain.path else ""
            status = "broken, " + chain.error if chain.error else "ok"
            print("chain %d: %d flops, %d lockup latches%s%s: %s" % (
                index, chain.length, chain.latches, ", inverting" if chain.inverted else "", through, status))
            out.write("%d %d %d %d\n" % (index, -1 if chain.error else chain.length, chain.inverted, chain.latches))
            failed |= chain.error is not None
            for flop in chain.first_stages:
                print("chain %d: leaves a clock branch on %s, a synchronizer's first stage" % (index, flop))
                failed = True
    print("%d scan flops in %s, %d on no chain" % (len(scan_flops), arguments.top, len(missing)))
    for name in missing[:10]:
        print("  not on a chain: %s" % name)
    if missing:
        failed = True
    if failed:
        print("SCAN TRACE FAIL")
        sys.exit(1)
    print("SCAN TRACE PASS")


if __name__ == "__main__":
    main()
