#!/usr/bin/env python3
"""Hold buffers of a routed netlist, counted by the endpoint class each one serves."""

import argparse
import collections
import csv
import re
import statistics
import sys
from pathlib import Path

import sram_macros

ROOT = Path(__file__).resolve().parent.parent
HOLD_NAME = re.compile(r"hold\d+$")
HANDSHAKE = re.compile(r"^u_ahb\.u_(enable|flush|snapshot)\.|_sync\.")
CLASSES = ("scan", "sram", "crossing", "port", "other")
SKIPPED_PORTS = re.compile(r"^(core_clk|fabric_clk|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{},;.:=#])|(\S)")


class NetlistError(Exception):
    pass


class Netlist:
    """Instances, pins and nets of one flat structural Verilog module."""

    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.ranges = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    line = 1
    for raw in text.splitlines(keepends=True):
        if "//" in raw and "\\" not in raw.split("//")[0]:
            raw = raw.split("//")[0]
        for match in TOKEN.finditer(raw):
            escaped, word, number, symbol, other = match.groups()
            if other:
                raise NetlistError(f"line {line}: unexpected character {other!r}")
            if escaped is not None:
                yield ("name", escaped, line)
            elif word is not None:
                yield ("name", word, line)
            elif number is not None:
                yield ("number", number, line)
            else:
                yield ("symbol", symbol, line)
        line += 1


