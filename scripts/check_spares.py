#!/usr/bin/env python3
"""Spare-cell check of the final layout."""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import SCAN_FLOP, NetlistError, read_netlist, trace_chain  # noqa: E402

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPARE_NAME = re.compile(r"spare_g(\d+)_(.+)$")
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
STAGE = re.compile(r"(BUF|HB\d|INV|CKINV)\w*_ASAP7")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7")
CLOCK_PORTS = ("core_clk", "fabric_clk")
SCAN_ENABLE = "scan_en"
TIE_KINDS = {"TIEHI": "hi", "TIELO": "lo"}
CHANGE_BUFFER = "BUFx2_ASAP7_75t_L"

# Width in um of the derivative's column of groups east of the count pair,
# as in floorplan_spare_regions of its column plan
COUNT_EAST_WIDTH = 3.0
CHANGE_SLEW = 20.0
SI_PREFIX = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0, "k": 1e3, "M": 1e6}

# Macro columns by settings folder: title, master and instance pattern
PRODUCT_COLUMNS = (("west", "fakeram_256x64", None),
                   ("A", "fakeram_256x128", r"store_bank\[?[01]\b"),
                   ("B", "fakeram_256x128", r"store_bank\[?[23]\b"))
NARROW_COLUMNS = (("bucket", "fakeram7_256x32", r"bucket_bank"),
                  ("count", "fakeram7_256x32", r"refcount"),
                  ("A", "fakeram7_256x32", r"store_bank\[?[01]\b"),
                  ("B", "fakeram7_256x32", r"store_bank\[?[23]\b"))
VARIANTS = {"flow": "product", os.path.join("flow", "narrow"): "narrow"}


class CheckError(Exception):
    pass


class Checker:
    def __init__(self):
        self.failures = []
        self.lines = []

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def group(self, title):
        self.say(f"Checking {title}")

    def fail(self, message):
        self.failures.append(message)
        self.say(f"  FAIL: {message}")

    def fail_list(self, items, message, limit=4):
        if items:
            shown = ", ".join(items[:limit]) + (f" and {len(items) - limit} more" if len(items) > limit else "")
            self.fail(f"{message}: {shown}")


def open_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror or error}")


def expect_number(text, kind, where):
    try:
        return kind(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number")


# Plan

class Plan:
    def __init__(self, path):
        self.path = path
        self.cells = []
        self.grid = []
        self.limit = None
        for number, line in enumerate(open_text(path).splitlines(), 1):
            words = line.split("#")[0].split()
            where = f"{path} line {number}"
            if not words:
                continue
            if words[0] == "cell" and len(words) == 6:
                role, master, count, row, tie = words[1:]
                if tie not in ("hi", "lo", "-"):
                    raise CheckError(f"{where}: tie '{tie}' is none of hi, lo and -")
                self.cells.append((role, master, expect_number(count, int, where),
                                   expect_number(row, int, where), tie))
            elif words[0] == "grid" and len(words) == 4:
                self.grid.append((words[1], expect_number(words[2], int, where), expect_number(words[3], int, where)))
            elif words[0] == "max_distance_um" and len(words) == 2:
                self.limit = expect_number(words[1], float, where)
            else:
                raise CheckError(f"{where}: cannot read '{line.strip()}'")
        if not self.cells or not self.grid or self.limit is None:
            raise CheckError(f"{path} lacks cell lines, grid lines or max_distance_um")
        roles = [cell[0] for cell in self.cells]
        if len(set(roles)) != len(roles):
            raise CheckError(f"{path} names a role twice")
        self.roles = {cell[0]: cell for cell in self.cells}
        self.groups = sum(columns * rows for _, columns, rows in self.grid)
        self.group_size = sum(cell[2] for cell in self.cells)

        # Name each cell of a group as its instance suffix
        self.slots = {}
        for role, _, count, _, _ in self.cells:
            for slot in ([role] if count == 1 else [f"{role}_{index}" for index in range(count)]):
                self.slots[slot] = role

    def kind(self, role):
        master, tie = self.roles[role][1], self.roles[role][4]
        if tie == "-":
            return "tie"
        return "flop" if SCAN_FLOP.match(master) else "logic"


# Edit list of a change made with spares

class Edits:
    def __init__(self, path):
        self.path = path
        self.pins = {}
        self.functions = {}
        lines = open_text(path).splitlines()
        if not lines or [word.strip() for word in lines[0].split(",")][:3] != ["instance", "pin", "net"]:
            raise CheckError(f"{path} does not begin with the header instance,pin,net")
        for number, line in enumerate(lines[1:], 2):
            if not line.strip():
                continue
            words = [word.strip() for word in line.split(",", 3)]
            if len(words) < 3 or not all(words[:3]):
                raise CheckError(f"{path} line {number}: cannot read '{line.strip()}'")
            key = (words[0], words[1])
            if key in self.pins:
                raise CheckError(f"{path} line {number}: {words[0]} {words[1]} is named twice")
            self.pins[key] = words[2]
        if not self.pins:
            raise CheckError(f"{path} holds no edits")
        self.cells = sorted({owner for owner, _ in self.pins})
        self.nets = sorted(set(self.pins.values()))


MAKE_ASSIGNMENT = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Za-z_0-9]+)\s*([?:]?=)\s*(.*?)\s*$")
MAKE_CONDITIONAL = re.compile(r"^\s*(ifeq|ifneq|ifdef|ifndef|else|endif)\b")
MAKE_INCLUDE = re.compile(r"^\s*include\s+(\S+)\s*$")
FILE_FOLDER = "$(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))"


