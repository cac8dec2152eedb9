#!/usr/bin/env python3
"""Activ and GatPoly fill in a level's top cell, inside its die and off every cell outline.

Usage: fill_gds.py IN.gds [OUT.gds] [--top CELL]
"""
import argparse
import sys
import time

import klayout.db as db

# Layers: (layer, datatype)
ACTIV = (1, 0)
ACTIV_FILLER = (1, 22)
ACTIV_NOFILL = (1, 23)
GATPOLY = (5, 0)
GATPOLY_FILLER = (5, 22)
GATPOLY_NOFILL = (5, 23)
CONT = (6, 0)
NSD_BLOCK = (7, 21)
PSD = (14, 0)
TRANS = (26, 0)
SALBLOCK = (28, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
PWELL_BLOCK = (46, 21)
DIE = (189, 4)
PR_BOUNDARY = (189, 0)
FRONT_END = (ACTIV, GATPOLY, CONT, PSD, NWELL)

# Keep-outs in um, from the layout rules' sections 5.6 (Activ:filler) and 5.9 (GatPoly:filler).
# A nofill layer keeps fill off its own area.
ACTIV_KEEPOUT = {
    ACTIV: 0.42,           # AFil.c1
    ACTIV_FILLER: 0.42,    # AFil.b
    GATPOLY: 1.10,         # AFil.c
    CONT: 1.10,            # AFil.c
    NWELL: 1.00,           # AFil.d
    NBULAY: 1.00,          # AFil.d
    TRANS: 1.00,           # AFil.e
    PWELL_BLOCK: 1.50,     # AFil.i
    ACTIV_NOFILL: 0.0,
}
GATPOLY_KEEPOUT = {
    GATPOLY_FILLER: 0.80,  # GFil.c
    ACTIV: 1.10,           # GFil.d
    GATPOLY: 1.10,         # GFil.d
    CONT: 1.10,            # GFil.d
    PSD: 1.10,             # GFil.d
    NSD_BLOCK: 1.10,       # GFil.d
    SALBLOCK: 1.10,        # GFil.d
    NWELL: 1.10,           # GFil.e
    NBULAY: 1.10,          # GFil.e
    TRANS: 1.10,           # GFil.f
    GATPOLY_NOFILL: 0.0,
    # Existing Activ:filler is kept as far from new GatPoly:filler as the tiles below keep their own
    ACTIV_FILLER: 0.80,
}

# The kit's fill pattern (AFil_size, AFil_space, GFil_size, GFil_space in its technology values): Activ
# squares of 3.4 um at a 5 um pitch, and on every other column a 5 x 1.4 um GatPoly stripe across the
# square, which the rules allow as an end cap (GFil.j, 0.18 um). The stripes are 5 um apart along a row
# and 3.6 um between rows, and a stripe's end is 0.8 um from the next square.
ACTIV_SIZE = 3.4
PITCH = 5.0
GATPOLY_LENGTH = 5.0
GATPOLY_WIDTH = 1.4

SMALL_SIZE = 2.0
SMALL_SPACE = 0.42         # AFil.b
BIG_SMALL_SPACE = 1.2
SMALL_PASSES = 6

# Fill keeps this far inside the die. Spacing across a block's outline is the level above's to keep,
# since it fills round what the block holds, but a cell of the level above right at the outline would
# reach past it (NWell by 0.39 um, with AFil.d asking 1.0 um), so cells that close to a filled block are
# refused below.
DIE_MARGIN = 0.5
BLOCK_CLEARANCE = 1.5


def fail(message):
    sys.exit(f"fill_gds: {message}")


def layer_index(layout, layer):
    return layout.find_layer(*layer)


def die_outline(layout, top):
    for layer in (PR_BOUNDARY, DIE):
        index = layer_index(layout, layer)
        if index is not None and not top.shapes(index).is_empty():
            return db.Region(top.shapes(index)).merged(), f"{layer[0]}/{layer[1]}"
    fail(f"top cell {top.name} has no outline on 189/0 or 189/4")


def cell_outlines(layout, top):
    """Each placed cell's own outline (189/4 in the cell itself), or the bounding box of a cell without one
    that carries front-end layers (the SRAM macro). Via cells and the like carry neither and are skipped."""
    outline_layers = [index for index in (layer_index(layout, layer) for layer in (DIE, PR_BOUNDARY))
                      if index is not None]
    front_end = [index for index in (layer_index(layout, layer) for layer in FRONT_END) if index is not None]
    own = {}
    for cell in layout.each_cell():
        region = db.Region()
        for index in outline_layers:
            region.insert(cell.shapes(index))
        if region.is_empty() and any(not cell.bbox_per_layer(index).empty() for index in front_end):
            region.insert(cell.bbox())
        own[cell.cell_index()] = region

    # A block that carries its own fill, such as a partition
    filler = [index for index in (layer_index(layout, layer) for layer in (ACTIV_FILLER, GATPOLY_FILLER))
              if index is not None]
    outlines, blocks = db.Region(), db.Region()
    count = 0
    for instance in top.each_inst():
        region = own[instance.cell_index]
        if region.is_empty():
            continue
        filled = any(not instance.cell.shapes(index).is_empty() for index in filler)
        for transformation in instance.cell_inst.each_cplx_trans():
            (blocks if filled else outlines).insert(region.transformed(transformation))
            count += 1
    crowding = outlines.interacting(blocks.sized(round(BLOCK_CLEARANCE / layout.dbu)))
    if not crowding.is_empty():
        box = crowding.bbox()
        fail(f"{crowding.count()} cell outlines lie within {BLOCK_CLEARANCE} um of a filled block, whose fill "
             f"keeps only {DIE_MARGIN} um from its outline, the first near "
             f"({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f})")
    return (outlines + blocks).merged(), count


def keepout(layout, top, spacings, search):
    """The area within each layer's spacing of its shapes, from every level of the hierarchy but only near
    the space to be filled, so that the cells' inside is never flattened."""
    result = db.Region()
    for layer, spacing in spacings.items():
        index = layer_index(layout, layer)
        if index is None:
            continue
        shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, search, True))
        if shapes.is_empty():
            continue
        shapes.merge()
        result += shapes.sized(round(spacing / layout.dbu)) if spacing > 0 else shapes
    return result.merged()


