#!/usr/bin/env python3
"""Churn trace breakdown"""

import argparse
import math
import statistics
import sys
from dataclasses import dataclass, field

STATES = [
    "IDLE", "DELETE_ORDER", "DELETE_COUNT", "DELETE_COUNT_WAIT", "DELETE_READ",
    "DELETE_HASH", "LOCK", "ROWS", "COMPARE", "COMPARE_WAIT", "COUNT", "COUNT_WAIT",
    "ALLOC", "ALLOC_WAIT", "ALLOC_RETRY", "WRITE", "REMOVE", "DONE",
]

EVENTS = {
    "take", "store_grant", "count_accept", "count_done", "rehash_done", "lock_grant",
    "rows_done", "compare_done", "bucket_grant", "alloc_load", "alloc_ok", "alloc_fail",
    "free_grant", "retire",
}

HOLDS = {
    "rule1_order": "rule 1, older lock pending",
    "rule1_conflict": "rule 1, row conflict",
    "rule2": "rule 2, free order",
    "rule3": "rule 3, older delete in flight",
    "rule4": "rule 4, older allocation pending",
    "rule5": "rule 5, older install writing",
    "free_order": "older free granted first",
    "retire_order": "older context not retired",
    "result_skid": "result register full",
    "store_load": "store access loading",
    "store_port": "store port busy with lookups",
    "store_busy": "store access of another context",
    "store_order": "older store request first",
    "rehash_busy": "rehash unit busy",
    "count_order": "older count request first",
    "count_busy": "count unit busy",
    "count_wait": "count update in progress",
    "bucket_order": "older bucket write first",
    "bucket_busy": "bucket banks busy",
    "alloc_busy": "allocator busy",
}

SHARED = {"cmd_wait", "store_free", "store_pending", "eng_grant", "rehash_busy", "alloc_busy", "free_valid"}

# States that only wait on an order rule, with the hold that must explain each stay
ORDER_WAITS = {
    "DELETE_ORDER": {"rule5"},
    "ALLOC_RETRY": {"rule3"},
    "LOCK": {"rule1_order", "rule1_conflict", "bucket_busy"},
    "ALLOC": {"rule4", "alloc_busy"},
}

DELETE_MILESTONES = [
    ("take", "take", None, 0),
    ("order release", "leave", "DELETE_ORDER", 0),
    ("count read accepted", "count_accept", "DELETE_COUNT", 0),
    ("count read done", "count_done", "DELETE_COUNT_WAIT", 0),
    ("store read", "store_grant", "DELETE_READ", 0),
    ("rehash done", "rehash_done", "DELETE_HASH", 0),
    ("lock", "lock_grant", "LOCK", 0),
    ("rows read", "rows_done", "ROWS", 0),
    ("count update done", "count_done", "COUNT_WAIT", 0),
    ("bucket write", "bucket_grant", "REMOVE", 0),
    ("free grant", "free_grant", "REMOVE", 0),
    ("retire", "retire", "DONE", 0),
]

INSTALL_MILESTONES = [
    ("take", "take", None, 0),
    ("lock", "lock_grant", "LOCK", 0),
    ("rows read", "rows_done", "ROWS", 0),
    ("first search", "alloc_load", "ALLOC", 0),
    ("first answer", "alloc_answer", "ALLOC_WAIT", 0),
    ("retry", "enter", "ALLOC_RETRY", 0),
    ("second search", "alloc_load", "ALLOC", 1),
    ("allocation", "alloc_ok", "ALLOC_WAIT", 0),
    ("bucket write", "bucket_grant", "WRITE", 0),
    ("count write done", "count_done", "WRITE", 0),
    ("store write", "store_grant", "WRITE", 0),
    ("retire", "retire", "DONE", 0),
    ("result", "result", None, 0),
]


class TraceError(Exception):
    pass


