#!/usr/bin/env python3
"""Count the cells of a flat gate netlist by kind, with areas from Liberty.

Usage: cell_counts.py NETLIST.v LIB..
"""
import re
import sys
from collections import Counter


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as lib:
            for line in lib:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def main():
    netlist, *libs = sys.argv[1:]
    areas = liberty_areas(libs)
    counts = Counter()
    blocks = Counter()
    with open(netlist) as text:
        for line in text:
            found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if not found or found.group(1) == "module":
                continue
            if found.group(1) in areas:
                counts[found.group(1)] += 1
            else:
                blocks[found.group(1)] += 1

    def total(select):
        return sum(n for cell, n in counts.items() if select(cell))

    def area(select):
        return sum(n * areas[cell] for cell, n in counts.items() if select(cell))

    def is_macro(cell):
        return not cell.startswith("sg13g2_")

    def is_buffer(cell):
        return cell.startswith("sg13g2_buf_")

    def is_register(cell):
        return re.match(r"sg13g2_s?df", cell) is not None

    rows = [
        ("cells", total(lambda c: True)),
        ("standard_cells", total(lambda c: not is_macro(c))),
        ("logic_cells_without_buffers", total(lambda c: not is_macro(c) and not is_buffer(c))),
        ("buffers", total(is_buffer)),
        ("registers", total(is_register)),
        ("macros", total(is_macro)),
        ("hardened_blocks", sum(blocks.values())),
        ("cell_area_um2", round(area(lambda c: not is_macro(c)), 1)),
        ("macro_area_um2", round(area(is_macro), 1)),
    ]
    for name, value in rows:
        print(f"{name:30s} {value}")
    print()
    for cell, n in sorted(counts.items()):
        print(f"  {cell:40s} {n:7d} {n * areas[cell]:12.1f}")
    for block, n in sorted(blocks.items()):
        print(f"  {block:40s} {n:7d}")


if __name__ == "__main__":
    main()
