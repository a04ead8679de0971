#!/usr/bin/env python3
"""Static drop of each rail by floorplan region, from sign-off's voltage tables."""

import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sram_macros  # noqa: E402
from congestion_map import ROOT, read_macros, regions  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", type=Path, help="sign-off's ir folder with VDD and VSS voltage tables")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD in volts")
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--platform", type=Path, default=ROOT / "build/platform/asap7")
    args = parser.parse_args()

    # Group the macro boxes by bank, then add the regions between them
    boxes = {}
    try:
        die, macros = read_macros(args.def_file, args.platform)
        for name, *box in macros:
            boxes.setdefault(sram_macros.bank(name), []).append(tuple(box))
        boxes.update((name, [box]) for name, box in regions(die, macros, args.halo).items())
    except sram_macros.MacroError as error:
        print(f"drop_by_region: FAIL, {error}")
        return 1

    for rail in ("VDD", "VSS"):
        table = args.ir_dir / f"{rail}.voltage.csv"
        if not table.is_file():
            print(f"drop_by_region: FAIL, no {table}")
            return 1
        drops = {name: [] for name in boxes}
        with open(table) as handle:
            reader = csv.DictReader(handle)
            for row in reader:
                try:
                    x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
                except (KeyError, ValueError):
                    print(f"drop_by_region: FAIL, unparsed row {row}")
                    return 1
                drop = args.supply - volts if rail == "VDD" else volts
                for name, shapes in boxes.items():
                    if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in shapes):
                        drops[name].append(drop)
                        break
        print(f"{rail} drop in mV by region, of {args.supply * 1000:.0f} mV")
        print(f"  {'region':26} {'points':>7} {'mean':>6} {'p95':>6} {'worst':>6} {'worst %':>8}")
        for name, values in drops.items():
            if not values:
                print(f"drop_by_region: FAIL, no points in {name}")
                return 1
            values.sort()
            p95 = values[int(0.95 * (len(values) - 1))]
            print(f"  {name:26} {len(values):7d} {1000 * sum(values) / len(values):6.2f} {1000 * p95:6.2f} "
                  f"{1000 * values[-1]:6.2f} {100 * values[-1] / args.supply:7.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
