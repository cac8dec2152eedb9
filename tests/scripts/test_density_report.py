"""The density report on small hand-made layouts: known figures, and each bad input."""

import subprocess
import sys
from pathlib import Path

import pytest

klayout_db = pytest.importorskip("klayout.db")

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "density_report.py"


def box(cell, layout, layer, datatype, left, bottom, right, top):
    cell.shapes(layout.layer(layer, datatype)).insert(klayout_db.DBox(left, bottom, right, top))


def write_small(path):
    """A 100 x 100 um chip: Activ drawn and filler overlapping, GatPoly in a cell placed twice, and
    Metal1 with a slit."""
    layout = klayout_db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("small")
    box(top, layout, 189, 0, 0, 0, 100, 100)
    box(top, layout, 1, 0, 0, 0, 50, 40)
    box(top, layout, 1, 22, 40, 0, 60, 10)
    box(top, layout, 8, 0, 0, 0, 100, 50)
    box(top, layout, 8, 24, 10, 10, 20, 20)
    gate = layout.create_cell("gate")
    box(gate, layout, 5, 0, 0, 0, 10, 10)
    for x, y in ((0, 0), (50, 50)):
        top.insert(klayout_db.DCellInstArray(gate.cell_index(), klayout_db.DTrans(klayout_db.DVector(x, y))))
    layout.write(str(path))


def write_wide(path):
    """A 1000 x 900 um chip with Activ on its west 400 um, so that the deck's edge windows differ."""
    layout = klayout_db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wide")
    box(top, layout, 189, 0, 0, 0, 1000, 900)
    box(top, layout, 1, 0, 0, 0, 400, 900)
    layout.write(str(path))


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def figures(stdout):
    rows = {}
    for line in stdout.splitlines():
        parts = line.split()
        if len(parts) >= 3 and parts[0] in ("Activ", "GatPoly", "Metal1") and "%" not in parts:
            rows[parts[0]] = [float(value) for value in parts[1:]]
    return rows


def test_known_densities(tmp_path):
    gds = tmp_path / "small.gds"
    write_small(gds)
    result = run(gds, "--layers", "Activ,GatPoly,Metal1")
    assert result.returncode == 0, result.stderr
    assert "prBoundary 189/0" in result.stdout
    rows = figures(result.stdout)
    # Activ: 2000 drawn, 200 filler of which 100 overlaps
    assert rows["Activ"] == [2100, 21.0, 21.0, 21.0]
    assert rows["GatPoly"] == [200, 2.0]
    assert rows["Metal1"] == [4900, 49.0, 49.0, 49.0]


def test_edge_windows(tmp_path):
    gds = tmp_path / "wide.gds"
    write_wide(gds)
    result = run(gds, "--layers", "Activ")
    assert result.returncode == 0, result.stderr
    assert figures(result.stdout)["Activ"] == [360000, 40.0, 25.0, 50.0]
    assert "4 windows" in result.stdout


def test_missing_layer_fails(tmp_path):
    gds = tmp_path / "small.gds"
    write_small(gds)
    result = run(gds, "--layers", "Activ,Metal3")
    assert result.returncode != 0
    assert "no Metal3" in result.stderr


def test_unreadable_file_fails(tmp_path):
    gds = tmp_path / "broken.gds"
    gds.write_bytes(b"this is not a stream file\n" * 10)
    result = run(gds)
    assert result.returncode != 0
    assert "cannot read" in result.stderr
    assert "Activ" not in result.stdout


def test_absent_file_fails(tmp_path):
    result = run(tmp_path / "absent.gds")
    assert result.returncode != 0