def read_config(path, settings=None):
    """Read a settings file and the files it includes, in make's order.

    Conditionals are not evaluated, so both branches of an ifeq are read.
    """
    settings = {} if settings is None else settings
    lines = open_text(path).replace("\\\n", " ").splitlines()
    for number, line in enumerate(lines, 1):
        text = line.split("#")[0]
        if not text.strip() or MAKE_CONDITIONAL.match(text):
            continue
        include = MAKE_INCLUDE.match(text)
        if include:
            read_config(expand(include.group(1), settings, f"{path} line {number}"), settings)
            continue
        match = MAKE_ASSIGNMENT.match(text)
        if not match:
            raise CheckError(f"{path} line {number}: cannot read '{line.strip()}'")
        name, operator, value = match.groups()
        if operator == "?=" and name in settings:
            continue
        settings[name] = os.path.dirname(os.path.abspath(path)) if value == FILE_FOLDER else value
    return settings


def expand(value, settings, where):
    for _ in range(8):
        expanded = re.sub(r"\$\((\w+)\)", lambda match: settings.get(match.group(1), match.group(0)), value)
        if expanded == value:
            break
        value = expanded
    if "$(" in value:
        raise CheckError(f"{where}: cannot expand '{value}'")
    return value


def config_value(settings, name):
    value = settings.get(name)
    for _ in range(8):
        if value is None:
            return None
        reference = re.fullmatch(r"\$\((\w+)\)", value)
        if not reference:
            return value
        value = settings.get(reference.group(1))
    return None


# LEF

class Library:
    def __init__(self, folder):
        self.sizes = {}
        self.directions = {}
        self.sites = {}
        paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
        if not paths:
            raise CheckError(f"no LEF files in {folder}")
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = site = pin = None
        for line in open_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro, pin = words[1], None
                self.directions.setdefault(macro, {})
            elif words[0] == "SITE" and macro is None and len(words) == 2 and ";" not in line:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if pin is None and macro:
                    self.sizes.setdefault(macro, size)
                elif site:
                    self.sites.setdefault(site, size)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                self.directions[macro].setdefault(pin, words[1])
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                self.directions[macro][pin] = "SUPPLY"
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == site:
                    site = None

    def pins(self, master, direction):
        if master not in self.directions:
            raise CheckError(f"no LEF holds {master}")
        return sorted(pin for pin, value in self.directions[master].items() if value == direction)

    def size(self, master):
        if master not in self.sizes:
            raise CheckError(f"no LEF gives the size of {master}")
        return self.sizes[master]


# Connectivity, shared by the DEF and the netlists

class Connectivity:
    def __init__(self, title, library):
        self.title = title
        self.library = library
        self.masters = {}
        self.net_of = {}
        self.members = defaultdict(list)
        self.inputs = set()

    def connect(self, owner, pin, net):
        self.net_of[(owner, pin)] = net
        self.members[net].append((owner, pin))

    def is_driver(self, owner, pin):
        if owner == "PIN":
            return pin in self.inputs
        return self.library.directions.get(self.masters.get(owner), {}).get(pin) == "OUTPUT"

    def drivers(self, net):
        return [(owner, pin) for owner, pin in self.members.get(net, []) if self.is_driver(owner, pin)]

    def trace(self, owner, pin, through_gates=False):
        """Follow a pin back through buffers and inverters (and clock gates) to its source."""
        stages = inverters = 0
        seen = set()
        while True:
            net = self.net_of.get((owner, pin))
            if net is None:
                return ("unconnected", f"{owner} {pin} unconnected"), stages, inverters
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return ("drivers", f"net {net} with {len(drivers)} drivers"), stages, inverters
            owner, pin = drivers[0]
            if owner == "PIN":
                return ("port", pin), stages, inverters
            if owner in seen:
                return ("loop", f"a loop through {owner}"), stages, inverters
            seen.add(owner)
            master = self.masters[owner]
            if STAGE.match(master):
                inverters += bool(INVERTER.match(master))
                pin = "A"
            elif through_gates and CLOCK_GATE.match(master) and pin == "GCLK":
                pin = "CLK"
            else:
                return ("cell", f"{master} {owner} {pin}"), stages, inverters
            stages += 1


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def unescape(name):
    return name.replace("\\", "")


class Layout(Connectivity):
    def __init__(self, path, library):
        super().__init__(os.path.basename(path), library)
        text = open_text(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA\s*" + POINT + r"\s*" + POINT, text, re.M)
        if not units or not die:
            raise CheckError(f"{path} lacks UNITS or DIEAREA")
        self.units = int(units.group(1))
        self.die = [int(value) / self.units for value in die.groups()]

        # Read the rows
        self.rows = []
        for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)(.*?);", text, re.M):
            name, site, x, y, _, rest = match.groups()
            repeat = re.search(r"DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?", rest)
            if not repeat:
                raise CheckError(f"cannot read row {name}")
            count_x, count_y = int(repeat.group(1)), int(repeat.group(2))
            step_x, step_y = int(repeat.group(3) or 0), int(repeat.group(4) or 0)
            self.rows.append((site, int(x) / self.units, int(y) / self.units, count_x, count_y,
                              step_x / self.units, step_y / self.units))
        if not self.rows or len(self.rows) != len(re.findall(r"^ROW\s", text, re.M)):
            raise CheckError(f"cannot read every ROW of {path}")

        # Read the components
        self.places = {}
        for statement in section(text, "COMPONENTS"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise CheckError(f"cannot read component '{statement[:80]}'")
            name, master = unescape(words[1]), words[2]
            self.masters[name] = master
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*" + POINT + r"\s*(\S+)", statement)
            if place:
                self.places[name] = (place.group(1), int(place.group(2)) / self.units,
                                     int(place.group(3)) / self.units, place.group(4))
            else:
                self.places[name] = ("UNPLACED", None, None, None)

        # Read the port directions
        for statement in section(text, "PINS"):
            direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
            if direction and direction.group(1) == "INPUT":
                self.inputs.add(unescape(statement.split()[1]))

        # Read the nets, whose pins come before the first option
        for statement in section(text, "NETS"):
            head = re.split(r"\s\+\s", statement, 1)[0]
            words = head.split(None, 2)
            if len(words) < 2 or words[0] != "-":
                raise CheckError(f"cannot read net '{statement[:80]}'")
            net = unescape(words[1])
            self.members.setdefault(net, [])
            for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", words[2] if len(words) > 2 else ""):
                self.connect(unescape(owner), unescape(pin), net)

    def box(self, name):
        status, x, y, orient = self.places[name]
        if x is None:
            return None
        width, height = self.library.size(self.masters[name])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)


