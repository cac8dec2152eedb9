"""Activ and GatPoly fill of a small hand-made level: where it goes, what it keeps clear of, and the inputs it refuses."""

import subprocess
import sys
from pathlib import Path

import pytest

db = pytest.importorskip("klayout.db")

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "fill_gds.py"


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def standard_cell(layout):
    """A cell shaped like the kit's: outline on 189/4, with Activ, pSD and NWell reaching past it."""
    cell = layout.create_cell("std")
    box(cell, layout, (189, 4), 0, 0, 10, 3.78)
    box(cell, layout, (1, 0), 0, -0.15, 10, 3.93)
    box(cell, layout, (14, 0), -0.07, -0.18, 10.07, 3.6)
    box(cell, layout, (31, 0), -0.24, 1.75, 10.24, 4.17)
    box(cell, layout, (5, 0), 1, 0.5, 1.2, 3.3)
    return cell


def place(parent, child, x, y):
    parent.insert(db.DCellInstArray(child.cell_index(), db.DTrans(db.DVector(x, y))))


def write_level(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("level")
    box(top, layout, (189, 4), 0, 0, 60, 40)
    place(top, standard_cell(layout), 20, 18)
    layout.write(str(path))


def region(layout, cell, layer, recursive=False):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index)) if recursive else db.Region(cell.shapes(index))


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def test_fill_keeps_clear(tmp_path):
    write_level(tmp_path / "level.gds")
    result = run(tmp_path / "level.gds", tmp_path / "filled.gds")
    assert result.returncode == 0, result.stderr

    layout = db.Layout()
    layout.read(str(tmp_path / "filled.gds"))
    top = layout.cell("level")
    assert [cell.name for cell in layout.top_cells()] == ["level"]
    assert top.child_cells() == 1
    activ_fill = region(layout, top, (1, 22))
    gatpoly_fill = region(layout, top, (5, 22))
    assert activ_fill.count() > 20 and gatpoly_fill.count() > 5

    def near(fill, layer, spacing_um):
        return not (fill.sized(round(spacing_um * 1000) - 1) & region(layout, top, layer, True)).is_empty()

    outline = db.Region(db.Box(20000, 18000, 30000, 21780))
    assert (activ_fill & outline).is_empty() and (gatpoly_fill & outline).is_empty()
    assert not near(activ_fill, (1, 0), 0.42)
    assert not near(activ_fill, (5, 0), 1.1)
    assert not near(activ_fill, (31, 0), 1.0)
    assert not near(gatpoly_fill, (1, 0), 1.1)
    assert not near(gatpoly_fill, (14, 0), 1.1)
    assert not near(gatpoly_fill, (31, 0), 1.1)
    assert (activ_fill - db.Region(db.Box(500, 500, 59500, 39500))).is_empty()

    # The fill's own widths and spaces (AFil.a1, AFil.b, GFil.b, GFil.c)
    assert activ_fill.width_check(1000).is_empty() and activ_fill.space_check(420).is_empty()
    assert gatpoly_fill.width_check(700).is_empty() and gatpoly_fill.space_check(800).is_empty()


def test_filled_level_is_refused(tmp_path):
    write_level(tmp_path / "level.gds")
    assert run(tmp_path / "level.gds", tmp_path / "filled.gds").returncode == 0
    result = run(tmp_path / "filled.gds")
    assert result.returncode != 0
    assert "already holds fill" in result.stderr


def test_cell_beside_filled_block_is_refused(tmp_path):
    write_level(tmp_path / "block.gds")
    assert run(tmp_path / "block.gds", tmp_path / "block_filled.gds").returncode == 0

    layout = db.Layout()
    layout.read(str(tmp_path / "block_filled.gds"))
    block = layout.cell("level")
    chip = layout.create_cell("chip")
    box(chip, layout, (189, 4), 0, 0, 100, 60)
    place(chip, block, 0, 0)
    place(chip, layout.cell("std"), 61, 30)
    layout.write(str(tmp_path / "chip.gds"))

    result = run(tmp_path / "chip.gds", tmp_path / "chip_filled.gds", "--top", "chip")
    assert result.returncode != 0
    assert "within 1.5 um of a filled block" in result.stderr


def test_level_without_outline_fails(tmp_path):
    layout = db.Layout()
    top = layout.create_cell("bare")
    box(top, layout, (1, 0), 0, 0, 10, 10)
    layout.write(str(tmp_path / "bare.gds"))
    result = run(tmp_path / "bare.gds", tmp_path / "out.gds")
    assert result.returncode != 0
    assert "no outline" in result.stderr
    assert not (tmp_path / "out.gds").exists()
