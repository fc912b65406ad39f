#!/usr/bin/env python3
"""Swaps the scan inputs of two scan flops of a netlist.

usage: swap_scan_inputs.py NETLIST OUT FIRST SECOND
FIRST and SECOND count the scan flops in the order of the netlist.
"""

import re
import sys


def main():
    netlist, out, first, second = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    text = open(netlist).read()

    # each scan flop's instance text, up to its closing parenthesis
    flops = list(re.finditer(r"^\s*SDFH\S+\s+\S+\s*\((.*?)\);", text, re.M | re.S))
    if max(first, second) >= len(flops):
        sys.exit(f"{netlist} has {len(flops)} scan flops")
    pins = []
    for index in (first, second):
        match = re.search(r"\.SI\(([^()]*)\)", flops[index].group(0))
        if not match:
            sys.exit(f"scan flop {index} has no SI connection")
        pins.append((flops[index].start() + match.start(1), flops[index].start() + match.end(1), match.group(1)))
    if pins[0][2] == pins[1][2]:
        sys.exit("both scan inputs are on one net")

    # the later one first, so that the earlier offsets stay valid
    for (start, end, _), net in sorted(zip(pins, [pins[1][2], pins[0][2]]), reverse=True):
        text = text[:start] + net + text[end:]
    open(out, "w").write(text)
    print(f"scan inputs of flops {first} and {second} swapped: {pins[0][2].strip()} and {pins[1][2].strip()}")


if __name__ == "__main__":
    main()
