#!/usr/bin/env python3
"""eqcheck job for a pinner_oht netlist against the RTL reference."""

import argparse
import re
import sys
from pathlib import Path

TOP = "pinner_oht"
CLOCKS = ["core_clk", "fabric_clk"]
SCAN_OUTPUTS = ["scan_out"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
X_FINDINGS = {"x", "z", "undriven", "full_case", "parallel_case"}


def remove_outputs(text, ports):
    """Turn the named outputs of the top into plain wires, for a netlist whose scan chains drive them."""
    header = re.search(r"\bmodule\s+" + TOP + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"eqcheck_job: no module {TOP} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eqcheck_job: the netlist has no port {', '.join(missing)}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = r"(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + port + r"\s*;"
        text = re.sub(r"^\s*wire" + declaration + r"\n", "", text, flags=re.M)
        text, count = re.subn(r"^(\s*)output" + declaration, r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="working folder, no link on its path")
    parser.add_argument("--reference", required=True, help="reference written by gatesyn ref")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--wall", type=int, default=3600, help="budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    inputs = work / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    reference = Path(arguments.reference).resolve()
    boxes = Path(str(reference) + ".boxes")
    findings = Path(str(reference) + ".found")
    for path in (reference, boxes, findings, Path(arguments.netlist), Path(arguments.hints)):
        if not path.exists():
            sys.exit(f"eqcheck_job: missing {path}")
    if reference.parent == work:
        sys.exit("eqcheck_job: the reference must lie below the working folder, not in it")

    # Copy the netlist without its scan outputs
    print(f"eqcheck_job: copying {arguments.netlist} without {', '.join(SCAN_OUTPUTS)}")
    text = Path(arguments.netlist).read_text()
    netlist = inputs / "netlist.v"
    netlist.write_text(remove_outputs(text, SCAN_OUTPUTS))

    # Leave out cells without function, if the netlist comes from a layout
    physical = sorted({cell for cell in re.findall(r"^\s*(\w+)\s+\S+\s*\(", text, re.M) if PHYSICAL_ONLY.match(cell)})
    if physical:
        print(f"eqcheck_job: ignoring {len(physical)} physical-only cell types")

    # List the x sources of the reference; the netlist must agree whatever value each one holds
    entries = [line.split(None, 1) for line in findings.read_text().splitlines() if line.strip()]
    kinds = {entry[0] for entry in entries}
    if "stop" in kinds:
        sys.exit("eqcheck_job: the reference stopped, see its findings")
    for entry in entries:
        if entry[0] in X_FINDINGS:
            print(f"eqcheck_job: reference finding {entry[0]}: {entry[1] if len(entry) > 1 else ''}")
    golden_x = "free"

    lines = [
        "input_paths:",
        f"  - {quoted([reference, boxes])}",
        f"  - {quoted([netlist, boxes])}",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(Path(path).resolve() for path in arguments.liberty)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"hints: {quoted([Path(arguments.hints).resolve()])}",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        f"report_json: '{work / 'report.json'}'",
        f"log_file: '{work / 'eqcheck.log'}'",
    ]
    if physical:
        lines.append(f"ignored_cells: {quoted(physical)}")
    job = work / "job.yaml"
    job.write_text("\n".join(lines) + "\n")
    print(f"eqcheck_job: wrote {job} (golden_x {golden_x})")


if __name__ == "__main__":
    main()
