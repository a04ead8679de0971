#!/usr/bin/env python3
"""Layout copy packed beyond the floorplan check's utilization window."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("out_file", metavar="OUT")
    parser.add_argument("--area", type=float, default=1500.0, help="cell area to add in um2")
    parser.add_argument("--master", default="BUFx12f_ASAP7_75t_R")
    parser.add_argument("--master-area", type=float, default=0.2624,
                        help="area of one cell of the master in um2 (0.972 x 0.27)")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    if not match:
        print(f"overfill_layout: no COMPONENTS section in {args.def_file}")
        return 1
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    origin = 2.16 * units

    # Stack the extra buffers on one spot, since the check counts area only
    count = int(args.area / args.master_area) + 1
    extra = "".join(f"    - overfill_{index} {args.master} + PLACED ( {origin:.0f} {origin:.0f} ) N ;\n"
                    for index in range(count))
    total = int(match.group(1)) + count
    text = text[:match.start()] + f"COMPONENTS {total} ;\n" + extra + text[match.end():]

    with open(args.out_file, "w") as handle:
        handle.write(text)
    print(f"overfill_layout: {count} x {args.master} added to {args.out_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
