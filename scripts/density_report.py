#!/usr/bin/env python3
"""Global and 800 um window density of each fill layer of a merged GDS, for the record.

Usage: density_report.py GDS [--top CELL] [--layers Activ,GatPoly,...]
"""
import argparse
import sys
import time

import klayout.db as db

# Each layer as the kit's density deck takes it: drawn and filler (and Activ's mask datatype) joined, less
# the metal slits. The window column says whether a rule bounds it in every 800 x 800 um window
# (AFil.g2/g3 and MFil.h/k).
LAYERS = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], [], True),
    "GatPoly": ([(5, 0), (5, 22)], [], False),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)], True),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)], True),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)], True),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)], True),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)], True),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)], False),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)], False),
}
WINDOW = 800.0
WINDOW_STEP = 400.0

PR_BOUNDARY = (189, 0)
EDGESEAL_BOUNDARY = (39, 4)


def fail(message):
    sys.exit(f"density_report: {message}")


# Regions are kept in the cell hierarchy, so that the four copies of the partition are counted as one
# and merged once
STORE = db.DeepShapeStore()
STORE.threads = 2


def layer_region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), STORE)


def chip_outline(layout, top):
    # The deck's order: prBoundary, then the seal ring's boundary, then the layout's extent
    for name, (layer, datatype) in (("prBoundary 189/0", PR_BOUNDARY), ("EdgeSeal.boundary 39/4", EDGESEAL_BOUNDARY)):
        region = layer_region(layout, top, layer, datatype)
        if not region.is_empty():
            return region.merged(), name
    box = top.bbox()
    if box.empty():
        fail(f"top cell {top.name} is empty")
    return db.Region(box), "extent of the top cell"


def windows(box, dbu):
    """The deck's window grid: stepped from the lower left, with a row and column added at the top and
    right edges where the steps fall short of them. A side shorter than a window has one window."""
    size_x = min(round(WINDOW / dbu), box.width())
    size_y = min(round(WINDOW / dbu), box.height())
    step = round(WINDOW_STEP / dbu)
    count_x = max(1 + (box.width() - size_x) // step, 1)
    count_y = max(1 + (box.height() - size_y) // step, 1)
    xs = [box.left + i * step for i in range(count_x)]
    ys = [box.bottom + j * step for j in range(count_y)]
    if xs[-1] + size_x < box.right:
        xs.append(box.right - size_x)
    if ys[-1] + size_y < box.top:
        ys.append(box.top - size_y)
    return [db.Box(x, y, x + size_x, y + size_y) for x in xs for y in ys]


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, column, row, tile, area, dbu, clip):
        self.areas[(column, row)] = area


def window_areas(region, boxes, dbu):
    """Area of the region in each window, summed from half-window tiles. Windows that share a tile grid
    (the stepped ones, and each edge group) take one pass of the tiling processor between them, which is
    far faster than clipping the whole layer once a window."""
    half_x, half_y = boxes[0].width() // 2, boxes[0].height() // 2
    origin = min(box.left for box in boxes), min(box.bottom for box in boxes)
    groups = {}
    for box in boxes:
        key = ((box.left - origin[0]) % half_x, (box.bottom - origin[1]) % half_y)
        groups.setdefault(key, []).append(box)

    result = {}
    for (offset_x, offset_y), members in groups.items():
        left = min(box.left for box in members)
        bottom = min(box.bottom for box in members)
        columns = (max(box.right for box in members) - left + half_x - 1) // half_x
        rows = (max(box.top for box in members) - bottom + half_y - 1) // half_y
        receiver = TileAreas()
        processor = db.TilingProcessor()
        processor.input("layer", region)
        processor.dbu = dbu
        processor.tile_size(half_x * dbu, half_y * dbu)
        processor.tile_origin(left * dbu, bottom * dbu)
        processor.tiles(columns, rows)
        processor.threads = 2
        processor.output("areas", receiver)
        processor.queue("_output(areas, layer.area(_tile.bbox))")
        processor.execute("window density")
        for box in members:
            column, row = (box.left - left) // half_x, (box.bottom - bottom) // half_y
            if box.width() == 2 * half_x and box.height() == 2 * half_y:
                area = sum(receiver.areas[(column + i, row + j)] for i in (0, 1) for j in (0, 1))
            else:
                # A side of an odd number of database units is one unit wider than its two tiles
                area = region.area(box)
            result[box] = area * dbu * dbu
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--layers", default=",".join(LAYERS))
    args = parser.parse_args()

    names = args.layers.split(",")
    unknown = [name for name in names if name not in LAYERS]
    if unknown:
        fail(f"unknown layer {', '.join(unknown)}, expected some of {', '.join(LAYERS)}")

    start = time.time()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    dbu = layout.dbu
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells, name one with --top")
        top = tops[0]

    chip, source = chip_outline(layout, top)
    chip_area = chip.area() * dbu * dbu
    box = chip.bbox()
    print(f"{args.gds}: top cell {top.name}, chip area from the {source}, "
          f"{box.width() * dbu:.2f} x {box.height() * dbu:.2f} um = {chip_area:.0f} um2")
    print()
    print(f"{'layer':<10} {'area um2':>14} {'global %':>9} {'window min %':>13} {'window max %':>13}")

    boxes = windows(box, dbu)
    chip_in_window = [chip.area(window) * dbu * dbu for window in boxes]
    worst = {}
    for name in names:
        drawn, slits = LAYERS[name][:2]
        if layout.find_layer(*drawn[0]) is None or layer_region(layout, top, *drawn[0]).is_empty():
            fail(f"{args.gds} has no {name} ({drawn[0][0]}/{drawn[0][1]}) under {top.name}")
        region = db.Region()
        for layer, datatype in drawn:
            region += layer_region(layout, top, layer, datatype)
        for layer, datatype in slits:
            region -= layer_region(layout, top, layer, datatype)
        region.merge()
        area = region.area() * dbu * dbu

        cells = f"{'':>13} {'':>13}"
        if LAYERS[name][2]:
            in_window = window_areas(region, boxes, dbu)
            ratios = [in_window[window] / chip_area_in for window, chip_area_in in zip(boxes, chip_in_window)]
            low = min(range(len(ratios)), key=ratios.__getitem__)
            worst[name] = (boxes[low], ratios[low])
            cells = f"{100 * ratios[low]:13.2f} {100 * max(ratios):13.2f}"
        print(f"{name:<10} {area:14.0f} {100 * area / chip_area:9.2f} {cells}", flush=True)

    print()
    print(f"{len(boxes)} windows of {WINDOW:.0f} um at a {WINDOW_STEP:.0f} um step, the lowest of each layer in:")
    for name, (window, ratio) in worst.items():
        print(f"  {name:<10} {100 * ratio:6.2f} % in ({window.left * dbu:.1f}, {window.bottom * dbu:.1f})"
              f" - ({window.right * dbu:.1f}, {window.top * dbu:.1f})")
    print(f"{time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
