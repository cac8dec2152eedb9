#!/usr/bin/env python3
"""Hold repair's cells as a share of the standard-cell area, at each level and over the four partitions and the top.

usage: hold_cells.py PARTITION.def [TOP.def] -- LEF...
"""

import re
import sys

import layout_reader

PARTITION_COPIES = 4
LIMIT = 0.02

# Hold repair names the buffers that it inserts hold<N>, and synthesis maps no delay cells, so every delay
# cell is hold repair's too, whether inserted or sized up from a port buffer.
HOLD_NAME = re.compile(r"hold\d+")
DELAY_CELL = re.compile(r"sg13g2_dlygate")


def measure(path, lef, label):
    design = layout_reader.read_def(path)
    cells = layout_reader.cell_area(design, lef, layout_reader.is_standard_cell)
    hold = 0.0
    count = 0
    for name, (master, _) in design["components"].items():
        if HOLD_NAME.fullmatch(name) or DELAY_CELL.match(master):
            width, height = lef[master]["size"]
            hold += width * height
            count += 1
    if cells == 0:
        raise layout_reader.LayoutError(f"{label} has no standard cells")
    routed = any(net["length"] for net in design["nets"].values())
    note = "" if routed else " (unrouted: final hold repair still to come)"
    print(f"{label}: {count} hold cells, {hold:.0f} um2 of {cells:.0f} um2, {100 * hold / cells:.2f}%{note}")
    return hold, cells


def main(argv):
    if "--" not in argv or argv.index("--") < 1:
        sys.exit(__doc__)
    split = argv.index("--")
    try:
        lef = layout_reader.read_lef(argv[split + 1:])
        hold, cells = measure(argv[0], lef, "partition")
        if split > 1:
            top_hold, top_cells = measure(argv[1], lef, "top")
            hold = PARTITION_COPIES * hold + top_hold
            cells = PARTITION_COPIES * cells + top_cells
        share = hold / cells
        print(f"hold cells: {hold:.0f} um2 of {cells:.0f} um2, {100 * share:.2f}% (limit {100 * LIMIT:.0f}%)")
        passed = share < LIMIT
    except (layout_reader.LayoutError, OSError) as error:
        print(f"cannot measure: {error}")
        passed = False
    print(f"HOLD {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
