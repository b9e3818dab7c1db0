#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trace_chains.py    Scan chains traced through the gate netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# Cells that a chain link or a clock path may pass through
BUFFER = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINVDC)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
RISING_SCAN_FLOP = re.compile(r"^SDFH[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL][A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")


class Findings:
    def __init__(self):
        self.lines = []
        self.notes = []

    def add(self, text):
        self.lines.append(text)

    def note(self, text):
        self.notes.append(text)


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------


def read_pin_directions(paths):
    """Output pins of every module in the cell model files."""
    outputs = {}
    module = None
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs.setdefault(module, set())
                continue
            if module is None:
                continue
            match = re.match(r"\s*output\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line)
            if match:
                outputs[module].add(match.group(1))
            if re.match(r"\s*endmodule", line):
                module = None
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NET = IDENTIFIER + r"(?:\s*\[\d+\])?"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + NET + r")?\s*\)")
BUS_CONNECTION = re.compile(r"\.(\w+)\s*\(\s*\{([^{}]*)\}\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def read_netlist(path, failures):
    """Ports and instances of the one flat module of a netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(r"\bmodule\s+(" + IDENTIFIER + r")\s*\(.*?\)\s*;", text, re.S)
    if not header:
        failures.add(f"{path}: no module header")
        return None, {}, {}
    if len(re.findall(r"\bmodule\s", text)) != 1:
        failures.add(f"{path}: more than one module, a flat netlist is expected")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        failures.add(f"{path}: no endmodule")
        return None, {}, {}

    ports = {}
    instances = {}
    for statement in text[header.end():body_end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            if kind == "wire":
                continue
            name = net_name(name)
            if high is None:
                ports[name] = kind
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = kind
            continue
        instance = INSTANCE.match(statement)
        if instance:
            master, name, body = instance.groups()
            connections = {}
            for pin, nets in BUS_CONNECTION.findall(body):
                bits = [net for net in nets.split(",") if net.strip()]
                for position, net in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - position}]"] = net_name(net)
            body = BUS_CONNECTION.sub("", body)
            for pin, net in CONNECTION.findall(body):
                if net:
                    connections[pin] = net_name(net)
            leftover = CONNECTION.sub("", body).replace(",", "").strip()
            if leftover:
                failures.add(f"{path}: unparsed connection in {net_name(name)}: {leftover[:80]}")
            instances[net_name(name)] = (master, connections)
            continue
        failures.add(f"{path}: unparsed statement: {' '.join(statement.split())[:100]}")
    return header.group(1), ports, instances


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------


class Connectivity:
    def __init__(self, ports, instances, outputs, failures):
        self.instances = instances
        self.drivers = {}
        self.loads = defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, connections) in instances.items():
            if master not in outputs:
                failures.add(f"no cell model for {master} ({name})")
                continue
            for pin, net in connections.items():
                if pin.split("[")[0] in outputs[master]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def reached(self, net, scan_out):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        ends = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                # A port register drives its port and the chain alike
                if name == "port":
                    if pin.startswith(scan_out + "["):
                        ends.append(("port", pin, inversions))
                    continue
                master, connections = self.instances[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    ends.append(("flop", name, inversions))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = connections.get("Y")
                    if output is not None:
                        stack.append((output, inversions + (1 if INVERTER.match(master) else 0)))
        return ends

    def clock_source(self, net, cache):
        """Clock port behind a net, through buffers, inverters and clock gates, and its inversions."""
        start = net
        path = []
        while net not in cache:
            driver = self.drivers.get(net)
            if driver is None or len(path) > 256:
                cache[net] = (None, 0)
                break
            name, pin = driver
            if name == "port":
                cache[net] = (pin, 0)
                break
            master, connections = self.instances[name]
            if BUFFER.match(master) or INVERTER.match(master):
                upstream = connections.get("A")
            elif CLOCK_GATE.match(master):
                upstream = connections.get("CLK")
            else:
                upstream = None
            if upstream is None:
                cache[net] = (None, 0)
                break
            path.append((net, 1 if INVERTER.match(master) else 0))
            net = upstream
        port, inversions = cache[net]
        for walked, inverting in reversed(path):
            inversions += inverting
            cache[walked] = (port, inversions)
        return cache[start]


# ----------------------------------------------------------------------------
# Chain list of the layout flow
# ----------------------------------------------------------------------------


def read_chain_list(path, failures):
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].split()[:3] == ["chain", "clock", "length"]:
        failures.add(f"{path}: header line missing")
        return chains
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            failures.add(f"{path}: unparsed line: {line}")
            continue
        first = fields[3].replace("\\", "")
        last = fields[4].replace("\\", "")
        chains[int(fields[0])] = (fields[1], int(fields[2]), first, last)
    return chains


# ----------------------------------------------------------------------------
# Scan order of the hand-off views
# ----------------------------------------------------------------------------


def read_scan_order(path, failures):
    """Chains of the scan-order view, each with its ports and its flip-flops by position."""
    chains = {}
    current = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            if (len(fields) != 7 or not fields[1].isdigit() or not fields[5].isdigit()
                    or fields[6] not in ("0", "1") or int(fields[1]) in chains):
                failures.add(f"{path}:{number}: unparsed chain line: {line}")
                return {}
            current = {"clock": fields[2], "scan_in": fields[3], "scan_out": fields[4],
                       "length": int(fields[5]), "inverted": int(fields[6]), "flops": []}
            chains[int(fields[1])] = current
            continue
        if (current is None or len(fields) != 3 or not fields[0].isdigit()
                or fields[1] not in ("0", "1") or int(fields[0]) != len(current["flops"])):
            failures.add(f"{path}:{number}: unparsed line: {line}")
            return {}
        current["flops"].append((fields[2], int(fields[1])))
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            failures.add(f"{path}: chain {index} states {chain['length']} flip-flops and lists {len(chain['flops'])}")
    if not chains:
        failures.add(f"{path}: no chains")
    return chains


def compare_order(index, flops, parities, clock, inverted, scan_in, scan_out, order, failures):
    """Number of positions at which the traced chain differs from the scan order."""
    if index not in order:
        failures.add(f"chain {index}: not in the scan order")
        return None
    listed = order[index]
    ports = (f"{scan_in}[{index}]", f"{scan_out}[{index}]")
    if (listed["scan_in"], listed["scan_out"]) != ports:
        failures.add(f"chain {index}: runs from {ports[0]} to {ports[1]}, "
                     f"the scan order lists {listed['scan_in']} to {listed['scan_out']}")
    if listed["clock"] != clock:
        failures.add(f"chain {index}: clocked by {clock}, the scan order lists {listed['clock']}")
    if listed["inverted"] != inverted:
        failures.add(f"chain {index}: output inversion {inverted}, the scan order lists {listed['inverted']}")
    traced = list(zip(flops, parities))
    differing = [position for position in range(max(len(traced), len(listed["flops"])))
                 if position >= len(traced) or position >= len(listed["flops"])
                 or traced[position] != listed["flops"][position]]
    if len(traced) != len(listed["flops"]):
        failures.add(f"chain {index}: {len(traced)} flip-flops traced, the scan order lists {len(listed['flops'])}")
    if differing:
        position = differing[0]
        found = " ".join(map(str, traced[position])) if position < len(traced) else "nothing"
        wanted = " ".join(map(str, listed["flops"][position])) if position < len(listed["flops"]) else "nothing"
        failures.add(f"chain {index}: {len(differing)} positions differ from the scan order, "
                     f"the first is {position}, which holds {found}, the scan order lists {wanted}")
    return len(differing)


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------


def trace_chain(index, connectivity, scan_in, scan_out, failures):
    """Flip-flops of one chain in shift order, the inversion before each, and
    the inversions of its links. Every flip-flop drives the chain from QN."""
    flops = []
    parities = []
    visited = set()
    link_inversions = 0
    net = f"{scan_in}[{index}]"
    for _ in range(len(connectivity.instances) + 1):
        ends = connectivity.reached(net, scan_out)
        if len(ends) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _ in ends[:4]) or "nothing"
            failures.add(f"chain {index}: link after {flops[-1] if flops else 'the scan input'} "
                         f"reaches {len(ends)} ends ({names})")
            return flops, parities, link_inversions
        kind, name, inversions = ends[0]
        link_inversions += inversions
        if kind == "port":
            if name != f"{scan_out}[{index}]":
                failures.add(f"chain {index}: ends on port {name}")
            return flops, parities, link_inversions
        if name in visited:
            failures.add(f"chain {index}: loops back to {name}")
            return flops, parities, link_inversions
        visited.add(name)
        parities.append((link_inversions + len(flops)) % 2)
        flops.append(name)
        net = connectivity.instances[name][1].get("QN")
        if net is None:
            failures.add(f"chain {index}: {name} has no QN connection")
            return flops, parities, link_inversions
    failures.add(f"chain {index}: no end found")
    return flops, parities, link_inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the layout flow")
    parser.add_argument("--order", required=True, help="scan order of the hand-off views")
    parser.add_argument("--models", nargs="+", required=True, help="cell model files")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expected", required=True, help="chain figures for the testbench")
    arguments = parser.parse_args()

    failures = Findings()
    outputs = read_pin_directions(arguments.models)
    listed = read_chain_list(arguments.chains, failures)
    order = read_scan_order(arguments.order, failures)
    top, ports, instances = read_netlist(arguments.netlist, failures)
    if top is None or not listed or not order:
        for line in failures.lines:
            print(f"FAIL {line}")
        return 1
    connectivity = Connectivity(ports, instances, outputs, failures)

    # Chains
    clock_cache = {}
    traced = {}
    chain_count = sum(1 for port in ports if port.startswith(arguments.scan_in + "["))
    if chain_count != len(listed):
        failures.add(f"{chain_count} scan inputs against {len(listed)} chains in the list")
    if chain_count != len(order):
        failures.add(f"{chain_count} scan inputs against {len(order)} chains in the scan order")
    for index in range(chain_count):
        flops, parities, link_inversions = trace_chain(
            index, connectivity, arguments.scan_in, arguments.scan_out, failures)
        clocks = set()
        for name in flops:
            master, connections = instances[name]
            port, inversions = connectivity.clock_source(connections.get("CLK", ""), clock_cache)
            if port is None:
                failures.add(f"chain {index}: {name} has no clock port behind it")
            # The testbench expects every stage to shift on the rising edge
            falling = (inversions % 2 == 1) != (not RISING_SCAN_FLOP.match(master))
            if falling:
                failures.add(f"chain {index}: {name} shifts on the falling edge, which is not modelled")
            clocks.add(port)
        traced[index] = (flops, parities, link_inversions, clocks)

    # Against the chain list
    for index, (flops, _, link_inversions, clocks) in traced.items():
        if index not in listed:
            failures.add(f"chain {index}: not in the chain list")
            continue
        clock, length, first, last = listed[index]
        if len(flops) != length:
            failures.add(f"chain {index}: {len(flops)} flip-flops traced, {length} listed")
        if flops and flops[0] != first:
            failures.add(f"chain {index}: starts at {flops[0]}, listed {first}")
        # The list is written at stitching, and the reorder behind the clock
        # tree may move the last flip-flop, so a new end is only noted
        if flops and flops[-1] != last:
            failures.note(f"chain {index}: ends at {flops[-1]}, listed {last}")
        if clocks != {clock}:
            failures.add(f"chain {index}: clocked by {', '.join(sorted(str(c) for c in clocks))}, listed {clock}")

    # Against the scan order, position by position
    differing = {}
    for index, (flops, parities, link_inversions, clocks) in traced.items():
        clock = next(iter(clocks)) if len(clocks) == 1 else ",".join(sorted(str(c) for c in clocks))
        inverted = (len(flops) + link_inversions) % 2
        differing[index] = compare_order(index, flops, parities, clock, inverted,
                                         arguments.scan_in, arguments.scan_out, order, failures)

    # Flip-flops on no chain
    chained = set()
    for flops, _, _, _ in traced.values():
        chained.update(flops)
    unchained_scan = []
    plain_flops = []
    for name, (master, connections) in instances.items():
        if SCAN_FLOP.match(master) and name not in chained:
            unchained_scan.append(name)
        elif FLOP.match(master) and not SCAN_FLOP.match(master):
            plain_flops.append((name, master, "RESETN" in connections or "SETN" in connections))
    if unchained_scan:
        failures.add(f"{len(unchained_scan)} scan flip-flops on no chain, such as {unchained_scan[0]}")

    # Report
    with open(arguments.report, "w") as report:
        report.write(f"Netlist     {arguments.netlist}\n")
        report.write(f"Chain list  {arguments.chains}\n")
        report.write(f"Scan order  {arguments.order}\n\n")
        report.write(f"{'chain':<6} {'clock':<9} {'listed':>7} {'traced':>7} {'link inv':>8} "
                     f"{'output':<9} {'order':<10} first and last flip-flop\n")
        for index, (flops, _, link_inversions, clocks) in traced.items():
            clock, length, _, _ = listed.get(index, ("-", 0, "", ""))
            polarity = "inverted" if (length + link_inversions) % 2 else "true"
            same = "-" if differing[index] is None else "equal" if differing[index] == 0 else f"{differing[index]} differ"
            ends = f"{flops[0]} {flops[-1]}" if flops else "-"
            report.write(f"{index:<6} {clock:<9} {length:>7} {len(flops):>7} {link_inversions:>8} "
                         f"{polarity:<9} {same:<10} {ends}\n")
        report.write(f"\nScan flip-flops on chains  {len(chained)}\n")
        report.write(f"Flip-flops on no chain     {len(plain_flops)}\n")
        for name, master, asynchronous in sorted(plain_flops):
            kind = "asynchronous set and reset" if asynchronous else "plain"
            report.write(f"  {master:<26} {kind:<27} {name}\n")
        report.write("\n")
        for line in failures.notes:
            report.write(f"NOTE {line}\n")
        for line in failures.lines:
            report.write(f"FAIL {line}\n")
        report.write("TRACE PASS\n" if not failures.lines else "TRACE FAIL\n")

    # Figures for the testbench: the listed length, and the inversions of the
    # flip-flops and of the links as far as the trace went
    with open(arguments.expected, "w") as expected:
        for index in range(chain_count):
            flops, _, link_inversions, _ = traced[index]
            clock, length, _, _ = listed.get(index, ("-", len(flops), "", ""))
            expected.write(f"{index} {length} {(length + link_inversions) % 2} {clock}\n")

    for line in failures.notes:
        print(f"NOTE {line}")
    for line in failures.lines:
        print(f"FAIL {line}")
    compared = sum(len(order[index]["flops"]) for index in traced if index in order)
    print(f"trace: {len(traced)} chains, {len(chained)} scan flip-flops, {len(plain_flops)} off the chains, "
          f"{compared} scan order positions compared, {len(failures.lines)} faults")
    return 1 if failures.lines else 0


if __name__ == "__main__":
    sys.exit(main())
