#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_mix.py    Standard cells of a DEF by threshold flavour
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

FLAVOURS = [("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")]

# ASAP7 masters end in the flavour of their library
CELL_NAME = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>R|L|SL)$")

# Physical-only cells, which carry no logic and stay out of the share
PHYSICAL_KINDS = [("Taps", re.compile(r"^TAPCELL")),
                  ("Fillers", re.compile(r"^FILLER")),
                  ("Decaps", re.compile(r"^DECAP"))]


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------


def read_masters(path):
    """Count of each master in the COMPONENTS section, and the count that the
    section header states."""
    masters = {}
    stated = None
    parsed = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS"):
                    stated = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return masters, stated, parsed
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                masters[words[2]] = masters.get(words[2], 0) + 1
                parsed += 1
    return masters, stated, None


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------


def classify(masters):
    flavour_cells = {suffix: 0 for _, suffix in FLAVOURS}
    physical_cells = {kind: 0 for kind, _ in PHYSICAL_KINDS}
    macros = {}
    for master, count in masters.items():
        match = CELL_NAME.match(master)
        if not match:
            macros[master] = count
            continue
        kind = next((kind for kind, pattern in PHYSICAL_KINDS if pattern.match(match.group("base"))), None)
        if kind:
            physical_cells[kind] += count
        else:
            flavour_cells[match.group("flavour")] += count
    return flavour_cells, physical_cells, macros


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def report(path, flavour_cells, physical_cells, macros, limit, plan):
    lines = []
    total = sum(flavour_cells.values())
    slvt_share = 100.0 * flavour_cells["SL"] / total if total else 0.0

    lines.append("Vt mix of %s" % path)
    lines.append("")
    lines.append("Standard cells by threshold flavour")
    lines.append("  %-8s %-7s %10s %8s" % ("Flavour", "Suffix", "Cells", "Share"))
    for name, suffix in FLAVOURS:
        count = flavour_cells[suffix]
        share = 100.0 * count / total if total else 0.0
        lines.append("  %-8s %-7s %10s %7.1f%%" % (name, "_" + suffix, "{:,}".format(count), share))
    lines.append("  %-8s %-7s %10s %7.1f%%" % ("Total", "", "{:,}".format(total), 100.0 if total else 0.0))
    lines.append("")
    lines.append("Left out of the share")
    lines.append("  %-8s %10s  %s" % ("Kind", "Cells", "Masters"))
    macro_list = ", ".join("%s %d" % (name, count) for name, count in sorted(macros.items()))
    lines.append("  %-8s %10s  %s" % ("Macros", "{:,}".format(sum(macros.values())), macro_list or "none"))
    for kind, _ in PHYSICAL_KINDS:
        lines.append("  %-8s %10s" % (kind, "{:,}".format(physical_cells[kind])))
    lines.append("")

    passed = total > 0 and slvt_share <= limit
    if total == 0:
        lines.append("FAIL slvt share      no standard cells found")
    else:
        lines.append("%s slvt share      %.1f%% of %s standard cells, limit %g%%"
                     % ("PASS" if passed else "FAIL", slvt_share, "{:,}".format(total), limit))
        lines.append("note: the plan holds the base to %g%% SLVT, and this layout is %s it (%.1f%%)"
                     % (plan, "within" if slvt_share <= plan else "over", slvt_share))
    return lines, passed


def main():
    parser = argparse.ArgumentParser(description="Counts the standard cells of a DEF by threshold flavour.")
    parser.add_argument("--def", dest="def_path", default="build/flow/6_final.def")
    parser.add_argument("--limit", type=float, default=28.0, help="SLVT share limit in percent")
    parser.add_argument("--plan", type=float, default=20.0, help="SLVT share the base is held to, in percent")
    parser.add_argument("--out", default="build/checks/vt_mix.txt")
    arguments = parser.parse_args()

    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)

    # A DEF that can't be read fails the check and leaves a report saying so
    try:
        masters, stated, parsed = read_masters(arguments.def_path)
    except (OSError, ValueError, IndexError) as error:
        lines = ["FAIL vt mix         %s can't be read: %s" % (arguments.def_path, error)]
        passed = False
    else:
        if stated is None:
            lines = ["FAIL vt mix         %s has no COMPONENTS section" % arguments.def_path]
            passed = False
        elif parsed is None:
            lines = ["FAIL vt mix         %s: the COMPONENTS section has no end" % arguments.def_path]
            passed = False
        elif parsed != stated:
            lines = ["FAIL vt mix         %s: COMPONENTS states %d cells, %d read"
                     % (arguments.def_path, stated, parsed)]
            passed = False
        else:
            flavour_cells, physical_cells, macros = classify(masters)
            lines, passed = report(arguments.def_path, flavour_cells, physical_cells, macros,
                                   arguments.limit, arguments.plan)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
