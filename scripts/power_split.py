#!/usr/bin/env python3
"""Where a level's workload power goes: by kind, by group and by unit, from one power run.

usage: power_split.py RUN [--netlist FILE] [--block CELL=MW|CELL=RUN] [--out UNITS.tsv]

RUN is a sign-off run folder of one level, or a folder of the project's power script, holding report.json
(figures power_mw, internal_, switching_, leakage_, clock_, sequential_, combinational_, macro_ and
pad_power_mw) and power/instances.tsv (each instance's power). The netlist, layout/final.v by default, gives
the connections that place cells without a unit in their name.
"""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

# Sum of the units against power_mw, and of the table's columns against the kinds
TOLERANCE = 1e-4

MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
KINDS = ["internal", "switching", "leakage"]
GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]

# Physical cells and the flow's own cells, at both levels. Hold repair names its buffers hold<N>, and
# synthesis maps no delay cells, so every delay cell is hold repair's too.
FLOW_UNITS = [
    ("fill, tap and antenna cells", r"(FILLER|TAP|PHY|DECAP|ANTENNA)_\S+|partition_diode_\d+"),
    ("spare cells", r"spare_\d+_\S+"),
    ("hold buffers", r"hold\d+"),
    ("clock tree", r"clkbuf_\S+|clkload\d+|(clk_[a-z]+|reg_clk|tck_tap)(_root|_delay|_buffer)+\d*|u_[a-z]+_clock_clock_buffer\d*"),
]
PHYSICAL_CELL = re.compile(r"sg13g2_(fill|decap|antennanp)\w*")
DELAY_CELL = re.compile(r"sg13g2_dlygate\w*")

# The RTL's instances, by level
RTL_UNITS = {
    "frp_partition": [
        ("lanes: multipliers", r"g_lane\[\d+\]\.u_multiplier\.\S+"),
        ("lanes: SRAM macros", r"g_lane\[\d+\]\.u_lane\.g_macro\[\d+\]\.u_memory\.u_macro"),
        ("lanes: accumulators", r"g_lane\[\d+\]\.\S+"),
        ("window", r"u_window\.\S+"),
        ("sequencer", r"u_sequencer\.\S+"),
        ("dump read", r"u_dump\.\S+"),
        ("MBIST compare", r"u_bist\.\S+"),
        ("pin registers", r"[a-z_]+_pin(\[\d+\])?\$\S+|u_pair_pins\.\S+"),
        ("reset synchronizer", r"u_reset\.\S+"),
    ],
    "frp_top": [
        ("input stage", r"u_datapath\.u_input\.\S+"),
        ("integration control", r"u_datapath\.u_control\.\S+"),
        ("angle table", r"u_datapath\.u_angles\.\S+"),
        ("derotator", r"u_datapath\.u_derotator\.\S+"),
        ("broadcast", r"u_datapath\.u_broadcast\.\S+"),
        ("result sequencer", r"u_datapath\.u_sequencer\.\S+"),
        ("estimator", r"u_datapath\.u_estimator\.\S+"),
        ("register block", r"u_registers\.\S+"),
        ("register port", r"u_reg_port\.\S+"),
        ("TAP", r"u_tap\.\S+"),
        ("MBIST engine", r"u_mbist\.\S+"),
        ("clock crossings", r"u_[a-z_]+_crossing\.\S+|u_(mbist_valid|request_ready|start_ready)_sync\.\S+"),
        ("clock controllers", r"u_(core|reg)_clock\.\S+"),
        ("resets", r"u_(core|reg|tap)_reset\.\S+|partition_reset_buffer"),
        ("scan lockup latches", r"scan_lockup_\S+"),
        ("identity partner ties", r"identity_partner_\S+"),
        ("partition LL", r"u_part_ll"),
        ("partition RR", r"u_part_rr"),
        ("partition LR", r"u_part_lr"),
        ("partition RL", r"u_part_rl"),
    ],
}

# Cells that synthesis and repair name by number alone. Each takes the unit of the named cells that its
# output reaches, or, where that is only ports or hardened blocks, of the named cells that drive it.
TRACED = re.compile(r"_\d+_|(rebuffer|remap|fanout|load_slew|max_cap|max_length|input|output|mouth_buffer|"
                    r"scan_enable_mouth_|split|wire|clone|gain|place|net)\d+")

