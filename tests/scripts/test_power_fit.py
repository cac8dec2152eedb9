"""Idle floor and energy per pair from block figures at three rates, and the failures with fewer rates."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "power_fit.py"


def results(tmp_path, rates):
    paths = []
    for rate in rates:
        path = tmp_path / f"block_{rate}.json"
        # 30 mW idle and 3 nJ a pair for the partition, 100 mW and 14 nJ for the top
        path.write_text(json.dumps({"pair_rate_msps": rate, "levels": {
            "frp_partition": {"block_mw": 30.0 + 3.0 * rate}, "frp_top": {"block_mw": 100.0 + 14.0 * rate}}}))
        paths.append(str(path))
    return paths


def run(arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)


def test_three_rates(tmp_path):
    out = tmp_path / "fit.json"
    result = run(results(tmp_path, [5.0, 2.0, 19.38]) + ["--out", str(out)])
    assert result.returncode == 0, result.stderr
    assert "frp_partition: idle floor 30.000 mW, 3.000 nJ a pair" in result.stdout
    assert "frp_top: idle floor 100.000 mW, 14.000 nJ a pair" in result.stdout
    assert abs(json.loads(out.read_text())["frp_top"]["energy_per_pair_nj"] - 14.0) < 1e-9


def test_two_rates_fail(tmp_path):
    result = run(results(tmp_path, [5.0, 19.38]))
    assert result.returncode == 1
    assert "a fit needs three different ones" in result.stderr


def test_repeated_rate_fails(tmp_path):
    result = run(results(tmp_path, [5.0, 5.02, 19.38]))
    assert result.returncode == 1
    assert "a fit needs three different ones" in result.stderr


def test_unreadable_result_fails(tmp_path):
    paths = results(tmp_path, [2.0, 5.0, 19.38])
    Path(paths[0]).write_text("{}")
    result = run(paths)
    assert result.returncode == 1
    assert "pair_rate_msps" in result.stderr
