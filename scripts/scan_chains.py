#!/usr/bin/env python3
"""Scan chains of a flat netlist."""

import argparse
import os
import re
import sys

TOKEN = re.compile(
    r"""(?P<space>\s+)
      | (?P<comment>//[^\n]*|/\*.*?\*/)
      | (?P<attribute>\(\*.*?\*\))
      | (?P<escaped>\\\S+)
      | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<symbol>.)""",
    re.S | re.X,
)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}

# ASAP7 output pins; a pin missing here leaves its net without a driver, which fails the walk
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_")
BUFFER = re.compile(r"(BUF|HB\d)\w*_ASAP7")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, name_offset, pins, end):
        self.cell = cell
        self.name = name
        self.label = name[1:] if name.startswith("\\") else name
        self.name_offset = name_offset
        self.pins = pins
        self.end = end


class Netlist:
    def __init__(self):
        self.instances = {}
        self.aliases = {}
        self.ports = {}
        self.drivers = {}
        self.text = ""

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise NetlistError(f"assignments loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            body = value[1:]
            value = body if SIMPLE_NAME.match(body) else value
            kind = "name"
        elif kind == "number":
            value = value.replace(" ", "")
        tokens.append((kind, value, match.start()))
    return tokens


def statements(tokens):
    statement = []
    for token in tokens:
        if token[0] == "name" and token[1] == "endmodule" and not statement:
            yield [token]
            continue
        statement.append(token)
        if token[1] == ";" and token[0] == "symbol":
            yield statement
            statement = []
    if statement:
        raise NetlistError("netlist ends inside a statement")


def net_reference(tokens):
    """Return a net name, a constant ('const', value), '' for no net, or None for a concatenation."""
    if not tokens:
        return ""
    if len(tokens) == 1 and tokens[0][0] == "name":
        return tokens[0][1]
    if len(tokens) == 1 and tokens[0][0] == "number":
        return ("const", tokens[0][1])
    if len(tokens) == 4 and tokens[0][0] == "name" and tokens[1][1] == "[" \
            and tokens[2][0] == "number" and tokens[3][1] == "]":
        return f"{tokens[0][1]}[{tokens[2][1]}]"
    if tokens[0][1] == "{":
        return None
    raise NetlistError("cannot read connection " + " ".join(token[1] for token in tokens))


def parse_instance(statement):
    values = [token[1] for token in statement]
    cell = values[0]
    position = 1
    if values[position] == "#":
        depth = 0
        for position in range(position + 1, len(values)):
            depth += values[position] == "("
            depth -= values[position] == ")"
            if depth == 0:
                break
        position += 1
    if statement[position][0] != "name" or values[position + 1] != "(":
        raise NetlistError(f"cannot read the instance of {cell} near '{' '.join(values[:8])}'")
    name = values[position]
    name_offset = statement[position][2]
    pins = {}
    position += 2
    while values[position] != ")":
        if values[position] == ",":
            position += 1
            continue
        if values[position] != "." or statement[position + 1][0] != "name" or values[position + 2] != "(":
            raise NetlistError(f"instance {name} has a connection by order, which is not read")
        pin = values[position + 1]
        depth = 1
        inner = position + 3
        scan = inner
        while depth:
            depth += values[scan] == "("
            depth -= values[scan] == ")"
            scan += 1
        pins[pin] = net_reference(statement[inner:scan - 1])
        position = scan
    return Instance(cell, name, name_offset, pins, statement[-1][2])


def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")

    netlist = Netlist()
    netlist.text = text
    found = False
    inside = False
    for statement in statements(tokenize(text)):
        try:
            inside, found = read_statement(netlist, statement, top, inside, found)
        except (IndexError, ValueError):
            line = text.count("\n", 0, statement[0][2]) + 1
            raise NetlistError(f"cannot read the statement at line {line} of {path}")
    if not found:
        raise NetlistError(f"{path} has no module {top}")

    for instance in netlist.instances.values():
        for pin, net in instance.pins.items():
            if pin in OUTPUT_PINS and isinstance(net, str) and net:
                netlist.drivers.setdefault(net, []).append((instance, pin))
    return netlist


def read_statement(netlist, statement, top, inside, found):
    first = statement[0][1]
    if first == "module":
        inside = statement[1][1] == top
        return inside, found or inside
    if first == "endmodule" or not inside:
        return False, found

    if first in DECLARATIONS:
        width = 1
        values = [token[1] for token in statement]
        if len(values) > 5 and values[1] == "[" and values[3] == ":":
            width = abs(int(values[2]) - int(values[4])) + 1
        if first in ("input", "output", "inout"):
            for token in statement[1:]:
                if token[0] == "name":
                    netlist.ports[token[1]] = (first, width)
    elif first == "assign":
        equal = [token[1] for token in statement].index("=")
        target = net_reference(statement[1:equal])
        source = net_reference(statement[equal + 1:-1])
        if isinstance(target, str) and target and source:
            netlist.aliases[target] = source if isinstance(source, str) else f"{source[0]} {source[1]}"
    else:
        instance = parse_instance(statement)
        netlist.instances[instance.name] = instance
    return inside, found


def trace_chain(netlist, chain):
    """Walk back from scan_out[chain] to scan_in[chain] and return the flops in shift order."""
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    inverting = False
    visited = set()
    while True:
        net = netlist.resolve(net)
        if net == start:
            break
        if net.startswith("scan_in["):
            raise NetlistError(f"chain {chain} starts at {net}")
        if net.startswith("const "):
            raise NetlistError(f"chain {chain} is tied to {net.split()[1]}")
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            where = f" behind {flops[-1].label}" if flops else ""
            state = "no driver" if not drivers else f"{len(drivers)} drivers"
            raise NetlistError(f"chain {chain} is cut{where}: net {net} has {state}")
        instance, pin = drivers[0]
        if instance.name in visited:
            raise NetlistError(f"chain {chain} loops through {instance.label}")
        visited.add(instance.name)
        if SCAN_FLOP.match(instance.cell):
            flops.append(instance)
            inverting ^= pin == "QN"
            next_pin = "SI"
        elif BUFFER.match(instance.cell):
            next_pin = "A"
        elif INVERTER.match(instance.cell):
            inverting = not inverting
            next_pin = "A"
        else:
            raise NetlistError(f"chain {chain} runs into {instance.cell} {instance.label} at pin {pin}")
        net = instance.pins.get(next_pin, "")
        if not isinstance(net, str) or not net:
            state = "unconnected" if not net else "tied to " + net[1]
            raise NetlistError(f"chain {chain} is cut at {instance.label}: {next_pin} is {state}")
    flops.reverse()
    return flops, inverting


def check_ports(netlist, chains):
    for port, direction in (("scan_in", "input"), ("scan_out", "output"), ("scan_en", "input")):
        declared = netlist.ports.get(port)
        width = chains if port != "scan_en" else 1
        if declared is None or declared[0] != direction or declared[1] < width:
            raise NetlistError(f"netlist has no {direction} {port} of width {width}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pinner_oht")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--output", help="chain table for the testbench (chain, length, inverting)")
    arguments = parser.parse_args()

    print(f"Reading {arguments.netlist}")
    try:
        netlist = read_netlist(arguments.netlist, arguments.top)
        check_ports(netlist, arguments.chains)
    except NetlistError as error:
        print(f"FAIL: {error}")
        return 1
    scan_flops = {name for name, instance in netlist.instances.items() if SCAN_FLOP.match(instance.cell)}
    print(f"  {len(netlist.instances)} instances, {len(scan_flops)} scan flops")

    # Trace every chain, and keep going after a broken one
    table = []
    failures = 0
    stitched = set()
    for chain in range(arguments.chains):
        try:
            flops, inverting = trace_chain(netlist, chain)
        except NetlistError as error:
            print(f"FAIL: {error}")
            failures += 1
            continue
        if not flops:
            print(f"chain {chain}: FAIL: no flop between scan_in[{chain}] and scan_out[{chain}]")
            failures += 1
            continue
        names = {flop.name for flop in flops}
        shared = names & stitched
        if shared:
            print(f"chain {chain}: FAIL: shares {len(shared)} flops with another chain")
            failures += 1
        stitched |= names
        parity = "inverting" if inverting else "not inverting"
        print(f"chain {chain}: {len(flops)} flops, {parity}, {flops[0].label} to {flops[-1].label}")
        table.append((chain, len(flops), int(inverting)))

    # Every scan flop must sit on a chain, or its SI floats in shift mode
    loose = sorted(netlist.instances[name].label for name in scan_flops - stitched)
    if loose and not failures:
        print(f"FAIL: {len(loose)} scan flops are on no chain, such as {', '.join(loose[:3])}")
        failures += 1

    if failures:
        print(f"FAIL: scan chains with faults: {failures}")
        return 1

    # Write the table only when every chain is whole
    if arguments.output:
        partial = arguments.output + ".partial"
        with open(partial, "w") as handle:
            for row in table:
                handle.write("%d %d %d\n" % row)
        os.replace(partial, arguments.output)
        print(f"Wrote {arguments.output}")
    print(f"PASS: {len(table)} chains, {len(stitched)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
