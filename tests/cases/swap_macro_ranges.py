#!/usr/bin/env python3
"""Wrapper copy with the bit ranges of two macros swapped."""

import argparse
import re
import sys
from pathlib import Path

PORTS = {"write": ("wd_in", "wdata"), "read": ("rd_out", "rdata")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("wrapper", type=Path, help="derivative wrapper")
    parser.add_argument("out", type=Path, help="copy to write")
    parser.add_argument("--macros", type=int, nargs=2, default=[1, 2], metavar="K")
    parser.add_argument("--ranges", choices=["write", "both"], default="write",
                        help="swap the write data ranges only, or the read ranges too")
    args = parser.parse_args()

    if not args.wrapper.is_file():
        print(f"swap_macro_ranges: no {args.wrapper}")
        return 1
    first, second = args.macros
    if first == second:
        print("swap_macro_ranges: the two macros must differ")
        return 1
    text = args.wrapper.read_text()

    # Find each macro's instance and its connection of every swapped port
    ports = ["write"] + (["read"] if args.ranges == "both" else [])
    spans = {}
    for macro in (first, second):
        found = re.findall(rf"\bu_macro{macro}\s*\(", text)
        if len(found) != 1:
            print(f"swap_macro_ranges: u_macro{macro} found {len(found)} times in {args.wrapper}, expected once")
            return 1
        start = text.index(found[0])
        end = text.index(");", start)
        for port in ports:
            pin, signal = PORTS[port]
            pattern = rf"\.{pin}\s*\(\s*{signal}\s*(\[\s*\d+\s*:\s*\d+\s*\])\s*\)"
            matches = list(re.finditer(pattern, text[start:end]))
            if len(matches) != 1:
                print(f"swap_macro_ranges: u_macro{macro} has {len(matches)} {pin} ranges, expected one")
                return 1
            group = matches[0]
            spans[(macro, port)] = (start + group.start(1), start + group.end(1), group.group(1))

    # Swap the ranges from the end of the file back, so the offsets hold
    edits = []
    for port in ports:
        low, high = spans[(first, port)], spans[(second, port)]
        edits.append((low[0], low[1], high[2]))
        edits.append((high[0], high[1], low[2]))
        print(f"swap_macro_ranges: {PORTS[port][0]} of u_macro{first} {low[2]} and u_macro{second} {high[2]} swapped")
    for begin, finish, replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[finish:]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"swap_macro_ranges: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
