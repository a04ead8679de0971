#!/usr/bin/env python3
# Mutant and clock gating equivalence proofs

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# Release 2.1 of the RTL, the gold copy of the intake's and the control
# port's clock gating proofs
REFERENCE = "86388a2"

# Each mutation is a list of replacements made in the mutated copy, and
# each gives exactly the mux of the mutant check's description. A mutant of
# one context or one instance is confined to it by a compare on the loop
# index or on a parameter. Where the mutated mux drives only some bits of a
# register, the register loses its assignment and gets it back in one
# statement after the block. No two assignments to it then overlap, because
# a Verilog frontend was seen to let an earlier assignment to a whole
# register win over a later one to one of its bits.
MUTATIONS = {
    "mutant8": {
        "file": "rtl/refcount_table.v",
        "edits": [
            ("        lane <= op_index[1:0];\n", ""),
            ("""        row <= op_index[9:2];
      end
""", """        row <= op_index[9:2];
      end
      lane <= {~(accept ? op_index[1] : lane[1]), accept ? op_index[0] : lane[0]};
"""),
        ],
    },
    "mutant29": {
        "file": "rtl/install_engine.v",
        "edits": [
            ("""                  end else if (rows_full) begin
                    state <= S_DONE;
                    status <= STATUS_BUCKET_FULL;
                    locked <= 1'b0;
                    alloc_settled <= 1'b1;
""", """                  end else if (rows_full) begin
                    state <= S_DONE;
                    status <= STATUS_BUCKET_FULL;
                    locked <= 1'b0;
                    if (i != 5)
                      alloc_settled <= 1'b1;
"""),
        ],
    },
    "mutant30": {
        "file": "rtl/install_intake.v",
        "edits": [
            ("            slice <= 128'd0;\n",
             "            slice <= (buffer == 1 && unit == 3) ? (128'd1 << 62) : 128'd0;\n"),
        ],
    },
    "mutant90": {
        "file": "rtl/cdc_handshake.v",
        "edits": [
            ("    wire reply_load = ~dst_rst & dst_accept & dst_pending;\n",
             "    wire reply_load = ((REPLY_WIDTH == 112) | ~dst_rst) & dst_accept & dst_pending;\n"),
        ],
    },
    "mutant92": {
        "file": "rtl/install_engine.v",
        "edits": [
            ("""                end else begin
                  state <= S_DELETE_READ;
                end
""", """                end else begin
                  state <= S_DELETE_READ;
                  if (i == 5)
                    status <= STATUS_NOT_FOUND;
                end
"""),
        ],
    },
    "mutant105": {
        "file": "rtl/refcount_table.v",
        "edits": [
            ("(state == STEP_IDLE || state == STEP_WRITE) && !sweep_write;",
             "(state == STEP_IDLE || state == STEP_WRITE) && sweep_write;"),
        ],
    },
    "malformed0": {
        "file": "rtl/install_engine.v",
        "edits": [
            ("            status <= STATUS_MALFORMED;\n",
             "            status <= (i == 0) ? (STATUS_MALFORMED ^ 4'd1) : STATUS_MALFORMED;\n"),
        ],
    },
    "error_gate_flush": {
        "file": "rtl/install_engine.v",
        "edits": [
            (".enable(rst | counters_clear | push_error),", ".enable(rst | push_error),"),
        ],
    },
    "hash_gate_rehash": {
        "file": "rtl/install_engine.v",
        "edits": [
            (".enable(rst | take_onehot[i] | rehash_load),", ".enable(rst | take_onehot[i]),"),
        ],
    },
}

