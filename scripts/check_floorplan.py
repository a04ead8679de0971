#!/usr/bin/env python3
"""Floorplan and scan check of the placed layout."""

import argparse
import glob
import re
import sys
from collections import defaultdict

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PASS_THROUGH = ("BUF", "INV", "HB", "CKINV")
SOUTH_PORTS = ("core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n", "scan_")
CHAIN_CLOCKS = {**{chain: "core_clk" for chain in range(15)}, 15: "fabric_clk"}
ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
ROW_HEIGHT = 0.27

# The compact outline starts at 57 % with the synthesized netlist and has
# routed this RTL at 63.3 to 65.1 %, and a north strip of port registers adds
# 0.5 %. The bottom keeps 3 points below the start, and the top leaves about
# 330 um2 of cells for repair beyond the widest spread seen.
UTILIZATION_WINDOW = (54.0, 67.0)


class Checker:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"  FAIL: {message}")

    def group(self, title):
        print(f"Checking {title}")


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.split("#")[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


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


def check_outline(layout, config, sizes, checker):
    checker.group("the outline and utilization")
    rows = layout.rows
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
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
        checker.fail(f"utilization {utilization:.1f} % outside {checker.utilization_low:.0f} "
                     f"to {checker.utilization_high:.0f} %")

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

    halo_x = float(config["MACRO_ROWS_HALO_X"])
    halo_y = float(config["MACRO_ROWS_HALO_Y"])
    room = float(config["MACRO_PIN_ROOM"])
    for name, (lx, ly, ux, uy, orient) in sorted(macros.items()):
        for row in layout.rows:
            if row[0] < ux + halo_x - 0.001 and row[2] > lx - halo_x + 0.001 \
                    and row[1] < uy + halo_y - 0.001 and row[3] > ly - halo_y + 0.001:
                checker.fail(f"a row reaches into the {halo_x} um keep-out of {name}")
                break
        pin_edge = ux + halo_x if orient == "MY" else lx - halo_x - room
        found = any(soft and abs(box[0] - pin_edge) < 0.01 and box[2] - box[0] >= room - 0.001
                    and box[1] <= ly + 0.001 and box[3] >= uy - 0.001
                    for soft, box in layout.placement_blockages)
        if not found:
            checker.fail(f"no {room} um hold buffer strip on the pin side of {name}")
    return macros, columns


def check_pins(layout, columns, checker):
    checker.group("pin sides and layers")
    die = layout.die
    logic = (columns[0][2], columns[1][1]) if columns else (die[0], die[2])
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
        edge = min((abs(y - die[3]), "north"), (abs(y - die[1]), "south"),
                   (abs(x - die[2]), "east"), (abs(x - die[0]), "west"))[1]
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
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--platform", default="build/platform/asap7",
                        help="platform folder whose cell and macro LEFs give the sizes")
    parser.add_argument("--abstract", help="abstract LEF of the block, whose M7 bands must be open")
    parser.add_argument("--utilization", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        default=UTILIZATION_WINDOW,
                        help="utilization window in percent, cells without taps and macros "
                             "over the core")
    args = parser.parse_args()

    config = read_config(args.config)
    lefs = sorted(glob.glob(f"{args.platform}/lef/asap7sc7p5t_28_*_1x_*.lef")) \
        + sorted(glob.glob(f"{args.platform}/lef/fakeram_256x*.lef"))
    if not lefs:
        print(f"check_floorplan: no LEF files under {args.platform}")
        return 1
    checker = Checker()
    checker.utilization_low, checker.utilization_high = args.utilization
    print(f"Reading {args.def_file}")
    sizes = read_lef_sizes(lefs)
    layout = Layout(args.def_file)

    core = check_outline(layout, config, sizes, checker)
    _, columns = check_macros(layout, config, sizes, core, checker)
    check_pins(layout, columns, checker)
    check_layers(layout, config, checker)
    check_bands(layout, columns, checker)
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
