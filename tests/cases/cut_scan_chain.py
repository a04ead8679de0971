#!/usr/bin/env python3
"""Netlist copy with one scan chain cut."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="pinner_oht")
    parser.add_argument("--chain", type=int, default=7)
    arguments = parser.parse_args()

    # Find the flop in the middle of the chain
    netlist = scan_chains.read_netlist(arguments.netlist, arguments.top)
    flops, _ = scan_chains.trace_chain(netlist, arguments.chain)
    victim = flops[len(flops) // 2]
    print(f"Cutting chain {arguments.chain} at flop {len(flops) // 2} of {len(flops)}: {victim.label}")

    # Leave its SI pin unconnected, as a lost wire would
    text = netlist.text
    statement = text[victim.name_offset:victim.end + 1]
    cut, count = re.subn(r"\.SI\s*\([^()]*\)", ".SI()", statement)
    if count != 1:
        print(f"FAIL: found {count} SI connections on {victim.label}")
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text[:victim.name_offset] + cut + text[victim.end + 1:])
    print(f"Wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
