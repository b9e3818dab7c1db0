#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grid_check.py    Supply grid and macros of a revision against the base
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

SUPPLY_NETS = ("VDD", "VSS")
CELL_NAME = re.compile(r"^.+_ASAP7_75t_(R|L|SL)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER|LOCKED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|SHIELD\s+\S+)\s")


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------


def statements(header, lines, path, section):
    """Statements of a section, each from '-' to ';', with the count that
    its header states."""
    stated = int(header.split()[1])
    found = []
    words = []
    for line in lines:
        if line.startswith("END " + section):
            if words:
                raise DefError("%s: unfinished statement at END %s" % (path, section))
            if len(found) != stated:
                raise DefError("%s: %s states %d, %d read" % (path, section, stated, len(found)))
            return found
        words.extend(line.split())
        if words and words[-1].endswith(";"):
            if words[0] != "-":
                raise DefError("%s: unreadable %s statement: %s" % (path, section, " ".join(words)[:80]))
            found.append(" ".join(words))
            words = []
    raise DefError("%s: %s has no end" % (path, section))


def read_layout(path):
    """Via definitions, supply wiring by net and macro placements of a DEF."""
    vias = None
    supplies = None
    macros = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            section = line.split()[0] if line.strip() else ""
            if section not in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                continue
            found = statements(line, lines, path, section)
            if section == "VIAS":
                vias = collections.Counter(found)
            elif section == "COMPONENTS":
                macros = macro_placements(found, path)
            else:
                supplies = supply_wiring(found, path)
    for name, value in (("VIAS", vias), ("COMPONENTS", macros), ("SPECIALNETS", supplies)):
        if value is None:
            raise DefError("%s has no %s section" % (path, name))
    return vias, supplies, macros


def macro_placements(found, path):
    macros = {}
    for statement in found:
        words = statement.split()
        if CELL_NAME.match(words[2]):
            continue
        placement = PLACEMENT.search(statement)
        if not placement:
            raise DefError("%s: macro %s is not placed" % (path, words[1]))
        macros[words[1]] = (words[2], placement.group(1), int(placement.group(2)),
                            int(placement.group(3)), placement.group(4))
    return macros


def supply_wiring(found, path):
    """Each wire and via of a supply net as its own item, so that order does
    not count but every shape does."""
    wiring = {}
    for statement in found:
        name = statement.split()[1]
        if name not in SUPPLY_NETS:
            continue
        items = collections.Counter()
        for part in WIRING.split(statement.rstrip(";"))[1:]:
            for item in part.split(" NEW "):
                items[item.strip()] += 1
        wiring[name] = items
    missing = [name for name in SUPPLY_NETS if name not in wiring or not wiring[name]]
    if missing:
        raise DefError("%s: no wiring of %s" % (path, " ".join(missing)))
    return wiring


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------


def difference(base, revised, limit=3):
    lost = list((base - revised).elements())
    gained = list((revised - base).elements())
    return len(lost), len(gained), lost[:limit], gained[:limit]


def main():
    parser = argparse.ArgumentParser(description="Compares the supply grid and macros of a DEF with the base's.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--out", default="build/eco/grid_check.txt")
    arguments = parser.parse_args()

    lines = []
    passed = True
    try:
        base_vias, base_supplies, base_macros = read_layout(arguments.base)
        vias, supplies, macros = read_layout(arguments.revised)
    except (OSError, ValueError, IndexError, DefError) as error:
        lines.append("FAIL grid           %s" % error)
        passed = False
    else:
        lines.append("Grid and macros of %s against %s" % (arguments.revised, arguments.base))
        lines.append("")

        lost, gained, lost_items, gained_items = difference(base_vias, vias)
        ok = lost == 0 and gained == 0
        passed &= ok
        lines.append("%s vias            %d via definitions, %d lost, %d new"
                     % ("PASS" if ok else "FAIL", sum(base_vias.values()), lost, gained))
        lines.extend("       lost: %s" % item for item in lost_items)
        lines.extend("       new:  %s" % item for item in gained_items)

        for net in SUPPLY_NETS:
            lost, gained, lost_items, gained_items = difference(base_supplies[net], supplies[net])
            ok = lost == 0 and gained == 0
            passed &= ok
            lines.append("%s grid %-10s %d wires and vias, %d lost, %d new"
                         % ("PASS" if ok else "FAIL", net, sum(base_supplies[net].values()), lost, gained))
            lines.extend("       lost: %s" % item for item in lost_items)
            lines.extend("       new:  %s" % item for item in gained_items)

        moved = [name for name in base_macros if macros.get(name) != base_macros[name]]
        added = [name for name in macros if name not in base_macros]
        ok = bool(base_macros) and not moved and not added
        passed &= ok
        lines.append("%s macros          %d macros, %d moved, turned or missing, %d new"
                     % ("PASS" if ok else "FAIL", len(base_macros), len(moved), len(added)))
        for name in moved[:3]:
            lines.append("       %s: %s in the base, %s now" % (name, base_macros[name], macros.get(name, "missing")))
        for name in added[:3]:
            lines.append("       %s: new, %s" % (name, macros[name]))

    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
