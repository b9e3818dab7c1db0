#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_origins.py    Placed cells of a layout counted by origin
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NET_START = re.compile(r"^\s*-\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    masters = {}
    pins_of_net = defaultdict(list)
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == "nets":
                match = NET_START.match(line)
                if match:
                    net = match.group(1)
                for instance, pin in CONNECTION.findall(line):
                    if net is not None and instance != "PIN":
                        pins_of_net[net].append((instance, pin))
    if not masters:
        sys.exit(f"cell_origins: no components in {path}")
    return masters, pins_of_net


def origin(name, master):
    if master.startswith("FILLER"):
        return "filler"
    if master.startswith("TAPCELL") or name.startswith("PHY_EDGE") or name.startswith("TAP_"):
        return "tap and end cell"
    if master.startswith("fakeram"):
        return "macro"
    if name.startswith("clkbuf") or name.startswith("clkload") or name.startswith("clkinv"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith(("rebuffer", "remap", "split", "clone", "load_slew", "wire", "gate_clone")):
        return "timing and slew repair"
    if re.match(r"^(input|output)\d+$", name):
        return "port buffer"
    if master.startswith("SDF"):
        return "scan flip-flop"
    if master.startswith("DLL"):
        return "scan lockup latch"
    return "synthesized logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    masters, pins_of_net = read_def(args.def_file)
    counts = Counter(origin(name, master) for name, master in masters.items())

    # A hold buffer serves the shift paths when every load that its chain of
    # hold buffers reaches is a scan input
    drives = defaultdict(list)
    for net, pins in pins_of_net.items():
        drivers = [instance for instance, pin in pins if instance.startswith("hold") and pin == "Y"]
        for driver in drivers:
            drives[driver].extend((instance, pin) for instance, pin in pins if instance != driver)

    def loads(buffer, seen):
        found = []
        for instance, pin in drives.get(buffer, []):
            if instance.startswith("hold") and instance not in seen:
                seen.add(instance)
                found.extend(loads(instance, seen))
            elif not instance.startswith("hold"):
                found.append(pin)
        return found

    hold_modes = Counter()
    for name in masters:
        if origin(name, masters[name]) != "hold buffer":
            continue
        reached = loads(name, {name})
        if not reached:
            hold_modes["hold buffer, no load found"] += 1
        elif all(pin == "SI" for pin in reached):
            hold_modes["hold buffer, scan shift paths"] += 1
        elif any(pin == "SI" for pin in reached):
            hold_modes["hold buffer, both modes"] += 1
        else:
            hold_modes["hold buffer, functional paths"] += 1

    standard = sum(count for kind, count in counts.items() if kind not in ("filler", "tap and end cell", "macro"))
    order = ["synthesized logic", "scan flip-flop", "scan lockup latch", "port buffer", "clock tree",
             "timing and slew repair", "hold buffer"]
    print(f"{'Origin':40s} {'Cells':>8s} {'Share':>7s}")
    for kind in order:
        if counts[kind]:
            print(f"{kind:40s} {counts[kind]:8d} {100.0 * counts[kind] / standard:6.1f}%")
            if kind == "hold buffer":
                for mode, count in sorted(hold_modes.items()):
                    print(f"  {mode:38s} {count:8d}")
    print(f"{'standard cells':40s} {standard:8d}")
    for kind in ("tap and end cell", "macro", "filler"):
        print(f"{kind:40s} {counts[kind]:8d}")


if __name__ == "__main__":
    main()
