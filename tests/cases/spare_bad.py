#!/usr/bin/env python3
"""Layout copy with three spare-cell faults."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402

CONNECTION = r"\(\s*{owner}\s+{pin}\s*\)"


class Edits:
    """Text edits by offset, applied from the end so that earlier offsets hold."""

    def __init__(self, text):
        self.text = text
        self.spans = []

    def replace(self, start, end, value):
        self.spans.append((start, end, value))

    def apply(self):
        text = self.text
        last = len(text) + 1
        for start, end, value in sorted(self.spans, reverse=True):
            if end > last:
                raise SystemExit(f"FAIL: overlapping edits at offset {start}")
            text = text[:start] + value + text[end:]
            last = start
        return text


def section_span(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL: the DEF has no {name} section")
    return match


def split_statements(body):
    return [statement for statement in body.split(";") if statement.strip()]


def head_and_tail(statement):
    parts = re.split(r"(\s\+\s)", statement, 1)
    return parts[0], "".join(parts[1:])


def statement_name(statement):
    return statement.split()[1].replace("\\", "")


def instance_span(netlist, instance):
    start = netlist.text.rfind(instance.cell, 0, instance.name_offset)
    start = netlist.text.rfind("\n", 0, start) + 1
    end = instance.end + 1
    return start, end + (netlist.text[end:end + 1] == "\n")


def set_pin(statement, pin, net):
    changed, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({net})", statement)
    if count == 0:
        changed, count = re.subn(r"\)\s*;$", f",\n    .{pin}({net}));", statement)
    if count != 1:
        raise SystemExit(f"FAIL: cannot set pin {pin} in '{statement[:60]}'")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good_def")
    parser.add_argument("good_netlist")
    parser.add_argument("bad_def")
    parser.add_argument("bad_netlist")
    parser.add_argument("--top", default="pinner_oht")
    parser.add_argument("--remove", default="spare_g12", help="group taken out entirely")
    parser.add_argument("--open", default="spare_g20_nand2_0 B", help="spare input left unconnected")
    parser.add_argument("--join", default="spare_g33_inv4 Y", help="spare output joined to a functional net")
    arguments = parser.parse_args()
    open_owner, open_pin = arguments.open.split()
    join_owner, join_pin = arguments.join.split()
    prefix = arguments.remove + "_"

    print(f"Reading {arguments.good_netlist}")
    netlist = scan_chains.read_netlist(arguments.good_netlist, arguments.top)
    print(f"Reading {arguments.good_def}")
    with open(arguments.good_def) as handle:
        layout = handle.read()

    # Find the group in both
    removed = sorted(name for name in netlist.instances if name.startswith(prefix))
    components = section_span(layout, "COMPONENTS")
    component_statements = split_statements(components.group(2))
    kept_components = [statement for statement in component_statements
                       if not statement_name(statement).startswith(prefix)]
    if not removed or len(component_statements) - len(kept_components) != len(removed):
        raise SystemExit(f"FAIL: group {arguments.remove} has {len(removed)} cells in the netlist and "
                         f"{len(component_statements) - len(kept_components)} in the DEF")
    for owner in (open_owner, join_owner):
        if owner not in netlist.instances or owner.startswith(prefix):
            raise SystemExit(f"FAIL: {owner} is not a spare of another group in the netlist")

    # Bridge the scan chain over the removed flops, QN net into SI net
    merged = {}
    for name in removed:
        pins = netlist.instances[name].pins
        if scan_chains.SCAN_FLOP.match(netlist.instances[name].cell) and pins.get("SI") and pins.get("QN"):
            merged[pins["QN"]] = pins["SI"]
    for source in merged:
        target = merged[source]
        while target in merged:
            target = merged[target]
        merged[source] = target
        print(f"  bridging the chain over the group: {source} joins {target}")

    # Pick a functional net with a simple name for the joined output
    nets = section_span(layout, "NETS")
    net_statements = split_statements(nets.group(2))
    functional = None
    for statement in net_statements:
        head, tail = head_and_tail(statement)
        name = statement.split()[1]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) or name.startswith("spare_") or "USE CLOCK" in tail:
            continue

        # Keep off flop outputs and scan and clock pins, so that the chains stay whole
        if len(members) < 2 or any(owner == "PIN" or owner.startswith("spare_")
                                   or pin in ("Q", "QN", "SI", "SE", "CLK") for owner, pin in members):
            continue
        if name not in merged and name not in merged.values() and re.search(rf"\(\s*{name}\s*\)", netlist.text):
            functional = name
            break
    if functional is None:
        raise SystemExit("FAIL: no functional net to join")
    print(f"Faults: {arguments.remove} removed, {arguments.open} left open, "
          f"{arguments.join} joined to {functional}")

    # Edit the DEF nets
    dropped = {f"{arguments.remove}_hi", f"{arguments.remove}_lo"} | set(merged)
    moved = {}
    for statement in net_statements:
        name = statement_name(statement)
        if name in merged:
            head, _ = head_and_tail(statement)
            moved.setdefault(merged[name], []).append(re.sub(r"^\s*-\s*\S+", "", head).strip())
    kept_nets = []
    for statement in net_statements:
        name = statement_name(statement)
        if name in dropped:
            continue
        head, tail = head_and_tail(statement)
        head = " ".join([head.rstrip()] + moved.get(name, []))
        head = re.sub(CONNECTION.format(owner=re.escape(prefix) + r"\S+", pin=r"\S+"), "", head)
        head = re.sub(CONNECTION.format(owner=re.escape(open_owner), pin=open_pin), "", head)
        if name == functional:
            head = head.rstrip() + f" ( {join_owner} {join_pin} )"
        kept_nets.append(head + tail)
    print(f"  DEF: {len(component_statements) - len(kept_components)} components and "
          f"{len(net_statements) - len(kept_nets)} nets taken out")
    bad_layout = (layout[:components.start()]
                  + f"COMPONENTS {len(kept_components)} ;\n" + ";".join(kept_components) + ";\n"
                  + layout[components.end(2):nets.start()]
                  + f"NETS {len(kept_nets)} ;\n" + ";".join(kept_nets) + ";\n"
                  + layout[nets.end(2):])

    # Edit the netlist
    edits = Edits(netlist.text)
    for name in removed:
        edits.replace(*instance_span(netlist, netlist.instances[name]), "")
    for instance in netlist.instances.values():
        if instance.name in removed:
            continue
        statement = netlist.text[instance.name_offset:instance.end + 1]
        changed = statement
        for pin, net in instance.pins.items():
            if net in merged:
                changed = re.sub(rf"\.{pin}\s*\(\s*{re.escape(net)}\s*\)", f".{pin}({merged[net]})", changed)
        if instance.name == open_owner:
            changed = set_pin(changed, open_pin, "")
        if instance.name == join_owner:
            changed = set_pin(changed, join_pin, functional)
        if changed != statement:
            edits.replace(instance.name_offset, instance.end + 1, changed)
    bad_netlist = edits.apply()
    for net in dropped:
        bad_netlist = re.sub(rf"^\s*wire\s+{re.escape(net)}\s*;\n", "", bad_netlist, flags=re.M)
    print(f"  netlist: {len(removed)} instances taken out")

    # Write the copies
    for path, text in ((arguments.bad_def, bad_layout), (arguments.bad_netlist, bad_netlist)):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
        print(f"Wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
