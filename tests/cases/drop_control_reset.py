#!/usr/bin/env python3
"""RTL copy with the reset of install_rsp_valid removed."""

import argparse
import glob
import os
import shutil
import sys

TARGET_FILE = "install_engine.v"
RESET_LINE = "      out_valid <= 1'b0;\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="folder of the RTL")
    parser.add_argument("output", help="folder for the copy")
    arguments = parser.parse_args()

    # Copy every source file
    sources = sorted(glob.glob(os.path.join(arguments.rtl, "*.v")))
    if not sources:
        print(f"FAIL: no RTL in {arguments.rtl}")
        return 1
    os.makedirs(arguments.output, exist_ok=True)
    for path in sources:
        shutil.copy(path, arguments.output)
    print(f"Copied {len(sources)} files to {arguments.output}")

    # Delete the one reset assignment of the result valid register
    path = os.path.join(arguments.output, TARGET_FILE)
    with open(path) as handle:
        lines = handle.readlines()
    matches = [number for number, line in enumerate(lines) if line == RESET_LINE]
    if len(matches) != 1:
        print(f"FAIL: expected one line '{RESET_LINE.strip()}' in {TARGET_FILE}, found {len(matches)}")
        return 1
    del lines[matches[0]]
    with open(path, "w") as handle:
        handle.writelines(lines)
    print(f"Removed line {matches[0] + 1} of {TARGET_FILE}: {RESET_LINE.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
