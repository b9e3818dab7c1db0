#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_damage_def.py    Deliberate test bug: damages an ECO round's DEF
# ----------------------------------------------------------------------------
#
# python3 tests/faults/eco_damage_def.py KIND FILE.def, with KIND one of
#   strap   the first VDD stripe of the grid moves by one track
#   macro   the first macro moves by one micron
#   slvt    every standard cell takes its SLVT twin
#   move    5,000 standard cells move by one site

import os
import re
import sys

CELL = re.compile(r"^(\s*- \S+ )(\S+)_ASAP7_75t_(R|L|SL)( .*)$")
MACRO = re.compile(r"^(\s*- \S+ fakeram\S* \+ (?:FIXED|PLACED) \( )(\d+)( \d+ \).*)$")
STRIPE = re.compile(r"^(.*\bM6 \d+ \+ SHAPE STRIPE \( \d+ )(\d+)( \) \( \d+ )(\d+)( \).*)$")
PLACED = re.compile(r"^(.*\+ PLACED \( )(\d+)( \d+ \).*)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

MOVED_CELLS = 5000
SITE_WIDTH = 54
TRACK_PITCH = 576
MICRON = 1000


def damage(kind, line, section, state):
    if kind == "strap" and section == "SPECIALNETS" and not state["done"]:
        match = STRIPE.match(line)
        if match:
            state["done"] = 1
            shifted = [str(int(match.group(index)) + TRACK_PITCH) for index in (2, 4)]
            return match.group(1) + shifted[0] + match.group(3) + shifted[1] + match.group(5) + "\n"
    if kind == "macro" and section == "COMPONENTS" and not state["done"]:
        match = MACRO.match(line)
        if match:
            state["done"] = 1
            return match.group(1) + str(int(match.group(2)) + MICRON) + match.group(3) + "\n"
    if kind == "slvt" and section == "COMPONENTS":
        match = CELL.match(line.rstrip("\n"))
        if match and not match.group(2).startswith(PHYSICAL):
            state["done"] += 1
            return "%s%s_ASAP7_75t_SL%s\n" % (match.group(1), match.group(2), match.group(4))
    if kind == "move" and section == "COMPONENTS" and state["done"] < MOVED_CELLS:
        cell = CELL.match(line.rstrip("\n"))
        match = PLACED.match(line.rstrip("\n"))
        if cell and match and not cell.group(2).startswith(PHYSICAL):
            state["done"] += 1
            return match.group(1) + str(int(match.group(2)) + SITE_WIDTH) + match.group(3) + "\n"
    return line


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("strap", "macro", "slvt", "move"):
        raise SystemExit("usage: eco_damage_def.py strap|macro|slvt|move FILE.def")
    kind, path = sys.argv[1], sys.argv[2]
    state = {"done": 0}
    section = ""
    temporary = path + ".damaged"
    with open(path) as source, open(temporary, "w") as target:
        for line in source:
            words = line.split(None, 1)
            if words and words[0] in ("COMPONENTS", "SPECIALNETS", "NETS", "PINS", "VIAS"):
                section = words[0]
            elif words and words[0] == "END":
                section = ""
            target.write(damage(kind, line, section, state))
    if not state["done"]:
        os.remove(temporary)
        raise SystemExit("eco_damage_def.py: nothing to damage in %s" % path)
    os.replace(temporary, path)
    print("eco_damage_def.py: %s, %d changes in %s" % (kind, state["done"], path))


if __name__ == "__main__":
    main()