# Traced cells that reach only ports and hardened blocks, such as the scan path from a partition's scan_out
BOUNDARY_UNIT = "boundary buffers"

# Output pins of the kit's cells and of the SRAM macro; every other pin of a cell is an input
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}


class SplitError(Exception):
    pass


# ---------------------------------------------------------------------------------------------------------
# Inputs

def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise SplitError(f"{path}: {error}") from None
    figures = report.get("figures") or {}
    needed = ["power_mw"] + [f"{name}_power_mw" for name in KINDS + GROUPS]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise SplitError(f"{path}: no figure {', '.join(missing)}")
    if not report.get("top"):
        raise SplitError(f"{path}: no top")
    return report


def read_instances(run):
    path = run / "power" / "instances.tsv"
    rows = []
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or header[2:] != ["internal_w", "switching_w", "leakage_w", "total_w"]:
                raise SplitError(f"{path}: header {header} not understood")
            for number, line in enumerate(table, start=2):
                words = line.rstrip("\n").split("\t")
                if len(words) != 6:
                    raise SplitError(f"{path}:{number}: {len(words)} fields")
                try:
                    values = [float(word) for word in words[2:]]
                except ValueError:
                    raise SplitError(f"{path}:{number}: power not a number") from None
                rows.append((words[0], words[1], values))
    except OSError as error:
        raise SplitError(f"{path}: {error}") from None
    if not rows:
        raise SplitError(f"{path}: no instances")
    return rows


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[().,{}\[\]:;=]")


def net_names(tokens):
    """Net names in a connection's expression: names, bit selects and concatenations; constants are left out."""
    names = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token.startswith("\\"):
            names.append(token[1:])
        elif re.fullmatch(r"[A-Za-z_][\w$]*", token):
            if tokens[position + 1:position + 2] == ["["] and position + 3 < len(tokens) and tokens[position + 3] == "]":
                names.append(f"{token}[{tokens[position + 2]}]")
                position += 3
            else:
                names.append(token)
        position += 1
    return names


