#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the kit's cell and macro layouts in place of their LEF views.

Usage: stream_gds.py OUT.gds DEF MAP LEF.. -- GDS..
"""
import os
import sys

import klayout.db as db


def main():
    out, def_file, map_file, *rest = sys.argv[1:]
    cut = rest.index("--")
    lefs, libraries = rest[:cut], rest[cut + 1:]

    # The DEF reader takes a relative LEF path from the DEF's folder and skips a LEF that it can't find,
    # which left the partition's ORIGIN unread and its mirrored copies an outline away, so every path is
    # made absolute and must exist
    lefs = [os.path.abspath(name) for name in lefs]
    missing = [name for name in lefs + libraries if not os.path.isfile(name)]
    if missing:
        sys.exit(f"stream_gds: missing {', '.join(missing)}")

    # Cell layouts, looked up by each LEF macro's name
    layouts = []
    for name in libraries:
        layout = db.Layout()
        layout.read(name)
        layouts.append(layout)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.map_file = map_file
    config.macro_layouts = layouts
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(def_file, options)

    # Every cell that the DEF places must have come with a drawn layout
    top = layout.top_cell()
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream_gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

    # Without write dates, a rebuild of the same DEF gives the same file, whose digest sign-off compares
    # between the levels
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(out, save)
    print(f"{out}: top cell {top.name}, {top.child_cells()} cells below it")


if __name__ == "__main__":
    main()