def parse(path):
    """Read a flat netlist; NetlistError on anything it does not follow."""
    text = path.read_text(errors="replace")
    stream = list(tokens(text))
    stream.append(("end", "", text.count("\n") + 1))
    position = 0
    netlist = Netlist()

    def peek():
        return stream[position]

    def take(kind=None, value=None):
        nonlocal position
        token = stream[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            wanted = value or kind
            found = repr(token[1]) if token[0] != "end" else "the end of the file"
            raise NetlistError(f"line {token[2]}: expected {wanted}, found {found}")
        position += 1
        return token

    def bits(name):
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression():
        """A connection as a list of net names, most significant first; None for a constant."""
        kind, value, line = peek()
        if kind == "symbol" and value == "{":
            take()
            found = []
            while True:
                found += expression()
                if peek()[1] == ",":
                    take()
                    continue
                take("symbol", "}")
                return found
        if kind == "number":
            take()
            width = int(value.split("'")[0]) if "'" in value else 1
            return [None] * width
        name = take("name")[1]
        if peek()[1] == "[":
            take()
            high = int(take("number")[1])
            low = high
            if peek()[1] == ":":
                take()
                low = int(take("number")[1])
            take("symbol", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return bits(name)

    take("name", "module")
    take("name")
    if peek()[1] == "(":
        while take()[1] != ")":
            pass
    take("symbol", ";")
    while True:
        kind, value, line = peek()
        if kind == "name" and value == "endmodule":
            take()
            break
        if kind == "end":
            raise NetlistError("the file ends inside the module")
        if kind == "name" and value in ("input", "output", "inout", "wire"):
            take()
            span = None
            if peek()[1] == "[":
                take()
                high = int(take("number")[1])
                take("symbol", ":")
                low = int(take("number")[1])
                take("symbol", "]")
                span = (high, low)
            while True:
                name = take("name")[1]
                if span:
                    netlist.ranges[name] = span
                if value != "wire":
                    for bit in bits(name):
                        netlist.ports[bit] = value
                if take("symbol")[1] == ";":
                    break
            continue
        if kind == "name" and value == "assign":
            take()
            left = expression()
            take("symbol", "=")
            right = expression()
            take("symbol", ";")
            if len(left) != len(right):
                raise NetlistError(f"line {line}: assign of unequal widths")
            for target, source in zip(left, right):
                if target and source and target != source:
                    netlist.alias[target] = source
            continue
        if kind != "name":
            raise NetlistError(f"line {line}: unexpected {value!r}")
        cell = take("name")[1]
        if peek()[1] == "#":
            raise NetlistError(f"line {line}: parameters on instance of {cell}")
        instance = take("name")[1]
        take("symbol", "(")
        connections = {}
        while peek()[1] != ")":
            take("symbol", ".")
            pin = take("name")[1]
            take("symbol", "(")
            connections[pin] = [] if peek()[1] == ")" else expression()
            take("symbol", ")")
            if peek()[1] == ",":
                take()
        take("symbol", ")")
        take("symbol", ";")
        if instance in netlist.cells:
            raise NetlistError(f"line {line}: instance {instance} given twice")
        netlist.cells[instance] = cell
        netlist.pins[instance] = connections
    if peek()[0] != "end":
        raise NetlistError(f"line {peek()[2]}: text after endmodule")
    return netlist


def read_lef(paths):
    """{cell: (area in um2, {pin: direction}, is_block)} from LEF files."""
    cells = {}
    for path in paths:
        macro = None
        pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = [0.0, {}, False]
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                cells[macro][2] = True
            elif words[0] == "SIZE":
                cells[macro][0] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                cells[macro][1][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def sequential_cells(platform):
    """Names of the cells in the platform's sequential libraries."""
    names = set()
    for path in sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_SEQ_*_TT_nldm_*.lib")):
        names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", path.read_text(errors="replace"), re.M))
    return names


def pin_bits(netlist, lef, instance):
    """(pin bit name, direction, net) of each connected bit of an instance."""
    cell = netlist.cells[instance]
    directions = lef[cell][1]
    for pin, nets in netlist.pins[instance].items():
        width = len(nets)
        for index, net in enumerate(nets):
            if net is None:
                continue
            name = pin if width == 1 and pin in directions else f"{pin}[{width - 1 - index}]"
            if name not in directions:
                raise NetlistError(f"{instance}: {cell} has no pin {name}")
            yield name, directions[name], netlist.net(net)


def read_budget(path):
    """(class, most) rows of a budget file and the faults of lines that do not parse."""
    rows, faults = [], []
    for index, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path} line {index}"
        if len(words) != 2 or not words[1].isdigit():
            faults.append(f"{where} does not parse")
        elif words[0] not in CLASSES + ("total",):
            faults.append(f"{where} names no class: {words[0]}")
        elif words[0] in dict(rows):
            faults.append(f"{where} gives {words[0]} a second time")
        else:
            rows.append((words[0], int(words[1])))
    if not rows and not faults:
        faults.append(f"{path} has no budget rows")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--platform", type=Path, default=ROOT / "build/platform/asap7")
    parser.add_argument("--endpoints", type=Path,
                        help="a hold session's endpoint table from scripts/path_classes, for clock arrivals and delays")
    parser.add_argument("--table", type=Path, help="write one row per hold buffer here")
    parser.add_argument("--out", type=Path, help="write the report here as well")
    parser.add_argument("--budget", type=Path, help="most buffers of each class, one line CLASS COUNT; fail if over")
    args = parser.parse_args()

    budget, budget_faults = [], []
    if args.budget:
        if not args.budget.is_file():
            print(f"hold_buffers: FAIL, no budget at {args.budget}")
            return 1
        budget, budget_faults = read_budget(args.budget)

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    # Read the netlist and the cell views
    if not args.netlist.exists():
        print(f"hold_buffers: FAIL, no netlist at {args.netlist}")
        return 1
    lef_files = sorted((args.platform / "lef").glob(sram_macros.CELL_LEFS))
    if not lef_files:
        print(f"hold_buffers: FAIL, cell LEF files missing under {args.platform}")
        return 1
    sequential = sequential_cells(args.platform)
    if not sequential:
        print(f"hold_buffers: FAIL, no sequential library under {args.platform}")
        return 1
    print(f"hold_buffers: reading {args.netlist}")
    try:
        netlist = parse(args.netlist)
        macros = sram_macros.find_macros(set(netlist.cells.values()), args.platform / "lef", args.netlist)
        lef = read_lef(lef_files + [macro.lef for macro in macros.values()])
        unknown = sorted({cell for cell in netlist.cells.values() if cell not in lef})
        if unknown:
            raise NetlistError(f"cells with no LEF view: {', '.join(unknown[:5])}")
        drivers, loads = {}, collections.defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "input":
                drivers[netlist.net(port)] = ("port", port)
            else:
                loads[netlist.net(port)].append(("port", port))
        for instance in netlist.cells:
            for pin, direction, net in pin_bits(netlist, lef, instance):
                if direction == "output":
                    drivers[net] = (instance, pin)
                else:
                    loads[net].append((instance, pin))
    except (NetlistError, sram_macros.MacroError) as error:
        print(f"hold_buffers: FAIL, cannot read {args.netlist}: {error}")
        return 1
    print(f"hold_buffers: {len(netlist.cells)} instances, {len(drivers)} driven nets")

    def outputs(instance):
        return [net for pin, direction, net in pin_bits(netlist, lef, instance) if direction == "output"]

    def inputs(instance):
        return [(pin, net) for pin, direction, net in pin_bits(netlist, lef, instance) if direction != "output"]

    def is_register(instance):
        return instance != "port" and netlist.cells[instance] in sequential

    def is_block(instance):
        return instance != "port" and lef[netlist.cells[instance]][2]

    # Find the port registers through logic, clocks and scan ports left out
    port_registers = set()
    frontier = [netlist.net(port) for port, direction in netlist.ports.items()
                if direction == "input" and not SKIPPED_PORTS.match(port)]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if instance == "port" or is_block(instance):
                continue
            if is_register(instance):
                if pin not in ("CLK", "SI", "SE"):
                    port_registers.add(instance)
                continue
            frontier += outputs(instance)
    frontier = [netlist.net(port) for port, direction in netlist.ports.items()
                if direction == "output" and not SKIPPED_PORTS.match(port)]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        instance, pin = drivers[net]
        if instance == "port" or is_block(instance):
            continue
        if is_register(instance):
            port_registers.add(instance)
            continue
        frontier += [net for _, net in inputs(instance)]
    print(f"hold_buffers: {len(port_registers)} port registers")

    def endpoint_class(instance, pin):
        if instance == "port":
            return "port"
        if is_block(instance):
            return "sram"
        if pin in ("SI", "SE"):
            return "scan"
        if HANDSHAKE.search(instance):
            return "crossing"
        if instance in port_registers:
            return "port"
        return "other"

    # Trace each hold buffer forward to the endpoints it serves
    # Chains of hold buffers and any logic after them are followed to the
    # register, macro or port pins where they end.
    holds = sorted(name for name in netlist.cells if HOLD_NAME.match(name))
    wrong = [name for name in holds if not netlist.cells[name].startswith("BUF")]
    if wrong:
        print(f"hold_buffers: FAIL, {len(wrong)} hold* instances are no buffers, such as {wrong[0]}")
        return 1

    def served(buffer):
        found, frontier, seen = set(), list(outputs(buffer)), set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                if instance == "port" or is_block(instance) or is_register(instance):
                    if pin != "CLK":
                        found.add((instance, pin))
                    continue
                frontier += outputs(instance)
        return found

    def chain_head(buffer):
        """The first hold buffer of the chain that ends with this one, and the chain length up to it."""
        length = 1
        while True:
            net = inputs(buffer)[0][1]
            driver = drivers.get(net, ("", ""))[0]
            if driver not in netlist.cells or not HOLD_NAME.match(driver):
                return buffer, length
            buffer, length = driver, length + 1

    records = []
    for buffer in holds:
        ends = served(buffer)
        kinds = {endpoint_class(instance, pin) for instance, pin in ends}
        kind = next((name for name in CLASSES if name in kinds), "")
        head, depth = chain_head(buffer)
        next_hold = any(HOLD_NAME.match(instance) for net in outputs(buffer) for instance, _ in loads.get(net, []))
        records.append({"buffer": buffer, "cell": netlist.cells[buffer], "class": kind, "head": head,
                        "depth": depth, "last": not next_hold, "ends": ends, "mixed": len(kinds) > 1})

    # Measure the chains from their last buffers
    chain_of = {}
    for record in records:
        if record["last"]:
            chain_of[record["head"]] = record["depth"]
    for record in records:
        record["chain"] = chain_of.get(record["head"], record["depth"])

    classified = [record for record in records if record["class"]]
    untraced = len(records) - len(classified)
    say(f"Hold buffers of {args.netlist}")
    say(f"{len(records)} hold* instances, {len(classified)} traced to an endpoint, {untraced} not")
    if records and not classified:
        print("hold_buffers: FAIL, hold buffers exist but none could be traced to an endpoint")
        return 1
    if not macros:
        print(f"hold_buffers: FAIL, {args.netlist} has no SRAM macro")
        return 1

    # Count by class, cell and chain
    area = {cell: values[0] for cell, values in lef.items()}
    total_area = sum(area[cell] for instance, cell in netlist.cells.items() if not lef[cell][2])
    hold_area = sum(area[record["cell"]] for record in records)
    cells = sorted({record["cell"] for record in records})
    say()
    header = f"{'class':<10}{'buffers':>9}{'area um2':>10}" + "".join(f"{cell.split('_')[0]:>10}" for cell in cells)
    header += f"{'in chains':>11}{'longest':>9}{'endpoints':>11}{'mixed':>7}"
    say(header)
    for name in CLASSES + ("",):
        members = [record for record in records if record["class"] == name]
        if not members:
            continue
        ends = set().union(*(record["ends"] for record in members if record["last"])) if members else set()
        row = f"{name or 'untraced':<10}{len(members):>9}{sum(area[record['cell']] for record in members):>10.1f}"
        row += "".join(f"{sum(1 for record in members if record['cell'] == cell):>10}" for cell in cells)
        row += f"{sum(1 for record in members if record['chain'] > 1):>11}{max(record['chain'] for record in members):>9}"
        row += f"{len(ends):>11}{sum(1 for record in members if record['mixed']):>7}"
        say(row)
    say(f"{'total':<10}{len(records):>9}{hold_area:>10.1f}"
        + "".join(f"{sum(1 for record in records if record['cell'] == cell):>10}" for cell in cells))
    say(f"Hold buffers take {hold_area:.1f} of {total_area:.1f} um2 of standard cells "
        f"({100 * hold_area / total_area if total_area else 0:.1f} %).")
    say("A buffer that serves endpoints of several classes counts once, in the first class of the table (mixed).")

    # Chain lengths per class
    say()
    say("Chain length in buffers, by the class of the chain's endpoints")
    lengths = collections.defaultdict(collections.Counter)
    for record in records:
        if record["last"]:
            lengths[record["class"]][record["chain"]] += 1
    longest = max((length for counter in lengths.values() for length in counter), default=0)
    say(f"{'class':<10}" + "".join(f"{length:>7}" for length in range(1, longest + 1)))
    for name in CLASSES:
        if name in lengths:
            say(f"{name:<10}" + "".join(f"{lengths[name][length]:>7}" for length in range(1, longest + 1)))

    # Follow each scan hop back to its launching flop and compare their clock paths
    # A hop is a scan input fed by another flop's output, through hold buffers
    # or none. Two flops under different clock gates part high in the tree.
    def clock_path(instance):
        path, net = [], dict(inputs(instance)).get("CLK")
        while net is not None and net not in path:
            path.append(net)
            driver = drivers.get(net, ("port", ""))[0]
            if driver == "port":
                break
            feeds = dict(inputs(driver))
            net = feeds.get("CLK") if netlist.cells[driver].startswith("ICG") else (
                next(iter(feeds.values())) if len(feeds) == 1 else None)
        return path[::-1]

    def gates_below(path, common):
        return [drivers[net][0] for net in path[common:] if drivers.get(net, ("port", ""))[0] != "port"
                and netlist.cells[drivers[net][0]].startswith("ICG")]

    hops = collections.Counter()
    levels = collections.Counter()
    for instance, cell in netlist.cells.items():
        if cell not in sequential or "SI" not in netlist.pins[instance]:
            continue
        net = dict(inputs(instance)).get("SI")
        buffered = False
        while net in drivers and HOLD_NAME.match(drivers[net][0]):
            buffered = True
            net = inputs(drivers[net][0])[0][1]
        launch = drivers.get(net, ("port", ""))[0]
        if launch == "port" or not is_register(launch):
            continue
        launch_path, capture_path = clock_path(launch), clock_path(instance)
        common = 0
        for first, second in zip(launch_path, capture_path):
            if first != second:
                break
            common += 1
        same_leaf = bool(launch_path) and launch_path[-1:] == capture_path[-1:]
        gated = bool(gates_below(launch_path, common) or gates_below(capture_path, common))
        place = "same leaf" if same_leaf else "other leaf, gate between" if gated else "other leaf, no gate between"
        hops[(place, buffered)] += 1
        levels[(len(capture_path) - common, buffered)] += 1
    if hops:
        say()
        say("Scan hops from flop to flop, by where the two clock paths part")
        say(f"{'clock pins':<30}{'hops':>8}{'buffered':>10}{'share':>8}")
        for place in ("same leaf", "other leaf, no gate between", "other leaf, gate between"):
            total = hops[(place, False)] + hops[(place, True)]
            if total:
                say(f"{place:<30}{total:>8}{hops[(place, True)]:>10}{100 * hops[(place, True)] / total:>7.1f}%")
        deepest = max(level for level, _ in levels)
        say(f"{'levels from capture leaf up':<30}" + "".join(f"{level:>7}" for level in range(deepest + 1)))
        for buffered, title in ((True, "buffered hops"), (False, "other hops")):
            say(f"{title:<30}" + "".join(f"{levels[(level, buffered)]:>7}" for level in range(deepest + 1)))

    # Split the slack of the hold endpoints from a timing session
    # The clock term is how much later the capture edge counts than the launch
    # edge, derates, pessimism removal and uncertainty included. Without its
    # hold buffers' cell delay, a path keeps data minus check minus clock.
    if args.endpoints:
        if not args.endpoints.exists():
            print(f"hold_buffers: FAIL, no endpoint table at {args.endpoints}")
            return 1
        with args.endpoints.open() as handle:
            table = [row for row in csv.DictReader(handle, delimiter="\t") if row["side"] == "min"]
        if not table:
            print(f"hold_buffers: FAIL, {args.endpoints} has no hold endpoints")
            return 1

        def median(values, width):
            return f"{statistics.median(values):>{width}.1f}" if values else f"{'-':>{width}}"

        groups = collections.defaultdict(list)
        for row in table:
            instance, _, pin = row["endpoint"].rpartition("/")
            if instance and instance not in netlist.cells:
                print(f"hold_buffers: FAIL, {args.endpoints} names {instance}, which the netlist lacks")
                return 1
            groups[endpoint_class(instance or "port", pin or row["endpoint"])].append(row)
        say()
        say(f"Hold endpoints of {args.endpoints}, medians in ps")
        say(f"{'class':<10}{'buffers':>9}{'endpoints':>10}{'skew':>7}{'spread':>8}{'clock':>7}{'data':>7}{'check':>7}"
            f"{'slack without buffers':>23}")
        for name in CLASSES:
            for buffered in (True, False):
                rows = [row for row in groups.get(name, []) if (int(row["hold_buffers"]) > 0) == buffered]
                if not rows:
                    continue
                timed = [row for row in rows if row["launch_ps"]]
                skew = [float(row["skew_ps"]) for row in timed if row["skew_ps"]]
                spread = [float(row["capture_ps"]) - float(row["launch_ps"]) - float(row["skew_ps"])
                          for row in timed if row["skew_ps"]]
                clock = [float(row["required_ps"]) - float(row["check_ps"]) - float(row["launch_ps"]) for row in timed]
                data = [float(row["data_ps"]) - float(row["hold_buffer_ps"]) for row in timed]
                check = [float(row["check_ps"]) for row in rows]
                before = [float(row["slack_ps"]) - float(row["hold_buffer_ps"]) for row in rows]
                say(f"{name:<10}{'yes' if buffered else 'no':>9}{len(rows):>10}{median(skew, 7)}{median(spread, 8)}"
                    f"{median(clock, 7)}{median(data, 7)}{median(check, 7)}{median(before, 23)}")
        say("Skew is the capture clock's mean arrival minus the launch clock's, and spread is what the derates add")
        say("between the late capture and the early launch arrival. Clock is how much later the capture edge counts")
        say("than the launch edge, with derates, uncertainty and pessimism removal. Data and slack leave out the hold")
        say("buffers' own cell delay.")
        say()
        say("Hold endpoints whose slack without their hold buffers' cell delay lies under a margin")
        say(f"{'class':<10}{'endpoints':>10}{'under 0':>9}{'8':>7}{'15':>7}")
        for name in CLASSES:
            rows = groups.get(name, [])
            if rows:
                before = [float(row["slack_ps"]) - float(row["hold_buffer_ps"]) for row in rows]
                say(f"{name:<10}{len(rows):>10}" + "".join(f"{sum(1 for value in before if value < margin):>{width}}"
                                                         for margin, width in ((0, 9), (8, 7), (15, 7))))

    if args.table:
        with args.table.open("w") as handle:
            handle.write("buffer\tcell\tclass\tchain\tposition\tmixed\tendpoints\n")
            for record in records:
                ends = ",".join(sorted(f"{instance}/{pin}" for instance, pin in record["ends"]))
                handle.write(f"{record['buffer']}\t{record['cell']}\t{record['class'] or 'untraced'}\t{record['chain']}\t"
                             f"{record['depth']}\t{int(record['mixed'])}\t{ends}\n")

    # Hold the counts to the budget
    if args.budget:
        counts = collections.Counter(record["class"] for record in records)
        counts["total"] = len(records)
        say()
        for name, most in budget:
            over = counts[name] > most
            if over:
                budget_faults.append(f"{name} {counts[name]} over {most}")
            say(f"hold_buffers: {name} {counts[name]} buffers, budget {most}: {'OVER' if over else 'within'}")

    if args.out:
        args.out.write_text("\n".join(lines) + "\n")
    verdict = "FAIL" if untraced else "PASS"
    print(f"hold_buffers: {verdict}, {len(classified)} of {len(records)} hold buffers classified")
    if args.budget:
        if budget_faults:
            print(f"hold_buffers: FAIL, {len(budget_faults)} budget faults: {', '.join(budget_faults)}")
        else:
            print("hold_buffers: budget PASS")
    return 1 if untraced or budget_faults else 0


if __name__ == "__main__":
    sys.exit(main())
