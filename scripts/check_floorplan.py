#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py    Placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------


def read_settings(path):
    """Values of the plain 'set NAME VALUE' lines, braced lists included."""
    text = open(path).read()
    values = {}
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            values[match.group(1)] = text[start + 1:index]
            position = index + 1
        else:
            end = text.index("\n", start)
            values[match.group(1)] = text[start:end].split("#")[0].strip()
            position = end
    return values


def words(value):
    return re.sub(r"[{}]", " ", value).split()


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------


def read_lef_sizes(files):
    sizes = {}
    for path in files:
        name = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif name and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wire_layers = {}
        self.units = 1000.0
        self.die = None
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        for line in open(path):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            fields = stripped.split()
            if section is None:
                if fields[0] == "UNITS":
                    self.units = float(fields[3])
                elif fields[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", stripped)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif fields[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = fields[0]
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                self.add_component(text)
            elif section == "PINS":
                self.add_pin(text)
            elif section == "NETS":
                self.add_net(text)

    def add_component(self, text):
        fields = text.split()
        name, master = unescape(fields[1]), fields[2]
        location = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if location:
            status, x, y, orientation = location.groups()
            self.components[name] = (master, int(x), int(y), orientation, status)
        else:
            self.components[name] = (master, None, None, None, "UNPLACED")

    def add_pin(self, text):
        fields = text.split()
        name = unescape(fields[1])
        location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        self.pins[name] = (int(location.group(1)), int(location.group(2))) if location else None

    def add_net(self, text):
        head = text.split("(", 1)[0].split()
        name = unescape(head[1])
        connections = [(unescape(instance), pin) for instance, pin in
                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0])]
        self.nets[name] = connections
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", text))
        if layers:
            self.wire_layers[name] = layers


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print("%s %-20s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check_settings(settings, report):
    chains = words(settings["scan_chains"])
    counts = dict(zip(chains[0::2], [int(count) for count in chains[1::2]]))
    report.result("settings-chains", counts == {"core_clk": 8, "hclk": 1},
                  "scan chains by clock %s" % counts)
    top = settings["top_routing_layer"]
    signal_top = settings["signal_layers"].split("-")[-1]
    clock_top = settings["clock_layers"].split("-")[-1]
    layers_ok = all(layer in ["M%d" % index for index in range(1, 8)] for layer in (top, signal_top, clock_top))
    report.result("settings-layers", layers_ok,
                  "top routing layer %s, signal up to %s, clock up to %s" % (top, signal_top, clock_top))
    report.result("settings-outline", float(settings["target_utilization"]) == 0.66
                  and float(settings["max_aspect"]) <= 1.3,
                  "utilization aim %s, aspect limit %s" % (settings["target_utilization"], settings["max_aspect"]))


def check_outline(design, sizes, settings, core, report):
    units = design.units
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    cell_area = 0.0
    for master, x, y, orientation, status in design.components.values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        cell_area += width * height
    utilization = 100.0 * cell_area / core_area
    aim = 100.0 * float(settings["target_utilization"])
    tolerance = 4.0
    report.result("utilization", abs(utilization - aim) <= tolerance,
                  "%.1f %% of the core (aim %.0f %%, within %.0f points)" % (utilization, aim, tolerance))
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    aspect = max(width, height) / min(width, height)
    report.result("aspect", aspect <= float(settings["max_aspect"]),
                  "core %.2f x %.2f um, aspect %.3f" % (width, height, aspect))


def placed_box(design, sizes, name):
    master, x, y, orientation, status = design.components[name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + int(round(width * design.units)), y + int(round(height * design.units)))


def check_macros(design, sizes, settings, report):
    units = design.units
    macro_master = settings["macro_master"]
    rows = [words(row) for row in re.findall(r"\{([^{}]*)\}", settings["tile_rows"])]
    macros = {name: value for name, value in design.components.items() if value[0] == macro_master}
    expected = int(settings["bank_count"]) * 2 * len(rows)
    report.result("macro-count", len(macros) == expected, "%d %s placed, %d expected" % (len(macros), macro_master, expected))

    wrong = []
    placement = {}
    for name, (master, x, y, orientation, status) in sorted(macros.items()):
        found = re.search(r"gen_bank\[(\d+)\][./]u_bank[./](u_[a-z]+\d)[./]", name)
        if not found or x is None:
            wrong.append("%s has no place in a tile" % name)
            continue
        bank, role = int(found.group(1)), found.group(2)
        for row_index, row in enumerate(rows):
            if role in row:
                column = row.index(role)
                want = "FN" if column == 0 else "N"
                if orientation != want:
                    wrong.append("%s is %s, not %s" % (name, orientation, want))
                placement[(bank, row_index, column)] = placed_box(design, sizes, name)
    report.result("macro-orientation", not wrong and len(placement) == expected,
                  "west columns mirrored (FN), east columns unmirrored (N)" if not wrong else "; ".join(wrong[:5]))

    # Tile order: banks from west to east, rows from south to north, channel width
    channel = float(settings["channel_width"])
    faults = []
    for (bank, row_index, column), box in placement.items():
        if column == 0 and (bank, row_index, 1) in placement:
            gap = (placement[(bank, row_index, 1)][0] - box[2]) / units
            if abs(gap - channel) > 0.5:
                faults.append("bank %d row %d channel %.2f um" % (bank, row_index, gap))
        if (bank + 1, row_index, column) in placement and placement[(bank + 1, row_index, column)][0] <= box[0]:
            faults.append("bank %d is not west of bank %d" % (bank, bank + 1))
        if (bank, row_index + 1, column) in placement and placement[(bank, row_index + 1, column)][1] <= box[1]:
            faults.append("bank %d row %d is not south of row %d" % (bank, row_index, row_index + 1))
    report.result("macro-tiles", not faults, "tiles in order, %.1f um channels" % channel if not faults else "; ".join(faults[:5]))
    return [placed_box(design, sizes, name) for name in macros]


def check_keepouts(design, sizes, settings, macro_boxes, report):
    keepout = int(round(float(settings["macro_keepout"]) * design.units))
    halos = [(box[0] - keepout, box[1] - keepout, box[2] + keepout, box[3] + keepout) for box in macro_boxes]
    inside = []
    for name, (master, x, y, orientation, status) in design.components.items():
        if master == settings["macro_master"] or x is None:
            continue
        box = placed_box(design, sizes, name)
        for halo in halos:
            if box[0] < halo[2] and box[2] > halo[0] and box[1] < halo[3] and box[3] > halo[1]:
                inside.append(name)
                break
    report.result("keepouts", not inside,
                  "no cell within %s um of a macro" % settings["macro_keepout"] if not inside
                  else "%d cells inside keep-outs, such as %s" % (len(inside), inside[0]))


def check_pins(design, settings, report):
    die = design.die
    middle = (die[0] + die[2]) / 2.0
    window = float(settings["north_window"]) * design.units / 2.0
    sides = [("west", words(settings["west_ports"])), ("north", words(settings["north_ports"])),
             ("south", words(settings["south_ports"]) + words(settings["clock_ports"]))]
    faults = []
    counted = 0
    for name, location in sorted(design.pins.items()):
        if name in ("VDD", "VSS"):
            continue
        side = next((side for side, patterns in sides if matches(name, patterns)), None)
        if side is None:
            faults.append("%s has no edge in the settings" % name)
            continue
        if location is None:
            faults.append("%s is not placed" % name)
            continue
        counted += 1
        x, y = location
        if side == "west" and x > die[0] + 1000:
            faults.append("%s is not on the west edge" % name)
        if side == "north" and (y < die[3] - 1000 or abs(x - middle) > window):
            faults.append("%s is not in the middle of the north edge" % name)
        if side == "south" and y > die[1] + 1000:
            faults.append("%s is not on the south edge" % name)
        if matches(name, words(settings["clock_ports"])) and abs(x - middle) > 0.1 * (die[2] - die[0]):
            faults.append("%s is not near the middle of the south edge" % name)
    report.result("pin-edges", not faults,
                  "%d ports on their edges" % counted if not faults else "; ".join(faults[:5]))


def clock_port(design, driver_of, net):
    """Clock port behind a net, through clock gates, buffers and inverters."""
    for depth in range(64):
        if net is None:
            return None
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN":
                return pin
        if net not in driver_of:
            return None
        instance = driver_of[net]
        net = design.input_net.get((instance, "CLK")) or design.input_net.get((instance, "A"))
    return None


def buffered_nets(loads, net_of, net):
    """The net and those behind buffers on it, a few levels deep."""
    found = [net]
    frontier = [net]
    for depth in range(8):
        frontier = [net_of[(instance, "Y")] for current in frontier for instance, pin in loads.get(current, [])
                    if pin == "A" and (instance, "Y") in net_of]
        found += frontier
    return found


def scan_loads(loads, net_of, net):
    return [instance for current in buffered_nets(loads, net_of, net)
            for instance, pin in loads.get(current, []) if pin == "SI"]


def check_chains(design, settings, report):
    outputs = {"Y", "QN", "Q", "GCLK", "H", "L"}
    driver_of = {}
    net_of = {}
    design.input_net = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            net_of[(instance, pin)] = net
            if pin in outputs:
                driver_of[net] = instance
            else:
                design.input_net[(instance, pin)] = net
    loads = design.nets
    port_net = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net

    chains = words(settings["scan_chains"])
    domains = []
    for clock, count in zip(chains[0::2], chains[1::2]):
        domains += [clock] * int(count)
    scan_flops = {name for name, value in design.components.items() if value[0].startswith("SDF")}
    excluded = words(settings["scan_exclude"])
    seen = set()
    faults = []
    lengths = []
    for index, clock in enumerate(domains):
        net = port_net.get("%s[%d]" % (settings["scan_in_port"], index))
        length = 0
        while True:
            following = scan_loads(loads, net_of, net)
            if len(following) != 1:
                break
            flop = following[0]
            if flop in seen:
                faults.append("chain %d loops at %s" % (index, flop))
                break
            seen.add(flop)
            length += 1
            if matches(flop, excluded):
                faults.append("chain %d holds the synchronizer stage %s" % (index, flop))
            domain = clock_port(design, driver_of, design.input_net.get((flop, "CLK")))
            if domain != clock:
                faults.append("chain %d (%s) holds %s clocked by %s" % (index, clock, flop, domain))
            net = net_of.get((flop, "QN"))
            if net is None:
                break
        # The chain's last bit reaches its scan output directly or through buffers
        output = "%s[%d]" % (settings["scan_out_port"], index)
        reaches = any(instance == "PIN" and pin == output
                      for current in buffered_nets(loads, net_of, net) for instance, pin in loads.get(current, []))
        if not reaches or length == 0:
            faults.append("chain %d does not run from %s[%d] to %s" % (index, settings["scan_in_port"], index, output))
        lengths.append(length)
    missing = scan_flops - seen
    if missing:
        faults.append("%d scan flip-flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    report.result("scan-chains", not faults,
                  "%d chains (%s), lengths %s" % (len(domains), " ".join(chains), lengths) if not faults
                  else "; ".join(faults[:5]))


def check_routing(design, settings, report):
    allowed = {"M%d" % index for index in range(1, 8)}
    top = settings["top_routing_layer"]
    allowed &= {"M%d" % index for index in range(1, int(top[1:]) + 1)}
    outside = {net: layers - allowed for net, layers in design.wire_layers.items() if layers - allowed}
    routed = len(design.wire_layers)
    report.result("routing-layers", routed > 0 and not outside,
                  "%d routed nets on M1 to %s" % (routed, top) if routed and not outside
                  else ("no routed nets" if not routed else
                        "%d nets above %s, such as %s on %s" % (len(outside), top, *next(iter(outside.items())))))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Holds a placed and a routed DEF to the floorplan and scan targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lef_files = glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lef_files.append(os.path.join(arguments.platform, "lef", settings["macro_master"] + ".lef"))
    sizes = read_lef_sizes(lef_files)
    if len(sizes) < 100:
        sys.exit("FAIL cell sizes: no cell LEF under %s" % arguments.platform)

    report = Report()
    check_settings(settings, report)
    design = Design(arguments.placed)
    core = design.die
    margin = float(settings["die_margin"]) * design.units
    core = (core[0] + margin, core[1] + margin, core[2] - margin, core[3] - margin)
    unplaced = [name for name, value in design.components.items() if value[1] is None]
    report.result("placed", bool(design.components) and not unplaced,
                  "%d instances placed" % len(design.components) if not unplaced
                  else "%d unplaced, such as %s" % (len(unplaced), unplaced[0]))
    check_outline(design, sizes, settings, core, report)
    macro_boxes = check_macros(design, sizes, settings, report)
    check_keepouts(design, sizes, settings, macro_boxes, report)
    check_pins(design, settings, report)
    check_chains(design, settings, report)
    if arguments.routed:
        check_routing(Design(arguments.routed), settings, report)
    else:
        report.result("routing-layers", False, "no routed DEF given")

    print("check_floorplan: %s" % ("pass" if report.failures == 0 else "%d failed" % report.failures))
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
