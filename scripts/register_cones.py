#!/usr/bin/env python3
"""Input cones of registers in a flat netlist"""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"register_cones: cannot read {path}: {error.strerror}")
    cells = {}
    drivers = {}
    loads = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out")):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        sys.exit(f"register_cones: no cells in {path}")
    return cells, drivers, loads


def is_register(master):
    return master.startswith(("DFF", "SDF", "fakeram", "ICG"))


def show(cells, drivers, net, depth, indent=0):
    driver = drivers.get(net)
    if driver is None:
        print("  " * indent + f"{net}  (port or undriven)")
        return
    name, pin = driver
    master, pins = cells[name]
    print("  " * indent + f"{net} = {master} {name} {pin}")
    if depth == 0 or is_register(master):
        return
    for input_pin, input_net in sorted(pins.items()):
        if input_pin not in OUTPUT_PINS:
            print("  " * (indent + 1) + input_pin + ":")
            show(cells, drivers, input_net, depth - 1, indent + 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("registers", nargs="*", help="register names, matched as substrings")
    parser.add_argument("--depth", type=int, default=4, help="levels of logic to print")
    parser.add_argument("--net", action="append", default=[], help="print this net's cone and loads too")
    arguments = parser.parse_args()

    print(f"Reading {arguments.netlist}", flush=True)
    cells, drivers, loads = read_netlist(arguments.netlist)
    print(f"  {len(cells)} cells")
    missing = 0

    # Print each register's D cone
    for register in arguments.registers:
        names = sorted(name for name, (master, pins) in cells.items()
                       if register in name and is_register(master) and "D" in pins)
        if not names:
            print(f"FAIL: no register matches {register}")
            missing += 1
        for name in names:
            print(f"\n== {name} ({cells[name][0]})")
            show(cells, drivers, cells[name][1]["D"], arguments.depth)

    # Print each net asked for, with its loads
    for net in arguments.net:
        if net not in drivers and net not in loads:
            print(f"FAIL: no net {net}")
            missing += 1
            continue
        print(f"\n== net {net}, loads: " + ", ".join(f"{name} {pin}" for name, pin in loads.get(net, [])))
        show(cells, drivers, net, arguments.depth)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
