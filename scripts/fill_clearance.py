#!/usr/bin/env python3
"""Clearance of a routed level's metal fill, read from its DEF: every fill shape keeps the kit's 0.42 um from
other metal on its layer, the clock distance from clock wires on the same layer, and 0.42 um from clock wires
on the layers directly above and below. Ends in PASS or FAIL.

Usage: fill_clearance.py DEF MAP LEF.. [--clock-space UM]
"""
import argparse
import os
import re
import sys

import klayout.db as db

METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126), ("TopMetal2", 134)]
METAL_SPACE = {"TopMetal1": 3.0, "TopMetal2": 3.0}
DEFAULT_SPACE = 0.42
NEIGHBOUR_SPACE = 0.42


def clock_nets(def_text):
    start = def_text.find("\nNETS ")
    if start < 0:
        raise ValueError("no NETS section")
    nets = set()
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", def_text[start:], re.S):
        if "+ USE CLOCK" in match.group(2):
            nets.add(match.group(1).replace("\\", ""))
    return nets


def read_routed_def(def_file, map_file, lef_paths):
    """The DEF as a klayout layout on the map's layers, each wire shape with its net as the property 'net'"""
    # The DEF reader takes a relative LEF path from the DEF's folder and skips a LEF that it can't find
    lefs = [os.path.abspath(name) for name in lef_paths]
    missing = [name for name in lefs if not os.path.isfile(name)]
    if missing:
        raise ValueError(f"missing {', '.join(missing)}")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.map_file = map_file
    config.net_property_name = "net"
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("map_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--clock-space", type=float, default=2.0)
    args = parser.parse_args()

    with open(args.def_file) as stream:
        clocks = clock_nets(stream.read())
    layout = read_routed_def(args.def_file, args.map_file, args.lefs)
    top = layout.top_cell()
    dbu = layout.dbu

    def region(number, datatype, clock=None):
        index = layout.find_layer(number, datatype)
        shapes = db.Region()
        if index is None:
            return shapes
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            if clock is None or (shape.property("net") in clocks) == clock:
                shapes.insert(shape.polygon.transformed(iterator.trans()))
            iterator.next()
        return shapes

    clock_wires = {name: region(number, 0, clock=True) for name, number in METALS}
    faults = 0
    total = 0
    print(f"{len(clocks)} clock nets")
    print(f"{'layer':10} {'fill':>8} {'to metal':>9} {'to clock':>9} {'beside':>7}")
    for position, (name, number) in enumerate(METALS):
        fill = region(number, 22)
        if fill.is_empty():
            continue
        total += fill.count()
        metal = region(number, 0) + region(number, 2) + region(number, 4)
        space = METAL_SPACE.get(name, DEFAULT_SPACE)
        near_metal = fill.interacting(metal.sized(round(space / dbu) - 1)).count()
        near_clock = fill.interacting(clock_wires[name].sized(round(args.clock_space / dbu) - 1)).count()
        beside = 0
        for other in (position - 1, position + 1):
            if 0 <= other < len(METALS):
                wires = clock_wires[METALS[other][0]]
                beside += fill.interacting(wires.sized(round(NEIGHBOUR_SPACE / dbu) - 1)).count()
        print(f"{name:10} {fill.count():8d} {near_metal:9d} {near_clock:9d} {beside:7d}")
        faults += near_metal + near_clock + beside
    if total == 0:
        print("no fill in the DEF\nFAIL")
        return 1
    if not any(not wires.is_empty() for wires in clock_wires.values()):
        print("no clock wire in the DEF\nFAIL")
        return 1
    print(f"{faults} fill shapes too near, clock distance {args.clock_space} um")
    print("PASS" if faults == 0 else "FAIL")
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError) as error:
        print(f"fill_clearance: {error}\nFAIL")
        sys.exit(1)
