#!/usr/bin/env python3
"""Sign-off power files with a cut row and an unfinished group list."""

import argparse
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="sign-off run folder with power/ and report.json")
    parser.add_argument("out", type=Path, help="folder for the damaged copy")
    args = parser.parse_args()

    source_power = args.source / "power"
    for path in (source_power / "instances.tsv", source_power / "clocks.log", args.source / "report.json"):
        if not path.is_file():
            print(f"damage_power_table: no {path}")
            return 1
    power = args.out / "power"
    power.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(args.source / "report.json", args.out / "report.json")

    # Cut the switching column out of the first row with power past the middle of the table
    lines = (source_power / "instances.tsv").read_text().splitlines(keepends=True)
    middle = len(lines) // 2
    while middle < len(lines) and lines[middle].rstrip("\n").split("\t")[-1] in ("0.0", "0"):
        middle += 1
    if middle < 1 or middle >= len(lines):
        print(f"damage_power_table: {source_power / 'instances.tsv'} has no row with power to damage")
        return 1
    fields = lines[middle].rstrip("\n").split("\t")
    del fields[3]
    lines[middle] = "\t".join(fields) + "\n"
    (power / "instances.tsv").write_text("".join(lines))
    print(f"damage_power_table: cut switching_w out of line {middle + 1} ({fields[0]})")

    # Drop the line that marks the group list as complete
    kept = [line for line in (source_power / "clocks.log").read_text().splitlines(keepends=True)
            if line.strip() != "SCRIPT FINISHED"]
    (power / "clocks.log").write_text("".join(kept))
    print(f"damage_power_table: dropped SCRIPT FINISHED from {power / 'clocks.log'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
