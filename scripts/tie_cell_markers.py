#!/usr/bin/env python3
"""LIG.LISD.S.7 markers of lone tie cells under the flow's DRC deck."""

import argparse
import collections
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

RULE = "LIG.LISD.S.7"
MASTERS = ("TIEHIx1", "TIELOx1", "INVx1", "NAND2x1")
FLAVOURS = ("L", "R", "SL")
ORIENTATIONS = (("N", db.Trans.R0), ("FS", db.Trans.M0))
PITCH = 2000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", type=Path, required=True, help="platform folder with gds/ and drc/")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)

    # Place each master alone, once upright and once flipped as in odd rows
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tie_cells")
    places = {}
    column = 0
    for flavour in FLAVOURS:
        library = db.Layout()
        library.read(str(args.platform / "gds" / f"asap7sc7p5t_28_{flavour}_220121a.gds"))
        for master in MASTERS:
            name = f"{master}_ASAP7_75t_{flavour}"
            source = library.cell(name)
            if source is None:
                sys.exit(f"tie_cell_markers: FAIL, no cell {name} in the {flavour} library")
            cell = layout.create_cell(name)
            cell.copy_tree(source)
            for row, (orient, trans) in enumerate(ORIENTATIONS):
                x, y = column * PITCH, row * PITCH
                top.insert(db.CellInstArray(cell.cell_index(), db.Trans(trans, x, y)))
                places[(name, orient)] = (x, y)
            column += 1
    gds = args.out / "tie_cells.gds"
    layout.write(str(gds))
    print(f"tie_cell_markers: {len(places)} lone cells in {gds}")

    # Run the deck
    report = args.out / "tie_cells.lyrdb"
    report.unlink(missing_ok=True)
    deck = args.platform / "drc" / "asap7.lydrc"
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    result = subprocess.run(command, cwd=args.out, capture_output=True, text=True)
    (args.out / "drc.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not report.exists():
        sys.exit(f"tie_cell_markers: FAIL, the deck did not run (exit {result.returncode}); see {args.out / 'drc.log'}")

    # Count the rule's markers by the cell and orientation that hold them
    database = rdb.ReportDatabase()
    database.load(str(report))
    counts = collections.Counter()
    total = 0
    variants = {"r0": "N", "m0": "FS"}
    for item in database.each_item():
        if not database.category_by_id(item.category_id()).name().startswith(RULE):
            continue
        total += 1
        cell = database.cell_by_id(item.cell_id())
        key = (cell.name(), variants.get(cell.variant(), cell.variant()))
        if key in places:
            counts[key] += 1
    print(f"tie_cell_markers: {total} {RULE} markers")
    for name, orient in sorted(places):
        print(f"  {name:<24} {orient:<3} {counts[(name, orient)]}")
    if total != sum(counts.values()):
        sys.exit(f"tie_cell_markers: FAIL, {total - sum(counts.values())} markers could not be placed on a cell")
    print("tie_cell_markers: DONE")


if __name__ == "__main__":
    main()
