#!/usr/bin/env python3
"""Utilization of the routed partition: standard cells and macros over the core, without fill.

usage: utilization.py TARGETS.toml PARTITION.def -- LEF...
"""

import sys
import tomllib

import layout_reader


def main(argv):
    if len(argv) < 4 or argv[2] != "--":
        sys.exit(__doc__)
    try:
        low, high = tomllib.load(open(argv[0], "rb"))["utilization"]
        lef = layout_reader.read_lef(argv[3:])
        design = layout_reader.read_def(argv[1])
        if not any(net["length"] for net in design["nets"].values()):
            raise layout_reader.LayoutError(f"{argv[1]} is not routed")
        cells = layout_reader.cell_area(design, lef, layout_reader.is_standard_cell)
        macros = layout_reader.cell_area(design, lef, lambda master, macro: macro["class"].startswith("BLOCK"))

        # The core spans the rows and the macros, which sit flush with its edges; the top row is one row high
        rows = design["rows"]
        if not rows:
            raise layout_reader.LayoutError("no rows")
        xs, ys = [], []
        for master, location in design["components"].values():
            if lef[master]["class"].startswith("BLOCK"):
                width, height = lef[master]["size"]
                if location[2] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                xs += [location[0], location[0] + width]
                ys += [location[1], location[1] + height]
        row_height = lef["sg13g2_inv_1"]["size"][1]
        xs += [row[0] for row in rows] + [row[2] for row in rows]
        ys += [row[1] for row in rows] + [row[1] + row_height for row in rows]
        core = (max(xs) - min(xs)) * (max(ys) - min(ys))
        utilization = (cells + macros) / core
        print(f"partition: cells {cells:.0f} um2 and macros {macros:.0f} um2 in a core of {core:.0f} um2"
              f" ({max(xs) - min(xs):.1f} x {max(ys) - min(ys):.1f} um)")
        print(f"utilization: {100 * utilization:.1f}% (target {100 * low:.0f} to {100 * high:.0f}%)")
        passed = low <= utilization <= high
    except (layout_reader.LayoutError, OSError, KeyError, ValueError) as error:
        print(f"cannot measure: {error}")
        passed = False
    print(f"UTILIZATION {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
