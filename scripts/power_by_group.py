#!/usr/bin/env python3
"""Power by unit and register group."""

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import NetlistError, read_netlist  # noqa: E402

TOP = "pinner_oht"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)\w*_ASAP7")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7")
CLOCK_STAGE = re.compile(r"(BUF|HB\d|INV|CKINV)\w*_ASAP7")
SPARE = re.compile(r"spare_g\d+_")
SYNTHESIS_SUFFIX = re.compile(r"\$_([A-Za-z]+)_\w*$")
BIT_INDEX = re.compile(r"\[\d+\]$")
GENERATE_INDEX = re.compile(r"\[\d+\]")
FLOP_CLOCK_PIN = "CLK"
MACRO_CLOCK_PIN = "clk"
REPORT_FIGURES = {
    "clock": "clock_power_mw",
    "sequential": "sequential_power_mw",
    "combinational": "combinational_power_mw",
}
TOLERANCE = 0.01
FAULTS_SHOWN = 10


class Failed(Exception):
    pass


def say(text=""):
    print(text, flush=True)


def read_table(path, faults):
    rows = {}
    try:
        handle = open(path, newline="", errors="replace")
    except OSError as error:
        faults.append(f"cannot read {path}: {error.strerror}")
        return rows
    with handle:
        header = handle.readline().rstrip("\r\n").split("\t")
        if header != HEADER:
            faults.append(f"{path} starts with '{' '.join(header)}', expected '{' '.join(HEADER)}'")
            return rows
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\r\n").split("\t")
            if len(fields) != len(HEADER):
                faults.append(f"{path.name} line {number}: {len(fields)} fields, expected {len(HEADER)}")
                continue
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                faults.append(f"{path.name} line {number}: a power that is not a number in {name}")
                continue
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                faults.append(f"{path.name} line {number}: a power that is not finite in {name}")
                continue
            # The report rounds each part to single precision, so allow a small relative error
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
                faults.append(f"{path.name} line {number}: total_w of {name} is not the sum of its parts")
                continue
            if not name or not cell:
                faults.append(f"{path.name} line {number}: no instance or cell name")
                continue
            if name in rows:
                faults.append(f"{path.name} line {number}: {name} appears twice")
                continue
            rows[name] = (cell, total)
    if not rows and not faults:
        faults.append(f"{path} has no instances")
    return rows