@dataclass
class Command:
    sequence: int
    op: str
    context: int
    take: int
    retire: int = -1
    result: int = -1
    last_cycle: int = -1
    states: list = field(default_factory=list)
    events: list = field(default_factory=list)
    holds: list = field(default_factory=list)

    def state_cycles(self):
        cycles = {}
        for _, state in self.states:
            cycles[state] = cycles.get(state, 0) + 1
        return cycles

    def hold_cycles(self):
        held = {}
        for _, state, tokens in self.holds:
            for token in tokens:
                key = (state, token)
                held[key] = held.get(key, 0) + 1
        return held

    def first(self, kind, state=None, nth=0):
        if kind == "result":
            return self.result if self.result >= 0 else None
        if kind in ("leave", "enter"):
            inside = [cycle for cycle, name in self.states if name == state]
            if not inside:
                return None
            return inside[-1] if kind == "leave" else inside[0]
        found = [cycle for cycle, name, token in self.events
                 if (token == kind or (kind == "alloc_answer" and token in ("alloc_ok", "alloc_fail")))
                 and (state is None or name == state)]
        return found[nth] if len(found) > nth else None


@dataclass
class Trace:
    contexts: int = 0
    commands_expected: int = 0
    start: int = -1
    owed: int = 0
    end: int = -1
    commands: list = field(default_factory=list)
    shared: dict = field(default_factory=dict)
    results: list = field(default_factory=list)
    retires: list = field(default_factory=list)


