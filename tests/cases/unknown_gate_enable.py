#!/usr/bin/env python3
"""RTL copy whose age-order gate also opens on a register that no reset sets."""

import argparse
import glob
import os
import shutil
import sys

TARGET_FILE = "install_engine.v"
GATE_ENABLE = "    .enable(rst | cmd_take),\n"
GATE_DECLARATION = "  wire    age_clk;\n"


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

    # Add a register without reset to the gate's enable
    target = os.path.join(arguments.output, TARGET_FILE)
    with open(target) as handle:
        text = handle.read()
    for old in (GATE_ENABLE, GATE_DECLARATION):
        if text.count(old) != 1:
            print(f"FAIL: '{old.strip()}' occurs {text.count(old)} times in {TARGET_FILE}")
            return 1
    text = text.replace(GATE_DECLARATION, GATE_DECLARATION + "  reg     age_probe;\n")
    text = text.replace(GATE_ENABLE, "    .enable(rst | cmd_take | age_probe),\n")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"Gave u_age_gate an enable term that no reset sets in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
