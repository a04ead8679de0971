#!/usr/bin/env python3
"""Next-state equivalence of registers in two netlists, by BDDs"""

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

OUTPUT_PIN = re.compile(r"^(Y|Q|QN|CON|SN|GCLK)$")
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")
FAILED = []


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


def fail(text):
    FAILED.append(text)
    say(f"FAIL: {text}")


# Liberty functions

def read_liberty(folder):
    cells = {}
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_SS_*.lib*")))
    if not paths:
        raise CheckError(f"no SS Liberty files in {folder}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body))
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin.group(2))
                if direction and direction.group(1) == "output" and function:
                    functions[pin.group(1)] = function.group(1)
            cells[name] = (sequential, functions)
    return cells


class Expression:
    """Parse a Liberty function into nested tuples."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise CheckError(f"cannot read the function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_unary())
        return node

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise CheckError("unbalanced parentheses in a function")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node


# Netlists

def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    module = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule", text, re.S)
    if not module:
        raise CheckError(f"{path} has no module {top}")
    body = module.group(1)
    inputs = set()
    for declaration in re.finditer(r"^\s*input\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body, re.M):
        for name in declaration.group(4).split(","):
            name = name.strip()
            if declaration.group(1):
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for index in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{index}]")
            else:
                inputs.add(name)
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        aliases[left.lstrip("\\")] = right.lstrip("\\")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "inout", "module"):
            continue
        connections = dict((pin, net.strip().lstrip("\\")) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        instances[name.lstrip("\\")] = (master, connections)
    return inputs, aliases, instances


class Cones:
    def __init__(self, path, top, library, label):
        self.label = label
        self.inputs, self.aliases, self.instances = read_netlist(path, top)
        self.library = library
        self.drivers = {}
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            if master not in library:
                if master.startswith("fakeram"):
                    for pin, net in pins.items():
                        if pin.startswith("rd_out"):
                            self.drivers[net] = (name, pin)
                    continue
                if re.match(r"(TAPCELL|FILLER|DECAP)", master):
                    continue
                raise CheckError(f"{label}: no Liberty function for {master} ({name})")
            sequential, functions = library[master]
            for pin, net in pins.items():
                if pin in functions or (sequential and OUTPUT_PIN.match(pin)):
                    self.drivers[net] = (name, pin)
            if sequential and "D" in pins and not master.startswith("ICG"):
                self.registers[REGISTER_SUFFIX.sub("", name)] = name
        self.nodes = []
        self.index = {}
        self.leaves = set()

    def node(self, kind, *operands):
        key = (kind,) + operands
        if key not in self.index:
            self.index[key] = len(self.nodes)
            self.nodes.append(key)
        return self.index[key]

    def leaf(self, name):
        self.leaves.add(name)
        return self.node("leaf", name)

    def net(self, net, depth=0):
        net = self.aliases.get(net, net)
        if net in ("1'b0", "1'b1"):
            return self.node("const", int(net[-1]))
        if depth > 2000:
            raise CheckError(f"{self.label}: a loop through net {net}")
        driver = self.drivers.get(net)
        if driver is None:
            if net in self.inputs:
                return self.leaf(f"port.{net}")
            raise CheckError(f"{self.label}: net {net} has no driver")
        name, pin = driver
        master, pins = self.instances[name]
        if master.startswith("fakeram"):
            return self.leaf(f"macro.{name}.{pin}")
        sequential, functions = self.library[master]
        if sequential:
            state = self.leaf("register." + REGISTER_SUFFIX.sub("", name))
            return self.node("not", state) if pin.endswith("N") else state
        key = ("net", net)
        if key in self.index:
            return self.index[key]
        value = self.expression(Expression(functions[pin]).tree, pins, master, depth)
        self.index[key] = value
        return value

    def expression(self, tree, pins, master, depth):
        kind = tree[0]
        if kind == "pin":
            if tree[1] not in pins:
                raise CheckError(f"{self.label}: {master} pin {tree[1]} is not connected")
            return self.net(pins[tree[1]], depth + 1)
        if kind == "const":
            return self.node("const", tree[1])
        if kind == "not":
            return self.node("not", self.expression(tree[1], pins, master, depth))
        return self.node(kind, self.expression(tree[1], pins, master, depth),
                         self.expression(tree[2], pins, master, depth))


def write_blif(cones, outputs, leaves, path):
    lines = [f".model {cones.label}", ".inputs " + " ".join(leaves), ".outputs " + " ".join(outputs.keys())]
    names = {}
    for number, node in enumerate(cones.nodes):
        kind = node[0]
        names[number] = f"n{number}"
        if kind == "leaf":
            lines += [f".names {node[1]} n{number}", "1 1"]
        elif kind == "const":
            lines += [f".names n{number}"] + (["1"] if node[1] else [])
        elif kind == "not":
            lines += [f".names n{node[1]} n{number}", "0 1"]
        elif kind == "and":
            lines += [f".names n{node[1]} n{node[2]} n{number}", "11 1"]
        elif kind == "or":
            lines += [f".names n{node[1]} n{node[2]} n{number}", "1- 1", "-1 1"]
        elif kind == "xor":
            lines += [f".names n{node[1]} n{node[2]} n{number}", "10 1", "01 1"]
    for output, node in outputs.items():
        lines += [f".names n{node} {output}", "1 1"]
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_abc(abc, commands, log):
    result = subprocess.run([abc, "-c", commands], capture_output=True, text=True, timeout=600)
    with open(log, "a") as handle:
        handle.write(result.stdout + result.stderr)
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changed", required=True, help="netlist of the changed layout")
    parser.add_argument("--reference", required=True, help="synthesized netlist that the layout must equal")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--registers", action="append", required=True, help="register names that contain this")
    parser.add_argument("--out", required=True, help="folder for the BLIF files and the log")
    parser.add_argument("--top", default="pinner_oht")
    parser.add_argument("--abc", default="yosys-abc")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    try:
        say(f"Reading Liberty in {arguments.liberty_dir}")
        library = read_liberty(arguments.liberty_dir)
        say(f"  {len(library)} cells")
        designs = []
        for path, label in ((arguments.changed, "changed"), (arguments.reference, "reference")):
            say(f"Reading {path}")
            designs.append(Cones(path, arguments.top, library, label))
            say(f"  {len(designs[-1].instances)} instances, {len(designs[-1].registers)} registers")
        changed, reference = designs

        # Pair the registers by name
        names = sorted(name for name in reference.registers
                       if any(pattern in name for pattern in arguments.registers))
        if not names:
            raise CheckError(f"no register of the reference matches {', '.join(arguments.registers)}")
        missing = [name for name in names if name not in changed.registers]
        if missing:
            raise CheckError(f"the changed netlist lacks {len(missing)} registers: {', '.join(missing[:4])}")
        say(f"Comparing the next state of {len(names)} registers")

        # Build each cone from the D pin
        outputs = []
        for design in designs:
            cones = {}
            for number, name in enumerate(names):
                instance = design.instances[design.registers[name]]
                cones[f"d{number}"] = design.net(instance[1]["D"])
            outputs.append(cones)
            say(f"  {design.label}: {len(design.nodes)} nodes, {len(design.leaves)} inputs")
        only = sorted(changed.leaves ^ reference.leaves)
        if only:
            fail(f"{len(only)} inputs of the cones are in one netlist alone: {', '.join(only[:4])}")
        leaves = sorted(changed.leaves | reference.leaves)

        # Prove the miter with BDDs
        files = []
        for design, cones in zip(designs, outputs):
            path = os.path.join(arguments.out, f"{design.label}.blif")
            write_blif(design, cones, leaves, path)
            files.append(path)
        log = os.path.join(arguments.out, "abc.log")
        open(log, "w").close()
        text = run_abc(arguments.abc, f"miter {files[0]} {files[1]}; strash; collapse; strash; orpos; sat", log)
        if "UNSATISFIABLE" in text:
            say(f"  the miter of {len(names)} cones is unsatisfiable: every next state is equal")
        elif "SATISFIABLE" in text:
            for number, name in enumerate(names):
                one = run_abc(arguments.abc, f"miter {files[0]} {files[1]}; strash; cone -O {number} -s; "
                              "collapse; strash; orpos; sat", log)
                if "UNSATISFIABLE" not in one:
                    fail(f"next state of {name} differs")
            if not FAILED:
                fail("the miter is satisfiable, but no single register was found to differ")
        else:
            fail(f"the prover gave no answer; see {log}")
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        fail(str(error))

    if FAILED:
        say(f"cone_equivalence: FAIL, {len(FAILED)} findings")
        return 1
    say("cone_equivalence: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
