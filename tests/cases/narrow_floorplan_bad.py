#!/usr/bin/env python3
"""Layout copy of the derivative with one macro turned to face the wrong way."""

import argparse
import re
import sys

# Mirroring about y moves the pins to the other side at the same height
MIRRORED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("out_file", metavar="OUT")
    parser.add_argument("--macro", default="u_store_bank1.u_macro2")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()

    # Find the macro's placement, its name escaped or not
    name = r"\\?\.".join(re.escape(part) for part in args.macro.split("."))
    pattern = re.compile(rf"^(\s*-\s+{name}\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)",
                         re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        print(f"narrow_floorplan_bad: FAIL, {len(matches)} placed components named {args.macro} "
              f"in {args.def_file}")
        return 1
    match = matches[0]
    orient = match.group(2)
    if orient not in MIRRORED:
        print(f"narrow_floorplan_bad: FAIL, {args.macro} is {orient}, which has no mirror image about y here")
        return 1

    with open(args.out_file, "w") as handle:
        handle.write(text[:match.start(2)] + MIRRORED[orient] + text[match.end(2):])
    print(f"narrow_floorplan_bad: {args.macro} turned from {orient} to {MIRRORED[orient]} in {args.out_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
