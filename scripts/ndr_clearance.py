#!/usr/bin/env python3
"""Clearance of a metal change's new wires from the wires of nets that carry a non-default rule (the clock
tree's), read from the routed DEF. On each layer checked, every wire of a net that the change routed keeps the
rule's spacing from every wire of a net with the rule, as the router keeps it when it routes a whole level.
Ends in PASS or FAIL.

Usage: ndr_clearance.py DEF MAP LEF.. --route NETS_FILE [--layers Metal1,Metal2,Metal3,Metal4]
"""
import argparse
import re
import sys

import klayout.db as db

from fill_clearance import read_routed_def

LAYER_NUMBERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}


def rules_and_nets(def_text):
    """({rule: {layer: spacing um}}, {net: rule}) from the DEF's NONDEFAULTRULES and NETS sections"""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M)
    if not units:
        raise ValueError("no UNITS line")
    dbu = int(units.group(1))
    rules = {}
    section = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES", def_text, re.M | re.S)
    if section:
        for match in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            layers = {}
            for layer in re.finditer(r"\+ LAYER (\S+)(.*?)(?=\+ LAYER|$)", match.group(2), re.S):
                spacing = re.search(r"SPACING (\d+)", layer.group(2))
                if spacing:
                    layers[layer.group(1)] = int(spacing.group(1)) / dbu
            rules[match.group(1)] = layers
    start = def_text.find("\nNETS ")
    if start < 0:
        raise ValueError("no NETS section")
    nets = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", def_text[start:def_text.index("END NETS", start)], re.S):
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", match.group(2))
        if rule:
            nets[match.group(1).replace("\\", "")] = rule.group(1)
    return rules, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("map_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--route", required=True, help="file with the names of the nets that the change routed")
    parser.add_argument("--layers", default="Metal1,Metal2,Metal3,Metal4")
    args = parser.parse_args()

    with open(args.def_file) as stream:
        rules, ndr_nets = rules_and_nets(stream.read())
    with open(args.route) as stream:
        changed = {line.strip().replace("\\", "") for line in stream if line.strip()}
    layers = [name for name in args.layers.split(",") if name]
    unknown = [name for name in layers if name not in LAYER_NUMBERS]
    if unknown:
        raise ValueError(f"unknown layers {', '.join(unknown)}")
    if not changed:
        raise ValueError(f"{args.route} names no net")
    if not ndr_nets:
        raise ValueError("no net carries a non-default rule")
    both = changed & set(ndr_nets)
    if both:
        raise ValueError(f"rerouted nets with a non-default rule: {', '.join(sorted(both))}")

    layout = read_routed_def(args.def_file, args.map_file, args.lefs)
    top = layout.top_cell()
    dbu = layout.dbu

    print(f"{len(ndr_nets)} nets with a non-default rule, {len(changed)} rerouted nets")
    print(f"{'layer':8} {'rule':12} {'spacing':>8} {'new shapes':>10} {'too near':>9} {'closest um':>10}")
    faults = 0
    new_shapes = 0
    found = set()
    for name in layers:
        index = layout.find_layer(LAYER_NUMBERS[name], 0)
        by_rule = {}
        new = db.Region()
        if index is not None:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                shape = iterator.shape()
                net = shape.property("net")
                polygon = shape.polygon.transformed(iterator.trans())
                if net in changed:
                    new.insert(polygon)
                    found.add(net)
                elif net in ndr_nets:
                    by_rule.setdefault(ndr_nets[net], db.Region()).insert(polygon)
                iterator.next()
        new_shapes += new.count()
        for rule, wires in sorted(by_rule.items()):
            if name not in rules.get(rule, {}):
                raise ValueError(f"rule {rule} gives no spacing on {name}")
            spacing = rules[rule][name]
            pairs = new.separation_check(wires, round(spacing / dbu))
            near = pairs.count()
            closest = min((pair.distance() * dbu for pair in pairs.each()), default=None)
            closest_text = "-" if closest is None else f"{closest:.3f}"
            print(f"{name:8} {rule:12} {spacing:8.3f} {new.count():10d} {near:9d} {closest_text:>10}")
            faults += near
    if new_shapes == 0:
        print("no wire of a rerouted net on the layers checked\nFAIL")
        return 1
    print(f"{len(found)} of {len(changed)} rerouted nets have wire on {', '.join(layers)}")
    print(f"{faults} places where a rerouted net is nearer than the rule's spacing")
    print("PASS" if faults == 0 else "FAIL")
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError) as error:
        print(f"ndr_clearance: {error}\nFAIL")
        sys.exit(1)
