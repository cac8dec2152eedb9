"""The wide-line spacing check on small hand-made layouts: wide pairs too close, pairs that pass, bad inputs."""

import json
import subprocess
import sys
from pathlib import Path

import klayout.db as klayout_db

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "wide_spacing.py"

# The kit's published values for the rules the script reads (space, width, parallel run in um)
VALUES = {
    "M1_e": 0.22, "M1_e_w": 0.3, "M1_e_cr": 1.0,
    "M1_f": 0.6, "M1_f_w": 10.0, "M1_f_cr": 10.0,
    "Mn_e": 0.24, "Mn_e_w": 0.39, "Mn_e_cr": 1.0,
    "Mn_f": 0.6, "Mn_f_w": 10.0, "Mn_f_cr": 10.0,
    "TM2_bR": 5.0, "TM2_bR_w": 5.0, "TM2_bR_cr": 50.0,
}


def rules(path, values=VALUES):
    path.write_text(json.dumps({"drc_rules": values}))
    return path


def layout_with(path, boxes):
    layout = klayout_db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    for layer, datatype, left, bottom, right, top_edge in boxes:
        top.shapes(layout.layer(layer, datatype)).insert(klayout_db.DBox(left, bottom, right, top_edge))
    layout.write(str(path))
    return path


def run(gds, rule_file, top="block"):
    return subprocess.run([sys.executable, str(SCRIPT), str(gds), "--top", top, "--rules", str(rule_file)],
                          capture_output=True, text=True)


def test_two_wide_rows_too_close(tmp_path):
    # Two 8 um TopMetal2 rows 2 um apart over 300 um, as the top's edge rows stood
    gds = layout_with(tmp_path / "rows.gds", [(134, 0, 0, 1, 300, 9), (134, 0, 0, 11, 300, 19)])
    result = run(gds, rules(tmp_path / "rules.json"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "TM2.bR  134/0  1 of 5.0 um" in result.stdout
    assert "at (150.00, 10.00): 2.00 um over 300.00 um" in result.stdout
    assert result.stdout.rstrip().endswith("FAIL: 1 markers")


def test_wide_rows_far_enough_pass(tmp_path):
    gds = layout_with(tmp_path / "rows.gds", [(134, 0, 0, 1, 300, 9), (134, 0, 0, 14, 300, 22)])
    result = run(gds, rules(tmp_path / "rules.json"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "TM2.bR  134/0  0 of 5.0 um" in result.stdout
    assert result.stdout.rstrip().endswith("PASS")


def test_short_run_and_narrow_neighbour_are_not_counted(tmp_path):
    # A wide pair beside each other for only 40 um, and a 2 um wire 2 um from a wide row: the second is
    # the kit deck's own case, which this script leaves to it
    gds = layout_with(tmp_path / "short.gds", [(134, 0, 0, 1, 40, 9), (134, 0, 0, 11, 40, 19),
                                                 (134, 0, 100, 1, 400, 9), (134, 0, 100, 11, 400, 13)])
    result = run(gds, rules(tmp_path / "rules.json"))
    assert result.returncode == 0, result.stdout + result.stderr


def test_metal2_pair_under_its_rule(tmp_path):
    # Two 0.5 um Metal2 lines 0.22 um apart over 2 um break M2.e (0.24 um); on Metal3 at 0.24 um they pass
    gds = layout_with(tmp_path / "metal.gds", [(10, 0, 0, 0, 2, 0.5), (10, 0, 0, 0.72, 2, 1.22),
                                                 (30, 0, 0, 0, 2, 0.5), (30, 0, 0, 0.74, 2, 1.24)])
    result = run(gds, rules(tmp_path / "rules.json"))
    assert result.returncode == 1
    assert "M2.e    10/0  1 of 0.24 um" in result.stdout
    assert "M3.e    30/0  0 of 0.24 um" in result.stdout


def test_later_rule_file_overrides(tmp_path):
    gds = layout_with(tmp_path / "rows.gds", [(134, 0, 0, 1, 300, 9), (134, 0, 0, 14, 300, 22)])
    stricter = dict(VALUES, TM2_bR=6.0)
    result = subprocess.run([sys.executable, str(SCRIPT), str(gds), "--top", "block", "--rules",
                             str(rules(tmp_path / "default.json")), str(rules(tmp_path / "kit.json", stricter))],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "TM2.bR  134/0  1 of 6.0 um" in result.stdout


def test_bad_inputs_fail(tmp_path):
    gds = layout_with(tmp_path / "rows.gds", [(134, 0, 0, 1, 300, 9)])
    missing = dict(VALUES)
    del missing["TM2_bR_cr"]
    result = run(gds, rules(tmp_path / "missing.json", missing))
    assert result.returncode != 0 and "TM2_bR_cr" in result.stderr
    result = run(gds, rules(tmp_path / "rules.json"), top="other")
    assert result.returncode != 0 and "no cell other" in result.stderr
    result = run(tmp_path / "absent.gds", rules(tmp_path / "rules.json"))
    assert result.returncode != 0 and "cannot read" in result.stderr
    result = run(gds, tmp_path / "absent.json")
    assert result.returncode != 0 and "cannot read the rules" in result.stderr
