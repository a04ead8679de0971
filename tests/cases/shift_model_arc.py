#!/usr/bin/env python3
"""Copy a timing model with one clock-to-output arc made later.

The arc is the late one of the output, among those the pattern names,
whose delay is largest at the clock pin's least slew and the given load,
so that the shift moves the interface's worst output delay by its full
amount. A bad input for scripts/compare_timing_model.py, written at test
time.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--pins", default="lookup_rsp_*", help="output pins to choose from")
    parser.add_argument("--shift", type=float, default=30.0, help="ps added to the arc")
    parser.add_argument("--load", type=float, default=4.0, help="fF at the output")
    args = parser.parse_args()

    text = args.source.read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        body = text[match.end():block_end(text, match.start())]
        indices = [numbers(index) for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        templates[match.group(1)] = (variables, indices)

    # Find the late clock-to-output arc of each output pin and its delay
    candidates = []
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        if not fnmatch.fnmatchcase(name, args.pins):
            continue
        pin_end = block_end(text, match.start())
        for timing in re.finditer(r"timing\(\)\s*\{", text[match.start():pin_end]):
            start = match.start() + timing.start()
            end = block_end(text, start)
            group = text[start:end]
            if "rising_edge" not in group or "sdf_cond" in group:
                continue
            table = re.search(r'cell_rise\((\w+)\)\s*\{\s*values\(([^;]*)\);', group)
            if not table:
                continue
            variables, indices = templates[table.group(1)]
            rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table.group(2))]
            loads = indices[variables.index("total_output_net_capacitance")]
            first = rows[0]
            at = next((k for k in range(1, len(loads)) if loads[k] >= args.load), len(loads) - 1)
            low, high = loads[at - 1], loads[at]
            delay = first[at - 1] + (first[at] - first[at - 1]) * (args.load - low) / (high - low)
            candidates.append((delay, name, start, end))
    if not candidates:
        print(f"shift_model_arc: no late clock-to-output arc on pins {args.pins} in {args.source}")
        return 1
    delay, name, start, end = max(candidates)

    # Add the shift to every value of the arc's delay tables
    def shifted(table):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + args.shift:g}",
                        table.group(2))
        return table.group(1) + values + table.group(3)

    group = re.sub(r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()([^;]*)(\);)", shifted, text[start:end])
    args.target.write_text(text[:start] + group + text[end:])
    print(f"shift_model_arc: {name} clock-to-output arc, {delay:.1f} ps at {args.load:g} fF, "
          f"made {args.shift:+g} ps later in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
