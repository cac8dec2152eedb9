"""The SAIF reader on a small file: rates and duties of one scope's nets, and a failure on another window."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "saif_activity.py"

SAIF = """(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(DESIGN )
(PROGRAM_NAME "simulator")
(DIVIDER / )
(TIMESCALE 1 ps)
(DURATION 1000000)
(INSTANCE frp_tb
(INSTANCE dut
(NET
(clk (T0 500000) (T1 500000) (TX 0) (TC 200))
(u_window\\.frame_x\\[3\\] (T0 750000) (T1 250000) (TX 0) (TC 5))
)
(INSTANCE u_part_lr
(NET
(x_pin (T0 1000000) (T1 0) (TX 0) (TC 0))
)
)
)
)
)
"""


def run(tmp_path, *window):
    saif = tmp_path / "run.saif"
    saif.write_text(SAIF)
    out = tmp_path / "activity.tsv"
    result = subprocess.run([sys.executable, str(SCRIPT), str(saif), "frp_tb/dut", str(out), "--window-ns", *window],
                            capture_output=True, text=True)
    return result, out


def test_rates_and_duties(tmp_path):
    result, out = run(tmp_path, "2000", "3000")
    assert result.returncode == 0, result.stderr
    rows = [line.split("\t") for line in out.read_text().splitlines()[1:]]
    assert rows == [["clk", "0.2", "0.5"], ["u_window.frame_x[3]", "0.005", "0.25"]]


def test_other_window_fails(tmp_path):
    result, _ = run(tmp_path, "2000", "4000")
    assert result.returncode == 1
    assert "the window 2000.0 ns" in result.stderr