def read_netlist(path):
    """Each instance's cell and its pins' nets, from a flat structural Verilog module."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise SplitError(f"netlist {path}: {error}") from None
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    instances = {}
    aliases = []
    ports = set()
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 2:
            continue
        if tokens[0] in ("input", "output", "inout"):
            ports |= port_bits(tokens[1:])
            continue
        if tokens[0] in ("module", "wire", "endmodule", "reg", "supply0", "supply1"):
            if tokens[0] == "endmodule" and len(tokens) > 1 and tokens[1] == "module":
                raise SplitError(f"netlist {path}: more than one module")
            continue
        if tokens[0] == "assign":
            cut = tokens.index("=")
            aliases.append((net_names(tokens[1:cut]), net_names(tokens[cut + 1:])))
            continue
        cell, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        position = 2
        while position < len(tokens):
            if tokens[position] == "." and position + 2 < len(tokens) and tokens[position + 2] == "(":
                pin = tokens[position + 1]
                depth = 0
                end = position + 2
                while end < len(tokens):
                    depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                    if depth == 0:
                        break
                    end += 1
                pins[pin] = net_names(tokens[position + 3:end])
                position = end
            position += 1
        instances[name] = (cell, pins)
    if not instances:
        raise SplitError(f"netlist {path}: no instances")
    return instances, aliases, ports


def port_bits(tokens):
    """Net names of a port declaration, one a bit"""
    if tokens and tokens[0] == "[":
        high, low = int(tokens[1]), int(tokens[3])
        names = [name for name in net_names(tokens[5:])]
        return {f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)}
    return set(net_names(tokens))


# ---------------------------------------------------------------------------------------------------------
# Units

def name_rules(top):
    if top not in RTL_UNITS:
        raise SplitError(f"no unit rules for the level {top}")
    return [(unit, re.compile(pattern)) for unit, pattern in FLOW_UNITS + RTL_UNITS[top]]


def unit_by_name(name, cell, rules):
    if PHYSICAL_CELL.fullmatch(cell):
        return FLOW_UNITS[0][0]
    if DELAY_CELL.fullmatch(cell):
        return "hold buffers"
    for unit, pattern in rules:
        if pattern.fullmatch(name):
            return unit
    return None


class Tracer:
    """Units of the named cells that a traced cell's outputs reach, or that drive its inputs. Hold buffers are
    traced through, and antenna diodes and other physical cells are passed over."""

    def __init__(self, instances, aliases, ports, named, blocks):
        self.instances = instances
        self.ports = ports
        self.named = {name: unit for name, unit in named.items() if unit not in (FLOW_UNITS[0][0], "hold buffers")}
        self.skipped = {name for name, unit in named.items() if unit == FLOW_UNITS[0][0]}
        self.blocks = blocks
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                output = pin in OUTPUT_PINS
                for net in nets:
                    (self.drivers if output else self.loads).setdefault(net, []).append(name)
        # An assign joins two nets: the right side's driver drives the left side's loads
        for left, right in aliases:
            for target, source in zip(left, right):
                self.loads.setdefault(source, []).extend(self.loads.get(target, []))
                self.drivers.setdefault(target, []).extend(self.drivers.get(source, []))
        # A net that no cell output drives is driven by a port or by a hardened block's output
        for name, (cell, pins) in instances.items():
            if cell in blocks:
                for nets in pins.values():
                    for net in nets:
                        if not self.drivers.get(net) and net not in ports:
                            self.drivers.setdefault(net, []).append(name)
        self.forward_memo = {}

    def outputs(self, name):
        return [net for pin, nets in self.instances[name][1].items() if pin in OUTPUT_PINS for net in nets]

    def inputs(self, name):
        return [net for pin, nets in self.instances[name][1].items() if pin not in OUTPUT_PINS for net in nets]

    def claims(self, name):
        return name in self.named and self.instances.get(name, ("", {}))[0] not in self.blocks

    def passes(self, name):
        return name not in self.named and name not in self.skipped and name in self.instances

    def forward(self, start):
        """Named cells reached from a traced cell's outputs through other traced cells."""
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in self.forward_memo:
                continue
            children = [load for net in self.outputs(name) for load in self.loads.get(net, [])
                        if load != name and self.passes(load)]
            if not expanded:
                active.add(name)
                stack.append((name, True))
                stack.extend((child, False) for child in children
                             if child not in self.forward_memo and child not in active)
                continue
            reached = set()
            for net in self.outputs(name):
                for load in self.loads.get(net, []):
                    if load == name:
                        continue
                    if self.claims(load):
                        reached.add(load)
                    elif load in self.forward_memo:
                        reached |= self.forward_memo[load]
            self.forward_memo[name] = frozenset(reached)
            active.discard(name)
        return self.forward_memo[start]

    def boundary(self, start):
        """Whether a traced cell's nets, through other traced cells, meet a port or a hardened block."""
        seen = {start}
        queue = [start]
        while queue:
            name = queue.pop()
            for net in self.outputs(name) + self.inputs(name):
                if net in self.ports:
                    return True
                for other in self.loads.get(net, []) + self.drivers.get(net, []):
                    if self.instances.get(other, ("", {}))[0] in self.blocks:
                        return True
                    if other not in seen and self.passes(other):
                        seen.add(other)
                        queue.append(other)
        return False

    def backward(self, start):
        """Named cells that drive a traced cell, through other traced cells."""
        reached = set()
        seen = {start}
        queue = [start]
        while queue:
            name = queue.pop()
            for net in self.inputs(name):
                for driver in self.drivers.get(net, []):
                    if driver in seen:
                        continue
                    seen.add(driver)
                    if self.claims(driver):
                        reached.add(driver)
                    elif self.passes(driver):
                        queue.append(driver)
        return reached


def majority(reached, named, order):
    counts = Counter(named[name] for name in reached)
    return max(counts, key=lambda unit: (counts[unit], -order.index(unit)))


def together(order, totals):
    """Units that share a prefix before a colon, with the last of each, for a line of their sum."""
    groups = {}
    for unit in order:
        if ": " in unit and unit in totals:
            groups.setdefault(unit.split(": ")[0], []).append(unit)
    return {members[-1]: (prefix, members) for prefix, members in groups.items()}