# Write conditions of the engine's clock gates whose flops have no enable
# of their own, by module and gate, from the groups of section Register
# clock gating. The open copy of the engine reads each of them as the
# enable of its group and leaves every other gate open, so that there the
# flops' own enables alone decide each load. Each condition is stated from
# the unit's states and events rather than copied from the gate, and must
# match the gate in every state, reachable or not, because the sweep proves
# the two copies' flops equal by induction without invariants.
WRITES = {
    ("install_engine", "u_template_gate"): "rst | take_onehot[i] & cmd_op != OP_DELETE & !cmd_malformed",
    ("install_engine", "u_rows_gate"): "rst | !take_onehot[i] & state == S_ROWS & rows_done[i]",
    ("install_engine", "u_hash_gate"): "rst | take_onehot[i] | state == S_DELETE_HASH & rehash_done[i]",
    ("install_engine", "u_store_data_gate"):
        "rst | !store_pending & |store_request & store_kind_all[2*store_win_id +: 2] != KIND_DELETE",
    ("install_engine", "u_rehash_data_gate"): "rst | rehash_capture",
    ("install_engine", "u_seed_gate"): "rst | flush_state == FLUSH_FINISH",
    ("install_engine", "u_snapshot_gate"): "rst | snapshot_pending & !snapshot_served",
    ("template_hash", "u_crc_gate"): "rst | word_valid",
    ("template_hash", "u_mix_gate"): "rst | crc_done",
    ("template_hash", "u_hash_gate"): "rst | mix_valid",
    ("template_compare", "u_group_gate"): "rst | check",
    ("bucket_table", "u_wdata0_gate"): "rst | sweep_write | req_valid & req_write & !req_bank",
    ("bucket_table", "u_wdata1_gate"): "rst | sweep_write | req_valid & req_write & req_bank",
    ("refcount_table", "u_result_gate"): "rst | state == STEP_MODIFY",
    ("refcount_table", "u_wdata_gate"): "rst | sweep_write | state == STEP_MODIFY & code != COUNT_READ",
}

# Proofs: unit, the gate's mutation (None: both copies unmutated), the
# flow (sby file, or a model script whose miter goes through signal
# correspondence), the lemma proof whose facts a miter assumes, the commit
# that the gold copy comes from (default: the working tree), whether the
# gold copy has its clock gates opened (WRITES), whether the mutation goes
# into the gold copy instead, for a proof that reads that copy alone, the
# script when it is not named after the proof, whether the sweep merges
# flops first or keeps the constraints, whether a random search runs ahead
# of the sweep, the assertion that a failing proof must fail on, and the
# result that the run must give
PROOFS = {
    "install_engine_lemmas": {"unit": "install_engine", "mutation": None, "flow": "sby", "expect": "PASS"},
    "mutant8": {"unit": "refcount_table", "mutation": "mutant8", "flow": "sby", "expect": "PASS"},
    "mutant30_intake": {"unit": "install_intake", "mutation": "mutant30", "flow": "abc", "expect": "PASS"},
    "mutant30_engine": {"unit": "install_engine", "mutation": None, "flow": "abc",
                        "needs": "install_engine_lemmas", "expect": "PASS"},
    "mutant92": {"unit": "install_engine", "mutation": "mutant92", "flow": "abc",
                 "needs": "install_engine_lemmas", "expect": "PASS"},
    "mutant90": {"unit": "ahb_regs", "mutation": "mutant90", "flow": "abc", "keep_constraints": True,
                 "expect": "PASS"},
    "bad_mutant105": {"unit": "refcount_table", "mutation": "mutant105", "flow": "sby", "expect": "FAIL"},
    "bad_mutant30_ports": {"unit": "install_intake", "mutation": "mutant30", "flow": "sby", "expect": "FAIL"},
    "bad_mutant90_ports": {"unit": "ahb_regs", "mutation": "mutant90", "flow": "abc",
                           "failing": "gold_ahb_hrdata == gate_ahb_hrdata", "expect": "FAIL"},
    "bad_malformed0": {"unit": "install_engine", "mutation": "malformed0", "flow": "abc",
                       "needs": "install_engine_lemmas", "expect": "FAIL"},
    "bad_mutant29_lemmas": {"unit": "install_engine", "mutation": "mutant29", "flow": "abc", "mutate_gold": True,
                            "search": True, "failing": "g_order[5].done_settled", "expect": "FAIL"},
    "gating_install_engine": {"unit": "install_engine", "mutation": None, "flow": "abc", "open_gold": True,
                              "latches_first": True, "search": True, "expect": "PASS"},
    "gating_install_intake": {"unit": "install_intake", "mutation": None, "flow": "abc", "gold": REFERENCE,
                              "latches_first": True, "search": True, "expect": "PASS"},
    "gating_ahb_regs": {"unit": "ahb_regs", "mutation": None, "flow": "abc", "gold": REFERENCE,
                        "latches_first": True, "search": True, "expect": "PASS"},
    "bad_gating_error_gate": {"unit": "install_engine", "mutation": "error_gate_flush", "flow": "abc",
                              "open_gold": True, "script": "gating_install_engine", "latches_first": True,
                              "search": True, "failing": "gold_errors == gate_errors", "expect": "FAIL"},
    "bad_gating_hash_gate": {"unit": "install_engine", "mutation": "hash_gate_rehash", "flow": "abc",
                             "open_gold": True, "script": "gating_install_engine", "latches_first": True,
                             "search": True, "failing": "gold_hash == gate_hash", "expect": "FAIL"},
}


