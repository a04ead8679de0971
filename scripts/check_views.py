#!/usr/bin/env python3
"""Read the hand-off views back in the tools that use them."""

import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

import sram_macros
from compare_timing_model import CORNERS, DESIGN, block_ports, kit_libraries, write_wrapper

MODES = ("func", "shift")
SUPPLY_LAYERS = {"M8", "M9"}
METALS = {f"M{index}": number for index, number in
          enumerate((19, 20, 30, 40, 50, 60, 70, 80, 90), start=1)}

# Warnings that the reads may give, and why each is harmless
KNOWN_WARNINGS = (
    (r"STA-1212|Warning 1212", "the kit's Liberty has timing groups on output ports"),
    (r"STA-0347|Warning 347", "the hand-off constraints name the block, read here under a test top"),
    (r"(Warning 201|STA-0201).*u_macro\d*\s+port (VDD|VSS) not found",
     "the SRAM Liberty has no supply pins for the netlist's supply connections"),
    (r"ODB-0394", "the kit's cell LEFs repeat one site"),
    (r"ORD-2011.*(TAPCELL|FILLER|DECAP)", "taps, fillers and decaps have a layout and no timing"),
)

TIMER_TCL = r"""
set platform @PLATFORM@
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
@MACRO_LEFS@
read_lef @LEF@
foreach library {@LIBRARIES@} {
  read_liberty $library
}
read_liberty @MODEL@
read_verilog @WRAPPER@
link_design @DESIGN@_top

# Describe the block as the abstract gives it
set tech [[ord::get_db] getTech]
set master [[ord::get_db] findMaster @DESIGN@]
puts "MASTER [$master getType] [$master getWidth] [$master getHeight] [$tech getDbUnitsPerMicron]"
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts "PIN [$mterm getName] [$mterm getSigType] [lsort -unique $layers]"
}
foreach box [$master getObstructions] {
  if { [[$box getTechLayer] getName] == "M7" } {
    puts "M7OBS [$box xMin] [$box xMax]"
  }
}

# Describe the block as its Liberty model gives it
set cell [get_lib_cells */@DESIGN@]
puts "LIBCELL [llength $cell]"
foreach pin [get_lib_pins -of_objects $cell] {
  puts "LIBPIN [get_name $pin]"
}
puts "INSTANCE [get_property [get_cells u_block] ref_name]"

# Read the hand-off constraints alone and time the test top
set ::pinner_oht_corner @CORNER@
read_sdc @SDC@
puts "CLOCKS [llength [all_clocks]]"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
"""

NETLIST_TCL = r"""
foreach library {@LIBRARIES@} {
  read_liberty $library
}
read_verilog @NETLIST@
link_design @DESIGN@
puts "NETLIST [llength [get_cells *]] [llength [get_ports *]]"
read_spef @SPEF@
report_parasitic_annotation
"""

PHYSICAL_TCL = r"""
set platform @PLATFORM@
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
@MACRO_LEFS@
foreach library {@LIBRARIES@} {
  read_liberty $library
}
read_verilog @NETLIST@
link_design @DESIGN@
set block [ord::get_db_block]
set physical 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} } {
    incr physical
  }
}
puts "NETLIST [llength [$block getInsts]] [llength [$block getBTerms]] $physical"
"""

GDS_SCRIPT = r"""
import json
import klayout.db as db

layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
top = tops[0]
facts = {
    "tops": [cell.name for cell in tops],
    "cells": layout.cells(),
    "empty": sorted(cell.name for cell in layout.each_cell() if cell.is_empty()),
    "bbox": [top.dbbox().left, top.dbbox().bottom, top.dbbox().right, top.dbbox().top],
    "layers": {},
    "labels": [],
    "macros": {},
}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    facts["layers"][f"{info.layer}/{info.datatype}"] = top.shapes(index).size()
    for shape in top.shapes(index).each(db.Shapes.STexts):
        facts["labels"].append(shape.text_string)
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        facts["macros"][name] = facts["macros"].get(name, 0) + 1
with open(facts_path, "w") as output:
    json.dump(facts, output)
"""


