"""The bench script's verdicts, on two one-line benches built beside the partition's RTL, and the top-level
bench's identity runs."""

import json
import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tb" / "run_verilator.sh"

BENCH = """module small_tb;
  initial begin
    if ($test$plusargs("fail")) $display("BENCH FAIL small: asked to");
    else $display("BENCH PASS");
    $finish;
  end
endmodule
"""


def run(tmp_path, *arguments):
    bench = tmp_path / "small_tb.sv"
    bench.write_text(BENCH)
    return subprocess.run([str(SCRIPT), "-l", "frp_partition", "-t", "small_tb", "-f", str(bench), *arguments],
                          cwd=ROOT, env={**os.environ, "BUILD_DIR": str(tmp_path / "build")},
                          capture_output=True, text=True)


def test_passing_run(tmp_path):
    result = run(tmp_path, "+seed=1")
    assert result.returncode == 0, result.stdout + result.stderr
    assert " PASS " in result.stdout


def test_failing_run(tmp_path):
    result = run(tmp_path, "+seed=1", "+fail")
    assert result.returncode == 1
    assert "FAIL" in result.stdout.splitlines()[1]
    assert "BENCH FAIL small: asked to" in result.stdout


def test_unknown_bench():
    result = subprocess.run([str(SCRIPT), "-t", "small_tb"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0
    assert "small_tb is no bench of frp_top" in result.stderr


# The tap run as design.json gives it, alone, with revision 2's identity, and with a short revision
@pytest.fixture(scope="module")
def identity_runs(tmp_path_factory):
    design = json.loads((ROOT / "design.json").read_text())
    given = next(run for run in design["bench"]["plusargs"] if run.startswith("+test=tap "))
    runs = {"given": given, "missing": "+test=tap",
            "revision 2": "+test=tap +idcode_version=2 +id_revision=0101",
            "short": "+test=tap +idcode_version=3 +id_revision=200"}
    build = tmp_path_factory.mktemp("frp_tb")
    result = subprocess.run([str(SCRIPT), *runs.values()], cwd=ROOT, env={**os.environ, "BUILD_DIR": str(build)},
                            capture_output=True, text=True)
    lines = result.stdout.splitlines()
    assert len(lines) == len(runs), result.stdout + result.stderr
    return dict(zip(runs, lines)), build


def test_identity_given(identity_runs):
    verdicts, _ = identity_runs
    assert " PASS " in verdicts["given"], verdicts["given"]


def test_identity_missing(identity_runs):
    verdicts, build = identity_runs
    assert " FAIL " in verdicts["missing"]
    assert "no +idcode_version given" in verdicts["missing"]
    log = (build / "run.test=tap.log").read_text()
    assert "ERROR no +id_revision given" in log
    assert "BENCH FAIL tap: the identity plusargs are missing or unreadable" in log
    assert "BENCH PASS" not in log


def test_identity_of_revision_2(identity_runs):
    verdicts, _ = identity_runs
    assert " FAIL " in verdicts["revision 2"]
    assert "expected 2f4a0001" in verdicts["revision 2"]


def test_identity_unreadable(identity_runs):
    verdicts, _ = identity_runs
    assert " FAIL " in verdicts["short"]
    assert "+id_revision=200 is not 4 hex digits" in verdicts["short"]