# Lower the miter to an AIG with its assumptions as constraints
AIGER_STEPS = """
memory_nordff
memory_map -formal
async2sync
chformal -assume -early
chformal -live -fair -cover -remove
setundef -undriven -anyseq
opt -full
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
tee -q -o properties.txt printattrs t:$assert
write_aiger -I -B -zinit -map model.aim -ywmap model.ywmap model.aig
"""

# Merge the signals that induction proves equal under the constraints, then
# fold the constraints into one property. What is left has no flops when
# every pair merged, and a SAT check settles it, because the reachability
# engine leaves a property without flops undecided. The reduced model with
# one output per assertion is kept to name the assertion of a counterexample.
ABC_REDUCE = ("read_aiger model.aig; print_stats; {sweep}; print_stats; fold; strash; "
              "write_aiger properties.aig; orpos; print_stats; write_aiger reduced.aig")
SWEEP = "scorr -c -m"

# Merge the flops first. The engine's clock gating miter then takes about a
# fifth of the time that the full sweep alone takes.
SWEEP_LATCHES_FIRST = "scorr -c -m -l; print_stats; scorr -c -m"

# Keep the constraints through the sweep when the reachability engine needs
# them, as the control port miter does for the reset lengths and the clock
# ratio
SWEEP_KEEP = "scorr -c"

ABC_COMBINATIONAL = "read_aiger reduced.aig; iprove"
ABC_SEQUENTIAL = "read_aiger reduced.aig; pdr -v -T {limit}"

# Simulate random inputs with the reset input held at 0 ahead of the sweep.
# This finds a fault that shows only after two table sweeps of 256 rows,
# which the reachability engine does not reach in time. Each hit is replayed
# with the reset input set to 0, and the check of its output must succeed.
# A simulation of the same inputs then names the first assertion to fail.
ABC_SEARCH = ("read_aiger model.aig; fold; &get; &cof -V {reset} -C 0; &put; "
              "sim -F {frames} -W 8 -T {limit} -v; write_cex -a search.aiw")
ABC_REPLAY = "read_aiger model.aig; fold; print_stats; read_cex replay.aiw"
ABC_TRACE = "read_aiger model.aig; fold; &get; &sim -m -F {frames} -W 1 -I trace.txt"
SEARCH_FRAMES = 1200

GOOD = ["mutant8", "mutant30_intake", "mutant90", "mutant92", "mutant30_engine"]
BAD = ["bad_mutant105", "bad_mutant30_ports", "bad_mutant90_ports", "bad_malformed0", "bad_mutant29_lemmas"]
GATING = ["gating_install_engine", "gating_install_intake", "gating_ahb_regs"]
GATING_BAD = ["bad_gating_error_gate", "bad_gating_hash_gate"]

# What each clock gating proof shows, for the closing line
GATING_SHOWN = {
    "gating_install_engine": "the engine with its gates read as enables equals its open copy",
    "gating_install_intake": f"the intake equals release 2.1 ({REFERENCE})",
    "gating_ahb_regs": f"the control port equals release 2.1 ({REFERENCE})",
    "bad_gating_error_gate": "the error counter gate without the flush clear",
    "bad_gating_hash_gate": "the context hash gate without the rehash load",
}

PREFIX = "mutant-proofs"


def log(message):
    print(f"{PREFIX}: {message}", flush=True)


def connections(text):
    """Named port connections of one instance, with nested parentheses."""
    ports = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        depth = 1
        position = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        ports[match.group(1)] = text[match.end():position - 1].strip()
    return ports


