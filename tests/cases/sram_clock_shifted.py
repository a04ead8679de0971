#!/usr/bin/env python3
"""SRAM clock windows with one macro's window moved later."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--macro", default="u_store_bank0.u_macro")
    parser.add_argument("--shift", type=float, default=80.0, help="ps to add to the target and the four edges")
    args = parser.parse_args()

    if not args.config.is_file():
        print(f"sram_clock_shifted: no {args.config}")
        return 1
    lines = args.config.read_text().splitlines(keepends=True)
    moved = 0

    # Move the target and the window edges, keeping the columns
    def shift(match):
        value = f"{float(match.group(1)) + args.shift:g}"
        return value + (" " * max(len(match.group(0)) - len(value), 1) if match.group(2) else "")

    for index, line in enumerate(lines):
        words = line.split("#", 1)[0].split()
        if not words or words[0] != args.macro:
            continue
        if len(words) != 6:
            print(f"sram_clock_shifted: {args.config} line {index + 1} has {len(words)} fields, expected 6")
            return 1
        head, tail = line.split(args.macro, 1)
        lines[index] = head + args.macro + re.sub(r"(-?\d+(?:\.\d+)?)([ \t]*)", shift, tail)
        moved += 1
    if moved != 1:
        print(f"sram_clock_shifted: {args.macro} given {moved} times in {args.config}, expected once")
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(lines))
    print(f"sram_clock_shifted: {args.macro} moved {args.shift:+g} ps in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
