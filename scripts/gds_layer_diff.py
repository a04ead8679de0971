#!/usr/bin/env python3
"""Shape difference of two GDS files, layer by layer."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

METAL_OR_VIA = re.compile(r"([MV][1-9])\b[\s.]*(.*)", re.I)
LAYER_NUMBERS = re.compile(r"(\d+)\s*/\s*(\d+)")
NUMBERED_NAME = re.compile(r"^\s*\d+\s*/\s*\d+\s*")
MAP_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)\s*/\s*(\d+)\s*'")
DRAWING_PURPOSES = ("", "drawing")

# Layers below this many shapes are compared in one piece
TILING_THRESHOLD = 50000


class DiffError(Exception):
    pass


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.failures = []

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def progress(self, text):
        print(text, flush=True)

    def fail(self, message):
        self.failures.append(message)
        self.say(f"FAIL: {message}")

    def write(self):
        folder = os.path.dirname(self.path)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(self.path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def parse_key(text):
    match = LAYER_NUMBERS.fullmatch(text.strip())
    if not match:
        raise DiffError(f"'{text}' is not a layer/datatype pair")
    return int(match.group(1)), int(match.group(2))


def read_layer_names(paths, extra_names):
    names = {}
    for path in paths:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise DiffError(f"cannot read layer file {path}: {error}")
        found = 0

        # Layer properties: the name repeats the numbers ahead of the text
        if root.tag == "layer-properties":
            for node in root.iter("properties"):
                source = LAYER_NUMBERS.search(node.findtext("source") or "")
                name = NUMBERED_NAME.sub("", node.findtext("name") or "").strip()
                if source and name:
                    names.setdefault((int(source.group(1)), int(source.group(2))), name)
                    found += 1

        # Technology: the LEF/DEF layer map entries
        elif root.tag == "technology":
            for node in root.iter("layer-map"):
                for match in MAP_ENTRY.finditer(node.text or ""):
                    names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))
                    found += 1
        else:
            raise DiffError(f"layer file {path} is neither layer properties (.lyp) nor a technology (.lyt)")

        if not found:
            raise DiffError(f"layer file {path} names no layers")

    for entry in extra_names:
        key, separator, name = entry.partition("=")
        if not separator or not name.strip():
            raise DiffError(f"--name {entry} is not of the form L/D=NAME")
        names[parse_key(key)] = name.strip()
    return names


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def layer_class(name):
    return "metal" if name and METAL_OR_VIA.match(name) else "base"


def read_layout(path, top_name, role, report):
    report.progress(f"Reading the {role} file {path}")
    if not os.path.isfile(path):
        raise DiffError(f"the {role} file {path} does not exist")
    started = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DiffError(f"cannot read the {role} file {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise DiffError(f"the {role} file {path} has no cell {top_name}")
    size = top.dbbox()
    report.progress(f"  {layout.cells()} cells, {top_name} is {size.width():.3f} x {size.height():.3f} um, "
                    f"dbu {layout.dbu:g} um, read in {time.time() - started:.1f} s")
    return layout, top


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


def holds(layout, index, kinds):
    return any(next(iter(cell.shapes(index).each(kinds)), None) is not None for cell in layout.each_cell())


def flat_shapes(layout, top, index):
    polygons = db.Region()
    labels = db.Texts()
    if index is None:
        return polygons, labels

    # Skip a walk of the hierarchy when no cell holds that kind of shape
    if holds(layout, index, db.Shapes.SAll & ~db.Shapes.STexts):
        polygons = db.Region(top.begin_shapes_rec(index))
    if holds(layout, index, db.Shapes.STexts):
        labels = db.Texts(top.begin_shapes_rec(index))
    return polygons, labels


def polygon_difference(first, second, dbu, tile, threads):
    if first.count() + second.count() < TILING_THRESHOLD:
        return first ^ second

    # Tile the large layers because a flat XOR runs on one thread only
    processor = db.TilingProcessor()
    processor.input("first", first)
    processor.input("second", second)
    processor.dbu = dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    result = db.Region()
    processor.output("result", result)
    processor.queue("_output(result, first ^ second)")
    processor.execute("GDS layer XOR")

    # Join the pieces that the tile borders cut apart
    result.merge()
    return result


def label_difference(first, second):
    first_labels = Counter((text.string, text.x, text.y) for text in first.each())
    second_labels = Counter((text.string, text.x, text.y) for text in second.each())
    return sum((first_labels - second_labels).values()) + sum((second_labels - first_labels).values())


def compare(args, report):
    names = read_layer_names(args.layers, args.name)
    report.progress(f"Read {len(names)} layer names from {', '.join(args.layers)}")

    base_layout, base_top = read_layout(args.base, args.top, "base", report)
    changed_layout, changed_top = read_layout(args.changed, args.top, "changed", report)
    if abs(base_layout.dbu - changed_layout.dbu) > 1e-12:
        raise DiffError(f"the database units differ: {base_layout.dbu:g} um in the base, "
                        f"{changed_layout.dbu:g} um in the changed file")
    dbu = base_layout.dbu

    base_indexes = layer_indexes(base_layout)
    changed_indexes = layer_indexes(changed_layout)
    keys = sorted(set(base_indexes) | set(changed_indexes))
    report.progress(f"Comparing {len(keys)} layers with {args.threads} threads and {args.tile:g} um tiles")

    rows = []
    for key in keys:
        started = time.time()
        name = names.get(key)
        base_polygons, base_labels = flat_shapes(base_layout, base_top, base_indexes.get(key))
        changed_polygons, changed_labels = flat_shapes(changed_layout, changed_top, changed_indexes.get(key))
        difference = polygon_difference(base_polygons, changed_polygons, dbu, args.tile, args.threads)
        row = {
            "key": key,
            "name": name,
            "class": layer_class(name),
            "base": base_polygons.count() + base_labels.count(),
            "changed": changed_polygons.count() + changed_labels.count(),
            "polygons": difference.count(),
            "labels": label_difference(base_labels, changed_labels),
            "area": difference.area() * dbu * dbu,
        }
        rows.append(row)
        report.progress(f"  {key[0]}/{key[1]} {name or '(no name)'}: {row['base']} and {row['changed']} shapes, "
                        f"{row['polygons']} polygons and {row['labels']} labels differ ({time.time() - started:.1f} s)")
        del base_polygons, changed_polygons, base_labels, changed_labels, difference
    return rows


def write_table(rows, report):
    header = ("Layer", "L/D", "Class", "Shapes in base", "Shapes in changed",
              "Differing polygons", "Differing labels", "Differing area (um2)")
    lines = [(row["name"] or "(no name)", f"{row['key'][0]}/{row['key'][1]}", row["class"],
              str(row["base"]), str(row["changed"]), str(row["polygons"]), str(row["labels"]),
              f"{row['area']:.6f}") for row in rows]
    widths = [max(len(column) for column in columns) for columns in zip(header, *lines)]
    report.say("  ".join(text.ljust(width) if index < 3 else text.rjust(width)
                         for index, (text, width) in enumerate(zip(header, widths))).rstrip())
    report.say("  ".join("-" * width for width in widths))
    for line in lines:
        report.say("  ".join(text.ljust(width) if index < 3 else text.rjust(width)
                             for index, (text, width) in enumerate(zip(line, widths))).rstrip())


def judge(rows, layer_files, report):
    masks = []
    other_metal = []
    for row in rows:
        differs = row["polygons"] or row["labels"]
        key = f"{row['key'][0]}/{row['key'][1]}"
        if row["name"] is None:
            report.fail(f"layer {key} has no name in {' or '.join(layer_files)} or the --name options")
        elif differs and row["class"] == "base":
            report.fail(f"base layer {row['name']} ({key}) differs: {count(row['polygons'], 'polygon')}, "
                        f"{count(row['labels'], 'label')}, {row['area']:.6f} um2")
        elif differs:
            mask, purpose = METAL_OR_VIA.match(row["name"]).groups()
            if purpose.strip().lower() in DRAWING_PURPOSES:
                masks.append(mask.upper())
            else:
                other_metal.append(f"{row['name']} ({key})")

    masks.sort(key=lambda mask: 2 * int(mask[1:]) + (mask[0] == "V"))
    report.say(f"Metal and via masks that differ: {', '.join(masks) if masks else 'none'}")
    if other_metal:
        report.say(f"Metal and via pin or label layers that differ: {', '.join(other_metal)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS before the change")
    parser.add_argument("--changed", required=True, help="GDS after the change")
    parser.add_argument("--report", required=True, help="table and verdict are written here")
    parser.add_argument("--layers", action="append", required=True,
                        help="layer names from a .lyp or .lyt of the kit; can be given more than once")
    parser.add_argument("--name", action="append", default=[],
                        help="L/D=NAME for a layer that the layer files do not name")
    parser.add_argument("--top", default="pinner_oht")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    args = parser.parse_args()

    started = time.time()
    report = Report(args.report)
    report.say(f"GDS layer difference of {args.top}")
    report.say(f"Base:    {args.base}")
    report.say(f"Changed: {args.changed}")
    report.say()

    try:
        rows = compare(args, report)
    except DiffError as error:
        report.fail(str(error))
        report.say("Verdict: FAIL, the comparison could not run")
        report.write()
        return 1

    write_table(rows, report)
    report.say()
    judge(rows, args.layers, report)
    report.say(f"Compared {len(rows)} layers in {time.time() - started:.0f} s")
    if report.failures:
        report.say(f"Verdict: FAIL, {count(len(report.failures), 'problem')}")
    else:
        report.say("Verdict: PASS, no base layer differs")
    report.write()
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
