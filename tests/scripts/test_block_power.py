"""Block power of both levels on release 1.3's full-rate runs (figures typed in from run 70's power runs): the
targets fail on them, as they must, and pass above them; inconsistent runs fail."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "block_power.py"

WINDOW_NS = 11919.6
PARTITION = {"power_mw": 89.582, "internal_power_mw": 74.138, "switching_power_mw": 15.437,
             "leakage_power_mw": 0.007, "macro_power_mw": 47.462, "workload_ns": WINDOW_NS}
TOP = {"power_mw": 34.723 + 4 * 89.582, "internal_power_mw": 26.895, "switching_power_mw": 7.822,
       "leakage_power_mw": 0.006, "macro_power_mw": 4 * 89.582, "workload_ns": WINDOW_NS}
MACRO_MW = 52.592


def folder(path, level, figures, blocks=None):
    path.mkdir()
    (path / "report.json").write_text(json.dumps({"top": level, "figures": figures, "blocks": blocks or {}}))
    return str(path)


def inputs(tmp_path, top=TOP, partition=PARTITION, blocks=None, window=WINDOW_NS):
    accesses = tmp_path / "accesses.json"
    accesses.write_text(json.dumps({
        "run_log": "workload-netlist.log", "window_ns": window, "steady_pairs": 231,
        "partitions": {name: {"reads": 5544, "writes": 5544, "bist_reads": 0, "bist_writes": 0, "macro_mw": MACRO_MW}
                       for name in ["u_part_ll", "u_part_lr", "u_part_rl", "u_part_rr"]}}))
    partition_run = folder(tmp_path / "partition", "frp_partition", partition)
    top_run = folder(tmp_path / "top", "frp_top", top, {"frp_partition": partition["power_mw"]} if blocks is None else blocks)
    return [str(accesses), "--partition-run", partition_run, "--top-run", top_run, "--out", str(tmp_path / "block.json")]


def run(arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)


def test_release_1_3_misses_the_targets(tmp_path):
    result = run(inputs(tmp_path) + ["--max", "frp_partition=86", "--max", "frp_top=365"])
    assert result.returncode == 1
    # 89.582 - 47.462 + 52.592 a partition, and the top's own 34.723 with four of them
    assert "frp_partition       94.712  at most 86 mW, MISSED" in result.stdout
    assert "frp_top            413.571  at most 365 mW, MISSED" in result.stdout
    assert result.stdout.splitlines()[-1] == "BLOCK POWER FAIL"
    block = json.loads((tmp_path / "block.json").read_text())
    assert abs(block["pair_rate_msps"] - 19.380) < 1e-3


def test_within_targets_passes(tmp_path):
    result = run(inputs(tmp_path) + ["--max", "frp_partition=95", "--max", "frp_top=414"])
    assert result.returncode == 0, result.stderr
    assert result.stdout.splitlines()[-1] == "BLOCK POWER PASS"


def test_no_target_at_a_rate(tmp_path):
    result = run(inputs(tmp_path))
    assert result.returncode == 0, result.stderr
    assert "none at this rate" in result.stdout


def test_stale_partition_figure_at_the_top_fails(tmp_path):
    result = run(inputs(tmp_path, blocks={"frp_partition": 89.967}))
    assert result.returncode == 1
    assert "counts each partition at 89.967 mW" in result.stderr


def test_other_window_fails(tmp_path):
    result = run(inputs(tmp_path, window=46207.8))
    assert result.returncode == 1
    assert "the counted window 46207.8 ns" in result.stderr


def test_other_partition_count_fails(tmp_path):
    result = run(inputs(tmp_path, top=dict(TOP, power_mw=34.723 + 3 * 89.582)))
    assert result.returncode == 1
    assert "counts 3.000 partitions" in result.stderr


def test_target_without_run_fails(tmp_path):
    arguments = inputs(tmp_path)
    cut = arguments.index("--top-run")
    result = run(arguments[:cut] + arguments[cut + 2:] + ["--max", "frp_top=365"])
    assert result.returncode == 1
    assert "no power run of it" in result.stderr
