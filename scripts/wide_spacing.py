#!/usr/bin/env python3
"""Space between two wide lines on each metal layer of a GDS, under the kit's wide-line spacing rules.

Usage: wide_spacing.py GDS --top CELL --rules JSON... [--summary FILE]
"""
import argparse
import json
import sys
import time

import klayout.db as db

# The kit's deck checks these rules as a separation from the whole layer to its wide part. KLayout reports
# that only where the other line is narrow, so two wide lines closer than the rule never show there. This
# script takes the wide part of each layer as the deck does and checks the space between its own polygons,
# with the deck's values, widths and parallel runs read from the kit's rule file.
RULES = [
    ("M1.e", "M1_e", (8, 0)),
    ("M1.f", "M1_f", (8, 0)),
    ("M2.e", "Mn_e", (10, 0)),
    ("M2.f", "Mn_f", (10, 0)),
    ("M3.e", "Mn_e", (30, 0)),
    ("M3.f", "Mn_f", (30, 0)),
    ("M4.e", "Mn_e", (50, 0)),
    ("M4.f", "Mn_f", (50, 0)),
    ("M5.e", "Mn_e", (67, 0)),
    ("M5.f", "Mn_f", (67, 0)),
    ("TM2.bR", "TM2_bR", (134, 0)),
]

# TopMetal2 inside an inductor is left out, as in the deck
INDUCTOR = (27, 0)

# Markers listed in the summary for each rule
SHOWN = 10


def fail(message):
    sys.exit(f"wide_spacing: {message}")


def rule_values(paths):
    # Later files override earlier ones, as the deck takes its default values and then the kit's own
    values = {}
    for path in paths:
        try:
            with open(path) as file:
                values.update(json.load(file)["drc_rules"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"cannot read the rules of {path}: {error!r}")
    rules = []
    for name, key, layer in RULES:
        try:
            space, width, run = (float(values[key + suffix]) for suffix in ("", "_w", "_cr"))
        except (KeyError, TypeError, ValueError):
            fail(f"the rule file has no value, width and run for {name} ({key}, {key}_w, {key}_cr)")
        rules.append((name, layer, space, width, run))
    return rules


def check(layout, top, rules, store):
    results = []
    for name, (layer, datatype), space, width, run in rules:
        index = layout.find_layer(layer, datatype)
        region = db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region()
        if name.startswith("TM2"):
            inductor = layout.find_layer(*INDUCTOR)
            if inductor is not None:
                region -= db.Region(top.begin_shapes_rec(inductor), store)
        half = round(width / 2 / layout.dbu)
        wide = region.merged().sized(-half).sized(half)
        markers = wide.isolated_check(round(space / layout.dbu), False, db.Region.Euclidian, None,
                                      round((run + 0.001) / layout.dbu), None)
        places = []
        for pair in markers.each():
            box = pair.bbox()
            places.append((box.center().x * layout.dbu, box.center().y * layout.dbu,
                           pair.first.length() * layout.dbu, pair.distance() * layout.dbu))
        places.sort()
        results.append((name, layer, datatype, space, width, run, wide.count(), places))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rules", required=True, nargs="+", help="the kit's DRC rule values (JSON), in the deck's order")
    parser.add_argument("--summary")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    rules = rule_values(args.rules)
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
    store = db.DeepShapeStore()
    store.threads = args.threads
    results = check(layout, top, rules, store)

    lines = [f"{args.gds}: top cell {args.top}, space between two wide lines"]
    broken = 0
    for name, layer, datatype, space, width, run, lines_wide, places in results:
        broken += len(places)
        lines.append(f"{name:7} {layer}/{datatype}  {len(places)} of {space} um beside a line wider than {width} um "
                     f"over a run of more than {run} um ({lines_wide} wide polygons)")
        for x, y, length, distance in places[:SHOWN]:
            lines.append(f"        at ({x:.2f}, {y:.2f}): {distance:.2f} um over {length:.2f} um")
        if len(places) > SHOWN:
            lines.append(f"        and {len(places) - SHOWN} more")
    lines.append(f"{time.time() - start:.0f} s")
    lines.append("PASS" if broken == 0 else f"FAIL: {broken} markers")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as file:
            file.write(text)
    return 0 if broken == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