def clock_gates_as_enables(text, module=None, opened=None):
    """Replace each clock gate by an enable on its flops.

    The gate latches enable | test_enable while the clock is low, so a flop
    on the gated clock takes its input at a clock edge exactly when that OR
    was 1 before the edge. A clock enable gives the same cycle behaviour and
    keeps the proof on one clock. With opened, a set that collects the gates
    found in WRITES, each gate takes its group's write condition from there
    instead, or is left open."""
    pattern = re.compile(r"clock_gate\s+(\w+)\s*\((.*?)\)\s*;", re.S)
    while True:
        match = pattern.search(text)
        if not match:
            return text
        ports = connections(match.group(2))
        if opened is None:
            enable = f" if (({ports['enable']}) | ({ports['test_enable']}))"
        elif (module, match.group(1)) in WRITES:
            opened.add((module, match.group(1)))
            enable = f" if ({WRITES[module, match.group(1)]})"
        else:
            enable = ""
        text = text[:match.start()] + text[match.end():]
        sensitivity = f"@(posedge {ports['gated_clk']})"
        if sensitivity not in text:
            raise SystemExit(f"no flop on {ports['gated_clk']}")
        text = text.replace(sensitivity, f"@(posedge {ports['clk']}){enable}")


def reference_sources(commit):
    """Texts of the RTL files at a commit, by file name."""
    check = subprocess.run(["git", "-C", str(ROOT), "cat-file", "-e", f"{commit}^{{commit}}"], capture_output=True)
    if check.returncode:
        raise SystemExit(f"commit {commit} is not in the clone at {ROOT}, fetch it to run these proofs")
    listing = subprocess.run(["git", "-C", str(ROOT), "ls-tree", "--name-only", commit, "rtl/"],
                             capture_output=True, text=True, check=True).stdout.split()
    return {Path(name).name: subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{name}"],
                                            capture_output=True, text=True, check=True).stdout
            for name in sorted(listing) if name.endswith(".v")}


def copy_rtl(target, copy, mutation, commit=None, open_gates=False):
    """Copy the RTL, from the working tree or a commit, with every module
    renamed to copy_name, and its clock gates read as enables or, with
    open_gates, opened."""
    target.mkdir(parents=True)
    if commit:
        sources = reference_sources(commit)
    else:
        sources = {source.name: source.read_text() for source in sorted((ROOT / "rtl").glob("*.v"))}
    modules = [re.search(r"^module\s+(\w+)", text, re.M).group(1) for text in sources.values()]
    opened = set() if open_gates else None
    for (file_name, text), own in zip(sources.items(), modules):
        name = f"rtl/{file_name}"
        if mutation and MUTATIONS[mutation]["file"] == name:
            for old, new in MUTATIONS[mutation]["edits"]:
                if text.count(old) != 1:
                    raise SystemExit(f"{mutation}: the text to replace occurs {text.count(old)} times in {name}")
                text = text.replace(old, new)
        text = clock_gates_as_enables(text, own, opened)
        for module in modules:
            text = re.sub(rf"\b{module}\b", f"{copy}_{module}", text)
        (target / file_name).write_text(text)

    # Stop on a write condition whose gate is gone, so that a renamed gate
    # is named here rather than by a counterexample
    missing = sorted(set(WRITES) - opened) if open_gates else []
    if missing:
        raise SystemExit("write conditions for gates that the RTL does not have: " +
                         " ".join(f"{module}.{gate}" for module, gate in missing))


UNIT_FILES = {
    "refcount_table": ["refcount_table"],
    "install_intake": ["template_hash", "install_intake"],
    "install_engine": ["template_hash", "template_compare", "bucket_table", "table_sweep", "refcount_table",
                       "install_engine"],
    "ahb_regs": ["sync_cell", "cdc_handshake", "ahb_regs"],
}

# Resets of each unit, the cycles they are held for, and the flops that
# keep their power-up value. The control port needs a third cycle for the
# synchronizers that sample the other clock's flops. Its handshake data has
# no reset, and its miter starts both copies from one shared value there.
RESETS = {
    "ahb_regs": {"inputs": ["rst", "core_rst"], "cycles": 3,
                 "kept": r"^u_(flush|snapshot|enable)\.(request|captured|reply)_data$"},
}
PLAIN_RESET = {"inputs": ["rst"], "cycles": 2, "kept": None}


