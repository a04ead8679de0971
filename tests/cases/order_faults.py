#!/usr/bin/env python3
"""RTL copies with one engine fault each, for the order testbench."""

import argparse
import glob
import os
import re
import shutil
import sys

TARGET_FILE = "install_engine.v"

TRANSIT_TERM = re.compile(
    r"(      free_transit_overlap\[self\] =)\n"
    r"        \(free_valid_q && runs_overlap\(.*?\)\);\n",
    re.DOTALL)

ALLOC_TERM = (
    "        if (age[self*C+other] && alloc_finish[other] && alloc_ok &&\n"
    "            runs_overlap(alloc_base, context_size[2*other +: 2],\n"
    "                         context_index[10*self +: 10], context_size[2*self +: 2]))\n"
    "          older_install_holds[self] = 1'b1;\n")

# Drawn mutants, each confined to the context or the call where the mutant
# check placed it. M31 takes the engine register term of context 1, where a
# two-unit run of the context covers its whole row. M104 lets context 1's
# free past older ready deletes.
ENGINE_REGISTER_TERM = (
    "        (free_valid_q && runs_overlap(free_base_q, free_size_q,\n"
    "                                      context_index[10*self +: 10], context_size[2*self +: 2])) ||\n")

WHOLE_ROW_PAIR_TERM = (
    "        (free_valid_q && (self != 1 ?\n"
    "          runs_overlap(free_base_q, free_size_q,\n"
    "                       context_index[10*self +: 10], context_size[2*self +: 2]) :\n"
    "          free_base_q[9:2] == context_index[10*self+2 +: 8] &&\n"
    "          |(run_cover(free_base_q[1:0], free_size_q) &\n"
    "            (context_size[2*self +: 2] == 2'd0 ? 4'b0001 << context_index[10*self +: 2] : 4'b1111)))) ||\n")

# Fault name, what it breaks, and the edit as (pattern, replacement)
FAULTS = [
    ("F1", "rule 5b without the frees on their way to the map",
     TRANSIT_TERM, r"\1 1'b0;\n"),
    ("F2", "every ready free granted at once",
     "  assign free_grant = oldest(free_ready, age);\n",
     "  assign free_grant = free_ready;\n"),
    ("F3", "frees that do not wait for older installs to settle",
     "  wire [C-1:0] free_ready = free_request & ~older_alloc_pending;\n",
     "  wire [C-1:0] free_ready = free_request;\n"),
    ("F4", "an install's run taken only from its index",
     ALLOC_TERM, ""),
    ("F5", "rule 5b without the older deletes of an overlapping run",
     "(context_run_allocated & ~older_delete_overlap & ~older_install_holds &\n",
     "(context_run_allocated & ~older_install_holds &\n"),
    ("F6", "rule 5 dropped, so that every delete starts at once",
     "  assign delete_start = ~older_install_busy |\n",
     "  assign delete_start = {C{1'b1}} | ~older_install_busy |\n"),
    ("F7", "rule 5b without the map, so that the run flag reads as always set",
     "(context_run_allocated & ~older_delete_overlap & ~older_install_holds &\n",
     "(~older_delete_overlap & ~older_install_holds &\n"),
    ("M31", "survivor 31, context 1 reading a two-unit run as its whole row against the engine's free register",
     ENGINE_REGISTER_TERM, WHOLE_ROW_PAIR_TERM),
    ("M95", "survivor 95, context 0 clearing its run flag in every cycle after the take",
     "        else if (run_freed)\n",
     "        else if (run_freed || i == 0)\n"),
    ("M104", "survivor 104, context 1 granted its free past older ready deletes",
     "  assign free_grant = oldest(free_ready, age);\n",
     "  assign free_grant = oldest(free_ready, age) | {{(C-2){1'b0}}, free_ready[1], 1'b0};\n"),
    ("F8", "a flush whose request a fabric reset dropped keeps the old seed",
     "  wire seed_load = flush_state == FLUSH_FINISH;\n",
     "  wire seed_load = (flush_state == FLUSH_FINISH) & flush_pending;\n"),
    ("F9", "FLUSH_RELEASE held while a request is pending, which a request first pending there never leaves",
     "        default:\n          flush_state <= FLUSH_IDLE;\n",
     "        default:\n          if (!flush_pending)\n            flush_state <= FLUSH_IDLE;\n"),
]


def apply_fault(text, pattern, replacement):
    """Return the edited text, or None unless the pattern occurs exactly once."""
    if isinstance(pattern, str):
        if text.count(pattern) != 1:
            return None
        return text.replace(pattern, replacement)
    edited, count = pattern.subn(replacement, text)
    return edited if count == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="folder of the RTL")
    parser.add_argument("output", help="folder that receives one copy per fault")
    arguments = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(arguments.rtl, "**", "*.v"), recursive=True))
    if not sources:
        print(f"FAIL: no RTL in {arguments.rtl}")
        return 1
    with open(os.path.join(arguments.rtl, TARGET_FILE)) as handle:
        original = handle.read()

    for name, what, pattern, replacement in FAULTS:
        # Copy every source file, the derivative's wrappers in their own folder
        folder = os.path.join(arguments.output, name)
        for path in sources:
            target = os.path.join(folder, os.path.relpath(path, arguments.rtl))
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy(path, target)

        # Edit the engine and check that the edit took
        edited = apply_fault(original, pattern, replacement)
        if edited is None or edited == original:
            print(f"FAIL: {name}: the text to edit does not occur exactly once in {TARGET_FILE}")
            return 1
        with open(os.path.join(folder, TARGET_FILE), "w") as handle:
            handle.write(edited)
        print(f"{name}: {what}, in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