def assign_units(rows, top, netlist, blocks):
    rules = name_rules(top)
    order = [unit for unit, _ in rules] + [BOUNDARY_UNIT]
    named = {}
    traced = []
    unknown = []
    for name, cell, _ in rows:
        unit = unit_by_name(name, cell, rules)
        if unit:
            named[name] = unit
        elif TRACED.fullmatch(name):
            traced.append(name)
        else:
            unknown.append(f"{name} ({cell})")
    if unknown:
        raise SplitError(f"{len(unknown)} instances match no unit rule, such as {', '.join(unknown[:5])}")

    units = dict(named)
    if traced:
        if netlist is None:
            raise SplitError(f"{len(traced)} instances need the netlist to be placed, and there is none")
        instances, aliases, ports = read_netlist(netlist)
        tracer = Tracer(instances, aliases, ports, named, blocks)
        lost = []
        for name in traced:
            if name not in instances:
                lost.append(f"{name} (not in the netlist)")
                continue
            reached = tracer.forward(name) or tracer.backward(name)
            if not reached and tracer.boundary(name):
                units[name] = BOUNDARY_UNIT
                continue
            if not reached:
                lost.append(f"{name} (reaches no named cell)")
                continue
            units[name] = majority(reached, named, order)
        if lost:
            raise SplitError(f"{len(lost)} instances cannot be placed in a unit, such as {', '.join(lost[:5])}")
    return units, order, set(traced)


# ---------------------------------------------------------------------------------------------------------
# Split

def block_power(report, cell, given):
    if cell in given:
        value = given[cell]
        try:
            return float(value)
        except ValueError:
            other = read_report(Path(value))
            return other["figures"]["power_mw"]
    for note in report.get("checks", {}).get("power", {}).get("notes", []):
        match = re.search(rf"each {re.escape(cell)} counts with the ([\d.]+) mW", note)
        if match:
            return float(match.group(1))
    for name, value in (report.get("blocks") or {}).items():
        if name == cell:
            return float(value)
    raise SplitError(f"no power for the hardened block {cell}: give --block {cell}=MW or =RUN")


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * max(abs(reference), 1e-9)


def split(run, netlist=None, given_blocks=None):
    run = Path(run)
    report = read_report(run)
    figures = report["figures"]
    rows = read_instances(run)
    top = report["top"]
    given_blocks = given_blocks or {}

    # Hardened blocks: cells whose instances draw nothing in the table but count in power_mw
    blocks = {cell for _, cell, values in rows if not cell.startswith("sg13g2_") and cell != MACRO
              and all(value == 0.0 for value in values)}
    block_mw = {cell: block_power(report, cell, given_blocks) for cell in sorted(blocks)}

    if netlist is None and (run / "layout" / "final.v").exists():
        netlist = run / "layout" / "final.v"
    units, order, traced = assign_units(rows, top, netlist, blocks)

    totals = {}
    for name, cell, values in rows:
        unit = units[name]
        entry = totals.setdefault(unit, {"cells": 0, "traced": 0, "kinds": [0.0, 0.0, 0.0], "total": 0.0})
        entry["cells"] += 1
        entry["traced"] += name in traced
        if cell in blocks:
            entry["total"] += block_mw[cell]
            entry["block"] = True
        else:
            for index in range(3):
                entry["kinds"][index] += values[index] * 1e3
            entry["total"] += values[3] * 1e3

    # Checks against the run's own figures
    own = [sum(values[index] for _, cell, values in rows if cell not in blocks) * 1e3 for index in range(4)]
    for index, kind in enumerate(KINDS):
        if not close(own[index], figures[f"{kind}_power_mw"]):
            raise SplitError(f"{kind} power of the instances is {own[index]:.4f} mW, the run's figure "
                             f"{figures[f'{kind}_power_mw']:.4f} mW")
    groups = sum(figures[f"{group}_power_mw"] for group in GROUPS)
    if not close(groups, figures["power_mw"]):
        raise SplitError(f"the groups add up to {groups:.4f} mW, power_mw is {figures['power_mw']:.4f} mW")
    total = sum(entry["total"] for entry in totals.values())
    if not close(total, figures["power_mw"]):
        raise SplitError(f"the units add up to {total:.4f} mW, power_mw is {figures['power_mw']:.4f} mW "
                         f"(tolerance {100 * TOLERANCE:.2f}%)")
    return report, totals, order, block_mw, total