def read_groups(path, faults):
    clock_cells, sequential, clocks = set(), set(), {}
    finished = False
    try:
        lines = path.read_text(errors="replace").splitlines()
    except OSError as error:
        faults.append(f"cannot read {path}: {error.strerror}")
        return clock_cells, sequential, clocks
    for number, line in enumerate(lines, start=1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "GROUP":
            if len(fields) != 3 or fields[1] not in ("clock", "sequential"):
                faults.append(f"{path.name} line {number}: cannot read '{line}'")
                continue
            (clock_cells if fields[1] == "clock" else sequential).add(fields[2])
        elif fields[0] == "CLOCK":
            try:
                if len(fields) != 4:
                    raise ValueError
                clocks[fields[1]] = (float(fields[2]), int(fields[3]))
            except ValueError:
                faults.append(f"{path.name} line {number}: cannot read '{line}'")
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        elif fields[0] == "SCRIPT":
            faults.append(f"{path.name} line {number}: cannot read '{line}'")
    if not finished:
        faults.append(f"{path} has no SCRIPT FINISHED line, so its lists may be cut short")
    if not clock_cells and not sequential:
        faults.append(f"{path} has no GROUP lines")
    elif not sequential:
        faults.append(f"{path} lists no sequential cells")
    if not clocks:
        faults.append(f"{path} has no CLOCK lines")
    return clock_cells, sequential, clocks


def read_report(path):
    try:
        figures = json.loads(path.read_text())["figures"]
        return {kind: float(figures[key]) for kind, key in {**REPORT_FIGURES, "macro": "macro_power_mw"}.items()}
    except OSError as error:
        raise Failed(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise Failed(f"{path} has no power figures {', '.join(REPORT_FIGURES.values())}")


def clock_pins(cell):
    if CLOCK_GATE.match(cell):
        return "CLK", "GCLK"
    if CLOCK_STAGE.match(cell):
        return "A", "Y"
    return None


def register_group(name):
    suffix = SYNTHESIS_SUFFIX.search(name)
    base = name[:suffix.start()] if suffix else name
    enabled = bool(suffix) and "E" in suffix.group(1)
    return BIT_INDEX.sub("", base), enabled


def unit_of(name):
    if SPARE.match(name):
        return "spares"
    return name.split(".", 1)[0] if "." in name else "top"


class Tracer:
    """Walks a clock pin's net back to a clock port through the listed clock-network cells."""

    def __init__(self, netlist, stages, ports):
        self.netlist = netlist
        self.stages = stages
        self.ports = ports
        self.known = {}

    def trace(self, net):
        walked = []
        seen = set()
        while True:
            if net in self.known:
                port, above = self.known[net]
                break
            resolved = self.netlist.resolve(net)
            if resolved in self.ports:
                port, above = resolved, ()
                break
            if resolved in seen:
                raise NetlistError(f"the clock net {net} closes a loop")
            seen.add(resolved)
            if resolved in self.netlist.ports:
                raise NetlistError(f"the clock net reaches the port {resolved}, which has no clock")
            drivers = self.netlist.drivers.get(resolved, [])
            if len(drivers) != 1:
                raise NetlistError(f"the clock net {resolved} has {len(drivers)} drivers")
            instance, pin = drivers[0]
            if instance.label not in self.stages:
                raise NetlistError(f"the clock net {resolved} is driven by {instance.label} "
                                   f"({instance.cell}), which is not a listed clock-network cell")
            input_pin, output_pin = self.stages[instance.label]
            if pin != output_pin:
                raise NetlistError(f"the clock net {resolved} leaves {instance.label} on {pin}, not {output_pin}")
            source = instance.pins.get(input_pin)
            if not isinstance(source, str) or not source:
                raise NetlistError(f"the clock-network cell {instance.label} has no net on {input_pin}")
            walked.append((net, instance.label))
            net = source

        # Remember every net on the way, since the leaves share their upper tree
        for net_below, stage in reversed(walked):
            above = (stage,) + above
            self.known[net_below] = (port, above)
        return port, above


class Tally:
    def __init__(self):
        self.flops = 0
        self.enabled = 0
        self.gated = 0
        self.flop_w = 0.0
        self.tree_w = 0.0
        self.gate_w = 0.0
        self.comb_w = 0.0

    def add_flop(self, power, enabled, gated, tree, gate):
        self.flops += 1
        self.enabled += enabled
        self.gated += gated
        self.flop_w += power
        self.tree_w += tree
        self.gate_w += gate

    @property
    def clocked_w(self):
        return self.flop_w + self.tree_w + self.gate_w

    @property
    def total_w(self):
        return self.clocked_w + self.comb_w

    @staticmethod
    def share(count, part):
        if count == 0:
            return "-"
        return "yes" if part == count else "no" if part == 0 else "part"


def mw(watts):
    return f"{1000 * watts:.3f}"


def analyse(args):
    power_dir = args.power_dir
    table_path = power_dir / "instances.tsv"
    groups_path = power_dir / "clocks.log"
    report_path = args.report or power_dir.parent / "report.json"

    # Read both power files before stopping, so that every fault is listed
    faults = []
    rows = read_table(table_path, faults)
    if rows:
        say(f"power_by_group: read {len(rows)} instances from {table_path}")
    clock_cells, sequential, clocks = read_groups(groups_path, faults)
    if clock_cells or sequential:
        say(f"power_by_group: read {len(clock_cells)} clock-network and {len(sequential)} sequential cells, "
            f"clocks {', '.join(sorted(clocks)) or 'none'}")
    if faults:
        for fault in faults[:FAULTS_SHOWN]:
            say(f"power_by_group: FAIL, {fault}")
        if len(faults) > FAULTS_SHOWN:
            say(f"power_by_group: FAIL, and {len(faults) - FAULTS_SHOWN} more faults in {power_dir}")
        raise Failed(f"{len(faults)} fault{'s' * (len(faults) > 1)} in the power files of {power_dir}")
    report = read_report(report_path)

    # Sort the report's cells into the groups of its summary
    missing = sorted((clock_cells | sequential) - rows.keys())
    if missing:
        raise Failed(f"{len(missing)} listed cells are not in {table_path.name}, first {missing[0]}")
    kinds = {}
    for name, (cell, _) in rows.items():
        if not STANDARD_CELL.match(cell):
            kinds[name] = "macro"
        elif PHYSICAL.match(cell):
            kinds[name] = "physical"
        elif name in clock_cells:
            kinds[name] = "clock"
        elif name in sequential:
            kinds[name] = "sequential"
        else:
            kinds[name] = "combinational"
    sums = Counter()
    for name, kind in kinds.items():
        sums[kind] += rows[name][1]

    say("power_by_group: the table's sums against the report, mW")
    outside = []
    for kind in REPORT_FIGURES:
        table_mw, report_mw = 1000 * sums[kind], report[kind]
        difference = (table_mw - report_mw) / report_mw if report_mw else (1.0 if table_mw else 0.0)
        say(f"  {kind:14} {table_mw:9.3f} {report_mw:9.3f} {100 * difference:+7.2f} %")
        if abs(difference) > TOLERANCE:
            outside.append(kind)
    standard_mw = 1000 * (sums["clock"] + sums["sequential"] + sums["combinational"])
    report_standard_mw = report["clock"] + report["sequential"] + report["combinational"]
    say(f"  {'standard cells':14} {standard_mw:9.3f} {report_standard_mw:9.3f}")
    # The report adds the configured macro power to Liberty's, so the macro line is not checked
    say(f"  {'SRAM macros':14} {1000 * sums['macro']:9.3f} {report['macro']:9.3f}   Liberty only, not checked")
    if sums["physical"]:
        say(f"  fillers, decaps and taps draw {1000 * sums['physical']:.3f} mW, which is left out")
    if outside:
        raise Failed(f"the table's {', '.join(outside)} power differs from {report_path} by more than "
                     f"{100 * TOLERANCE:.0f} %")

    # Read the routed netlist and match it against the table
    netlist = read_netlist(str(args.netlist), TOP)
    by_label = {instance.label: instance for instance in netlist.instances.values()}
    say(f"power_by_group: read {len(by_label)} instances from {args.netlist}")
    absent = sorted(name for name, kind in kinds.items() if kind != "physical" and name not in by_label)
    if absent:
        raise Failed(f"{len(absent)} instances of {table_path.name} are not in the netlist, first {absent[0]}")
    unreported = sorted(set(by_label) - rows.keys())
    if unreported:
        raise Failed(f"{len(unreported)} netlist instances have no power in {table_path.name}, "
                     f"first {unreported[0]}")

    # Set up the clock-network cells and the ports they start from
    stages = {}
    for name in clock_cells:
        pins = clock_pins(by_label[name].cell)
        if not pins:
            raise Failed(f"the clock-network cell {name} is a {by_label[name].cell}, which is not a buffer, "
                         f"inverter or clock gate")
        stages[name] = pins
    ports = set(clocks)
    for port in ports:
        if netlist.ports.get(port, ("",))[0] != "input":
            raise Failed(f"the clock {port} has no input port of that name in the netlist")
    tracer = Tracer(netlist, stages, ports)

    # Trace every clock sink back to its port
    sinks = {}
    untraced_spares = []
    for name in sorted(sequential):
        instance = by_label[name]
        pin = MACRO_CLOCK_PIN if kinds[name] == "macro" else FLOP_CLOCK_PIN
        net = instance.pins.get(pin)
        try:
            if not isinstance(net, str) or not net:
                raise NetlistError(f"no net on {pin}")
            sinks[name] = tracer.trace(net)
        except NetlistError as error:
            if kinds[name] != "macro" and SPARE.match(name):
                untraced_spares.append(name)
                continue
            raise Failed(f"the clock pin of {name} ({instance.cell}) cannot be traced to a clock port: {error}")
    per_port = Counter(port for port, _ in sinks.values())
    say(f"power_by_group: traced {len(sinks)} clock pins, "
        + ", ".join(f"{per_port[port]} to {port}" for port in sorted(ports))
        + (f", {len(untraced_spares)} spare flops without a clock" if untraced_spares else ""))
    for port, (_, count) in sorted(clocks.items()):
        if per_port[port] != count:
            raise Failed(f"{per_port[port]} clock pins traced to {port}, where {groups_path.name} counts {count}")

    # Share each clock-network cell's power among the sinks below it
    below = Counter(stage for _, above in sinks.values() for stage in above)
    idle_w = sum(rows[name][1] for name in clock_cells if not below[name])
    gates = sorted(name for name in clock_cells if CLOCK_GATE.match(rows[name][0]))

    # Sum flops by group, generate roll-up and unit
    groups, rollups, units = defaultdict(Tally), defaultdict(Tally), defaultdict(Tally)
    group_unit = {}
    macros = Tally()
    gated_below = Counter()
    for name in sorted(sequential):
        tree_w = gate_w = 0.0
        gated = False
        for stage in sinks.get(name, ("", ()))[1]:
            part = rows[stage][1] / below[stage]
            if stage in gates:
                gate_w += part
                gated = True
            else:
                tree_w += part
        if kinds[name] == "macro":
            macros.add_flop(rows[name][1], False, gated, tree_w, gate_w)
            continue
        unit = unit_of(name)
        group, enabled = ("spares", False) if unit == "spares" else register_group(name)
        rollup = GENERATE_INDEX.sub("[*]", group)
        for tally in (groups[group], rollups[rollup], units[unit]):
            tally.add_flop(rows[name][1], enabled, gated, tree_w, gate_w)
        group_unit[group] = group_unit[rollup] = unit
        for stage in sinks.get(name, ("", ()))[1]:
            if stage in gates:
                gated_below[stage, unit == "spares"] += 1
    for name, kind in kinds.items():
        if kind == "combinational":
            units[unit_of(name)].comb_w += rows[name][1]
    if not any(tally.flops for unit, tally in units.items() if unit != "spares"):
        raise Failed(f"no flops other than spares in {groups_path.name}")

    # Check that the table closes on the report's sums
    tabled_w = sum(tally.total_w for tally in units.values()) + macros.total_w + idle_w
    expected_w = sum(sums[kind] for kind in ("clock", "sequential", "combinational", "macro"))
    if abs(tabled_w - expected_w) > 1e-6 * expected_w:
        raise Failed(f"the table sums to {mw(tabled_w)} mW, the instances to {mw(expected_w)} mW")
    return {
        "rows": rows, "groups": groups, "rollups": rollups, "units": units, "group_unit": group_unit,
        "macros": macros, "idle_w": idle_w, "gates": gates, "gated_below": gated_below,
        "standard_mw": standard_mw, "report_standard_mw": report_standard_mw,
    }


def write_csv(path, result):
    columns = ["kind", "name", "unit", "flops", "enabled_flops", "gated_flops", "enable", "gated",
               "flop_mw", "tree_mw", "gate_mw", "comb_mw", "total_mw"]
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(columns)

        def row(kind, name, unit, tally):
            writer.writerow([kind, name, unit, tally.flops, tally.enabled, tally.gated,
                             tally.share(tally.flops, tally.enabled), tally.share(tally.flops, tally.gated),
                             f"{1000 * tally.flop_w:.6f}", f"{1000 * tally.tree_w:.6f}",
                             f"{1000 * tally.gate_w:.6f}", f"{1000 * tally.comb_w:.6f}",
                             f"{1000 * tally.total_w:.6f}"])

        for kind, table in (("rollup", result["rollups"]), ("group", result["groups"])):
            for name, tally in sorted(table.items(), key=lambda item: -item[1].clocked_w):
                row(kind, name, result["group_unit"][name], tally)
        for name, tally in sorted(result["units"].items()):
            row("unit", name, name, tally)
        row("macros", "sram", "", result["macros"])
        idle = Tally()
        idle.tree_w = result["idle_w"]
        row("idle_clock", "clock cells without sinks", "", idle)


def print_tables(result, min_flops):
    rollups, units, macros = result["rollups"], result["units"], result["macros"]
    shown = [(name, tally) for name, tally in rollups.items() if tally.flops >= min_flops]
    shown.sort(key=lambda item: -item[1].clocked_w)
    width = max([len(name) for name, _ in shown] + [24])

    say()
    say(f"Register groups of at least {min_flops} flops, by flop and clock power (generate indices rolled up)")
    say(f"  {'group':{width}} {'flops':>6} {'enable':>6} {'gated':>5} {'flop_mW':>8} {'tree_mW':>8} "
        f"{'gate_mW':>8} {'sum_mW':>8}")
    for name, tally in shown:
        say(f"  {name:{width}} {tally.flops:6d} {tally.share(tally.flops, tally.enabled):>6} "
            f"{tally.share(tally.flops, tally.gated):>5} {mw(tally.flop_w):>8} {mw(tally.tree_w):>8} "
            f"{mw(tally.gate_w):>8} {mw(tally.clocked_w):>8}")
    say(f"  {len(rollups) - len(shown)} smaller groups are in the CSV only")

    say()
    say(f"Groups of at least {min_flops} flops with a load enable and no clock gate")
    say(f"  {'group':{width}} {'flops':>6} {'enable':>6} {'gated':>5} {'sum_mW':>8}")
    candidates = [(name, tally) for name, tally in shown
                  if name != "spares" and tally.enabled and tally.gated < tally.flops]
    for name, tally in candidates:
        say(f"  {name:{width}} {tally.flops:6d} {tally.share(tally.flops, tally.enabled):>6} "
            f"{tally.share(tally.flops, tally.gated):>5} {mw(tally.clocked_w):>8}")
    say(f"  {len(candidates)} groups, {sum(tally.flops for _, tally in candidates)} flops, "
        f"{mw(sum(tally.clocked_w for _, tally in candidates))} mW")

    say()
    say("Units (comb_mW holds every other standard cell named in the unit)")
    say(f"  {'unit':14} {'flops':>6} {'gated':>6} {'flop_mW':>8} {'tree_mW':>8} {'gate_mW':>8} "
        f"{'comb_mW':>8} {'total_mW':>9}")
    order = sorted(units.items(), key=lambda item: (item[0] in ("top", "spares"), -item[1].total_w))
    grand = Tally()
    for name, tally in order:
        say(f"  {name:14} {tally.flops:6d} {tally.gated:6d} {mw(tally.flop_w):>8} {mw(tally.tree_w):>8} "
            f"{mw(tally.gate_w):>8} {mw(tally.comb_w):>8} {mw(tally.total_w):>9}")
        for field in ("flops", "gated", "flop_w", "tree_w", "gate_w", "comb_w"):
            setattr(grand, field, getattr(grand, field) + getattr(tally, field))
    say(f"  {'clock, no sink':14} {'':6} {'':6} {'':8} {mw(result['idle_w']):>8} {'':8} {'':8} "
        f"{mw(result['idle_w']):>9}")
    say(f"  {'SRAM macros':14} {macros.flops:6d} {macros.gated:6d} {mw(macros.flop_w):>8} "
        f"{mw(macros.tree_w):>8} {mw(macros.gate_w):>8} {'':8} {mw(macros.total_w):>9}")
    for field in ("flop_w", "tree_w", "gate_w"):
        setattr(grand, field, getattr(grand, field) + getattr(macros, field))
    grand.tree_w += result["idle_w"]
    say(f"  {'total':14} {grand.flops:6d} {grand.gated:6d} {mw(grand.flop_w):>8} {mw(grand.tree_w):>8} "
        f"{mw(grand.gate_w):>8} {mw(grand.comb_w):>8} {mw(grand.total_w):>9}")
    say("  The SRAM row counts macros in place of flops and gives their Liberty power under flop_mW.")
    say("  The total counts flops only and adds every row's power.")

    say()
    say("Clock gates (generate indices rolled up)")
    gates = defaultdict(list)
    for name in result["gates"]:
        gates[GENERATE_INDEX.sub("[*]", name)].append(name)
    below = result["gated_below"]
    width = max([len(name) for name in gates] + [24])
    say(f"  {'clock gate':{width}} {'gates':>5} {'flops each':>10} {'flops':>6} {'spares':>6} {'gate_mW':>8}")
    for name, members in sorted(gates.items(), key=lambda item: -sum(below[m, False] for m in item[1])):
        counts = [below[member, False] for member in members]
        each = f"{min(counts)}" if min(counts) == max(counts) else f"{min(counts)}-{max(counts)}"
        spares = sum(below[member, True] for member in members)
        power = sum(result["rows"][member][1] for member in members)
        say(f"  {name:{width}} {len(members):5d} {each:>10} {sum(counts):6d} {spares:6d} {mw(power):>8}")
    say(f"  {len(result['gates'])} clock gates, {mw(sum(result['rows'][m][1] for m in result['gates']))} mW")
    say()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", type=Path, metavar="POWER_DIR",
                        help="sign-off's power folder with instances.tsv and clocks.log")
    parser.add_argument("netlist", type=Path, metavar="NETLIST", help="routed flat netlist")
    parser.add_argument("--csv", type=Path, help="write every group, unit and the macros to this CSV")
    parser.add_argument("--min-flops", type=int, default=16, help="smallest group printed")
    parser.add_argument("--report", type=Path, help="sign-off's report.json; default next to POWER_DIR")
    args = parser.parse_args()

    # Remove an old CSV first, so that a failed run leaves none behind
    if args.csv and args.csv.exists():
        args.csv.unlink()

    try:
        result = analyse(args)
    except (Failed, NetlistError) as error:
        say(f"power_by_group: FAIL, {error}")
        return 1

    if args.csv:
        try:
            write_csv(args.csv, result)
        except OSError as error:
            say(f"power_by_group: FAIL, cannot write {args.csv}: {error.strerror}")
            return 1
        say(f"power_by_group: wrote {args.csv}")
    print_tables(result, args.min_flops)

    units = result["units"]
    flops = sum(tally.flops for name, tally in units.items() if name != "spares")
    gated = sum(tally.gated for name, tally in units.items() if name != "spares")
    say(f"power_by_group: {gated} of {flops} flops ({100 * gated / flops:.1f} %) are behind a clock gate")
    say(f"power_by_group: PASS, {flops} flops in {len(result['groups'])} groups, {len(result['gates'])} clock gates, "
        f"{result['standard_mw']:.2f} mW of standard cells against {result['report_standard_mw']:.2f} mW "
        f"in the report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
