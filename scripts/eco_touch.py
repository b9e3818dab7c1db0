#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_touch.py    ECO rounds' touched instances against the base
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

# ASAP7 masters end in the flavour of their library
CELL_NAME = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER|LOCKED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
KINDS = ["added", "removed", "resized", "moved"]


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------


def standard_cells(path):
    """Master, place and orientation of each standard cell of a DEF, taps,
    fillers, decaps and macros left out."""
    cells = {}
    stated = None
    statement = ""
    parsed = 0
    with open(path) as handle:
        for line in handle:
            if stated is None:
                if line.startswith("COMPONENTS"):
                    stated = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                if statement.strip():
                    raise DefError("%s: unfinished component before END COMPONENTS" % path)
                if parsed != stated:
                    raise DefError("%s: COMPONENTS states %d, %d read" % (path, stated, parsed))
                return cells
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise DefError("%s: unreadable component: %s" % (path, statement.strip()[:80]))
            parsed += 1
            name, master = words[1], words[2]
            statement_text = statement
            statement = ""
            if not CELL_NAME.match(master) or PHYSICAL.match(master):
                continue
            placement = PLACEMENT.search(statement_text)
            if not placement:
                raise DefError("%s: %s is not placed" % (path, name))
            cells[name] = (master, int(placement.group(2)), int(placement.group(3)), placement.group(4))
    if stated is None:
        raise DefError("%s has no COMPONENTS section" % path)
    raise DefError("%s: the COMPONENTS section has no end" % path)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------


def threshold_swap(master_a, master_b):
    match_a = CELL_NAME.match(master_a)
    match_b = CELL_NAME.match(master_b)
    return match_a.group("base") == match_b.group("base")


def compare(base, revised):
    """Instances of each kind of change from base to revised. A resized cell
    that also moved counts under both, as the sign-off figures do."""
    changes = {kind: [] for kind in KINDS}
    swaps = 0
    for name, state in revised.items():
        if name not in base:
            changes["added"].append(name)
            continue
        old = base[name]
        if old[0] != state[0]:
            changes["resized"].append(name)
            if threshold_swap(old[0], state[0]):
                swaps += 1
        if old[1:] != state[1:]:
            changes["moved"].append(name)
    changes["removed"] = [name for name in base if name not in revised]
    return changes, swaps


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Counts the instances that ECO rounds touched against the base DEF.")
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--round", action="append", default=[], metavar="NAME=DEF",
                        help="DEF of a round, in order; repeat for each round")
    parser.add_argument("--limit", type=float, default=3.0, help="budget in percent of the base's standard cells")
    parser.add_argument("--out", default="build/eco/touch.txt")
    arguments = parser.parse_args()

    lines = []
    passed = True
    try:
        if not arguments.round:
            raise DefError("no round given")
        base = standard_cells(arguments.base)
        if not base:
            raise DefError("%s has no standard cells" % arguments.base)
        budget = int(math.floor(len(base) * arguments.limit / 100.0))
        lines.append("Instances touched against %s" % arguments.base)
        lines.append("Base: %s standard cells without taps and fillers, budget %g%% = %s"
                     % ("{:,}".format(len(base)), arguments.limit, "{:,}".format(budget)))
        lines.append("")
        lines.append("  %-8s %-8s %8s %8s %8s %8s %10s %8s %8s" % (
            "Round", "Against", "Added", "Removed", "Resized", "Moved", "Vt swaps", "Sum", "Budget"))
        previous = base
        previous_name = "base"
        for entry in arguments.round:
            if "=" not in entry:
                raise DefError("round %s is not NAME=DEF" % entry)
            name, path = entry.split("=", 1)
            revised = standard_cells(path)
            comparisons = [("base", base)]
            if previous is not base:
                comparisons.insert(0, (previous_name, previous))
            for against_name, against in comparisons:
                changes, swaps = compare(against, revised)
                total = sum(len(changes[kind]) for kind in KINDS)
                lines.append("  %-8s %-8s %8s %8s %8s %8s %10s %8s %8s" % (
                    name, against_name,
                    *("{:,}".format(len(changes[kind])) for kind in KINDS),
                    "{:,}".format(swaps), "{:,}".format(total),
                    "{:,}".format(budget) if against is base else ""))
            changes, swaps = compare(base, revised)
            total = sum(len(changes[kind]) for kind in KINDS)
            if total > budget:
                passed = False
                lines.append("FAIL touch          %s: %s instances touched against the base, budget %s"
                             % (name, "{:,}".format(total), "{:,}".format(budget)))
            previous = revised
            previous_name = name
        if passed:
            lines.append("")
            lines.append("PASS touch          %s instances touched against the base after %s, budget %s (%.2f%%)"
                         % ("{:,}".format(total), previous_name, "{:,}".format(budget),
                            100.0 * total / len(base)))
    except (OSError, ValueError, DefError) as error:
        lines.append("FAIL touch          %s" % error)
        passed = False

    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
