#!/usr/bin/env python3
"""Copy of a netlist with one XOR gate in a register's cone made an XNOR"""
import re
import sys

source, register, target = sys.argv[1:4]
text = open(source).read()

# Find the register and its D net
match = re.search(r"^\s*\w+\s+\\?" + re.escape(register) + r"\S*\s*\((.*?)\);", text, re.M | re.S)
if not match:
    sys.exit(f"swap_cone_gate: no register {register}")
net = re.search(r"\.D\(([^()]*)\)", match.group(1)).group(1).strip()

# Walk back to the first XOR2 or XNOR2 that drives the cone
drivers = {}
for cell in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    output = re.search(r"\.Y\(([^()]*)\)", cell.group(3))
    if output:
        drivers[output.group(1).strip()] = cell
queue = [net]
seen = set()
while queue:
    net = queue.pop(0)
    cell = drivers.get(net)
    if cell is None or net in seen:
        continue
    seen.add(net)
    master = cell.group(1)
    if re.match(r"X(N)?OR2", master):
        swapped = master.replace("XNOR2", "XOR2") if master.startswith("XNOR2") else master.replace("XOR2", "XNOR2")
        text = text[:cell.start(1)] + swapped + text[cell.end(1):]
        print(f"swap_cone_gate: {cell.group(2)} {master} made {swapped}")
        break
    queue += [value.strip() for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3)) if pin != "Y"]
else:
    sys.exit(f"swap_cone_gate: no XOR2 or XNOR2 in the cone of {register}")
open(target, "w").write(text)