class NetlistView(Connectivity):
    def __init__(self, path, library, top):
        super().__init__(os.path.basename(path), library)
        self.netlist = read_netlist(path, top)
        netlist = self.netlist
        for name, (direction, width) in netlist.ports.items():
            bits = [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
            for bit in bits:
                if direction == "input":
                    self.inputs.add(bit)
                self.connect("PIN", bit, netlist.resolve(bit))
        for instance in netlist.instances.values():
            self.masters[instance.label] = instance.cell
            for pin, net in instance.pins.items():
                if isinstance(net, str) and net:
                    self.connect(instance.label, pin, netlist.resolve(net))


# Regions and groups

def columns_of(layout, plan):
    """Bounding box of each macro column, from its master and instance names."""
    columns = {}
    for title, master, pattern in plan:
        boxes = [layout.box(name) for name, value in layout.masters.items()
                 if value == master and (pattern is None or re.search(pattern, name))]
        if not boxes or None in boxes:
            raise CheckError(f"the DEF has no placed {master} for column {title}")
        columns[title] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                          max(box[2] for box in boxes), max(box[3] for box in boxes))
    return columns


def core_of(layout):
    """Take the core as the rows' bounding box."""
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        if site not in layout.library.sites:
            raise CheckError(f"no LEF defines site {site}")
        width, height = layout.library.sites[site]
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def regions_of(layout, halo):
    columns = columns_of(layout, PRODUCT_COLUMNS)
    (_, west_ly, west_ux, _), (a_lx, a_ly, a_ux, _), (b_lx, b_ly, b_ux, _) = \
        columns["west"], columns["A"], columns["B"]
    core_lx, core_ly, core_ux, core_uy = core_of(layout)
    return {
        "count_column": (core_lx, core_ly, west_ux + halo, west_ly - halo),
        "logic": (west_ux + halo, core_ly, a_lx - halo, core_uy),
        "under_store_a": (a_lx - halo, core_ly, a_ux + halo, a_ly - halo),
        "read_channel": (a_ux + halo, core_ly, b_lx - halo, core_uy),
        "under_store_b": (b_lx - halo, core_ly, b_ux + halo, b_ly - halo),
        "lookup_strip": (b_ux + halo, core_ly, core_ux, core_uy),
    }, (core_lx, core_ly, core_ux, core_uy)


def narrow_regions_of(layout, halo):
    """Regions of the derivative, as floorplan_spare_regions in flow/narrow/floorplan.tcl."""
    columns = columns_of(layout, NARROW_COLUMNS)
    (_, west_ly, west_ux, _), (_, count_ly, count_ux, count_uy) = columns["bucket"], columns["count"]
    (a_lx, a_ly, a_ux, _), (b_lx, b_ly, b_ux, _) = columns["A"], columns["B"]
    core_lx, core_ly, core_ux, core_uy = core_of(layout)

    # Start the logic past the count pair's halo, with a column of groups along its east edge
    logic_lx = count_ux + halo
    return {
        "count_column": (core_lx, core_ly, west_ux + halo, west_ly - halo),
        "west_upper": (west_ux + halo, count_uy + halo, logic_lx, core_uy),
        "west_lower": (west_ux + halo, core_ly, logic_lx, count_ly - halo),
        "count_east": (logic_lx, count_ly, logic_lx + COUNT_EAST_WIDTH, count_uy),
        "logic": (logic_lx + COUNT_EAST_WIDTH, core_ly, a_lx - halo, core_uy),
        "under_store_a": (a_lx - halo, core_ly, a_ux + halo, a_ly - halo),
        "read_channel": (a_ux + halo, core_ly, b_lx - halo, core_uy),
        "under_store_b": (b_lx - halo, core_ly, b_ux + halo, b_ly - halo),
        "lookup_strip": (b_ux + halo, core_ly, core_ux, core_uy),
    }, (core_lx, core_ly, core_ux, core_uy)


def region_at(regions, x, y):
    for name, (lx, ly, ux, uy) in regions.items():
        if lx <= x <= ux and ly <= y <= uy:
            return name
    return None


