"""The bench script's verdicts, on two one-line benches built beside the partition's RTL."""

import os
import subprocess
from pathlib import Path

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
