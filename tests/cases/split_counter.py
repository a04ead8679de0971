#!/usr/bin/env python3
"""RTL copy with one error counter's increment split over two edges.

The low bits of the counter step first, and the carry out of them is
registered and added to the high bits on the next edge, so between 0x..3
and 0x..4 (with two low bits) the counter holds a value with the low bits
at 0 and the high bits not yet stepped. This is the same fault as a byte
split between 0x00FF and 0x0100, moved down to a low bit so that a bounded
check from reset reaches the carry after a few results."""

import argparse
import glob
import os
import shutil
import sys

TARGET_FILE = "install_engine.v"
COUNTERS = ("err_malformed", "err_full", "err_bucket_full", "err_not_found", "err_saturated")

# The clear of the last counter, then the step of the counters on a result
CLEAR_AND_PUSH = """      err_saturated <= 16'd0;
    end else if (push) begin
      case (push_status)
"""
CASE_END = """        default: begin
        end
      endcase
    end
  end
"""


def edits(counter, low):
    high = f"{counter}[15:{low}]"
    part = f"{counter}[{low - 1}:0]"
    return [
        (f"  reg [15:0] {counter};\n",
         f"  reg [15:0] {counter};\n  reg        split_carry;\n"),
        (CLEAR_AND_PUSH, f"""      err_saturated <= 16'd0;
      split_carry <= 1'b0;
    end else begin
      split_carry <= 1'b0;
      if (split_carry)
        {high} <= {high} + 1'b1;
      if (push) begin
      case (push_status)
"""),
        (CASE_END, CASE_END.replace("      endcase\n", "      endcase\n      end\n")),
        (f"""          if ({counter} != 16'hFFFF)
            {counter} <= {counter} + 16'd1;
""", f"""          if ({counter} != 16'hFFFF) begin
            {part} <= {part} + 1'b1;
            if (&{part})
              split_carry <= 1'b1;
          end
"""),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="folder of the RTL")
    parser.add_argument("output", help="folder for the copy")
    parser.add_argument("--counter", choices=COUNTERS, default="err_malformed")
    parser.add_argument("--low-bits", type=int, default=2, help="bits that step before the carry, 1 to 15")
    arguments = parser.parse_args()
    if not 1 <= arguments.low_bits <= 15:
        print(f"FAIL: --low-bits must be 1 to 15, not {arguments.low_bits}")
        return 1

    # Copy every source file
    sources = sorted(glob.glob(os.path.join(arguments.rtl, "*.v")))
    if not sources:
        print(f"FAIL: no RTL in {arguments.rtl}")
        return 1
    os.makedirs(arguments.output, exist_ok=True)
    for path in sources:
        shutil.copy(path, arguments.output)
    print(f"Copied {len(sources)} files to {arguments.output}")

    # Split the increment of one counter
    path = os.path.join(arguments.output, TARGET_FILE)
    with open(path) as handle:
        text = handle.read()
    for old, new in edits(arguments.counter, arguments.low_bits):
        if text.count(old) != 1:
            print(f"FAIL: expected the text below once in {TARGET_FILE}, found it {text.count(old)} times\n{old}")
            return 1
        text = text.replace(old, new)
    with open(path, "w") as handle:
        handle.write(text)
    low = arguments.low_bits
    print(f"Split {arguments.counter} in {TARGET_FILE}: bits {low - 1}:0 step first, "
          f"bits 15:{low} take the carry one edge later")
    return 0


if __name__ == "__main__":
    sys.exit(main())