def collect_groups(layout, checker):
    groups = defaultdict(dict)
    for name in sorted(layout.masters):
        if not name.startswith("spare_g"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            checker.fail(f"spare {name} does not follow spare_gNN_ROLE")
            continue
        groups[f"spare_g{match.group(1)}"][match.group(2)] = name
    return groups


def check_groups(layout, plan, regions, checker):
    checker.group("spare groups against the plan")
    groups = collect_groups(layout, checker)
    expected = [f"spare_g{index:02d}" for index in range(plan.groups)]
    checker.say(f"  {len(groups)} groups, {sum(len(cells) for cells in groups.values())} cells; "
                f"the plan has {plan.groups} groups of {plan.group_size}")
    if len(groups) != plan.groups:
        checker.fail(f"{len(groups)} spare groups, the plan has {plan.groups}")
    checker.fail_list([name for name in expected if name not in groups], "planned groups missing")
    checker.fail_list([name for name in sorted(groups) if name not in expected], "groups outside the plan")

    # Compare each group's mix
    slots = plan.slots
    for group, cells in sorted(groups.items()):
        faults = []
        for slot in sorted(set(slots) - set(cells)):
            faults.append(f"lacks {group}_{slot}")
        for slot in sorted(set(cells) - set(slots)):
            faults.append(f"holds {cells[slot]}, which the plan does not name")
        for slot, name in sorted(cells.items()):
            if slot in slots and layout.masters[name] != plan.roles[slots[slot]][1]:
                faults.append(f"has {name} as {layout.masters[name]}, planned {plan.roles[slots[slot]][1]}")
        if faults:
            checker.fail(f"group {group} " + "; ".join(faults))

    # Check the placement status
    loose = [name for cells in groups.values() for name in cells.values() if layout.places[name][0] != "FIXED"]
    checker.fail_list(loose, f"{len(loose)} spares not FIXED")

    # Place each group by the centre of its cells
    centres = {}
    region_of = {}
    for group, cells in sorted(groups.items()):
        boxes = [layout.box(name) for name in cells.values()]
        if None in boxes:
            checker.fail(f"group {group} has unplaced cells")
            continue
        lx, ly = min(box[0] for box in boxes), min(box[1] for box in boxes)
        ux, uy = max(box[2] for box in boxes), max(box[3] for box in boxes)
        centres[group] = ((lx + ux) / 2, (ly + uy) / 2)
        region_of[group] = region_at(regions, *centres[group])
        if region_of[group] is None:
            checker.fail(f"group {group} at ({centres[group][0]:.2f}, {centres[group][1]:.2f}) um "
                         f"lies in no region")
    planned = {region: columns * rows for region, columns, rows in plan.grid}
    found = Counter(region_of.values())
    for region in planned:
        if found[region] != planned[region]:
            checker.fail(f"{region} holds {found[region]} groups, the plan has {planned[region]}")
    for region in set(found) - set(planned) - {None}:
        checker.fail(f"{region} holds {found[region]} groups, the plan has none")

    # Print the spares by master and region
    table = defaultdict(Counter)
    for group, cells in groups.items():
        for name in cells.values():
            table[layout.masters[name]][region_of.get(group)] += 1
    names = list(planned)
    width = max(len(name) for name in names) + 2
    checker.say("  " + "master".ljust(22) + "".join(name.rjust(width) for name in names) + "total".rjust(8))
    for master in sorted(table):
        counts = table[master]
        checker.say("  " + master.ljust(22) + "".join(str(counts[name]).rjust(width) for name in names)
                    + str(sum(counts.values())).rjust(8))
    totals = Counter()
    for counts in table.values():
        totals.update(counts)
    checker.say("  " + "cells".ljust(22) + "".join(str(totals[name]).rjust(width) for name in names)
                + str(sum(totals.values())).rjust(8))
    checker.say("  " + "groups".ljust(22) + "".join(f"{found[name]}/{planned[name]}".rjust(width) for name in names)
                + f"{len(centres)}/{plan.groups}".rjust(8))
    return groups, centres


# Ties, outputs and spare flops

def check_ties(view, groups, plan, checker, edits=None):
    checker.group(f"ties and outputs of the combinational spares in {view.title}")
    library = view.library
    changed = edits.pins if edits else {}
    tied = opened = used = 0
    lost_nets = []
    for group, cells in sorted(groups.items()):
        wanted = {"hi": set(), "lo": set()}
        drivers = {}
        for slot, name in cells.items():
            role = plan.slots.get(slot)
            if role is None or name not in view.masters:
                continue
            kind = plan.kind(role)
            master = plan.roles[role][1]
            if kind == "tie":
                tie = next((value for prefix, value in TIE_KINDS.items() if master.startswith(prefix)), None)
                outputs = library.pins(master, "OUTPUT")
                if tie is None or len(outputs) != 1:
                    raise CheckError(f"cannot tell the tie level or output of {master}")
                drivers[tie] = (name, outputs[0])
                wanted[tie].add((name, outputs[0]))
            elif kind == "flop":
                if (name, "D") not in changed:
                    wanted["lo"].add((name, "D"))
            else:
                inputs = library.pins(master, "INPUT")
                outputs = library.pins(master, "OUTPUT")
                if not inputs or not outputs:
                    raise CheckError(f"the LEF of {master} lacks input or output pins")
                for pin in inputs:
                    if (name, pin) not in changed:
                        wanted[plan.roles[role][4]].add((name, pin))
                for pin in outputs:
                    net = view.net_of.get((name, pin))
                    if (name, pin) in changed:
                        used += 1
                        continue
                    others = [member for member in view.members.get(net, []) if member != (name, pin)]
                    if others:
                        shown = ", ".join(f"{owner} {other}" for owner, other in others[:3])
                        checker.fail(f"output {name} {pin} drives net {net} with {len(others)} other pins ({shown})")
                    else:
                        opened += 1

        # Compare each tie net with its planned pins
        for level in ("hi", "lo"):
            net = f"{group}_{level}"
            if net not in view.members:
                lost_nets.append(net)
                continue
            members = set(view.members[net])
            for owner, pin in sorted(wanted[level] - members):
                actual = view.net_of.get((owner, pin))
                state = f"on net {actual}" if actual else "unconnected"
                checker.fail(f"{owner} {pin} is {state}, planned on {net}")
            for owner, pin in sorted(members - wanted[level]):
                checker.fail(f"tie net {net} also reaches {owner} {pin}")
            if level in drivers and view.drivers(net) != [drivers[level]]:
                checker.fail(f"tie net {net} is driven by {view.drivers(net)}, planned {drivers[level]}")
            tied += len(wanted[level] & members)
    checker.fail_list(lost_nets, f"{len(lost_nets)} tie nets missing")
    checker.say(f"  {tied} pins on their tie nets, {opened} outputs open, {used} outputs used by the change")


def check_edits(view, edits, checker):
    checker.group(f"pins of the change in {view.title}")
    wrong = []
    for (owner, pin), net in sorted(edits.pins.items()):
        if owner not in view.masters:
            wrong.append(f"{owner} is missing")
            continue
        actual = view.net_of.get((owner, pin))
        if actual != net:
            wrong.append(f"{owner} {pin} is {'on net ' + actual if actual else 'unconnected'}, the change puts it on {net}")
    for message in wrong:
        checker.fail(message)

    # Each net of the change needs one driver and a load
    for net in edits.nets:
        drivers = view.drivers(net)
        loads = [member for member in view.members.get(net, []) if member not in drivers]
        if len(drivers) != 1 or not loads:
            checker.fail(f"net {net} has {len(drivers)} drivers and {len(loads)} loads")
    checker.say(f"  {len(edits.pins) - len(wrong)} of {len(edits.pins)} pins on the nets that "
                f"{os.path.basename(edits.path)} gives, {len(edits.nets)} nets")


def report_reach(layout, edits, checker):
    checker.group("reach of each new connection, driver to load")
    checker.say("  " + "load".ljust(40) + "net".ljust(28) + "driver".ljust(30) + "um".rjust(6))

    def centre(owner):
        box = layout.box(owner)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    reaches = []
    for (owner, pin), net in sorted(edits.pins.items(), key=lambda item: item[1]):
        if layout.is_driver(owner, pin):
            continue
        drivers = layout.drivers(net)
        if len(drivers) != 1 or drivers[0][0] == "PIN":
            checker.fail(f"net {net} has no single cell driver in the DEF")
            continue
        (x, y), (driver_x, driver_y) = centre(owner), centre(drivers[0][0])
        reach = abs(x - driver_x) + abs(y - driver_y)
        reaches.append(reach)
        checker.say("  " + f"{owner} {pin}".ljust(40) + net.ljust(28) + f"{drivers[0][0]} {drivers[0][1]}".ljust(30)
                    + f"{reach:6.1f}")
    if reaches:
        checker.say(f"  {len(reaches)} connections, the longest {max(reaches):.1f} um "
                    f"(Manhattan distance between cell centres)")


def spare_flops(groups, plan):
    flops = []
    for cells in groups.values():
        for slot, name in cells.items():
            role = plan.slots.get(slot)
            if role and plan.kind(role) == "flop":
                flops.append(name)
    return sorted(flops)


def check_flops(view, flops, checker):
    checker.group(f"scan enable and clock of the spare flops in {view.title}")
    depths = []
    paired = 0
    roots = Counter()
    for flop in flops:
        if flop not in view.masters:
            continue

        # Accept inverter pairs on the scan enable, which repair puts in as buffers
        source, stages, inverters = view.trace(flop, "SE")
        if source != ("port", SCAN_ENABLE):
            checker.fail(f"SE of {flop} comes from {source[1]}, not from port {SCAN_ENABLE} through buffers")
        elif inverters % 2:
            checker.fail(f"SE of {flop} is inverted by {inverters} inverters on its way from {SCAN_ENABLE}")
        else:
            depths.append(stages)
            paired += inverters > 0

        source, stages, _ = view.trace(flop, "CLK", through_gates=True)
        if source[0] != "port" or source[1] not in CLOCK_PORTS:
            checker.fail(f"CLK of {flop} comes from {source[1]}, not from a clock port through the clock tree")
        else:
            roots[source[1]] += 1
    if depths:
        checker.say(f"  SE of {len(depths)} flops from {SCAN_ENABLE} through {min(depths)} to {max(depths)} stages, "
                    f"{paired} of them with inverter pairs")
    checker.say(f"  CLK of {sum(roots.values())} flops from "
                + (", ".join(f"{port} ({count})" for port, count in sorted(roots.items())) or "no clock port"))


def check_chains(view, flops, checker):
    checker.group(f"scan chains through the spare flops in {view.title}")
    netlist = view.netlist
    declared = netlist.ports.get("scan_in")
    if declared is None or declared[0] != "input":
        raise CheckError(f"{view.title} has no input port scan_in")
    on_chain = {}
    for chain in range(declared[1]):
        try:
            chain_flops, _ = trace_chain(netlist, chain)
        except NetlistError as error:
            checker.fail(str(error))
            continue
        for flop in chain_flops:
            on_chain[flop.label] = chain
    missing = [flop for flop in flops if flop not in on_chain]
    checker.fail_list(missing, f"{len(missing)} spare flops on no scan chain")
    used = sorted({on_chain[flop] for flop in flops if flop in on_chain})
    checker.say(f"  {declared[1]} chains, {len(flops) - len(missing)} of {len(flops)} spare flops on chains "
                + ", ".join(map(str, used)))


def check_view_cells(view, layout, groups, checker):
    checker.group(f"spare cells of {view.title} against the DEF")
    names = sorted(name for cells in groups.values() for name in cells.values())
    missing = [name for name in names if name not in view.masters]
    checker.fail_list(missing, f"{len(missing)} spares missing")
    changed = [name for name in names if name in view.masters and view.masters[name] != layout.masters[name]]
    checker.fail_list([f"{name} ({view.masters[name]})" for name in changed],
                      f"{len(changed)} spares with another master than in the DEF")
    extra = sorted(name for name in view.masters if name.startswith("spare_g") and name not in layout.masters)
    checker.fail_list(extra, f"{len(extra)} spares that the DEF lacks")
    checker.say(f"  {sum(name in view.masters for name in names)} of {len(names)} spares, "
                f"{len(view.masters)} instances in all")


# Distance and delay

def check_distance(layout, centres, plan, regions, checker):
    checker.group("distance from every site to the nearest group")
    if not centres:
        checker.fail("no group to measure from")
        return None
    xs, ys = [], []
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        width, height = layout.library.sites[site]
        columns = x + numpy.arange(count_x) * step_x + width / 2
        rows = y + numpy.arange(count_y) * step_y + height / 2
        grid_x, grid_y = numpy.meshgrid(columns, rows)
        xs.append(grid_x.ravel())
        ys.append(grid_y.ravel())
    site_x, site_y = numpy.concatenate(xs), numpy.concatenate(ys)
    names = sorted(centres)
    nearest = numpy.full(site_x.shape, numpy.inf)
    index = numpy.zeros(site_x.shape, dtype=int)
    for number, name in enumerate(names):
        centre_x, centre_y = centres[name]
        distance = numpy.abs(site_x - centre_x) + numpy.abs(site_y - centre_y)
        closer = distance < nearest
        nearest[closer] = distance[closer]
        index[closer] = number
    worst = int(numpy.argmax(nearest))
    distance = float(nearest[worst])
    where = region_at(regions, site_x[worst], site_y[worst]) or "no region"
    checker.say(f"  {len(site_x)} sites in {len(layout.rows)} rows, {len(names)} groups")
    checker.say(f"  farthest site at ({site_x[worst]:.3f}, {site_y[worst]:.3f}) um in {where}, "
                f"{distance:.2f} um from {names[index[worst]]}; the limit is {plan.limit:g} um")
    if distance > plan.limit:
        checker.fail(f"a site lies {distance:.2f} um from the nearest group, beyond {plan.limit:g} um")
    return distance


def read_signal_rc(path):
    text = open_text(path)
    layers = {}
    for match in re.finditer(r"^\s*set_layer_rc\s+-layer\s+(\S+)(.*)$", text, re.M):
        values = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", match.group(2)))
        if len(values) == 2:
            layers[match.group(1)] = (float(values["resistance"]), float(values["capacitance"]))
    for match in re.finditer(r"^\s*set_wire_rc\b(.*)$", text, re.M):
        options = match.group(1)
        if "-signal" not in options and "-clock" in options:
            continue
        values = dict(re.findall(r"-(resistance|capacitance|layer)\s+(\S+)", options))
        if "resistance" in values and "capacitance" in values:
            return values.get("layer"), float(values["resistance"]), float(values["capacitance"])
        if values.get("layer") in layers:
            return (values["layer"],) + layers[values["layer"]]
        raise CheckError(f"cannot read the signal wire RC in {path}: '{match.group(0).strip()}'")
    raise CheckError(f"{path} sets no signal wire RC")


def liberty_unit(header, attribute, base):
    if attribute == "capacitive_load_unit":
        match = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", header)
    else:
        match = re.search(attribute + r'\s*:\s*"?([\d.]+)\s*([A-Za-z]+)"?\s*;', header)
    if not match:
        raise CheckError(f"the Liberty header lacks {attribute}")
    scale, unit = float(match.group(1)), match.group(2)
    prefix = unit[:-len(base)] if unit.lower().endswith(base) else None
    if prefix not in SI_PREFIX:
        raise CheckError(f"cannot read the Liberty unit in '{match.group(0)}'")
    return scale * SI_PREFIX[prefix], unit if scale == 1 else f"x {scale:g} {unit}"


def block(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:position]
    raise CheckError("a Liberty group is not closed")


def groups_in(text, kind):
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        found.append((match.group(1), block(text, match.start())))
    return found


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def read_table(body, templates, name):
    table = groups_in(body, name)
    if len(table) != 1:
        raise CheckError(f"the Liberty arc has {len(table)} {name} tables")
    template_name, content = table[0]
    variables, indices = templates.get(template_name, ({}, {}))
    indices = dict(indices)
    for key in ("index_1", "index_2"):
        match = re.search(key + r'\s*\(\s*"([^"]*)"\s*\)', content)
        if match:
            indices[key] = numbers(match.group(1))
    values = re.search(r"values\s*\((.*?)\)\s*;", content, re.S)
    if not values or "index_1" not in indices or "index_2" not in indices:
        raise CheckError(f"cannot read the {name} table")
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
    grid = numpy.array(rows)
    if grid.shape != (len(indices["index_1"]), len(indices["index_2"])):
        raise CheckError(f"the {name} table is {grid.shape}, its indices "
                         f"{len(indices['index_1'])} by {len(indices['index_2'])}")
    if variables.get("variable_1") == "total_output_net_capacitance":
        return numpy.array(indices["index_2"]), numpy.array(indices["index_1"]), grid.T
    return numpy.array(indices["index_1"]), numpy.array(indices["index_2"]), grid


def interpolate(axis, value):
    """Return the two neighbours and weight, extrapolating past either end."""
    upper = int(numpy.clip(numpy.searchsorted(axis, value), 1, len(axis) - 1))
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(table, slew, load):
    slews, loads, grid = table
    slew_low, slew_high, slew_weight = interpolate(slews, slew)
    load_low, load_high, load_weight = interpolate(loads, load)
    low = grid[slew_low, load_low] + load_weight * (grid[slew_low, load_high] - grid[slew_low, load_low])
    high = grid[slew_high, load_low] + load_weight * (grid[slew_high, load_high] - grid[slew_high, load_low])
    return low + slew_weight * (high - low)


def read_buffer(folder):
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib.gz")))
    if not paths:
        raise CheckError(f"no LVT SS buffer Liberty in {folder}")
    path = paths[-1]
    text = open_text(path)
    first_cell = re.search(r"\bcell\s*\(", text)
    header = text[:first_cell.start()] if first_cell else text
    units = {name: liberty_unit(header, name, base) for name, base in
             (("time_unit", "s"), ("capacitive_load_unit", "f"), ("pulling_resistance_unit", "ohm"))}
    templates = {}
    for name, body in groups_in(header, "lu_table_template"):
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indices = {key: numbers(value) for key, value in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', body)}
        templates[name] = (variables, indices)
    cell = re.search(rf"\bcell\s*\(\s*\"?{CHANGE_BUFFER}\"?\s*\)\s*\{{", text)
    if not cell:
        raise CheckError(f"{path} has no cell {CHANGE_BUFFER}")
    body = block(text, cell.start())
    pins = dict(groups_in(body, "pin"))
    if "A" not in pins or "Y" not in pins:
        raise CheckError(f"{CHANGE_BUFFER} in {path} lacks pin A or Y")
    capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)\s*;", pins["A"])
    if not capacitance:
        raise CheckError(f"pin A of {CHANGE_BUFFER} has no capacitance")
    arcs = [arc for _, arc in groups_in(pins["Y"], "timing") if re.search(r'related_pin\s*:\s*"?A"?\s*;', arc)]
    if len(arcs) != 1:
        raise CheckError(f"{CHANGE_BUFFER} has {len(arcs)} arcs from A to Y")
    tables = {name: read_table(arcs[0], templates, name) for name in ("cell_rise", "cell_fall")}
    return path, units, float(capacitance.group(1)), tables


def report_delay(distance, rc_path, liberty_dir, checker):
    checker.say("Estimating the wire delay of a change over that distance at the slow corner")
    layer, resistance, capacitance = read_signal_rc(rc_path)
    path, units, pin_capacitance, tables = read_buffer(liberty_dir)
    time_unit, time_text = units["time_unit"]
    load_unit, load_text = units["capacitive_load_unit"]
    ohm_unit, ohm_text = units["pulling_resistance_unit"]
    checker.say(f"  {os.path.basename(path)}: time {time_text}, capacitance {load_text}, "
                f"resistance {ohm_text}")
    where = f"layer {layer}" if layer else "no layer named, values given directly"
    checker.say(f"  signal wire from {os.path.basename(rc_path)} ({where}): "
                f"r {resistance:g} {ohm_text} per um, c {capacitance:g} {load_text} per um")

    # Work in the Liberty's own time and capacitance units
    wire_capacitance = capacitance * distance
    elmore = 0.5 * resistance * capacitance * distance ** 2 * ohm_unit * load_unit / time_unit
    checker.say(f"  wire of {distance:.2f} um: {wire_capacitance:.3f} {load_text}, "
                f"{resistance * distance * ohm_unit:.1f} ohm, Elmore delay 0.5 r c L^2 = {elmore:.3f} {time_text}")
    _, loads, _ = tables["cell_rise"]
    note = " (below the table, extrapolated)" if pin_capacitance < loads[0] else ""
    checker.say(f"  {CHANGE_BUFFER} at {CHANGE_SLEW:g} {time_text} input slew, load {CHANGE_BUFFER} pin A "
                f"{pin_capacitance:.4f} {load_text}{note}")
    worst = 0.0
    for name, table in tables.items():
        alone = lookup(table, CHANGE_SLEW, pin_capacitance)
        loaded = lookup(table, CHANGE_SLEW, pin_capacitance + wire_capacitance)
        worst = max(worst, loaded - alone)
        checker.say(f"  {name}: {alone:.2f} driving the pin alone, {loaded:.2f} with the wire, "
                    f"{loaded - alone:.2f} {time_text} more")
    checker.say(f"  a change over {distance:.2f} um costs about {worst:.2f} + {elmore:.2f} = "
                f"{worst + elmore:.2f} {time_text} at the slow corner")


# Main

def run(arguments, checker):
    variant = VARIANTS.get(os.path.relpath(os.path.abspath(arguments.settings), PROJECT_ROOT))
    if variant is None:
        raise CheckError(f"no spare regions for the settings folder {arguments.settings}")
    checker.say(f"Reading the plan {arguments.plan}")
    plan = Plan(arguments.plan)
    checker.say(f"  {len(plan.cells)} roles, {plan.group_size} cells a group, {plan.groups} groups "
                f"in {len(plan.grid)} regions, distance limit {plan.limit:g} um")

    # Take the halo from the same setting as the placement hook
    settings = read_config(arguments.config)
    halo_name = "SPARE_MACRO_HALO" if "SPARE_MACRO_HALO" in settings else "MACRO_ROWS_HALO_X"
    halo_text = config_value(settings, halo_name)
    if halo_text is None:
        raise CheckError(f"{arguments.config} sets no {halo_name}")
    halo = expect_number(halo_text, float, f"{arguments.config} {halo_name}")

    checker.say(f"Reading LEF in {arguments.lef_dir}")
    library = Library(arguments.lef_dir)
    checker.say(f"  {len(library.sizes)} macros, sites {', '.join(sorted(library.sites))}")

    # Read the layout and its regions
    checker.say(f"Reading {arguments.def_file}")
    layout = Layout(arguments.def_file, library)
    checker.say(f"  {len(layout.masters)} components, {len(layout.members)} nets, {len(layout.rows)} rows")
    if variant == "product":
        regions, core = regions_of(layout, halo)
    else:
        regions, core = narrow_regions_of(layout, halo)
        checker.say(f"  groups along the count pair's east edge in a {COUNT_EAST_WIDTH:g} um column")
    checker.say(f"  core ({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, {core[3]:.3f}) um, "
                f"macro halo {halo:g} um ({halo_name})")
    for name, (lx, ly, ux, uy) in regions.items():
        checker.say(f"  {name:14} x {lx:8.3f} to {ux:8.3f}, y {ly:8.3f} to {uy:8.3f} um")
    missing_regions = [region for region, _, _ in plan.grid if region not in regions]
    if missing_regions:
        raise CheckError(f"the plan names regions that the floorplan lacks: {', '.join(missing_regions)}")

    # Check the layout
    groups, centres = check_groups(layout, plan, regions, checker)
    flops = spare_flops(groups, plan)
    edits = None
    if arguments.edits:
        checker.say(f"Reading the change {arguments.edits}")
        edits = Edits(arguments.edits)
        spares = [name for name in edits.cells if SPARE_NAME.match(name)]
        checker.say(f"  {len(edits.pins)} pins on {len(edits.nets)} nets, {len(spares)} spare cells used, "
                    f"{len(edits.cells) - len(spares)} other cells rewired")
        checker.fail_list([name for name in spares if name not in layout.masters], "spares of the change missing")
        check_edits(layout, edits, checker)
    check_ties(layout, groups, plan, checker, edits)
    check_flops(layout, flops, checker)

    # Check each netlist
    for path in arguments.netlist:
        checker.say(f"Reading {path}")
        view = NetlistView(path, library, arguments.top)
        checker.say(f"  {len(view.masters)} instances, {len(view.members)} nets")
        check_view_cells(view, layout, groups, checker)
        if edits:
            check_edits(view, edits, checker)
        check_ties(view, groups, plan, checker, edits)
        check_flops(view, flops, checker)
        check_chains(view, flops, checker)

    # Measure the reach of the change and of the groups
    if edits:
        report_reach(layout, edits, checker)
        report_left(layout, groups, edits, checker)
    distance = check_distance(layout, centres, plan, regions, checker)
    if distance is not None:
        rc_path = arguments.rc or os.path.join(os.path.dirname(os.path.abspath(arguments.lef_dir)), "setRC.tcl")
        report_delay(distance, rc_path, arguments.liberty_dir, checker)


def report_left(layout, groups, edits, checker):
    checker.group("spare cells left after the change")
    used = set(edits.cells)
    left = Counter()
    taken = Counter()
    for cells in groups.values():
        for name in cells.values():
            (taken if name in used else left)[layout.masters[name]] += 1
    for master in sorted(set(left) | set(taken)):
        checker.say(f"  {master:24} {taken[master]:4} used {left[master]:5} left")
    checker.say(f"  {sum(taken.values())} used, {sum(left.values())} left")


def write_report(path, checker):
    partial = path + ".partial"
    with open(partial, "w") as handle:
        handle.write("\n".join(checker.lines) + "\n")
    os.replace(partial, path)
    print(f"Wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, metavar="DEF")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the layout, with or without physical cells; may be given twice")
    parser.add_argument("--settings", default=os.path.join(PROJECT_ROOT, "flow"),
                        help="settings folder, flow or flow/narrow, that chooses the spare regions and "
                             "gives the plan and the layout settings")
    parser.add_argument("--plan", help="spare-cell plan; by default spare_cells.cfg of the settings folder")
    parser.add_argument("--config", help="layout settings that give the macro halo; "
                                         "by default config.mk of the settings folder")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--rc", help="wire RC settings; by default setRC.tcl beside the LEF folder")
    parser.add_argument("--top", default="pinner_oht")
    parser.add_argument("--edits", help="edit list of a change made with spares (instance,pin,net)")
    parser.add_argument("--report", help="copy of the printed report")
    arguments = parser.parse_args()
    arguments.plan = arguments.plan or os.path.join(arguments.settings, "spare_cells.cfg")
    arguments.config = arguments.config or os.path.join(arguments.settings, "config.mk")

    checker = Checker()
    try:
        run(arguments, checker)
    except (CheckError, NetlistError) as error:
        checker.fail(str(error))
        checker.say("check_spares: FAIL, the check could not finish")
    else:
        if checker.failures:
            checker.say(f"check_spares: FAIL, {len(checker.failures)} findings")
        else:
            checker.say("check_spares: PASS")
    if arguments.report:
        write_report(arguments.report, checker)
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