def print_split(run, report, totals, order, block_mw, total, out=sys.stdout):
    figures = report["figures"]
    power = figures["power_mw"]
    print(f"{report['top']}: {power:.3f} mW from {run}", file=out)
    for cell, value in block_mw.items():
        print(f"each {cell} counts with {value:.3f} mW", file=out)
    print("", file=out)
    print(f"{'kind':<16}{'mW':>10}{'share':>8}", file=out)
    for kind in KINDS:
        value = figures[f"{kind}_power_mw"]
        print(f"{kind:<16}{value:>10.3f}{100 * value / power:>7.1f}%", file=out)
    if block_mw:
        blocks = power - sum(figures[f"{kind}_power_mw"] for kind in KINDS)
        print(f"{'blocks':<16}{blocks:>10.3f}{100 * blocks / power:>7.1f}%", file=out)
    print("", file=out)
    print(f"{'group':<16}{'mW':>10}{'share':>8}", file=out)
    for group in GROUPS:
        value = figures[f"{group}_power_mw"]
        if group == "pad" and value == 0.0:
            continue
        print(f"{group:<16}{value:>10.3f}{100 * value / power:>7.1f}%", file=out)
    print("", file=out)
    print(f"{'unit':<30}{'cells':>7}{'traced':>8}{'internal':>10}{'switching':>10}{'leakage':>9}{'mW':>10}{'share':>8}",
          file=out)
    ends = together(order, totals)
    for unit in order:
        if unit not in totals:
            continue
        entry = totals[unit]
        kinds = ["-", "-", "-"] if entry.get("block") else [f"{value:.3f}" for value in entry["kinds"]]
        print(f"{unit:<30}{entry['cells']:>7}{entry['traced']:>8}{kinds[0]:>10}{kinds[1]:>10}{kinds[2]:>9}"
              f"{entry['total']:>10.3f}{100 * entry['total'] / power:>7.1f}%", file=out)
        if unit in ends:
            prefix, members = ends[unit]
            cells = sum(totals[member]["cells"] for member in members)
            traced = sum(totals[member]["traced"] for member in members)
            kinds = [f"{sum(totals[member]['kinds'][index] for member in members):.3f}" for index in range(3)]
            value = sum(totals[member]["total"] for member in members)
            print(f"{prefix + ', together':<30}{cells:>7}{traced:>8}{kinds[0]:>10}{kinds[1]:>10}{kinds[2]:>9}"
                  f"{value:>10.3f}{100 * value / power:>7.1f}%", file=out)
    print(f"units add up to {total:.3f} mW, power_mw {power:.3f} mW ({100 * (total - power) / power:+.4f}%, "
          f"tolerance {100 * TOLERANCE:.2f}%)", file=out)


def write_units(path, totals, order):
    with open(path, "w") as table:
        table.write("unit\tcells\ttraced\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for unit in order:
            if unit in totals:
                entry = totals[unit]
                kinds = "\t".join("" if entry.get("block") else f"{value:.6f}" for value in entry["kinds"])
                table.write(f"{unit}\t{entry['cells']}\t{entry['traced']}\t{kinds}\t{entry['total']:.6f}\n")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run")
    parser.add_argument("--netlist")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=MW|CELL=RUN")
    parser.add_argument("--out", help="the unit table as TSV")
    args = parser.parse_args(argv)
    given = {}
    for item in args.block:
        cell, _, value = item.partition("=")
        if not value:
            parser.error(f"--block {item}: give CELL=MW or CELL=RUN")
        given[cell] = value
    try:
        report, totals, order, block_mw, total = split(args.run, args.netlist, given)
    except SplitError as error:
        print(f"power_split: {args.run}: {error}", file=sys.stderr)
        return 1
    print_split(args.run, report, totals, order, block_mw, total)
    if args.out:
        write_units(args.out, totals, order)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
