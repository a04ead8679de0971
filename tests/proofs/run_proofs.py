#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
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

ENGINE_CASE_END = """            default: begin
            end
          endcase
"""

COMPARE_WAIT_INDEX = """                if (compare_equal) begin
                  index <= candidate_index;
                  alloc_settled <= 1'b1;
"""

COMPARE_WAIT_FULL = """                  end else if (full) begin
                    state <= S_DONE;
                    status <= STATUS_BUCKET_FULL;
                    index <= 10'd0;
                    locked <= 1'b0;
                    alloc_settled <= 1'b1;
                  end else begin
                    state <= S_ALLOC;
"""

# Each mutation is a list of replacements made only in the gate copy. The
# register that a mutant changes loses its assignments in the case arm and
# gets them back in one statement after the case, below the reset, take
# and retire arms as before. No two assignments to it then overlap, because
# a Verilog frontend was seen to let an earlier assignment to a whole
# register win over a later one to one of its bits.
MUTATIONS = {
    "mutant7": {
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
    "mutant25": {
        "file": "rtl/install_engine.v",
        "edits": [
            ("""              if (rehash_done[i]) begin
                hash <= rehash_value;
""", """              if (rehash_done[i]) begin
"""),
            (ENGINE_CASE_END, ENGINE_CASE_END + """          if ((state == S_DELETE_HASH || i == 4) && rehash_done[i])
            hash <= rehash_value;
"""),
        ],
    },
    "mutant27": {
        "file": "rtl/install_intake.v",
        "edits": [
            ("            slice <= 128'd0;\n",
             "            slice <= (buffer == 1 && unit == 3) ? (128'd1 << 62) : 128'd0;\n"),
        ],
    },
    "mutant93": {
        "file": "rtl/install_engine.v",
        "edits": [
            (COMPARE_WAIT_INDEX, COMPARE_WAIT_INDEX.replace("                  index <= candidate_index;\n", "")),
            (COMPARE_WAIT_FULL, COMPARE_WAIT_FULL.replace("                    index <= 10'd0;\n", "")),
            (ENGINE_CASE_END, ENGINE_CASE_END + """          if (state == S_COMPARE_WAIT && (compare_done[i] || i == 0)) begin
            if (compare_equal)
              index <= candidate_index;
            else if (!(|candidates_left) && full)
              index <= 10'd0;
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
}

# Proofs: unit, the gate's mutation (None: both copies unmutated), the
# flow (sby file, or a model script whose miter goes through signal
# correspondence), the lemma proof whose facts a miter assumes, and the
# result that the run must give
PROOFS = {
    "install_engine_lemmas": {"unit": "install_engine", "mutation": None, "flow": "sby", "expect": "PASS"},
    "mutant7": {"unit": "refcount_table", "mutation": "mutant7", "flow": "sby", "expect": "PASS"},
    "mutant25": {"unit": "install_engine", "mutation": "mutant25", "flow": "abc",
                 "needs": "install_engine_lemmas", "expect": "PASS"},
    "mutant93": {"unit": "install_engine", "mutation": "mutant93", "flow": "abc",
                 "needs": "install_engine_lemmas", "expect": "PASS"},
    "mutant27_intake": {"unit": "install_intake", "mutation": "mutant27", "flow": "abc", "expect": "PASS"},
    "mutant27_engine": {"unit": "install_engine", "mutation": None, "flow": "abc",
                        "needs": "install_engine_lemmas", "expect": "PASS"},
    "bad_mutant105": {"unit": "refcount_table", "mutation": "mutant105", "flow": "sby", "expect": "FAIL"},
    "bad_mutant27_ports": {"unit": "install_intake", "mutation": "mutant27", "flow": "sby", "expect": "FAIL"},
    "bad_malformed0": {"unit": "install_engine", "mutation": "malformed0", "flow": "abc",
                       "needs": "install_engine_lemmas", "expect": "FAIL"},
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
write_aiger -I -B -zinit -map model.aim model.aig
"""

# Merge the signals that induction proves equal under the constraints, then
# fold the constraints into one property. What is left has no flops when
# every pair merged, and a SAT check settles it, because the reachability
# engine leaves a property without flops undecided.
ABC_REDUCE = ("read_aiger model.aig; print_stats; scorr -c -m; print_stats; fold; strash; orpos; print_stats; "
              "write_aiger reduced.aig")
ABC_COMBINATIONAL = "read_aiger reduced.aig; iprove"
ABC_SEQUENTIAL = "read_aiger reduced.aig; pdr -v -T {limit}"

GOOD = ["mutant7", "mutant27_intake", "mutant25", "mutant93", "mutant27_engine"]
BAD = ["bad_mutant105", "bad_mutant27_ports", "bad_malformed0"]


def log(message):
    print(f"mutant-proofs: {message}", flush=True)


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


def clock_gates_as_enables(text):
    """Replace each clock gate by an enable on its flops.

    The gate latches enable | test_enable while the clock is low, so a flop
    on the gated clock takes its input at a clock edge exactly when that OR
    was 1 before the edge. A clock enable gives the same cycle behaviour and
    keeps the proof on one clock."""
    pattern = re.compile(r"clock_gate\s+\w+\s*\((.*?)\)\s*;", re.S)
    while True:
        match = pattern.search(text)
        if not match:
            return text
        ports = connections(match.group(1))
        enable = f"(({ports['enable']}) | ({ports['test_enable']}))"
        text = text[:match.start()] + text[match.end():]
        sensitivity = f"@(posedge {ports['gated_clk']})"
        if sensitivity not in text:
            raise SystemExit(f"no flop on {ports['gated_clk']}")
        text = text.replace(sensitivity, f"@(posedge {ports['clk']}) if {enable}")


def copy_rtl(target, copy, mutation):
    """Copy the RTL with every module renamed to copy_name."""
    target.mkdir(parents=True)
    sources = sorted((ROOT / "rtl").glob("*.v"))
    modules = [re.search(r"^module\s+(\w+)", source.read_text(), re.M).group(1) for source in sources]
    for source in sources:
        text = source.read_text()
        name = f"rtl/{source.name}"
        if mutation and MUTATIONS[mutation]["file"] == name:
            for old, new in MUTATIONS[mutation]["edits"]:
                if text.count(old) != 1:
                    raise SystemExit(f"{mutation}: the text to replace occurs {text.count(old)} times in {name}")
                text = text.replace(old, new)
        text = clock_gates_as_enables(text)
        for module in modules:
            text = re.sub(rf"\b{module}\b", f"{copy}_{module}", text)
        (target / source.name).write_text(text)


UNIT_FILES = {
    "refcount_table": ["refcount_table"],
    "install_intake": ["template_hash", "install_intake"],
    "install_engine": ["template_hash", "template_compare", "bucket_table", "table_sweep", "refcount_table",
                       "install_engine"],
}


def check_reset(unit, build):
    """Check that two reset cycles set every flop of the unit.

    The proofs start both copies from zeros. This is no loss only if no
    flop still holds its power-up value after the reset, which a
    simulation with undefined initial values and defined inputs shows."""
    folder = build / f"reset_{unit}"
    if folder.exists():
        shutil.rmtree(folder)
    copy_rtl(folder / "gold", "gold", None)
    files = " ".join(f"gold/{name}.v" for name in UNIT_FILES[unit])
    parameters = " -G CONTEXTS=6" if unit == "install_engine" else ""
    script = (f"plugin -i slang; read_slang --top gold_{unit}{parameters} {files}; hierarchy -top gold_{unit}; "
              "proc; flatten; memory -nomap; memory_map; opt_clean; "
              "sat -seq 3 -set-init-undef -enable_undef -set-def-inputs -set-at 1 rst 1 -set-at 2 rst 1 -show-regs")
    result = subprocess.run(["yosys", "-p", script], cwd=folder, capture_output=True, text=True)
    (folder / "sat.log").write_text(result.stdout + result.stderr)
    after = [line.split() for line in result.stdout.splitlines() if line.split()[:1] == ["3"]]
    unset = [fields[1] for fields in after if "x" in fields[-1]]
    if result.returncode or not after or unset:
        log(f"{unit}: reset check FAILED, {len(after)} flops read, unset after two reset cycles: {' '.join(unset)}")
        return False
    log(f"{unit}: all {len(after)} flops are set after two reset cycles, whatever their power-up values")
    return True


def prepare(name, build, time_limit):
    proof = PROOFS[name]
    folder = build / name
    if folder.exists():
        shutil.rmtree(folder)
    copy_rtl(folder / "gold", "gold", None)
    copy_rtl(folder / "gate", "gate", proof["mutation"])
    for wrapper in list(HERE.glob("*.sv")) + list(HERE.glob("*.svh")):
        shutil.copy(wrapper, folder)
    if proof["flow"] == "sby":
        text = (HERE / f"{name}.sby").read_text()
        (folder / f"{name}.sby").write_text(text.replace("[options]\n", f"[options]\ntimeout {time_limit}\n", 1))
    else:
        text = (HERE / f"{name}.ys").read_text()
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


def run_abc(name, folder, time_limit):
    start = time.monotonic()
    code, _ = follow(["yosys", "-q", "-l", "model.log", f"{name}.ys"], folder, "yosys.log", name, time_limit,
                     r"ERROR")
    if code:
        return "ERROR"
    limit = max(1, int(time_limit - (time.monotonic() - start)))
    pattern = r"i/o =|Property|asserted in frame|Reached timeout|SATISFIABLE|^\s*\d+ : .*sec$"
    code, lines = follow(["timeout", str(limit), "yosys-abc", "-c", ABC_REDUCE], folder, "abc_reduce.log", name,
                         time_limit, pattern)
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
        return "FAIL"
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
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--time-limit", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--bad", action="store_true", help="run the cases that must fail")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    names = arguments.names or (BAD if arguments.bad else GOOD)
    unknown = [name for name in names if name not in PROOFS]
    if unknown:
        raise SystemExit(f"unknown proofs: {' '.join(unknown)}")
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    results = {}

    units = sorted({PROOFS[name]["unit"] for name in names})
    if not all([check_reset(unit, build) for unit in units]):
        log("0 passed, 1 failed: the reset check failed")
        return 1

    def check(name):
        result, seconds = run(name, build, arguments.time_limit)
        expect = PROOFS[name]["expect"]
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
    log(f"{len(names) - failures} passed, {failures} failed in {time.monotonic() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