def check_reset(unit, build, commit=None, open_gates=False):
    """Check that the reset cycles set every flop of the unit.

    The proofs start both copies from zeros. This is no loss only if no
    flop still holds its power-up value after the reset, which a
    simulation with undefined initial values and defined inputs shows."""
    reset = RESETS.get(unit, PLAIN_RESET)
    cycles = reset["cycles"]
    where = f" at {commit}" if commit else " with its gates open" if open_gates else ""
    folder = build / ("reset_" + "_".join([unit] + ([commit] if commit else []) + (["open"] if open_gates else [])))
    if folder.exists():
        shutil.rmtree(folder)
    copy_rtl(folder / "gold", "gold", None, commit, open_gates)
    files = " ".join(f"gold/{name}.v" for name in UNIT_FILES[unit])
    parameters = " -G CONTEXTS=6" if unit == "install_engine" else ""
    held = " ".join(f"-set-at {step} {name} 1" for step in range(1, cycles + 1) for name in reset["inputs"])

    # Hold scan_en at 0, because the solver picks one input sequence, and
    # one with scan_en at 1 opens every gate and hides a gate that misses
    # the reset
    top = (folder / "gold" / f"{UNIT_FILES[unit][-1]}.v").read_text()
    if re.search(r"^\s*input\s+(wire\s+)?scan_en\b", top, re.M):
        held += " -set scan_en 0"
    script = (f"plugin -i slang; read_slang --top gold_{unit}{parameters} {files}; hierarchy -top gold_{unit}; "
              "proc; flatten; memory -nomap; memory_map; opt_clean; "
              f"sat -seq {cycles + 1} -set-init-undef -enable_undef -set-def-inputs {held} -show-regs")
    result = subprocess.run(["yosys", "-p", script], cwd=folder, capture_output=True, text=True)
    (folder / "sat.log").write_text(result.stdout + result.stderr)
    after = [line.split() for line in result.stdout.splitlines() if line.split()[:1] == [str(cycles + 1)]]
    unset = [fields[1].lstrip("\\") for fields in after if "x" in fields[-1]]
    kept = [name for name in unset if reset["kept"] and re.search(reset["kept"], name)]
    unset = [name for name in unset if name not in kept]
    if result.returncode or not after or unset:
        log(f"{unit}{where}: reset check FAILED, {len(after)} flops read, unset after {cycles} reset cycles: "
            f"{' '.join(unset)}")
        return False
    if kept:
        log(f"{unit}{where}: {len(after) - len(kept)} of {len(after)} flops are set after {cycles} reset cycles, "
            f"whatever their power-up values, and the handshake data keeps them: {' '.join(kept)}")
    else:
        log(f"{unit}{where}: all {len(after)} flops are set after {cycles} reset cycles, whatever their power-up "
            "values")
    return True


def prepare(name, build, time_limit):
    proof = PROOFS[name]
    folder = build / name
    if folder.exists():
        shutil.rmtree(folder)
    if proof.get("mutate_gold"):
        copy_rtl(folder / "gold", "gold", proof["mutation"])
    else:
        copy_rtl(folder / "gold", "gold", None, proof.get("gold"), proof.get("open_gold", False))
        copy_rtl(folder / "gate", "gate", proof["mutation"])
    for wrapper in list(HERE.glob("*.sv")) + list(HERE.glob("*.svh")):
        shutil.copy(wrapper, folder)
    script = proof.get("script", name)
    if proof["flow"] == "sby":
        text = (HERE / f"{script}.sby").read_text()
        (folder / f"{name}.sby").write_text(text.replace("[options]\n", f"[options]\ntimeout {time_limit}\n", 1))
    else:
        text = (HERE / f"{script}.ys").read_text()
        (folder / f"{name}.ys").write_text(text + AIGER_STEPS)
    return folder