class Checker:
    def __init__(self):
        self.failures = []
        self.lines = []

    def note(self, text):
        print(f"check_views: {text}")
        self.lines.append(text)

    def expect(self, condition, text):
        self.note(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            self.failures.append(text)


def fill(template, values):
    for key, value in values.items():
        template = template.replace(f"@{key}@", str(value))
    return template


def run(command, log, work):
    with log.open("w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=work)
    return result.returncode, log.read_text()


def unexpected(text):
    """Errors and the warnings that no entry of KNOWN_WARNINGS explains."""
    found = []
    for line in text.splitlines():
        if re.search(r"\berror\b", line, re.I) or re.search(r"\bwarning\b", line, re.I):
            if not any(re.search(pattern, line) for pattern, _ in KNOWN_WARNINGS):
                found.append(line.strip())
    return found


def read_def(path):
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group()
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M)
    blockages = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
    bands = []
    if blockages:
        for match in re.finditer(r"LAYER\s+M7\b[^;]*?RECT\s*\(\s*(-?\d+)\s+-?\d+\s*\)\s*\(\s*(-?\d+)", blockages.group()):
            bands.append((int(match.group(1)) / units, int(match.group(2)) / units))
    return die, masters, sorted(bands)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the final layout's DEF")
    parser.add_argument("--platform", type=Path, required=True, help="the run-time ASAP7 platform")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="read this file in place of the mode's hand-off constraints")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    views = args.views.resolve()
    platform = args.platform.resolve()
    work = args.out.resolve()
    work.mkdir(parents=True, exist_ok=True)
    checker = Checker()
    files = {
        "gds": views / f"{DESIGN}.gds",
        "lef": views / f"{DESIGN}.lef",
        "netlist": views / f"{DESIGN}.v",
        "physical": views / f"{DESIGN}_physical.v",
        **{f"lib_{corner}": views / f"{DESIGN}_{corner}.lib" for corner in CORNERS},
        **{f"spef_{corner}": views / f"{DESIGN}_{corner}.spef" for corner in CORNERS},
        **{f"sdc_{mode}": views / f"{DESIGN}_{mode}.sdc" for mode in MODES},
    }
    for override in args.sdc:
        mode, _, path = override.partition("=")
        if mode not in MODES or not path:
            raise SystemExit(f"check_views: --sdc {override} names no mode of {MODES}")
        files[f"sdc_{mode}"] = Path(path).resolve()
    for key, path in files.items():
        checker.expect(path.is_file(), f"{path.name} present")
    if checker.failures:
        return finish(checker, work)

    die, masters, bands = read_def(args.def_file)
    ports = block_ports(files["netlist"])
    wrapper = work / f"{DESIGN}_top.v"
    write_wrapper(files["netlist"], wrapper)
    port_names = {name for _, _, name in ports}
    checker.note(f"layout {args.def_file}: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
                 f"{len(masters)} components, {len(bands)} M7 bands")

    # Find the SRAM macros of the layout and their views
    try:
        macros = sram_macros.find_macros(set(masters), platform / "lef", args.def_file)
    except sram_macros.MacroError as error:
        checker.expect(False, f"SRAM macros of the layout: {error}")
        return finish(checker, work)
    if not macros:
        checker.expect(False, f"SRAM macros of the layout: none in {args.def_file}")
        return finish(checker, work)
    macro_lefs = "\n".join(f"read_lef $platform/lef/{name}.lef" for name in macros)
    libraries = {corner: " ".join(str(path) for path in kit_libraries(platform / "lib" / "NLDM", corner, macros))
                 for corner in CORNERS}

    # Hand-off constraints stand alone
    for mode in MODES:
        text = files[f"sdc_{mode}"].read_text()
        commands = re.findall(r"^\s*(source|package\s+require|load|exec|open)\b", text, re.M)
        checker.expect(not commands, f"{mode} constraints source no file ({', '.join(commands) or 'none'})")
        inner = re.findall(r"get_(pins|cells|nets)\b", text)
        checker.expect(not inner, f"{mode} constraints name no pin, cell or net inside the block "
                                  f"({len(inner)} found)")

    # Abstract and timing models in the timer, each mode and corner alone
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in MODES:
            for corner in CORNERS:
                script = work / f"timer_{mode}_{corner}.tcl"
                script.write_text(fill(TIMER_TCL, {
                    "PLATFORM": platform, "MACRO_LEFS": macro_lefs, "LEF": files["lef"], "MODEL": files[f"lib_{corner}"],
                    "LIBRARIES": libraries[corner],
                    "WRAPPER": wrapper, "DESIGN": DESIGN, "CORNER": corner, "SDC": files[f"sdc_{mode}"]}))
                command = ["openroad", "-no_splash", "-no_init", "-exit", str(script)]
                jobs[("timer", mode, corner)] = pool.submit(run, command, work / f"timer_{mode}_{corner}.log", work)
        for corner in CORNERS:
            script = work / f"netlist_{corner}.tcl"
            script.write_text(fill(NETLIST_TCL, {
                "LIBRARIES": libraries[corner],
                "NETLIST": files["netlist"], "DESIGN": DESIGN, "SPEF": files[f"spef_{corner}"]}))
            command = ["sta", "-no_splash", "-exit", str(script)]
            jobs[("netlist", corner)] = pool.submit(run, command, work / f"netlist_{corner}.log", work)
        script = work / "physical.tcl"
        script.write_text(fill(PHYSICAL_TCL, {
            "PLATFORM": platform, "MACRO_LEFS": macro_lefs, "NETLIST": files["physical"], "DESIGN": DESIGN,
            "LIBRARIES": libraries["TT"]}))
        command = ["openroad", "-no_splash", "-no_init", "-exit", str(script)]
        jobs[("physical",)] = pool.submit(run, command, work / "physical.log", work)
        script = work / "gds.py"
        script.write_text(GDS_SCRIPT)
        command = ["klayout", "-b", "-r", str(script), "-rd", f"gds={files['gds']}",
                   "-rd", f"facts_path={work / 'gds.json'}"]
        jobs[("gds",)] = pool.submit(run, command, work / "gds.log", work)
        results = {key: job.result() for key, job in jobs.items()}

    for key, (code, text) in results.items():
        label = " ".join(key)
        bad = unexpected(text)
        checker.expect(code == 0 and not bad, f"{label} session ran clean (exit {code})"
                       + "".join(f"\n        {line}" for line in bad[:5]))

    # Abstract against the layout
    physical = [master for master in masters if re.match(r"(TAPCELL|FILLER|DECAP)", master)]
    for mode in MODES:
        for corner in CORNERS:
            code, text = results[("timer", mode, corner)]
            label = f"{mode} {corner}:"
            master = re.search(r"^MASTER (\S+) (\d+) (\d+) (\d+)", text, re.M)
            pins = {match.group(1): (match.group(2), set(match.group(3).split()))
                    for match in re.finditer(r"^PIN (\S+) (\S+) ?(.*)$", text, re.M)}
            obstructions = [(int(a), int(b)) for a, b in re.findall(r"^M7OBS (-?\d+) (-?\d+)", text, re.M)]
            libcell = re.search(r"^LIBCELL (\d+)", text, re.M)
            instance = re.search(r"^INSTANCE (\S+)", text, re.M)
            clocks = re.search(r"^CLOCKS (\d+)", text, re.M)
            slacks = re.findall(r"worst slack (max|min) (-?[\d.]+)", text)
            if mode == "func" and corner == "SS" or not master:
                checker.expect(bool(master) and master.group(1) == "BLOCK", f"{label} the abstract is a BLOCK macro")
            if not all((master, libcell, instance, clocks)):
                checker.expect(False, f"{label} the timer session printed every fact")
                continue
            units = float(master.group(4))
            size = (int(master.group(2)) / units, int(master.group(3)) / units)
            supplies = {name: layers for name, (kind, layers) in pins.items() if kind in ("POWER", "GROUND")}
            signals = {name for name, (kind, _) in pins.items() if kind not in ("POWER", "GROUND")}
            if mode == "func":
                checker.expect(abs(size[0] - (die[2] - die[0])) < 1e-3 and abs(size[1] - (die[3] - die[1])) < 1e-3,
                               f"{label} abstract size {size[0]:.3f} x {size[1]:.3f} um equals the die")
                checker.expect(set(supplies) == {"VDD", "VSS"}
                               and all(SUPPLY_LAYERS <= layers for layers in supplies.values()),
                               f"{label} supply pins " + ", ".join(f"{name} on {' '.join(sorted(layers))}"
                                                                  for name, layers in sorted(supplies.items())))
                library_pins = set(re.findall(r"^LIBPIN (\S+)", text, re.M))
                bits = {name for name in library_pins if re.search(r"\[\d+\]$", name)}
                scalars = {name for name in library_pins - bits if not any(
                    bit.startswith(name + "[") for bit in bits)}
                checker.expect(signals == bits | scalars and {re.sub(r"\[\d+\]$", "", name) for name in signals}
                               == port_names, f"{label} {len(signals)} signal pins, the same in the abstract, "
                                              f"the Liberty model and the netlist's ports")
                closed = [band for band in bands for low, high in obstructions
                          if low / units < band[1] - 1e-3 and high / units > band[0] + 1e-3]
                checker.expect(bool(obstructions) and not closed,
                               f"{label} M7 obstructed in {len(obstructions)} stretches, "
                               f"none over the {len(bands)} bands")
            checker.expect(libcell.group(1) == "1" and instance.group(1) == DESIGN,
                           f"{label} the test top links the Liberty cell {DESIGN}")
            checker.expect(clocks.group(1) == "2" and len(slacks) == 2,
                           f"{label} constraints give {clocks.group(1)} clocks, worst slack "
                           + ", ".join(f"{side} {value} ps" for side, value in slacks))

    # Netlists and parasitics against the layout
    for corner in CORNERS:
        code, text = results[("netlist", corner)]
        counts = re.search(r"^NETLIST (\d+) (\d+)", text, re.M)
        annotation = re.search(r"Found (\d+) unannotated drivers", text)
        if corner == "TT":
            checker.expect(bool(counts) and int(counts.group(1)) == len(masters) - len(physical)
                           and int(counts.group(2)) == signal_pins_total(ports),
                           f"netlist links with {counts.group(1) if counts else '?'} cells "
                           f"({len(masters) - len(physical)} in the layout without taps, fillers and decaps)")
        checker.expect(bool(annotation), f"{corner} SPEF read onto the netlist, "
                                         f"{annotation.group(1) if annotation else '?'} drivers without parasitics")
    code, text = results[("physical",)]
    counts = re.search(r"^NETLIST (\d+) (\d+) (\d+)", text, re.M)
    checker.expect(bool(counts) and int(counts.group(1)) == len(masters) and int(counts.group(3)) == len(physical),
                   f"physical netlist links with {counts.group(1) if counts else '?'} cells, "
                   f"{counts.group(3) if counts else '?'} of them taps, fillers and decaps "
                   f"({len(masters)} and {len(physical)} in the layout)")

    # GDS against the layout
    facts_path = work / "gds.json"
    if facts_path.is_file():
        facts = json.loads(facts_path.read_text())
        checker.expect(facts["tops"] == [DESIGN], f"GDS top cell {', '.join(facts['tops'])}, {facts['cells']} cells")
        checker.expect(all(abs(a - b) < 1e-3 for a, b in zip(facts["bbox"], die)),
                       f"GDS box {facts['bbox']} equals the die")
        metals = {name for name, number in METALS.items() if facts["layers"].get(f"{number}/0", 0)}
        checker.expect(metals == set(METALS), f"GDS draws on {', '.join(sorted(metals))} "
                                              f"({len(facts['layers'])} layers in all)")
        placed = Counter(master for master in masters if master in macros)
        checker.expect(facts["macros"] == placed,
                       f"GDS places {sum(facts['macros'].values())} SRAM cells ({placed.total()} in the layout)")
        empty = [name for name in facts["empty"] if name not in macros]
        checker.expect(not empty, f"GDS cells without shapes: {', '.join(facts['empty']) or 'none'}"
                                  f" (the platform has no SRAM layout)")
        labels = set(facts["labels"])
        missing = sorted(name for name in port_names if not any(
            label == name or label.startswith(name + "[") for label in labels))
        checker.expect(not missing, f"GDS labels every port ({len(labels)} labels; missing: "
                                    f"{', '.join(missing[:5]) or 'none'})")
    else:
        checker.expect(False, "KLayout wrote the GDS facts")
    return finish(checker, work)


def signal_pins_total(ports):
    total = 0
    for _, width, _ in ports:
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            total += abs(high - low) + 1
        else:
            total += 1
    return total


def finish(checker, work):
    (work / "check_views.txt").write_text("\n".join(checker.lines) + "\n")
    if checker.failures:
        print(f"check_views: FAIL, {len(checker.failures)} checks failed")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