def parse(path):
    trace = Trace()
    live = {}
    last_cycle = -1
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise TraceError(f"{path} is empty")

    # Read the header
    header = lines[0].split()
    if len(header) != 5 or header[0] != "churn_trace" or header[1] != "contexts" or header[3] != "commands":
        raise TraceError(f"line 1: not a churn trace header: {lines[0]!r}")
    trace.contexts = int(header[2])
    trace.commands_expected = int(header[4])

    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        where = f"line {number}"
        if not words:
            raise TraceError(f"{where}: empty line")
        if words[0] == "start":
            if trace.start >= 0 or len(words) != 4 or words[2] != "owed":
                raise TraceError(f"{where}: bad start line {line!r}")
            trace.start = int(words[1])
            trace.owed = int(words[3])
            continue
        if words[0] == "end":
            if len(words) != 6 or words[2] != "taken" or words[4] != "results":
                raise TraceError(f"{where}: bad end line {line!r}")
            trace.end = int(words[1])
            if number != len(lines):
                raise TraceError(f"{where}: lines after the end of the window")
            continue
        if trace.start < 0:
            raise TraceError(f"{where}: trace line before the start line")
        try:
            cycle = int(words[0])
        except ValueError:
            raise TraceError(f"{where}: no cycle number in {line!r}")
        if cycle < last_cycle:
            raise TraceError(f"{where}: cycle {cycle} after cycle {last_cycle}")
        last_cycle = cycle

        # Shared units
        if words[1] == "E":
            tokens = words[2:]
            flags = set()
            position = 0
            while position < len(tokens):
                token = tokens[position]
                if token == "result":
                    if position + 2 >= len(tokens):
                        raise TraceError(f"{where}: result without status and index")
                    trace.results.append((cycle, int(tokens[position + 1]), int(tokens[position + 2])))
                    position += 3
                    continue
                if token not in SHARED:
                    raise TraceError(f"{where}: unknown shared token {token!r}")
                flags.add(token)
                position += 1
            trace.shared[cycle] = flags
            continue

        # Context lines
        if len(words) < 5:
            raise TraceError(f"{where}: short context line {line!r}")
        try:
            context = int(words[1])
            index = int(words[4])
        except ValueError:
            raise TraceError(f"{where}: bad context or index in {line!r}")
        state = words[2]
        op = words[3]
        if state not in STATES:
            raise TraceError(f"{where}: unknown state {state!r}")
        if op not in ("D", "I") or not 0 <= context < trace.contexts or not 0 <= index < 1024:
            raise TraceError(f"{where}: bad context line {line!r}")
        rest = words[5:]
        old = bool(rest) and rest[0] == "old"
        if old:
            rest = rest[1:]
        events = []
        holds = []
        section = None
        for token in rest:
            if token in ("event", "hold"):
                section = token
            elif section == "event" and token in EVENTS:
                events.append(token)
            elif section == "hold" and token == "unknown":
                raise TraceError(f"{where}: an order condition of context {context} is unknown")
            elif section == "hold" and token in HOLDS:
                holds.append(token)
            else:
                raise TraceError(f"{where}: unknown token {token!r}")
        if old:
            if "retire" in events:
                trace.retires.append((cycle, None))
            continue

        # Follow each command from its take to its retire
        if "take" in events:
            if context in live:
                raise TraceError(f"{where}: take into busy context {context}")
            command = Command(len(trace.commands), op, context, cycle)
            command.last_cycle = cycle
            command.events.append((cycle, state, "take"))
            trace.commands.append(command)
            live[context] = command
            continue
        command = live.get(context)
        if command is None:
            raise TraceError(f"{where}: context {context} has no command taken in the window")
        if op != command.op:
            raise TraceError(f"{where}: context {context} changed its operation")
        if cycle != command.last_cycle + 1:
            raise TraceError(f"{where}: context {context} skips from cycle {command.last_cycle} to {cycle}")
        command.last_cycle = cycle
        command.states.append((cycle, state))
        for token in events:
            command.events.append((cycle, state, token))
        if holds:
            command.holds.append((cycle, state, holds))
        if "retire" in events:
            command.retire = cycle
            trace.retires.append((cycle, command))
            del live[context]

    # Check that the window closed on a whole run
    if trace.start < 0:
        raise TraceError("no start line")
    if trace.end < 0:
        raise TraceError("no end line, so the trace is cut short")
    if live:
        raise TraceError(f"{len(live)} commands still in flight at the end")
    if len(trace.commands) != trace.commands_expected:
        raise TraceError(f"{len(trace.commands)} commands taken, expected {trace.commands_expected}")
    for command in trace.commands:
        expected = "D" if command.sequence % 2 == 0 else "I"
        if command.op != expected:
            raise TraceError(f"command {command.sequence} is {command.op}, expected {expected} in a pair")
        if sum(command.state_cycles().values()) != command.retire - command.take:
            raise TraceError(f"command {command.sequence} has gaps in its states")

    # Match results to retires in order; a cycle's result left before its retires
    queue = [None] * trace.owed
    steps = [(cycle, 0, None) for cycle, _, _ in trace.results]
    steps += [(cycle, 1, command) for cycle, command in trace.retires]
    for cycle, kind, command in sorted(steps, key=lambda step: (step[0], step[1])):
        if kind == 1:
            queue.append(command)
        elif not queue:
            raise TraceError(f"result at cycle {cycle} with no command retired before it")
        else:
            owner = queue.pop(0)
            if owner is not None:
                owner.result = cycle
    return trace


def check_conditions(trace):
    """Every stay in an order wait needs a hold, and no context leaves while held"""
    faults = []
    for command in trace.commands:
        holds_at = {cycle: tokens for cycle, _, tokens in command.holds}
        for position, (cycle, state) in enumerate(command.states[:-1]):
            if state not in ORDER_WAITS:
                continue
            next_state = command.states[position + 1][1]
            tokens = set(holds_at.get(cycle, []))
            named = tokens & ORDER_WAITS[state]
            moved = next_state != state
            if not moved and not named:
                faults.append(f"command {command.sequence} stays in {state} at cycle {cycle} with no hold")
            if moved and next_state != "DONE" and state in ("DELETE_ORDER", "ALLOC_RETRY") and named:
                faults.append(f"command {command.sequence} leaves {state} at cycle {cycle} "
                              f"while {' '.join(sorted(named))} holds it")
    return faults


