#!/usr/bin/env python3
"""Timing model against flat timing at the block's ports."""

import argparse
import concurrent.futures
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import sram_macros

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "pinner_oht"
CORNERS = ("SS", "TT", "FF")
VT_FLAVOURS = ("LVT", "RVT", "SLVT")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
TOLERANCE_PS = 10.0

# Figures per interface, in the order that the session prints them
FIGURES = (
    ("setup", "input setup slack"),
    ("hold", "input hold slack"),
    ("out_max", "output delay, max"),
    ("out_min", "output delay, min"),
)

SESSION_TCL = r"""
set corner @CORNER@
foreach library {@LIBRARIES@} {
  read_liberty $library
}
@DESIGN_READ@
set ::pinner_oht_corner $corner
read_sdc @SDC@

# Print each interface's worst figures, one line each
proc figure { ends field pick } {
  set values {}
  foreach end $ends {
    if { $field == "slack" } {
      lappend values [get_property $end slack]
    } else {
      lappend values [get_property [lindex [get_property $end points] end] arrival]
    }
  }
  if { [llength $values] == 0 } {
    return none
  }
  return [format %.2f [tcl::mathfunc::$pick {*}$values]]
}
foreach {name pattern} {@INTERFACES@} {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  puts "PORTS $name [llength $inputs] [llength $outputs]"
  set count [expr { max([llength $inputs], [llength $outputs], 1) }]
  set options [list -group_path_count $count -endpoint_path_count 1]
  set ends [find_timing_paths -from $inputs -path_delay max {*}$options]
  puts "FIGURE $name setup [figure $ends slack min]"
  set ends [find_timing_paths -from $inputs -path_delay min {*}$options]
  puts "FIGURE $name hold [figure $ends slack min]"
  set ends [find_timing_paths -to $outputs -path_delay max {*}$options]
  puts "FIGURE $name out_max [figure $ends arrival max]"
  set ends [find_timing_paths -to $outputs -path_delay min {*}$options]
  puts "FIGURE $name out_min [figure $ends arrival min]"
}
"""

FLAT_READ = """
read_verilog @NETLIST@
link_design @DESIGN@
read_spef @SPEF@
report_parasitic_annotation
"""

MODEL_READ = """
read_liberty @MODEL@
read_verilog @WRAPPER@
link_design @DESIGN@_top
"""


def fill(template, values):
    for key, value in values.items():
        template = template.replace(f"@{key}@", str(value))
    return template