def descendants(pid):
    children = []
    for entry in Path("/proc").iterdir():
        if entry.name.isdigit():
            try:
                parent = int((entry / "stat").read_text().rsplit(")", 1)[1].split()[1])
            except (OSError, IndexError, ValueError):
                continue
            if parent == pid:
                children.append(int(entry.name))
    return children + [grandchild for child in children for grandchild in descendants(child)]


def stop(pid):
    for process in [pid] + descendants(pid):
        try:
            os.kill(process, signal.SIGKILL)
        except ProcessLookupError:
            pass


def follow(command, folder, log_name, name, time_limit, pattern):
    """Run one tool, keep its log and echo its progress lines."""
    with open(folder / log_name, "w") as output:
        process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        # Back up the time-outs of the tools themselves
        watchdog = threading.Timer(time_limit + 60, stop, (process.pid,))
        watchdog.start()
        lines = []
        for line in process.stdout:
            output.write(line)
            lines.append(line)
            if re.search(pattern, line):
                shown = re.sub(r"\x1b\[[0-9;]*m", "", line.split("]", 1)[-1]).strip()
                log(f"{name}: {shown}")
        process.wait()
        watchdog.cancel()
    return process.returncode, lines


def run_sby(name, folder, time_limit):
    pattern = (r"summary: (engine|counterexample|\s+failed)|DONE|ERROR|Reached TIMEOUT"
               r"|Trying induction in step|Checking assertions in step \d*0\.")
    follow(["sby", "-j", "1", "-f", f"{name}.sby"], folder, "sby.log", name, time_limit, pattern)
    status = folder / name / "status"
    words = status.read_text().split() if status.exists() else []
    return words[0] if words else "ERROR"


def assertion(folder, output):
    """Source line of the assertion behind one output of the model."""
    names = json.loads((folder / "model.ywmap").read_text())["asserts"]
    if output >= len(names):
        return f"output {output}"
    sources = {}
    cell = None
    for line in (folder / "properties.txt").read_text().splitlines():
        if line and not line[0].isspace():
            cell = line.strip()
        match = re.search(r'src="([^":]+):(\d+)', line)
        if cell and match:
            sources[cell] = (match.group(1), int(match.group(2)))
    if names[output][-1] not in sources:
        # Name a labelled assertion without a source line by its label
        label = names[output][-1].lstrip("\\")
        return f"output {output}" if label.startswith("$") else label
    file_name, number = sources[names[output][-1]]
    lines = (folder / file_name).read_text().splitlines() if (folder / file_name).exists() else []
    text = lines[number - 1].strip() if number <= len(lines) else ""
    return f"{file_name}:{number} {text}".strip()


def search(name, folder, limit):
    """Look for a counterexample by random simulation and replay it."""
    reset = [line.split() for line in (folder / "model.aim").read_text().splitlines()]
    reset = [int(fields[1]) for fields in reset if fields[0] == "input" and fields[3:] == ["rst"]]
    if not reset:
        return None
    pattern = r"Simulation of"
    command = ABC_SEARCH.format(reset=reset[0], frames=SEARCH_FRAMES, limit=limit)
    code, lines = follow(["timeout", str(limit), "yosys-abc", "-c", command], folder, "abc_search.log", name,
                         limit, pattern)
    hit = re.search(r"asserted output (\d+) in frame (\d+)", "".join(lines))
    if code or not hit or not (folder / "search.aiw").exists():
        return None
    output, frame = int(hit.group(1)), int(hit.group(2))

    # Replay with the reset input at 0
    code, lines = follow(["yosys-abc", "-c", "read_aiger model.aig; fold; print_stats"], folder, "abc_stats.log",
                         name, limit, r"(?!)")
    stats = [line for line in lines if "i/o =" in line]
    if code or not stats:
        return None
    flops = int(re.search(r"lat =\s*(\d+)", stats[-1]).group(1))
    rows = [row for row in (folder / "search.aiw").read_text().splitlines() if row and not row.startswith("#")]
    steps = [row[:reset[0]] + "0" + row[reset[0] + 1:] for row in rows[1:]]
    (folder / "replay.aiw").write_text("\n".join(["1", f"b{output}", "0" * flops] + steps + ["."]) + "\n")
    code, lines = follow(["yosys-abc", "-c", ABC_REPLAY], folder, "abc_replay.log", name, limit,
                         r"verification")
    if code or "Counter-example verification succeeded" not in "".join(lines):
        log(f"{name}: the counterexample of the search does not replay")
        return None

    # Name the first frame of the trace in which any assertion fails. The
    # search reports the lowest-numbered output that fails in any frame,
    # which can be a later effect of the fault.
    (folder / "trace.txt").write_text("\n".join(steps) + "\n")
    command = ABC_TRACE.format(frames=len(steps))
    code, _ = follow(["yosys-abc", "-c", command], folder, "abc_trace.log", name, limit, r"(?!)")
    values = (folder / "trace_out.txt").read_text().splitlines() if (folder / "trace_out.txt").exists() else []
    first = next(((step, row) for step, row in enumerate(values) if "1" in row), None)
    if code or not first or first[0] > frame:
        log(f"{name}: the trace of the counterexample gives no first failing frame")
        return None
    frame = first[0]
    failing = "; ".join(assertion(folder, index) for index, bit in enumerate(first[1]) if bit == "1")
    (folder / "failing").write_text(f"{failing}\n{frame}\n")
    log(f"{name}: counterexample, {failing} fails in frame {frame}")
    return "FAIL"


