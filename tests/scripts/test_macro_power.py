"""Macro power from the Liberty's access energies on a small Liberty and run log, and its failures."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "macro_power.py"

LIBERTY = """library (ram) {
  leakage_power_unit : "1nW" ;
  internal_power  unit : "1e-12 * J/toggle = 1 * uW/MHz" ;
  cell (RAM) {
    default_cell_leakage_power : 0.0 ;
    pin (A_CLK) {
      clock : "true" ;
      internal_power () {
        when : "A_MEN  & A_WEN  & !A_REN";
        rise_power ("scalar") { values (60.0); }
        fall_power ("scalar") { values (0); }
      }
      internal_power () {
        when : "A_MEN  & !A_WEN & A_REN";
        rise_power ("scalar") { values (40.0); }
        fall_power ("scalar") { values (0); }
      }
    }
    cell_leakage_power : 200.0;
  }
}
"""

LOG = """FIGURE steady_start_ns 1000.0
FIGURE steady_end_ns 2000.0
FIGURE steady_macro_reads 400
FIGURE steady_macro_writes 400
BENCH PASS
"""


def run(tmp_path, liberty=LIBERTY, log=LOG):
    (tmp_path / "ram.lib").write_text(liberty)
    (tmp_path / "run.log").write_text(log)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "ram.lib"), str(tmp_path / "run.log")],
                          capture_output=True, text=True)


def test_accesses_and_leakage(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    # 100 reads and 100 writes a partition in 1000 ns: (100 * 40 + 100 * 60) pJ / 1000 ns = 10 mW
    assert "accesses 10.000 mW" in result.stdout
    assert "leakage 0.2000 uW a macro" in result.stdout


def test_missing_write_energy_fails(tmp_path):
    result = run(tmp_path, liberty=LIBERTY.replace("A_MEN  & A_WEN  & !A_REN", "A_MEN & A_WEN & A_REN"))
    assert result.returncode == 1
    assert "no energy when A_MEN & A_WEN & !A_REN" in result.stderr


def test_log_without_counts_fails(tmp_path):
    result = run(tmp_path, log=LOG.replace("FIGURE steady_macro_writes 400\n", ""))
    assert result.returncode == 1
    assert "steady_macro_writes" in result.stderr