def kit_libraries(directory, corner, macros):
    libraries = []
    for flavour in VT_FLAVOURS:
        for group in LIBRARY_GROUPS:
            found = sorted(directory.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_2*"))
            if not found:
                raise SystemExit(f"compare_timing_model: no {group} {flavour} library for {corner} in {directory}")
            libraries.append(found[0])
    try:
        libraries += sram_macros.liberty_files(macros, directory)
    except sram_macros.MacroError as error:
        raise SystemExit(f"compare_timing_model: {error}") from None
    return libraries


def netlist_macros(netlist, lef_dir):
    """Names of the SRAM macro masters that a netlist instantiates."""
    try:
        macros = sram_macros.find_macros(set(sram_macros.netlist_cells(netlist).values()), lef_dir, netlist)
    except sram_macros.MacroError as error:
        raise SystemExit(f"compare_timing_model: {error}") from None
    if not macros:
        raise SystemExit(f"compare_timing_model: {netlist} has no SRAM macro")
    return list(macros)


def block_ports(netlist, design=DESIGN):
    """(direction, range or '', name) of each port, from the module's declarations."""
    text = netlist.read_text()
    start = re.search(rf"^module {re.escape(design)}\b", text, re.M)
    if not start:
        raise SystemExit(f"compare_timing_model: no module {design} in {netlist}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([A-Za-z_][\w$]*)\s*;", body, re.M):
        ports.append((match.group(1), match.group(2) or "", match.group(3)))
    if not ports:
        raise SystemExit(f"compare_timing_model: no port declarations in {design} of {netlist}")
    return ports


def write_wrapper(netlist, path, design=DESIGN):
    """A top that holds the block alone, its ports named as the block's."""
    ports = block_ports(netlist, design)
    lines = [f"module {design}_top ("]
    lines.append(",\n".join(f"  {direction} {width + ' ' if width else ''}{name}" for direction, width, name in ports))
    lines.append(");")
    lines.append(f"  {design} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return ports


def interfaces(limits, mode):
    """(name, port pattern) of each interface that the limits give budgets in the mode."""
    data = tomllib.loads(limits.read_text())
    found = []
    for entry in data.get("timing", {}).get("port", []):
        if mode in entry.get("modes", [mode]):
            pattern = entry["name"]
            found.append((pattern.rstrip("*_"), pattern))
    if not found:
        raise SystemExit(f"compare_timing_model: no [[timing.port]] for mode {mode} in {limits}")
    return found


def run_session(kind, corner, script, work):
    log = work / f"{kind}_{corner}.log"
    tcl = work / f"{kind}_{corner}.tcl"
    tcl.write_text(script)
    with log.open("w") as output:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(tcl)], stdout=output,
                                stderr=subprocess.STDOUT, cwd=work)
    text = log.read_text()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors:
        raise RuntimeError(f"{kind} timing at {corner} failed (exit {result.returncode}); see {log}: "
                           + "; ".join(errors[:3]))
    figures = {}
    ports = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["FIGURE"] and len(words) == 4:
            figures[(words[1], words[2])] = None if words[3] == "none" else float(words[3])
        elif words[:1] == ["PORTS"] and len(words) == 4:
            ports[words[1]] = (int(words[2]), int(words[3]))
    return figures, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--spef-dir", type=Path, required=True, help="sign-off parasitics, CORNER.spef")
    parser.add_argument("--liberty-dir", type=Path, required=True, help="the kit's Liberty folder")
    parser.add_argument("--lef-dir", type=Path, help="the kit's LEF folder; default LIBERTY_DIR/../../lef")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff" / f"{DESIGN}.limits.toml")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIB",
                        help="take this Liberty model for the corner in place of the view")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps; default %(default)s")
    parser.add_argument("--out", type=Path, required=True, help="work folder; the table goes to compare.txt")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    views = args.views.resolve()
    netlist = views / f"{DESIGN}.v"
    sdc = views / f"{DESIGN}_{args.mode}.sdc"
    models = {corner: views / f"{DESIGN}_{corner}.lib" for corner in args.corners}
    for override in args.model:
        corner, _, path = override.partition("=")
        if corner not in models or not path:
            raise SystemExit(f"compare_timing_model: --model {override} names no corner of {args.corners}")
        models[corner] = Path(path).resolve()
    needed = [netlist, sdc, *models.values()] + [args.spef_dir / f"{corner}.spef" for corner in args.corners]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        raise SystemExit("compare_timing_model: missing " + ", ".join(missing))

    macros = netlist_macros(netlist, args.lef_dir or args.liberty_dir.resolve().parent.parent / "lef")

    work = args.out.resolve()
    work.mkdir(parents=True, exist_ok=True)
    wrapper = work / f"{DESIGN}_top.v"
    write_wrapper(netlist, wrapper)
    groups = interfaces(args.limits, args.mode)
    print(f"compare_timing_model: {args.mode} mode, corners {' '.join(args.corners)}, "
          f"interfaces {' '.join(name for name, _ in groups)}, tolerance {args.tolerance:g} ps")

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner in args.corners:
            common = {
                "CORNER": corner,
                "LIBRARIES": " ".join(str(path) for path in kit_libraries(args.liberty_dir.resolve(), corner, macros)),
                "SDC": sdc,
                "INTERFACES": " ".join(f"{name} {pattern}" for name, pattern in groups),
                "DESIGN": DESIGN,
            }
            flat = fill(SESSION_TCL, {**common, "DESIGN_READ": FLAT_READ})
            flat = fill(flat, {"NETLIST": netlist, "SPEF": (args.spef_dir / f"{corner}.spef").resolve(),
                               "DESIGN": DESIGN})
            model = fill(SESSION_TCL, {**common, "DESIGN_READ": MODEL_READ})
            model = fill(model, {"MODEL": models[corner], "WRAPPER": wrapper, "DESIGN": DESIGN})
            print(f"compare_timing_model: timing {corner}, flat and model")
            jobs[("flat", corner)] = pool.submit(run_session, "flat", corner, flat, work)
            jobs[("model", corner)] = pool.submit(run_session, "model", corner, model, work)
        results = {}
        failed = []
        for key, job in jobs.items():
            try:
                results[key] = job.result()
            except RuntimeError as error:
                failed.append(str(error))
    if failed:
        for message in failed:
            print(f"compare_timing_model: {message}")
        print("compare_timing_model: FAIL")
        return 1

    # Build the table and judge each figure
    rows = []
    problems = []
    for corner in args.corners:
        flat_figures, flat_ports = results[("flat", corner)]
        model_figures, model_ports = results[("model", corner)]
        for name, _ in groups:
            if flat_ports.get(name) != model_ports.get(name) or not any(flat_ports.get(name, (0, 0))):
                problems.append(f"{corner} {name}: ports flat {flat_ports.get(name)}, model {model_ports.get(name)}")
            for key, heading in FIGURES:
                flat_value = flat_figures.get((name, key))
                model_value = model_figures.get((name, key))
                if flat_value is None or model_value is None:
                    problems.append(f"{corner} {name} {heading}: flat {flat_value}, model {model_value}")
                    rows.append((corner, name, heading, flat_value, model_value, None, "MISSING"))
                    continue
                difference = model_value - flat_value
                verdict = "ok" if abs(difference) <= args.tolerance else "OVER"
                if verdict != "ok":
                    problems.append(f"{corner} {name} {heading}: model {model_value:.2f}, flat {flat_value:.2f}")
                rows.append((corner, name, heading, flat_value, model_value, difference, verdict))

    def number(value):
        return "n/a" if value is None else f"{value:.1f}"

    header = ("Corner", "Interface", "Figure", "Flat (ps)", "Model (ps)", "Model - flat", "Verdict")
    table = [header] + [(corner, name, heading, number(flat), number(model),
                         "n/a" if difference is None else f"{difference:+.1f}", verdict)
                        for corner, name, heading, flat, model, difference, verdict in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    text = "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table)
    (work / "compare.txt").write_text(text + "\n")
    print(text)
    for problem in problems:
        print(f"compare_timing_model: {problem}")
    if problems:
        print(f"compare_timing_model: FAIL, {len(problems)} figures beyond {args.tolerance:g} ps or missing")
        return 1
    print(f"compare_timing_model: PASS, every figure within {args.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