def pairs_of(trace):
    commands = trace.commands
    return [(commands[2 * k], commands[2 * k + 1]) for k in range(len(commands) // 2)]


def span(text):
    first, _, last = text.partition("-")
    return int(first), int(last or first)


def print_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    line = "  ".join("-" * width for width in widths)
    print(line)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(line)


def state_rows(commands):
    """Mean cycles per state, and the holds that kept the context there"""
    totals = {}
    held = {}
    for command in commands:
        for state, cycles in command.state_cycles().items():
            totals[state] = totals.get(state, 0) + cycles
        for key, cycles in command.hold_cycles().items():
            held[key] = held.get(key, 0) + cycles
    rows = []
    count = len(commands)
    for state in STATES:
        if state not in totals:
            continue
        reasons = sorted(((cycles, token) for (name, token), cycles in held.items() if name == state),
                         reverse=True)
        text = ", ".join(f"{token} {cycles / count:.2f}" for cycles, token in reasons) or "-"
        rows.append((state, f"{totals[state] / count:.2f}", text))
    lifetime = sum(totals.values()) / count
    rows.append(("take to retire", f"{lifetime:.2f}", ""))
    return rows


def milestone_rows(pairs, milestones, pick):
    rows = []
    for name, kind, state, nth in milestones:
        offsets = []
        for delete, install in pairs:
            value = pick(delete, install).first(kind, state, nth)
            offsets.append(None if value is None else value - delete.take)
        known = [value for value in offsets if value is not None]
        average = f"{statistics.fmean(known):+.2f}" if known else "-"
        rows.append([name] + ["-" if value is None else f"{value:+d}" for value in offsets] + [average])
    return rows


def report_pairs(pairs, label):
    print(f"\nDelete milestones, cycles from the delete's take ({label})")
    headers = ["milestone"] + [f"pair {delete.sequence // 2}" for delete, _ in pairs] + ["mean"]
    print_table(headers, milestone_rows(pairs, DELETE_MILESTONES, lambda delete, install: delete))
    print(f"\nInstall milestones, cycles from the delete's take ({label})")
    print_table(headers, milestone_rows(pairs, INSTALL_MILESTONES, lambda delete, install: install))
    print(f"\nDelete states, mean cycles and holds ({label})")
    print_table(["state", "cycles", "held by"], state_rows([delete for delete, _ in pairs]))
    print(f"\nInstall states, mean cycles and holds ({label})")
    print_table(["state", "cycles", "held by"], state_rows([install for _, install in pairs]))


def runs_of(cycles):
    """Lengths of the runs of consecutive cycles"""
    lengths = []
    previous = None
    for cycle in sorted(cycles):
        if previous is not None and cycle == previous + 1:
            lengths[-1] += 1
        else:
            lengths.append(1)
        previous = cycle
    return lengths


def estimate(trace, pairs, contexts):
    print("\nBound of the narrowed order rules, from this trace")
    window = range(pairs[0][0].take, pairs[-1][1].retire + 1)
    commands = [command for pair in pairs for command in pair]

    # Store: engine accesses a pair, each in a cycle that no lookup claims
    free = sum(1 for cycle in window if "store_free" in trace.shared.get(cycle, ()))
    accesses = sum(1 for command in commands for _, _, token in command.events if token == "store_grant")
    if free == 0:
        raise TraceError("no free store cycle in the averaged pairs")
    slot = round(len(window) / free)
    per_pair = accesses / len(pairs)
    store_bound = per_pair * len(window) / free
    print(f"  store: {per_pair:.2f} engine accesses a pair, one store cycle in {len(window) / free:.2f} free"
          f" of lookups, bound {store_bound:.2f} cycles a pair")

    # Rehash unit: busy from the load of a delete read until its last word. A
    # read that waits for the store port stays busy longer, so the shortest run
    # is the unit's own time.
    busy = runs_of(cycle for cycle in window if "rehash_busy" in trace.shared.get(cycle, ()))
    if not busy:
        raise TraceError("no rehash activity in the averaged pairs")
    spacing = min(busy) + 1
    slotted = math.ceil(spacing / slot) * slot
    reads = [delete.first("store_grant", "DELETE_READ") for delete, _ in pairs]
    gaps = [second - first for first, second in zip(reads, reads[1:])]
    print(f"  rehash unit: busy {min(busy)} to {max(busy)} cycles a delete read, so reads at least"
          f" N = {spacing} cycles apart, {slotted} on the store's cycle of {slot};"
          f" this trace has them {min(gaps)} to {max(gaps)} apart (mean {statistics.fmean(gaps):.2f})")

    # Free chain: free grant, the install's search that finds the run, and the next free
    to_search = []
    search = []
    for delete, install in pairs:
        free = delete.first("free_grant", "REMOVE")
        found = install.first("alloc_ok", "ALLOC_WAIT")
        loads = [cycle for cycle, state, token in install.events if token == "alloc_load"]
        load = max((cycle for cycle in loads if found is not None and cycle < found), default=None)
        if None in (free, found, load):
            raise TraceError(f"pair {delete.sequence // 2} lacks a free, a search or an allocation")
        to_search.append(load - free)
        search.append(found - load)
    chain = min(to_search) + min(search) + 1
    chain_mean = statistics.fmean(to_search) + statistics.fmean(search) + 1
    print(f"  free chain: free grant to the install's search {min(to_search)} (mean {statistics.fmean(to_search):.2f}),"
          f" search to allocation {min(search)} (mean {statistics.fmean(search):.2f}),"
          f" then the next free a cycle later: {chain} cycles a pair (mean {chain_mean:.2f})")

    # Contexts: lifetimes of a pair without the waits of rules 5 and 2, over the contexts
    work = []
    tail = []
    port_waits = []
    for delete, install in pairs:
        free = delete.first("free_grant", "REMOVE")
        held = delete.hold_cycles()
        work.append(free - delete.take - sum(held.get((state, token), 0)
                                             for state in STATES for token in ("rule5", "rule2")))
        tail.append(install.retire - free)
        waits = (held.get(("DELETE_READ", "store_port"), 0), install.hold_cycles().get(("WRITE", "store_port"), 0))
        port_waits.append(waits)
    # A context holds a command from the cycle after its take to its retire, and takes the next a cycle
    # later. The install is taken a cycle after its delete and retires after the free.
    delete_life = statistics.fmean(work) + 1 + 1
    install_life = statistics.fmean(work) + statistics.fmean(tail) - 1 + 1
    lifetime = delete_life + install_life
    context_bound = lifetime / contexts
    measured = sum(command.retire - command.take + 1 for command in commands) / len(pairs)
    print(f"  contexts: delete take to free without rules 5 and 2 {statistics.fmean(work):.2f},"
          f" free to install retire {statistics.fmean(tail):.2f};"
          f" contexts held {delete_life:.2f} + {install_life:.2f} = {lifetime:.2f} cycles a pair,"
          f" over {contexts} contexts {context_bound:.2f} cycles a pair"
          f" (this trace: {measured:.2f} / {contexts} = {measured / contexts:.2f})")

    # The delete's read lies on both lifetimes, the install's write on one
    read_wait = statistics.fmean(wait for wait, _ in port_waits)
    write_wait = statistics.fmean(wait for _, wait in port_waits)
    worst = lifetime + 2 * (slot - 1 - read_wait) + (slot - 1 - write_wait)
    print(f"  contexts, each store access waiting {slot - 1} cycles for the port"
          f" (this trace: read {read_wait:.2f}, write {write_wait:.2f}):"
          f" {worst:.2f} / {contexts} = {worst / contexts:.2f} cycles a pair")

    # Intake: a command ready with no free context
    waiting = sum(1 for cycle in window if "cmd_wait" in trace.shared.get(cycle, ()))
    print(f"  intake: a command waits for a free context in {100 * waiting / len(window):.0f}% of the cycles")

    bounds = {"store": store_bound, "rehash unit": slotted, "free chain": chain_mean, "contexts": context_bound}
    limit = max(bounds, key=bounds.get)
    upper = max(worst / contexts, bounds[limit])
    print(f"  estimate: {bounds[limit]:.1f} to {upper:.1f} cycles a pair, set by the {limit}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="trace written by the churn trace module")
    parser.add_argument("--pairs", default="40-44", help="pairs shown one by one")
    parser.add_argument("--average", default="16-95", help="pairs averaged, as the bench's figure")
    parser.add_argument("--figure", type=float, help="the bench's churn_interval_cycles, to compare")
    arguments = parser.parse_args()

    try:
        print(f"churn trace: reading {arguments.log}")
        trace = parse(arguments.log)
        pairs = pairs_of(trace)
        print(f"churn trace: {len(trace.commands)} commands in {len(pairs)} pairs, "
              f"cycles {trace.start} to {trace.end}, {trace.contexts} contexts")

        faults = check_conditions(trace)
        if faults:
            for fault in faults[:10]:
                print(f"FAIL: {fault}")
            raise TraceError(f"{len(faults)} waits disagree with the order conditions of the trace module")
        print("churn trace: every order wait is explained by its condition")

        shown_first, shown_last = span(arguments.pairs)
        first, last = span(arguments.average)
        if not 0 <= first < last < len(pairs) or not 1 <= shown_first <= shown_last < len(pairs):
            raise TraceError(f"pairs {arguments.pairs} or {arguments.average} are outside 1 to {len(pairs) - 1}")

        # Pair interval from the NEW results, as the bench measures it
        installs = [install for _, install in pairs]
        results = [install.result for install in installs]
        if min(results[first:last + 1]) < 0:
            raise TraceError("an install in the averaged pairs has no result in the trace")
        interval = (results[last] - results[first]) / (last - first)
        shown = pairs[shown_first:shown_last + 1]
        print("\nPair interval, cycles between NEW results")
        for _, install in shown:
            sequence = install.sequence // 2
            print(f"  pair {sequence}: {installs[sequence].result - installs[sequence - 1].result}")
        print(f"  pairs {first} to {last}: {interval:.2f}")
        if arguments.figure is not None:
            if abs(interval - arguments.figure) > 0.01:
                raise TraceError(f"trace interval {interval:.2f} differs from the bench's figure {arguments.figure:.2f}")
            print(f"  equals the bench's churn_interval_cycles {arguments.figure:.2f}")

        report_pairs(shown, f"pairs {shown_first} to {shown_last}")
        averaged = pairs[first:last + 1]
        print(f"\nDelete states, mean cycles and holds (pairs {first} to {last})")
        print_table(["state", "cycles", "held by"], state_rows([delete for delete, _ in averaged]))
        print(f"\nInstall states, mean cycles and holds (pairs {first} to {last})")
        print_table(["state", "cycles", "held by"], state_rows([install for _, install in averaged]))
        print(f"\nMilestones, mean cycles from the delete's take (pairs {first} to {last})")
        rows = [(name, row[-1]) for (name, *_), row in
                zip(DELETE_MILESTONES, milestone_rows(averaged, DELETE_MILESTONES, lambda d, i: d))]
        print_table(["delete", "mean"], rows)
        rows = [(name, row[-1]) for (name, *_), row in
                zip(INSTALL_MILESTONES, milestone_rows(averaged, INSTALL_MILESTONES, lambda d, i: i))]
        print_table(["install", "mean"], rows)

        estimate(trace, averaged, trace.contexts)
    except TraceError as error:
        print(f"FAIL: churn trace: {error}")
        return 1
    except (ValueError, IndexError) as error:
        print(f"FAIL: churn trace: damaged log ({error})")
        return 1
    print("\nchurn trace: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