def confirm(name, folder, text, limit):
    """Check a counterexample of the reduced model on the whole model.

    The sweep with constraints merges each constraint into a constant, so
    the reduced model has lost them and its counterexample may break one.
    A bounded check of the whole model, whose constraints fold into its
    assertions, must fail by the same frame. It also names the assertion."""
    hit = re.search(r"asserted in frame (\d+)", text)
    if not hit:
        log(f"{name}: the reduced model has no flops left, so its counterexample has no frame to check")
        return False
    frame = int(hit.group(1))
    command = f"read_aiger model.aig; fold; bmc3 -F {frame + 1} -T {limit}"
    _, lines = follow(["timeout", str(limit + 30), "yosys-abc", "-c", command], folder, "abc_confirm.log", name,
                      limit, r"was asserted in frame")
    hit = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", "".join(lines))
    if not hit:
        log(f"{name}: the counterexample of the reduced model breaks a constraint, the whole model holds "
            f"to frame {frame}")
        return False
    failing = assertion(folder, int(hit.group(1)))
    (folder / "failing").write_text(f"{failing}\n{hit.group(2)}\n")
    log(f"{name}: counterexample, {failing} fails in frame {hit.group(2)}")
    return True


def run_abc(name, folder, time_limit):
    start = time.monotonic()
    code, _ = follow(["yosys", "-q", "-l", "model.log", f"{name}.ys"], folder, "yosys.log", name, time_limit,
                     r"ERROR")
    if code:
        return "ERROR"
    limit = int(time_limit - (time.monotonic() - start))
    if limit > 0 and PROOFS[name].get("search") and search(name, folder, min(limit, 300)) == "FAIL":
        return "FAIL"
    limit = int(time_limit - (time.monotonic() - start))
    if limit <= 0:
        return "TIMEOUT"
    pattern = r"i/o =|Property|asserted in frame|Reached timeout|SATISFIABLE|^\s*\d+ : .*sec$"
    if PROOFS[name].get("keep_constraints"):
        sweep = SWEEP_KEEP
    elif PROOFS[name].get("latches_first"):
        sweep = SWEEP_LATCHES_FIRST
    else:
        sweep = SWEEP
    code, lines = follow(["timeout", str(limit), "yosys-abc", "-c", ABC_REDUCE.format(sweep=sweep)], folder,
                         "abc_reduce.log", name, time_limit, pattern)
    stats = [line for line in lines if "i/o =" in line]
    if code or not stats or not (folder / "reduced.aig").exists():
        return "TIMEOUT" if code == 124 else "ERROR"
    flops = int(re.search(r"lat =\s*(\d+)", stats[-1]).group(1))
    limit = max(1, int(time_limit - (time.monotonic() - start)))
    if flops == 0:
        command = ABC_COMBINATIONAL
    else:
        command = ABC_SEQUENTIAL.format(limit=limit)
    code, lines = follow(["timeout", str(limit + 30), "yosys-abc", "-c", command], folder, "abc.log", name,
                         time_limit, pattern)
    text = "".join(lines)
    if code == 0 and ("Property proved" in text or re.search(r"^UNSATISFIABLE", text, re.M)):
        return "PASS"
    if code == 0 and (re.search(r"was asserted in frame", text) or re.search(r"^SATISFIABLE", text, re.M)):
        limit = max(60, int(time_limit - (time.monotonic() - start)))
        return "FAIL" if confirm(name, folder, text, limit) else "UNKNOWN"
    return "TIMEOUT" if code == 124 or "timeout" in text.lower() else "UNKNOWN"