def placements(cell):
    """Where a cell's instances put their cell, one transformation each (fill_region places arrays)"""
    return [transformation for instance in cell.each_inst() for transformation in instance.cell_inst.each_trans()]

def fill_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(*layer)).insert(db.DBox(*box))
    return cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--top")
    args = parser.parse_args()
    output = args.output or args.input

    start = time.time()
    layout = db.Layout()
    try:
        layout.read(args.input)
    except RuntimeError as error:
        fail(f"cannot read {args.input}: {error}")
    dbu = layout.dbu
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.input}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.input} has {len(tops)} top cells, name one with --top")
        top = tops[0]

    # A second pass would fill around the first pass's fill, so a filled layout is refused
    for layer in (ACTIV_FILLER, GATPOLY_FILLER):
        index = layer_index(layout, layer)
        if index is not None and not top.shapes(index).is_empty():
            fail(f"top cell {top.name} already holds fill on {layer[0]}/{layer[1]}")

    # Space to fill
    die, die_layer = die_outline(layout, top)
    outlines, cells = cell_outlines(layout, top)
    margin = round(DIE_MARGIN / dbu)
    free = die.sized(-margin) - outlines
    search = free.sized(round(2.0 / dbu))
    activ_space = free - keepout(layout, top, ACTIV_KEEPOUT, search)
    gatpoly_space = free - keepout(layout, top, GATPOLY_KEEPOUT, search)

    # Fill cells, with the Activ square's lower left corner at the origin
    inset = (GATPOLY_LENGTH - ACTIV_SIZE) / 2
    stripe_bottom = (ACTIV_SIZE - GATPOLY_WIDTH) / 2
    pair = fill_cell(layout, f"{top.name}_fill_activ_gatpoly", [
        (ACTIV_FILLER, (0, 0, ACTIV_SIZE, ACTIV_SIZE)),
        (GATPOLY_FILLER, (-inset, stripe_bottom, ACTIV_SIZE + inset, stripe_bottom + GATPOLY_WIDTH))])
    square = fill_cell(layout, f"{top.name}_fill_activ", [(ACTIV_FILLER, (0, 0, ACTIV_SIZE, ACTIV_SIZE))])
    small = fill_cell(layout, f"{top.name}_fill_activ_small", [(ACTIV_FILLER, (0, 0, SMALL_SIZE, SMALL_SIZE))])
    holder = layout.create_cell(f"{top.name}_fill")

    # One grid for the whole die, so that fill in neighbouring gaps keeps the pattern's own spacing
    step = round(PITCH / dbu)
    size = round(ACTIV_SIZE / dbu)
    origin_box = die.sized(-margin).bbox()
    origin = db.Point(origin_box.left + round(inset / dbu), origin_box.bottom)

    # Squares with a stripe on every other column where both layers may go, then plain squares on the
    # remaining grid points. The stripe's footprint is the pair's whole box.
    pair_box = db.Box(-round(inset / dbu), 0, size + round(inset / dbu), size)
    holder.fill_region(activ_space & gatpoly_space, pair.cell_index(), pair_box, db.Vector(2 * step, 0),
                       db.Vector(0, step), origin, None, db.Vector(), None)
    large = db.Region([pair_box.transformed(transformation) for transformation in placements(holder)])
    square_box = db.Box(0, 0, size, size)
    holder.fill_region(activ_space - large.sized(round(0.4 / dbu)), square.cell_index(), square_box,
                       db.Vector(step, 0), db.Vector(0, step), origin, None, db.Vector(), None)
    for instance in holder.each_inst():
        if instance.cell_index == square.cell_index():
            large += db.Region([square_box.transformed(transformation)
                                for transformation in instance.cell_inst.each_trans()])

    # The gaps round the core and the macros are mostly too narrow for the kit's square, so smaller squares
    # follow there, each gap's pattern placed to fit it. They keep the kit's big-to-small space
    # (AFil_BigSmall_space) from the large fill, and a square that lands nearer than AFil.b to a square of
    # the next gap is dropped.
    small_size = round(SMALL_SIZE / dbu)
    small_step = round((SMALL_SIZE + SMALL_SPACE) / dbu)
    rest = activ_space - large.sized(round(BIG_SMALL_SPACE / dbu))
    small_box = db.Box(0, 0, small_size, small_size)
    small_holder = layout.create_cell(f"{top.name}_fill_small")
    placed = []
    # The ring round the core is one polygon, whose sides the first pattern can't all fit, so the rest is
    # filled again until a pass places nothing
    for _ in range(SMALL_PASSES):
        before = len(placed)
        small_holder.fill_region(rest, small.cell_index(), small_box, db.Vector(small_step, 0),
                                 db.Vector(0, small_step), None, None, db.Vector(), None)
        placed = placements(small_holder)
        if len(placed) == before:
            break
        rest -= db.Region([small_box.transformed(transformation) for transformation in placed]).sized(
            round(SMALL_SPACE / dbu))
    squares = db.Region([small_box.transformed(transformation) for transformation in placed])
    crowded = squares.space_check(round(SMALL_SPACE / dbu)).polygons()
    dropped = 0
    for transformation in placed:
        if crowded.interacting(db.Region(small_box.transformed(transformation))).is_empty():
            holder.insert(db.CellInstArray(small.cell_index(), transformation))
        else:
            dropped += 1
    small_holder.delete()

    # Into the top cell as plain shapes
    scratch = [cell.cell_index() for cell in (holder, pair, square, small)]
    holder.flatten(True)
    top.copy_shapes(holder)
    added = {}
    for layer in (ACTIV_FILLER, GATPOLY_FILLER):
        shapes = top.shapes(layout.layer(*layer))
        added[layer] = (shapes.size(), db.Region(shapes).area() * dbu * dbu)
    for index in scratch:
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(output, save)

    die_area = die.area() * dbu * dbu
    print(f"{output}: top cell {top.name}, die from {die_layer} {die_area:.0f} um2, {cells} cell outlines, "
          f"{free.area() * dbu * dbu:.0f} um2 free of them")
    for name, layer in (("Activ:filler", ACTIV_FILLER), ("GatPoly:filler", GATPOLY_FILLER)):
        count, area = added[layer]
        print(f"{name:<15} {layer[0]}/{layer[1]}  {count:7d} shapes  {area:10.0f} um2  "
              f"{100 * area / die_area:5.2f} % of the die")
    if dropped:
        print(f"{dropped} small squares dropped for crowding a neighbouring gap's")
    print(f"{time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
