#!/usr/bin/env python3
"""Floorplan and scan check of the placed layout."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PASS_THROUGH = ("BUF", "INV", "HB", "CKINV")
SOUTH_PORTS = ("core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n", "scan_")
CHAIN_CLOCKS = {**{chain: "core_clk" for chain in range(15)}, 15: "fabric_clk"}
ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
ROW_HEIGHT = 0.27
PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The compact outline starts at 57 % with the synthesized netlist and has
# routed this RTL at 63.3 to 65.1 %, and a north strip of port registers adds
# 0.5 %. The bottom keeps 3 points below the start, and the top leaves about
# 330 um2 of cells for repair beyond the widest spread seen.
UTILIZATION_WINDOW = (54.0, 67.0)

# Derivative with narrow memories (flow/narrow)
# Each bank: instance pattern, macros and the side its pins face. The columns
# run west to east, and each pair of banks in a store column stands back to
# back.
NARROW_MASTER = "fakeram7_256x32"
NARROW_MACROS = 22
NARROW_BANKS = {
    "bucket bank 0": (r"u_bucket_bank0\.", 2, "east"),
    "bucket bank 1": (r"u_bucket_bank1\.", 2, "east"),
    "count bank": (r"u_refcount\.", 2, "west"),
    "store bank 0": (r"u_store_bank0\.", 4, "west"),
    "store bank 1": (r"u_store_bank1\.", 4, "east"),
    "store bank 2": (r"u_store_bank2\.", 4, "west"),
    "store bank 3": (r"u_store_bank3\.", 4, "east"),
}
NARROW_COLUMNS = {
    "bucket": ("bucket bank 0", "bucket bank 1"),
    "count": ("count bank",),
    "A": ("store bank 0", "store bank 1"),
    "B": ("store bank 2", "store bank 3"),
}
NARROW_BACK_TO_BACK = (("store bank 0", "store bank 1"), ("store bank 2", "store bank 3"))

# Orientations of a pair, upper macro first, by the side the pins face
# The LEF puts the pins on the macro's west edge, and the upper macro of each
# pair is mirrored about x so that the control pins of the pair meet.
PAIR_ORIENTATIONS = {"west": ("MX", "R0"), "east": ("R180", "MY")}
MIRRORED_X = {"MY", "R180"}

# Limits of the column plan, in um
# Macros of a stack sit about half a um apart at most (0.48 um between pairs,
# rounded to the M4 grid), while a gap of a whole halo would let rows in
# between. The column edges snap to the site grid, so spacings hold to a site.
STACK_GAP = 1.0
SITE_WIDTH = 0.054
READ_CHANNEL = 20.0
FACING_PINS = 6.0
EAST_STRIP = 15.0
COUNT_MIDDLE = 0.5

# Outline as flow/config.mk derives it from CORE_WIDTH
CORE_MARGIN = 2.16
CORE_ASPECT = 1.25
NARROW_DIE_AREA = 27500.0

# The placed layout (narrow_ref/place.def) is at 56.9 %, with 7,099 um2 of
# cells and 7,725 um2 of macros on a core of 26,043 um2. The bottom keeps 3
# points below that start. The product's top of 67 % holds 8,230 um2 of
# cells, 1,128 um2 more than its placed layout; the same RTL places at about
# the same cell area here (7,099 against 7,102 um2), so the top gives the
# same 1,128 um2 for repair: 15,952 um2 on this core, 61.2 %.
NARROW_UTILIZATION_WINDOW = (53.9, 61.2)

# Rules by settings folder
VARIANTS = {"flow": "product", os.path.join("flow", "narrow"): "narrow"}
WINDOWS = {"product": UTILIZATION_WINDOW, "narrow": NARROW_UTILIZATION_WINDOW}


class Checker:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"  FAIL: {message}")

    def group(self, title):
        print(f"Checking {title}")


MAKE_ASSIGNMENT = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Za-z_0-9]+)\s*([?:]?=)\s*(.*?)\s*$")
MAKE_CONDITIONAL = re.compile(r"^\s*(ifeq|ifneq|ifdef|ifndef|else|endif)\b")
MAKE_INCLUDE = re.compile(r"^\s*include\s+(\S+)\s*$")
FILE_FOLDER = "$(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))"


def read_config(path, settings=None):
    """Read a settings file and the files it includes, in make's order.

    Conditionals are not evaluated, so both branches of an ifeq are read.
    """
    settings = {} if settings is None else settings
    with open(path) as handle:
        lines = handle.read().replace("\\\n", " ").splitlines()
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
            raise ValueError(f"{path} line {number}: cannot read '{line.strip()}'")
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
        raise ValueError(f"{where}: cannot expand '{value}'")
    return value


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_pin_edges(paths):
    """Class of each macro and the edges that its signal pins touch, unrotated."""
    classes = {}
    edges = defaultdict(set)
    for path in paths:
        macro = pin = size = None
        supply = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro, pin = words[1], None
                elif macro and pin is None and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and pin is None and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin, supply = words[1], False
                elif pin and words[0] == "USE":
                    supply = words[1] in ("POWER", "GROUND")
                elif pin and not supply and words[0] == "RECT" and size:
                    x1, y1, x2, y2 = (float(value) for value in words[-4:])
                    edges[macro].add("west" if x1 < 0.001 else "east" if x2 > size[0] - 0.001
                                     else "south" if y1 < 0.001 else "north" if y2 > size[1] - 0.001
                                     else "inside")
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    return classes, edges


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"DEF has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(
            r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [value / self.units for value in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                                 text, re.M):
            x, y, nx, ny, sx, sy = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units,
                              (x + nx * max(sx, 1)) / self.units, y / self.units + ny * ROW_HEIGHT))
        self.tracks = defaultdict(list)
        for match in re.finditer(r"^TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            axis, start, count, step, layer = match.groups()
            self.tracks[(layer, axis)].append((int(start) / self.units, int(count), int(step) / self.units))
        self.read_components(section(text, "COMPONENTS"))
        self.read_pins(section(text, "PINS"))
        self.read_blockages(text)
        self.read_special_nets(section(text, "SPECIALNETS"))
        self.read_nets(section(text, "NETS"))

    def read_components(self, statements):
        self.masters = {}
        self.places = {}
        for statement in statements:
            words = statement.split()
            name, master = unescape(words[1]), words[2]
            self.masters[name] = master
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) " + POINT + r"\s+(\S+)", statement)
            if match:
                self.places[name] = (int(match.group(1)) / self.units, int(match.group(2)) / self.units,
                                     match.group(3))

    def read_pins(self, statements):
        self.pins = {}
        for statement in statements:
            name = statement.split()[1]
            use = re.search(r"\+ USE (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) " + POINT, statement)
            location = None
            if place:
                location = (int(place.group(1)) / self.units, int(place.group(2)) / self.units)
            self.pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers,
                               "location": location,
                               "direction": direction.group(1) if direction else "INPUT"}

    def read_blockages(self, text):
        self.routing_blockages = []
        self.placement_blockages = []
        if not re.search(r"^BLOCKAGES", text, re.M):
            return
        for statement in section(text, "BLOCKAGES"):
            corners = [int(value) / self.units for value in re.findall(r"-?\d+", statement.split("RECT")[1])]
            box = tuple(corners[:4])
            layer = re.match(r"- LAYER (\S+)", statement)
            if layer:
                self.routing_blockages.append((layer.group(1), box))
            else:
                self.placement_blockages.append(("+ SOFT" in statement, box))

    def read_special_nets(self, statements):
        self.special = defaultdict(list)
        for statement in statements:
            net = statement.split()[1]
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+" + POINT
                                     + r"\s*(?:" + POINT + r")?", statement):
                layer, width = match.group(1), int(match.group(2)) / self.units
                x1, y1 = match.group(3), match.group(4)
                x2, y2 = match.group(5) or x1, match.group(6) or y1
                x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
                self.special[layer].append((net, width, int(x1) / self.units, int(y1) / self.units,
                                            int(x2) / self.units, int(y2) / self.units))

    def read_nets(self, statements):
        self.net_of = {}
        self.connections = defaultdict(list)
        self.signal_layers = set()
        for statement in statements:
            name = unescape(statement.split()[1])
            for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
                owner = unescape(owner)
                if re.match(r"-?\d+$", owner):
                    continue
                self.net_of[(owner, pin)] = name
                self.connections[name].append((owner, pin))
            self.signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))

    def driver(self, net):
        for owner, pin in self.connections.get(net, []):
            if owner == "PIN":
                if self.pins.get(pin, {}).get("direction") == "INPUT":
                    return owner, pin
            elif pin in OUTPUT_PINS:
                return owner, pin
        return None

    def loads(self, net):
        return [(owner, pin) for owner, pin in self.connections.get(net, [])
                if owner == "PIN" or pin not in OUTPUT_PINS]

    def trace_back(self, net, through_gates=False):
        """Follow a net back through buffers (and clock gates) to its first real driver."""
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None
            owner, pin = driver
            if owner == "PIN":
                return driver
            master = self.masters[owner]
            if master.startswith(PASS_THROUGH):
                net = self.net_of.get((owner, "A"))
            elif through_gates and master.startswith("ICG"):
                net = self.net_of.get((owner, "CLK"))
            else:
                return driver
            if net is None:
                return None
        return None


def core_of(layout):
    rows = layout.rows
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def check_narrow_outline(layout, config, checker):
    checker.group("the outline against CORE_WIDTH")
    try:
        width = float(config.get("CORE_WIDTH", ""))
    except ValueError:
        checker.fail(f"the settings give no core width (CORE_WIDTH '{config.get('CORE_WIDTH', '')}')")
        return

    # Size the core as flow/config.mk does
    core_ux = CORE_MARGIN + SITE_WIDTH * int(width / SITE_WIDTH + 0.5)
    core_uy = CORE_MARGIN + ROW_HEIGHT * int(width * CORE_ASPECT / ROW_HEIGHT + 0.5)
    planned_core = (CORE_MARGIN, CORE_MARGIN, core_ux, core_uy)
    planned_die = (0.0, 0.0, core_ux + CORE_MARGIN, core_uy + CORE_MARGIN)

    core, die = core_of(layout), layout.die
    area = (die[2] - die[0]) * (die[3] - die[1])
    print(f"  CORE_WIDTH {width:g} um gives a core of {core_ux - CORE_MARGIN:.3f} x {core_uy - CORE_MARGIN:.3f} um "
          f"and a die of {planned_die[2]:.3f} x {planned_die[3]:.3f} um")
    print(f"  die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {area:,.1f} um2, "
          f"goal {NARROW_DIE_AREA:,.0f} um2")
    for title, found, planned in (("core", core, planned_core), ("die", die, planned_die)):
        if any(abs(value - wanted) > 0.0005 for value, wanted in zip(found, planned)):
            checker.fail(f"{title} ({found[0]:.3f}, {found[1]:.3f}) to ({found[2]:.3f}, {found[3]:.3f}) um, "
                         f"CORE_WIDTH {width:g} gives ({planned[0]:.3f}, {planned[1]:.3f}) to "
                         f"({planned[2]:.3f}, {planned[3]:.3f})")
    if area > NARROW_DIE_AREA:
        checker.fail(f"die of {area:,.1f} um2, beyond the {NARROW_DIE_AREA:,.0f} um2 goal")


def check_outline(layout, config, sizes, checker):
    checker.group("the outline and utilization")
    core = core_of(layout)
    width, height = core[2] - core[0], core[3] - core[1]
    print(f"  core {width:.2f} x {height:.2f} um, aspect {height / width:.3f}")
    if abs(height / width - 1.25) > 0.01:
        checker.fail(f"core aspect {height / width:.3f}, expected 1.25 with the east edge long")
    cells = macros = 0.0
    count = 0
    for name, master in layout.masters.items():
        if master not in sizes:
            checker.fail(f"no LEF size for {master}")
            return core
        w, h = sizes[master]
        if master.startswith("fakeram"):
            macros += w * h
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cells += w * h
            count += 1
    utilization = 100 * (cells + macros) / (width * height)
    print(f"  cells {cells:.0f} um2, macros {macros:.0f} um2, utilization {utilization:.1f} %")
    if not checker.utilization_low <= utilization <= checker.utilization_high:
        checker.fail(f"utilization {utilization:.1f} % outside {checker.utilization_low:g} "
                     f"to {checker.utilization_high:g} %")

    # Hold the cell count to the planned size
    planned = 50000
    print(f"  {count} standard cells against the planned {planned} ({100 * count / planned:.0f} %)")
    if not 0.5 * planned <= count <= 1.5 * planned:
        checker.fail(f"{count} standard cells, outside half to one and a half times the planned {planned}")
    return core


def macro_box(layout, sizes, name):
    x, y, orient = layout.places[name]
    w, h = sizes[layout.masters[name]]
    return (x, y, x + w, y + h, ORIENT_NAMES.get(orient, orient))


def check_macros(layout, config, sizes, core, checker):
    checker.group("macro columns, orientation and keep-outs")
    macros = {name: macro_box(layout, sizes, name) for name, master in layout.masters.items()
              if master.startswith("fakeram")}
    west = [n for n in macros if layout.masters[n] == "fakeram_256x64"]
    column_a = [n for n in macros if layout.masters[n] == "fakeram_256x128" and re.search(r"store_bank[01]", n)]
    column_b = [n for n in macros if layout.masters[n] == "fakeram_256x128" and re.search(r"store_bank[23]", n)]
    if (len(west), len(column_a), len(column_b)) != (3, 2, 2):
        checker.fail(f"macros: {len(west)} + {len(column_a)} + {len(column_b)}, expected 3 + 2 + 2")
        return macros, []
    columns = []
    for title, names, orient in (("west", west, "MY"), ("A", column_a, "MY"), ("B", column_b, "R0")):
        for name in names:
            if macros[name][4] != orient:
                checker.fail(f"{name} is {macros[name][4]}, column {title} needs {orient}")
        lx = min(macros[n][0] for n in names)
        ux = max(macros[n][2] for n in names)
        if any(abs(macros[n][0] - lx) > 0.001 for n in names):
            checker.fail(f"column {title} is not aligned")
        columns.append((title, lx, ux, names))
        print(f"  column {title}: {lx:.2f} to {ux:.2f} um, {orient}")
    (_, west_lx, west_ux, _), (_, a_lx, a_ux, _), (_, b_lx, b_ux, _) = columns
    if not west_ux < a_lx < a_ux < b_lx:
        checker.fail("columns are not in the order west, A, B")
    if abs(west_lx - core[0]) > 0.1:
        checker.fail(f"west column stands {west_lx - core[0]:.2f} um off the west core edge")
    channel = b_lx - a_ux
    if not 15 <= channel <= 25:
        checker.fail(f"read channel {channel:.2f} um, expected about 20")
    if core[2] - b_ux < 15:
        checker.fail(f"east strip {core[2] - b_ux:.2f} um, at least 15 needed")
    print(f"  read channel {channel:.2f} um, east strip {core[2] - b_ux:.2f} um")

    for name, box in sorted(macros.items()):
        check_keep_out(layout, config, name, box[:4], box[4] == "MY", checker)
    return macros, columns


def check_keep_out(layout, config, name, bounds, pins_east, checker):
    halo_x = float(config["MACRO_ROWS_HALO_X"])
    halo_y = float(config["MACRO_ROWS_HALO_Y"])
    room = float(config["MACRO_PIN_ROOM"])
    lx, ly, ux, uy = bounds
    for row in layout.rows:
        if row[0] < ux + halo_x - 0.001 and row[2] > lx - halo_x + 0.001 \
                and row[1] < uy + halo_y - 0.001 and row[3] > ly - halo_y + 0.001:
            checker.fail(f"a row reaches into the {halo_x} um keep-out of {name}")
            break
    pin_edge = ux + halo_x if pins_east else lx - halo_x - room
    found = any(soft and abs(box[0] - pin_edge) < 0.01 and box[2] - box[0] >= room - 0.001
                and box[1] <= ly + 0.001 and box[3] >= uy - 0.001
                for soft, box in layout.placement_blockages)
    if not found:
        checker.fail(f"no {room} um hold buffer strip on the pin side of {name}")


def pin_side(edge, orient):
    """Side that the pins of a placed macro face, for pins on its west or east edge."""
    if edge not in ("west", "east") or orient not in ("R0", "MX", "MY", "R180"):
        return None
    if orient in MIRRORED_X:
        return "east" if edge == "west" else "west"
    return edge


def check_stack(title, names, macros, checker):
    if any(abs(macros[name][0] - macros[names[0]][0]) > 0.001 for name in names):
        checker.fail(f"{title} is not aligned in one column")
    for upper, lower in zip(names, names[1:]):
        gap = macros[upper][1] - macros[lower][3]
        if not -0.0005 < gap < STACK_GAP:
            checker.fail(f"{title} has {gap:.3f} um between {upper} and {lower}, "
                         f"a stack leaves 0 to {STACK_GAP:g} um")


def check_narrow_macros(layout, config, sizes, classes, edges, core, checker):
    checker.group("macro banks, columns, orientation and keep-outs")
    blocks = sorted(name for name, master in layout.masters.items() if classes.get(master) == "BLOCK")
    print(f"  {len(blocks)} macros: " + ", ".join(f"{count} {master}" for master, count in
                                                  sorted(Counter(layout.masters[name] for name in blocks).items())))
    for name in blocks:
        if layout.masters[name] != NARROW_MASTER:
            checker.fail(f"{name} is {layout.masters[name]}, the derivative uses {NARROW_MASTER} only")
    if len(blocks) != NARROW_MACROS:
        checker.fail(f"{len(blocks)} macros, expected {NARROW_MACROS}")
    edge = sorted(edges.get(NARROW_MASTER, ()))
    if edge not in (["west"], ["east"]):
        checker.fail(f"the signal pins of {NARROW_MASTER} lie on {', '.join(edge) or 'no edge'}, "
                     f"not on its west or east edge alone")
        return None

    # Place each macro and the side its pins face
    macros = {}
    for name in blocks:
        if layout.masters[name] != NARROW_MASTER:
            continue
        if name not in layout.places:
            checker.fail(f"{name} is not placed")
            continue
        box = macro_box(layout, sizes, name)
        macros[name] = box + (pin_side(edge[0], box[4]),)

    # Sort the macros into banks, each from the top down
    banks = {}
    for bank, (pattern, count, _) in NARROW_BANKS.items():
        banks[bank] = sorted((name for name in macros if re.match(pattern, name)), key=lambda name: -macros[name][1])
        if len(banks[bank]) != count:
            checker.fail(f"{bank} has {len(banks[bank])} macros, expected {count}")
    banked = {name for names in banks.values() for name in names}
    for name in sorted(set(macros) - banked):
        checker.fail(f"{name} belongs to no bank")
    if any(len(banks[bank]) != count for bank, (_, count, _) in NARROW_BANKS.items()):
        return None

    # Check the pin side and pair orientation of each bank
    for bank, names in banks.items():
        side = NARROW_BANKS[bank][2]
        for index, name in enumerate(names):
            orient, facing = macros[name][4], macros[name][5]
            wanted = PAIR_ORIENTATIONS[side][index % 2]
            if facing != side:
                checker.fail(f"{name} is {orient}, its pins face {facing or 'neither west nor east'}; "
                             f"{bank} needs them {side} ({' or '.join(PAIR_ORIENTATIONS[side])})")
            elif orient != wanted:
                checker.fail(f"{name} is {orient}, the {('upper', 'lower')[index % 2]} macro of a pair "
                             f"with pins {side} is {wanted}")
        check_stack(bank, names, macros, checker)
        print(f"  {bank}: x {macros[names[0]][0]:.2f} to {macros[names[0]][2]:.2f} um, "
              f"pins {side}, {' '.join(macros[name][4] for name in names)} from the top")

    # Check the columns west to east
    columns = {title: [name for bank in members for name in banks[bank]] for title, members in NARROW_COLUMNS.items()}
    bounds = {title: (min(macros[name][0] for name in names), min(macros[name][1] for name in names),
                      max(macros[name][2] for name in names), max(macros[name][3] for name in names))
              for title, names in columns.items()}
    for title, (lx, ly, ux, uy) in bounds.items():
        print(f"  column {title}: x {lx:.2f} to {ux:.2f} um, y {ly:.2f} to {uy:.2f} um")
    check_stack("the bucket column", sorted(columns["bucket"], key=lambda name: -macros[name][1]), macros, checker)
    bucket, count, column_a, column_b = (bounds[title] for title in NARROW_COLUMNS)
    if not bucket[2] < count[0] < count[2] < column_a[0] < column_a[2] < column_b[0]:
        checker.fail("columns are not in the order bucket, count, A, B")
    if abs(bucket[0] - core[0]) > 0.001:
        checker.fail(f"bucket column stands {bucket[0] - core[0]:.3f} um off the west core edge")

    # Keep a channel of both halos and one pin room between the bucket column and the count pair
    halo = float(config["MACRO_ROWS_HALO_X"])
    room = float(config["MACRO_PIN_ROOM"])
    spacing = count[0] - bucket[2]
    if abs(spacing - (2 * halo + room)) > SITE_WIDTH:
        checker.fail(f"count pair stands {spacing:.3f} um east of the bucket column, "
                     f"its pin room and both halos take {2 * halo + room:g}")
    middle = (count[1] + count[3]) / 2 - (core[1] + core[3]) / 2
    if abs(middle) > COUNT_MIDDLE:
        checker.fail(f"count pair stands {middle:.2f} um off the core's middle height")

    for west, east in NARROW_BACK_TO_BACK:
        offset = macros[banks[east][0]][0] - macros[banks[west][0]][2]
        if abs(offset) > 0.001:
            checker.fail(f"{east} stands {offset:.3f} um off the back of {west}, they must stand back to back")
    channel = column_b[0] - column_a[2]
    if abs(channel - READ_CHANNEL) > SITE_WIDTH:
        checker.fail(f"read channel {channel:.3f} um, the plan has {READ_CHANNEL:g}")
    if core[2] - column_b[2] < EAST_STRIP:
        checker.fail(f"east strip {core[2] - column_b[2]:.2f} um, at least {EAST_STRIP:g} needed")
    print(f"  count pair {spacing:.2f} um east of the bucket column and {middle:.2f} um off the middle height, "
          f"read channel {channel:.2f} um, east strip {core[2] - column_b[2]:.2f} um")

    # Find pin edges that face each other
    closest = None
    for west_name, (_, west_ly, west_ux, west_uy, _, west_side) in sorted(macros.items()):
        for east_name, (east_lx, east_ly, _, east_uy, _, east_side) in sorted(macros.items()):
            if west_side != "east" or east_side != "west" or east_lx < west_ux - 0.001 \
                    or min(west_uy, east_uy) - max(west_ly, east_ly) <= 0:
                continue
            distance = east_lx - west_ux
            if closest is None or distance < closest[0]:
                closest = (distance, west_name, east_name)
            if distance < FACING_PINS:
                checker.fail(f"pins of {west_name} and {east_name} face each other {distance:.2f} um apart, "
                             f"{FACING_PINS:g} needed")
    if closest:
        print(f"  closest facing pin edges {closest[0]:.2f} um apart, {closest[1]} and {closest[2]}")

    for name, box in sorted(macros.items()):
        check_keep_out(layout, config, name, box[:4], box[5] == "east", checker)
    return macros, columns


def pin_edge(die, location):
    x, y = location
    return min((abs(y - die[3]), "north"), (abs(y - die[1]), "south"),
               (abs(x - die[2]), "east"), (abs(x - die[0]), "west"))[1]


def check_pins(layout, logic, checker):
    checker.group("pin sides and layers")
    die = layout.die
    counts = defaultdict(int)
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            if "M9" not in pin["layers"]:
                checker.fail(f"supply pin {name} is not on M9")
            continue
        if pin["location"] is None:
            checker.fail(f"pin {name} is not placed")
            continue
        x, y = pin["location"]
        edge = pin_edge(die, pin["location"])
        counts[edge] += 1
        if name.startswith("lookup_"):
            wanted = "east"
        elif name.startswith(("install_", "ahb_")):
            wanted = "north"
        elif name.startswith(SOUTH_PORTS):
            wanted = "south"
        else:
            checker.fail(f"pin {name} belongs to no interface")
            continue
        if edge != wanted:
            checker.fail(f"pin {name} is on the {edge} edge, expected {wanted}")
        if wanted == "north" and not logic[0] <= x <= logic[1]:
            checker.fail(f"pin {name} at x {x:.2f} um is not above the logic region")
        if set(pin["layers"]) & {"M8", "M9"}:
            checker.fail(f"signal pin {name} is on {pin['layers']}")
    print("  " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))


def read_pin_order(path, ports):
    buses = defaultdict(list)
    for name in ports:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[name] = []
    sides = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path} line {number}"
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "side":
                if len(words) != 6 or words[2] != "layer" or words[4] != "span":
                    raise ValueError(f"{where}: cannot read '{line.strip()}'")
                sides.append((words[1], words[3], words[5], []))
            elif not sides:
                raise ValueError(f"{where}: ports before the first side line")
            else:
                for token in words:
                    sides[-1][3].extend(expand_ports(token, buses, where))
    return sides


def expand_ports(token, buses, where):
    bits = re.match(r"(.+)\[(\d+):(\d+)\]$", token)
    if bits:
        base, high, low = bits.group(1), int(bits.group(2)), int(bits.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    if re.match(r".+\[\d+\]$", token):
        return [token]
    if token not in buses:
        raise ValueError(f"{where}: {token} is no port")
    return [f"{token}[{bit}]" for bit in sorted(buses[token], reverse=True)] or [token]


def check_pin_order(layout, path, logic, core, checker):
    checker.group(f"the pin order of {os.path.relpath(path)}")
    ports = sorted(name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND"))
    sides = read_pin_order(path, ports)
    listed = Counter(name for side in sides for name in side[3])
    for title, names in (("are in no side", set(ports) - set(listed)), ("are no port", set(listed) - set(ports)),
                         ("are listed twice", {name for name, count in listed.items() if count > 1})):
        if names:
            checker.fail(f"{len(names)} names of the pin order {title}, such as {sorted(names)[0]}")

    for edge, layer, span, names in sides:
        placed = [name for name in names if layout.pins.get(name, {}).get("location")]
        for name in placed:
            pin = layout.pins[name]
            if pin_edge(layout.die, pin["location"]) != edge:
                checker.fail(f"pin {name} is on the {pin_edge(layout.die, pin['location'])} edge, "
                             f"the pin order puts it on the {edge}")
            if layer not in pin["layers"]:
                checker.fail(f"pin {name} is on {pin['layers']}, the pin order puts it on {layer}")
        if not placed:
            checker.fail(f"no placed pin on the {edge} side of the pin order")
            continue

        # Walk west to east on the north and south edges, north to south on the others
        across = edge in ("north", "south")
        along = [layout.pins[name]["location"][0 if across else 1] for name in placed]
        steps = [index for index in range(1, len(along))
                 if (along[index] <= along[index - 1] if across else along[index] >= along[index - 1])]
        if steps:
            checker.fail(f"{len(steps)} {edge} pins out of order, first {placed[steps[0]]} "
                         f"after {placed[steps[0] - 1]}")

        # Spread the side over its span, each end within two pitches
        print(f"  {edge}: {len(placed)} pins on {layer}, {'x' if across else 'y'} {min(along):.2f} to "
              f"{max(along):.2f} um, {len(steps)} out of order")
        if span == "logic" and logic is None:
            checker.fail(f"no logic span to spread the {edge} pins over, as the macros are not in their columns")
            continue
        low, high = logic if span == "logic" else (core[0], core[2]) if across else (core[1], core[3])
        pitch = (high - low) / len(names)
        print(f"  {edge}: {span} span {low:.2f} to {high:.2f} um, {pitch:.3f} um a pin")
        if min(along) - low > 2 * pitch or high - max(along) > 2 * pitch:
            checker.fail(f"{edge} pins spread from {min(along):.2f} to {max(along):.2f} um, "
                         f"the {span} span is {low:.2f} to {high:.2f}")


def check_layers(layout, config, checker):
    checker.group("routing layers")
    low, high = config.get("MIN_ROUTING_LAYER", ""), config.get("MAX_ROUTING_LAYER", "")
    print(f"  signals on {low} to {high}")
    if not re.match(r"M[1-7]$", low) or high != "M7":
        checker.fail(f"routing layers {low} to {high}, expected signals within M1 to M7 up to M7")
    for layer in ("M8", "M9"):
        if layer in layout.signal_layers:
            checker.fail(f"signal wires on {layer}")
        others = {net for net, *_ in layout.special[layer]} - {"VDD", "VSS"}
        if others:
            checker.fail(f"{layer} carries {sorted(others)}")
        if not layout.special[layer]:
            checker.fail(f"no power straps on {layer}")


def check_bands(layout, columns, checker):
    checker.group("reserved M7 bands")
    die = layout.die
    bands = sorted(box for layer, box in layout.routing_blockages if layer == "M7")
    width = sum(box[2] - box[0] for box in bands)
    share = width / (die[2] - die[0])
    print(f"  {len(bands)} bands, {width:.2f} um, {100 * share:.1f} % of the die width")
    if share < 1 / 3:
        checker.fail(f"M7 bands cover {100 * share:.1f} % of the width, a third is needed")
    for title, lx, ux, _ in columns:
        if not any(box[0] <= lx and box[2] >= ux and box[1] <= die[1] and box[3] >= die[3] for box in bands):
            checker.fail(f"no full-height M7 band over column {title}")
    total = inside = 0
    for start, count, step in layout.tracks.get(("M7", "X"), []):
        for index in range(count):
            x = start + index * step
            total += 1
            inside += any(box[0] <= x <= box[2] for box in bands)
    if total == 0:
        checker.fail("no M7 tracks in the DEF")
    else:
        print(f"  {inside} of {total} M7 tracks reserved ({100 * inside / total:.1f} %)")
        if inside * 3 < total:
            checker.fail("less than a third of the M7 tracks is reserved")
    for net, wire_width, x1, y1, x2, y2 in layout.special["M7"]:
        for box in bands:
            if min(x1, x2) + wire_width / 2 > box[0] and max(x1, x2) - wire_width / 2 < box[2] and x1 == x2:
                checker.fail(f"{net} M7 strap at x {x1:.2f} um lies in a reserved band")
                break


def check_narrow_bands(layout, config, macros, columns, checker):
    # Take each column to the DEF grid; the bands cover the macros and their halos
    spans = []
    for title, names in columns.items():
        lx = min(macros[name][0] for name in names)
        ux = max(macros[name][2] for name in names)
        spans.append((f"{title}", round(lx * layout.units) / layout.units,
                      round(ux * layout.units) / layout.units, names))
    check_bands(layout, spans, checker)


def read_abstract_obstructions(path, layer):
    boxes = []
    current = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif in_obs and words[0] == "LAYER":
                current = words[1]
            elif in_obs and words[0] == "RECT" and current == layer:
                boxes.append(tuple(float(value) for value in words[1:5]))
    return boxes


def check_abstract(layout, path, checker):
    checker.group(f"the open M7 bands of the abstract {path}")
    bands = [box for layer, box in layout.routing_blockages if layer == "M7"]
    obstructions = read_abstract_obstructions(path, "M7")
    open_in_bands = closed_in_bands = open_outside = total = 0
    for start, count, step in layout.tracks.get(("M7", "X"), []):
        for index in range(count):
            x = start + index * step
            total += 1
            closed = any(box[0] <= x <= box[2] for box in obstructions)
            if any(box[0] <= x <= box[2] for box in bands):
                closed_in_bands += closed
                open_in_bands += not closed
            else:
                open_outside += not closed
    print(f"  {open_in_bands} of {total} M7 tracks open to the top level")
    if closed_in_bands:
        checker.fail(f"the abstract obstructs {closed_in_bands} M7 tracks of the reserved bands")
    if open_in_bands * 3 < total:
        checker.fail("less than a third of the M7 tracks is open in the abstract")
    if open_outside:
        checker.fail(f"the abstract leaves {open_outside} M7 tracks open outside the bands")


def check_scan(layout, checker):
    checker.group("scan chains")
    flops = {name for name, master in layout.masters.items() if master.startswith("SDF")}
    plain = [name for name, master in layout.masters.items() if master.startswith("DFF")]
    if plain:
        checker.fail(f"{len(plain)} flops without scan, such as {plain[0]}")

    def clock_of(flop):
        net = layout.net_of.get((flop, "CLK"))
        driver = layout.trace_back(net, through_gates=True) if net else None
        return driver[1] if driver and driver[0] == "PIN" else None

    def first_stage(flop):
        net = layout.net_of.get((flop, "D"))
        driver = layout.trace_back(net) if net else None
        return bool(driver and driver[0] in flops and clock_of(driver[0]) != clock_of(flop))

    for flop in sorted(flops):
        net = layout.net_of.get((flop, "SE"))
        driver = layout.trace_back(net) if net else None
        if driver != ("PIN", "scan_en"):
            checker.fail(f"SE of {flop} is not driven from scan_en")
            break

    seen = {}
    for chain in range(16):
        net = layout.net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        inversions = 0
        reached_out = False
        for _ in range(len(flops) + 1):
            frontier, targets = [(net, 0)] if net else [], []
            while frontier:
                current, parity = frontier.pop()
                for owner, pin in layout.loads(current):
                    if owner == "PIN":
                        if pin == f"scan_out[{chain}]":
                            targets.append(("out", None, parity))
                    elif pin == "SI" and owner in flops:
                        targets.append(("flop", owner, parity))
                    elif layout.masters[owner].startswith(PASS_THROUGH) and pin == "A":
                        following = layout.net_of.get((owner, "Y"))
                        if following:
                            inverting = layout.masters[owner].startswith(("INV", "CKINV"))
                            frontier.append((following, parity ^ inverting))
            if len(targets) != 1:
                break
            kind, flop, parity = targets[0]
            inversions += parity
            if kind == "out":
                reached_out = True
                break
            if flop in seen:
                checker.fail(f"{flop} is in chains {seen[flop]} and {chain}")
                break
            seen[flop] = chain
            order.append(flop)
            inversions += 1
            net = layout.net_of.get((flop, "QN"))
        if not reached_out or not order:
            checker.fail(f"chain {chain} breaks or branches after {len(order)} flops "
                         f"on its way from scan_in[{chain}] to scan_out[{chain}]")
            continue
        clocks = {clock_of(flop) for flop in order}
        if clocks != {CHAIN_CLOCKS[chain]}:
            checker.fail(f"chain {chain} is clocked by {sorted(map(str, clocks))}, "
                         f"expected {CHAIN_CLOCKS[chain]}")
        if first_stage(order[-1]):
            checker.fail(f"chain {chain} ends on synchronizer first stage {order[-1]}")
        print(f"  chain {chain}: {len(order)} flops on {CHAIN_CLOCKS[chain]}, "
              f"{'inverting' if inversions % 2 else 'not inverting'}")
    missing = flops - set(seen)
    if missing:
        checker.fail(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--settings", default="flow",
                        help="settings folder, flow or flow/narrow, whose config.mk gives the layout settings "
                             "and chooses the floorplan rules")
    parser.add_argument("--platform", default="build/platform/asap7",
                        help="platform folder whose cell and macro LEFs give the sizes")
    parser.add_argument("--abstract", help="abstract LEF of the block, whose M7 bands must be open")
    parser.add_argument("--utilization", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="utilization window in percent, cells without taps and macros "
                             "over the core; by default that of the settings folder")
    args = parser.parse_args()

    variant = VARIANTS.get(os.path.relpath(os.path.abspath(args.settings), PROJECT_ROOT))
    if variant is None:
        print(f"check_floorplan: no floorplan rules for the settings folder {args.settings}")
        return 1
    try:
        config = read_config(os.path.join(args.settings, "config.mk"))
    except (OSError, ValueError) as error:
        print(f"check_floorplan: FAIL, {error}")
        return 1
    lefs = sorted(glob.glob(f"{args.platform}/lef/asap7sc7p5t_28_*_1x_*.lef"))
    if variant == "product":
        lefs += sorted(glob.glob(f"{args.platform}/lef/fakeram_256x*.lef"))
    if not lefs:
        print(f"check_floorplan: no LEF files under {args.platform}")
        return 1
    checker = Checker()
    checker.utilization_low, checker.utilization_high = args.utilization or WINDOWS[variant]
    print(f"Reading {args.def_file}")
    sizes = read_lef_sizes(lefs)
    try:
        layout = Layout(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_floorplan: FAIL, cannot read {args.def_file}: {error}")
        return 1

    if variant == "product":
        core = check_outline(layout, config, sizes, checker)
        _, columns = check_macros(layout, config, sizes, core, checker)
        check_pins(layout, (columns[0][2], columns[1][1]) if columns else (layout.die[0], layout.die[2]), checker)
        check_layers(layout, config, checker)
        check_bands(layout, columns, checker)
    else:
        # Read the LEF of each macro master that the DEF names
        macro_lefs = sorted(path for path in (f"{args.platform}/lef/{master}.lef"
                                              for master in set(layout.masters.values()) - set(sizes))
                            if os.path.exists(path))
        print(f"  macro LEFs: {', '.join(os.path.basename(path) for path in macro_lefs) or 'none'}")
        sizes.update(read_lef_sizes(macro_lefs))
        classes, edges = read_pin_edges(macro_lefs)

        check_narrow_outline(layout, config, checker)
        core = check_outline(layout, config, sizes, checker)
        found = check_narrow_macros(layout, config, sizes, classes, edges, core, checker)
        logic = None
        if found:
            macros, columns = found
            logic = (max(macros[name][2] for name in columns["bucket"]), min(macros[name][0] for name in columns["A"]))
        check_pins(layout, logic or (layout.die[0], layout.die[2]), checker)
        try:
            check_pin_order(layout, expand(config.get("PIN_ORDER_FILE", ""), config, "PIN_ORDER_FILE"),
                            logic, core, checker)
        except (OSError, ValueError) as error:
            checker.fail(f"cannot read the pin order: {error}")
        check_layers(layout, config, checker)
        if found:
            check_narrow_bands(layout, config, macros, columns, checker)
        else:
            check_bands(layout, [], checker)
    check_scan(layout, checker)
    if args.abstract:
        check_abstract(layout, args.abstract, checker)

    if checker.failures:
        print(f"check_floorplan: FAIL, {len(checker.failures)} findings")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
