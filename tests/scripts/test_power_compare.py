"""The correlation of the project's power with sign-off's: within the limit it passes, beyond it, at another
corner or on another window it fails."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "power_compare.py"

NAMES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
         "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def write(folder, report):
    folder.mkdir()
    (folder / "report.json").write_text(json.dumps(report))
    return str(folder)


def runs(tmp_path, own_power=89.0, corner="typ_1p20V_25C", window=11919.6):
    figures = dict.fromkeys(NAMES, 10.0)
    signoff = {"top": "frp_partition", "figures": dict(figures, power_mw=90.0, workload_ns=11919.6),
               "checks": {"power": {"items": [{"name": "total",
                                               "text": "89.97 mW on the run test=workload, mode func, corner typ_1p20V_25C"}]}}}
    own = {"top": "frp_partition", "corner": corner, "figures": dict(figures, power_mw=own_power, workload_ns=window)}
    return [write(tmp_path / "own", own), write(tmp_path / "signoff", signoff)]


def run(arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)


def test_within_limit(tmp_path):
    result = run(runs(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "-1.11%" in result.stdout and "POWER CORRELATION PASS" in result.stdout


def test_beyond_limit_fails(tmp_path):
    result = run(runs(tmp_path, own_power=87.0))
    assert result.returncode == 1
    assert "NOT within 2%" in result.stdout


def test_other_corner_fails(tmp_path):
    result = run(runs(tmp_path, corner="slow_1p08V_125C"))
    assert result.returncode == 1
    assert "sign-off's power at typ_1p20V_25C" in result.stdout


def test_other_window_fails(tmp_path):
    result = run(runs(tmp_path, window=46207.8))
    assert result.returncode == 1
    assert "windows of" in result.stdout
