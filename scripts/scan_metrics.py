#!/usr/bin/env python3
"""Scan chain lengths and scan wiring, traced through the partition's and the top's DEF.

usage: scan_metrics.py chains|wiring PARTITION.def [TOP.def] -- LEF...
"""

import re
import sys

import layout_reader

PARTITION = "frp_partition"
PARTITION_COPIES = 4
SPREAD_LIMIT = 0.02
WIRING_LIMIT = 0.05
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate)")


class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}
        self.sinks = {}
        for net, data in design["nets"].items():
            self.sinks[net] = []
            for inst, pin in data["connections"]:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin) == "OUTPUT":
                        self.sinks[net].append((inst, pin))
                elif pin not in lef[self.master(inst)]["outputs"]:
                    self.sinks[net].append((inst, pin))
        self.scan_only = {}

    def master(self, inst):
        if inst not in self.design["components"]:
            raise layout_reader.LayoutError(f"net names {inst}, which is no component")
        return self.design["components"][inst][0]

    def kind(self, inst, pin):
        """What a sink is on a scan path: flop, latch, port, partition, passing (a buffer) or None."""
        if inst == "PIN":
            return "port" if pin.startswith("scan_out") else None
        master = self.master(inst)
        if master.startswith("sg13g2_sdf") and pin == "SCD":
            return "flop"
        if master.startswith("sg13g2_dllrq") and pin == "D" and "lockup" in inst:
            return "latch"
        if master == PARTITION and pin.startswith("scan_in"):
            return "partition"
        if PASSING.match(master):
            return "passing"
        return None

    def output_net(self, inst):
        outputs = self.lef[self.master(inst)]["outputs"]
        nets = [self.net_of[(inst, pin)] for pin in outputs if (inst, pin) in self.net_of]
        return nets[0] if nets else None

    def next_sink(self, net):
        """The one scan sink that net reaches through buffers, and the buffers passed."""
        found, passed, queue = [], 0, [net]
        while queue:
            for inst, pin in self.sinks.get(queue.pop(), []):
                kind = self.kind(inst, pin)
                if kind == "passing":
                    passed += 1
                    if self.output_net(inst):
                        queue.append(self.output_net(inst))
                elif kind:
                    found.append((kind, inst, pin))
        if len(found) != 1:
            raise layout_reader.LayoutError(f"net {net} reaches {len(found)} scan inputs: {found[:4]}")
        return found[0], passed

    def trace(self, port):
        """Flops and latches from a scan_in port to the chain's end, and where it ends."""
        net = self.net_of.get(("PIN", port))
        if net is None:
            raise layout_reader.LayoutError(f"port {port} has no net")
        flops = latches = 0
        while True:
            (kind, inst, pin), _ = self.next_sink(net)
            if kind in ("port", "partition"):
                return flops, latches, (inst, pin)
            if kind == "flop":
                flops += 1
            else:
                latches += 1
            net = self.net_of.get((inst, "Q"))
            if net is None:
                raise layout_reader.LayoutError(f"{inst} has no Q net")

    def carries_only_scan(self, net):
        if net not in self.scan_only:
            self.scan_only[net] = False
            sinks = self.sinks.get(net, [])
            only = bool(sinks)
            for inst, pin in sinks:
                kind = self.kind(inst, pin)
                if kind == "passing":
                    output = self.output_net(inst)
                    only = only and output is not None and self.carries_only_scan(output)
                elif kind is None:
                    only = False
            self.scan_only[net] = only
        return self.scan_only[net]


def chain_ports(netlist):
    ports = [name for name in netlist.design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)]
    return sorted(ports, key=lambda name: int(re.search(r"\d+", name).group()))


def chains(partition, top):
    lengths = {}
    inner = {}
    for port in chain_ports(partition):
        flops, latches, end = partition.trace(port)
        index = re.search(r"\d+", port).group()
        if end != ("PIN", f"scan_out[{index}]"):
            raise layout_reader.LayoutError(f"partition chain {index} ends at {end}")
        inner[index] = flops
        print(f"partition chain {index}: {flops} flops, {latches} lockup latches")
    if top is None:
        return {f"partition {index}": flops for index, flops in inner.items()}
    for port in chain_ports(top):
        index = re.search(r"\d+", port).group()
        flops, latches, (inst, pin) = top.trace(port)
        if top.kind(inst, pin) != "partition":
            raise layout_reader.LayoutError(f"top chain {index} ends at {inst} {pin}, not in a partition")
        bit = re.search(r"\d+", pin).group()
        out_net = top.net_of.get((inst, f"scan_out[{bit}]"))
        (kind, _, out_port), _ = top.next_sink(out_net)
        if (kind, out_port) != ("port", f"scan_out[{index}]"):
            raise layout_reader.LayoutError(f"{inst} scan_out[{bit}] reaches {kind} {out_port}, not scan_out[{index}]")
        lengths[index] = flops + inner[bit]
        print(f"chain {index}: {flops} top flops, {latches} lockup latches, {inner[bit]} flops in {inst} chain {bit},"
              f" {lengths[index]} in all")
    return lengths


def wiring(netlist, label):
    total = scan = 0.0
    for net, data in netlist.design["nets"].items():
        total += data["length"]
        if netlist.carries_only_scan(net):
            scan += data["length"]
    if total == 0:
        raise layout_reader.LayoutError(f"{label} DEF has no routed wires")
    print(f"{label}: scan-only nets {scan:.0f} um of {total:.0f} um routed, {100 * scan / total:.2f}%")
    return scan, total


def main(argv):
    if len(argv) < 4 or argv[0] not in ("chains", "wiring") or "--" not in argv:
        sys.exit(__doc__)
    split = argv.index("--")
    defs, lef = argv[1:split], layout_reader.read_lef(argv[split + 1:])
    try:
        levels = [Netlist(layout_reader.read_def(path), lef) for path in defs]
        partition, top = levels[0], (levels[1] if len(levels) > 1 else None)
        if argv[0] == "chains":
            lengths = chains(partition, top)
            expected = 32 if top else 8
            if len(lengths) != expected:
                raise layout_reader.LayoutError(f"{len(lengths)} chains traced, {expected} expected")
            spread = (max(lengths.values()) - min(lengths.values())) / max(lengths.values())
            print(f"scan chains: {len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops,"
                  f" spread {100 * spread:.2f}% (limit {100 * SPREAD_LIMIT:.0f}%)")
            passed = spread <= SPREAD_LIMIT
        else:
            scan, total = wiring(partition, "partition")
            if top:
                top_scan, top_total = wiring(top, "top")
                scan = PARTITION_COPIES * scan + top_scan
                total = PARTITION_COPIES * total + top_total
            share = scan / total
            print(f"scan wiring: {scan:.0f} um of {total:.0f} um, {100 * share:.2f}% (limit {100 * WIRING_LIMIT:.0f}%)")
            passed = share < WIRING_LIMIT
    except (layout_reader.LayoutError, KeyError, OSError) as error:
        print(f"cannot measure: {error}")
        passed = False
    print(f"{argv[0].upper()} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