def run(name, build, time_limit):
    folder = prepare(name, build, time_limit)
    log(f"{name}: running in {folder}")
    start = time.monotonic()
    if PROOFS[name]["flow"] == "sby":
        result = run_sby(name, folder, time_limit)
    else:
        result = run_abc(name, folder, time_limit)
    return result, time.monotonic() - start


def main():
    global PREFIX
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--time-limit", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--bad", action="store_true", help="run the cases that must fail")
    parser.add_argument("--gating", action="store_true", help="prove that the clock gates open on every write")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    if arguments.gating:
        PREFIX = "gating-proofs-bad" if arguments.bad else "gating-proofs"
        names = arguments.names or (GATING_BAD if arguments.bad else GATING)
    else:
        names = arguments.names or (BAD if arguments.bad else GOOD)
    unknown = [name for name in names if name not in PROOFS]
    if unknown:
        raise SystemExit(f"unknown proofs: {' '.join(unknown)}")
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    results = {}

    # Check the reset of every copy that a proof reads
    copies = {(PROOFS[name]["unit"], None, False) for name in names}
    copies |= {(PROOFS[name]["unit"], PROOFS[name]["gold"], False) for name in names if PROOFS[name].get("gold")}
    copies |= {(PROOFS[name]["unit"], None, True) for name in names if PROOFS[name].get("open_gold")}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        checked = list(pool.map(lambda copy: check_reset(copy[0], build, copy[1], copy[2]), sorted(copies, key=str)))
    if not all(checked):
        log("FAIL, the reset check failed" if arguments.gating else "0 passed, 1 failed: the reset check failed")
        return 1

    def check(name):
        result, seconds = run(name, build, arguments.time_limit)
        expect = PROOFS[name]["expect"]
        failing = build / name / "failing"
        if result == "FAIL" and "failing" in PROOFS[name]:
            named = failing.read_text().split("\n")[0] if failing.exists() else "an unnamed assertion"
            if PROOFS[name]["failing"] not in named:
                log(f"{name}: the counterexample fails {named}, not {PROOFS[name]['failing']}")
                result = "FAIL ON ANOTHER ASSERTION"
        outcome = "as expected" if result == expect else f"expected {expect}"
        log(f"VERDICT {name}: {result} in {seconds:.0f} s ({outcome})")
        results[name] = result == expect

    # Prove the lemmas before any miter that assumes them
    for name in sorted({PROOFS[name]["needs"] for name in names if "needs" in PROOFS[name]}):
        check(name)
    ready = []
    for name in names:
        if name in results:
            continue
        if results.get(PROOFS[name].get("needs"), True):
            ready.append(name)
        else:
            log(f"VERDICT {name}: NOT RUN, its lemmas were not proven")
            results[name] = False
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        list(pool.map(check, ready))

    failures = sum(not results[name] for name in names)
    total = time.monotonic() - start
    if not arguments.gating:
        log(f"{len(names) - failures} passed, {failures} failed in {total:.0f} s")
    elif failures:
        log(f"FAIL, {failures} of {len(names)} proofs did not end as expected, in {total:.0f} s")
    elif arguments.bad:
        frames = [(build / name / "failing").read_text().split("\n")[1] for name in names]
        shown = ", ".join(f"{GATING_SHOWN[name]} in frame {frame}" for name, frame in zip(names, frames))
        log(f"PASS, the engine proof failed with a counterexample on each copy: {shown}, in {total:.0f} s")
    else:
        shown = ", ".join(GATING_SHOWN[name] for name in names)
        log(f"PASS, with scan_en at 0 {shown}, in {total:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
