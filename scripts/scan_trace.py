#!/usr/bin/env python3
# Scan chain trace

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "COUT", "S"}

# Chains of each level and the clock port that shifts them
CHAIN_CLOCKS = {
    "jte_lane": {0: "core_clk", 1: "core_clk", 2: "lane_clk"},
    "jte_top": {12: "core_clk", 13: "core_clk", 14: "ring_clk"},
}
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def split_connection(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def parse_module(path, module):
    """Instances, assigns and ports of one module of a netlist"""
    with open(path) as source:
        text = source.read()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        sys.exit("FAIL no module %s in %s" % (module, path))
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            assigns.append((net_name(left), net_name(right)))
            continue
        if statement.split()[0] in ("input", "output", "inout", "wire", "(") or statement.startswith("("):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match:
            continue
        cell, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", connections):
            pins[pin] = split_connection(expression)
        instances[name] = (cell, pins)
    return instances, assigns


class Level:
    def __init__(self, path, module, lane_lengths=None):
        self.module = module
        self.instances, self.assigns = parse_module(path, module)
        self.lane_lengths = lane_lengths or {}
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                if cell == "jte_lane":
                    width = len(nets)
                    for position, net in enumerate(nets):
                        bit = "%s[%d]" % (pin, width - 1 - position) if width > 1 else pin
                        self.loads.setdefault(net, []).append((name, bit))
                    continue
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.alias_loads = {}
        for left, right in self.assigns:
            self.alias_loads.setdefault(right, []).append(left)
        self.scan_flops = {n for n, (cell, _) in self.instances.items() if SCAN_FLOP.match(cell)}

    def lane_pin_net(self, lane, pin):
        cell, pins = self.instances[lane]
        base, bit = re.match(r"(\w+)\[(\d+)\]", pin).groups()
        nets = pins[base]
        return nets[len(nets) - 1 - int(bit)]

    def next_steps(self, net):
        """Scan inputs, lane chains and scan outputs reached from a net through buffers"""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.match(r"^scan_out\[\d+\]$", current):
                found.append(("out", current))
            for alias in self.alias_loads.get(current, []):
                pending.append(alias)
            for name, pin in self.loads.get(current, []):
                cell = self.instances[name][0]
                if name in self.scan_flops and pin == "SCD":
                    found.append(("flop", name))
                elif cell == "jte_lane" and pin.startswith("scan_in["):
                    found.append(("lane", (name, pin)))
                elif BUFFER.match(cell):
                    pending.append(self.instances[name][1]["X"][0])
        return found

    def trace(self, index):
        """Flops of one chain in order, the scan output it reaches and its length"""
        net = "scan_in[%d]" % index
        order = []
        length = 0
        visited = set()
        while True:
            steps = self.next_steps(net)
            if len(steps) != 1:
                return order, length, "%d scan loads after %s" % (len(steps), net)
            kind, item = steps[0]
            if kind == "out":
                return order, length, item
            if kind == "lane":
                lane, pin = item
                chain = int(re.search(r"\d+", pin).group())
                length += self.lane_lengths[chain]
                order.append("%s chain %d" % (lane, chain))
                net = self.lane_pin_net(lane, "scan_out[%d]" % chain)
                continue
            if item in visited:
                return order, length, "loops at %s" % item
            visited.add(item)
            order.append(item)
            length += 1
            net = self.instances[item][1]["Q"][0]

    def clock_root(self, flop):
        net = self.instances[flop][1]["CLK"][0]
        for _ in range(64):
            if net not in self.driver:
                return net
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if BUFFER.match(cell) or INVERTER.match(cell) or re.match(r"^sg13g2_(buf|inv)_", cell):
                net = pins["A"][0]
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"][0]
            else:
                return "%s/%s" % (name, pin)
        return "unresolved"


def check_level(level, chains, failures):
    """Trace every chain of a level and count its flops by clock"""
    report = {}
    on_chain = set()
    for index in chains:
        order, length, end = level.trace(index)
        flops = [item for item in order if item in level.scan_flops]
        on_chain.update(flops)
        clocks = sorted({level.clock_root(flop) for flop in flops})
        complete = end == "scan_out[%d]" % index
        ending = ("ends at " if complete else "breaks, ") + end
        print("%s chain %2d: %5d flops, %s, clocks %s" % (level.module, index, length, ending, " ".join(clocks)))
        if not complete:
            failures.append("%s chain %d does not end at scan_out[%d]" % (level.module, index, index))
        if len(clocks) > 1:
            failures.append("%s chain %d has %d clocks" % (level.module, index, len(clocks)))
        report[index] = {"length": length, "complete": complete}
    totals = {}
    for flop in level.scan_flops:
        root = level.clock_root(flop)
        totals[root] = totals.get(root, 0) + 1
    missing = level.scan_flops - on_chain
    if missing:
        failures.append("%s: %d scan flops on no chain, e.g. %s" % (level.module, len(missing), sorted(missing)[0]))
    print("%s: %d scan flops, by clock %s" % (level.module, len(level.scan_flops), totals))
    return report, totals


def expected_lengths(module, report, totals):
    """Each chain's length, or for a broken chain its share of its clock's flops"""
    lengths = {}
    for index, clock in CHAIN_CLOCKS[module].items():
        if report[index]["complete"]:
            lengths[index] = report[index]["length"]
            continue
        others = sum(report[other]["length"] for other, other_clock in CHAIN_CLOCKS[module].items()
                     if other != index and other_clock == clock and report[other]["complete"])
        lengths[index] = totals.get(clock, 0) - others
    return lengths


def damage_netlist(path, damaged):
    """Swap D and SCD of the middle flop of lane chain 1"""
    order, _, _ = Level(path, "jte_lane").trace(1)
    flop = order[len(order) // 2]
    with open(path) as source:
        text = source.read()
    escaped = "\\" + flop + " " if re.search(r"[^\w]", flop) else flop
    start = re.search(r"\s" + re.escape(escaped) + r"\s*\(", text).start() + 1
    end = text.index(";", start)
    statement = text[start:end]
    data = re.search(r"\.D\(([^()]*)\)", statement).group(1)
    scan_data = re.search(r"\.SCD\(([^()]*)\)", statement).group(1)
    statement = statement.replace(".D(%s)" % data, ".D(@)").replace(".SCD(%s)" % scan_data, ".SCD(%s)" % data)
    statement = statement.replace(".D(@)", ".D(%s)" % scan_data)
    with open(damaged, "w") as out:
        out.write(text[:start] + statement + text[end:])
    print("damage: D and SCD of %s swapped in %s" % (flop, damaged))
    return damaged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="lane netlist")
    parser.add_argument("--top", help="top netlist, for all 15 chains")
    parser.add_argument("--include", required=True, help="chain lengths for the testbench")
    parser.add_argument("--damage", help="write a lane netlist with one chain broken here and use it")
    arguments = parser.parse_args()

    failures = []
    if arguments.damage:
        arguments.lane = damage_netlist(arguments.lane, arguments.damage)
    lane = Level(arguments.lane, "jte_lane")
    lane_report, lane_totals = check_level(lane, [0, 1, 2], failures)
    lane_lengths = expected_lengths("jte_lane", lane_report, lane_totals)
    lengths = dict(lane_lengths)
    if arguments.top:
        top = Level(arguments.top, "jte_top", lane_lengths)
        top_report, top_totals = check_level(top, list(range(15)), failures)
        top_own = expected_lengths("jte_top", {i: top_report[i] for i in (12, 13, 14)}, top_totals)
        lengths = {}
        for index in range(12):
            lengths[index] = lane_lengths[index % 3]
        lengths.update(top_own)

    count = len(lengths)
    with open(arguments.include, "w") as out:
        out.write("localparam int CHAINS = %d;\n" % count)
        out.write("localparam int LONGEST = %d;\n" % max(lengths.values()))
        out.write("function automatic int chain_length(input int index);\n")
        out.write("    case (index)\n")
        for index in range(count):
            out.write("        %d: return %d;\n" % (index, lengths[index]))
        out.write("        default: return 0;\n    endcase\nendfunction\n")
    print("lengths: %s" % json.dumps(lengths))
    for failure in failures:
        print("FAIL %s" % failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
