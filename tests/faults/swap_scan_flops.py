#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# swap_scan_flops.py    Two neighbours of a scan chain swapped
# ----------------------------------------------------------------------------

# Deliberate test bug. The flip-flops at POSITION and POSITION + 1 of CHAIN
# trade places in the netlist, so the chain keeps its length, its ends and
# its inversions, and shifts as before, but no longer follows the scan order
# of the views.

import argparse
import re
import sys


def chain_flops(path, chain):
    flops = []
    inside = False
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            inside = fields[1] == str(chain)
            continue
        if inside:
            flops.append(fields[2])
    return flops


def statement_span(text, name):
    instance = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(", text, re.M)
    if not instance:
        sys.exit(f"swap_scan_flops: no instance {name} in the netlist")
    return instance.start(), text.index(";", instance.start())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    arguments = parser.parse_args()

    flops = chain_flops(arguments.order, arguments.chain)
    if arguments.position + 2 >= len(flops):
        sys.exit(f"swap_scan_flops: chain {arguments.chain} has {len(flops)} flip-flops")
    first, second, following = flops[arguments.position:arguments.position + 3]

    text = open(arguments.netlist).read()
    scan_inputs = {}
    for name in (first, second, following):
        start, end = statement_span(text, name)
        found = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        if not found:
            sys.exit(f"swap_scan_flops: {name} has no SI connection")
        scan_inputs[name] = found.group(1)

    # first -> second -> following becomes second -> first -> following
    rewired = {second: scan_inputs[first], first: scan_inputs[following], following: scan_inputs[second]}
    for name, net in rewired.items():
        start, end = statement_span(text, name)
        statement = re.sub(r"\.SI\([^()]*\)", f".SI({net})", text[start:end])
        text = text[:start] + statement + text[end:]
    open(arguments.netlist, "w").write(text)
    print(f"swap_scan_flops: chain {arguments.chain} positions {arguments.position} and "
          f"{arguments.position + 1} swapped ({first}, {second})")


if __name__ == "__main__":
    main()
