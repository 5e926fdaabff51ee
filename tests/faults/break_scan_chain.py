#!/usr/bin/env python3
# ----------------------------------------------------------------
# break_scan_chain.py    Deliberate test bug: cut one scan chain
# ----------------------------------------------------------------
"""Deliberate test bug for the scan shift simulation. Ties the scan input
of the flip-flop at position 100 of chain 3 to 0 in a netlist, so that
the chain loses every bit shifted in ahead of it.

Usage: break_scan_chain.py NETLIST CHAINS
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist, chains = sys.argv[1], sys.argv[2]
    target = None
    with open(chains) as order:
        for line in order:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "3" and fields[1] == "100":
                target = fields[2].replace("\\", "")
    if target is None:
        sys.exit(f"break_scan_chain: {chains} has no position 100 in chain 3")

    text = open(netlist).read()
    # The instance line names the flop with escaped brackets and a space
    # before its connection list; its SI pin follows within the instance.
    escaped = "\\" + target + " " if "[" in target or "$" in target else target + " "
    start = text.find(escaped)
    if start < 0:
        sys.exit(f"break_scan_chain: {target} is not in {netlist}")
    end = text.find(");\n", start)
    instance = text[start:end]
    broken, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", instance, count=1)
    if count != 1:
        sys.exit(f"break_scan_chain: {target} has no SI connection")
    open(netlist, "w").write(text[:start] + broken + text[end:])
    print(f"break_scan_chain: SI of {target} tied to 0")


if __name__ == "__main__":
    main()
