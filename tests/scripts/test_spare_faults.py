"""The stages' spare check on a small block: clusters are placed and survive the removal of unloaded buffers,
and the check fails on a spare moved, one resized and one removed.

The place-and-route command comes from PNR_CMD and the kit from PLATFORM_DIR, as make test-python gives them.
"""

import os
import shlex
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

NETLIST = """module small (a, y);
  input a;
  output y;
  wire n1, n2;
  sg13g2_buf_1 u_buffer (.A(a), .X(n1));
  sg13g2_inv_1 u_inverter (.A(n1), .Y(y));
  sg13g2_buf_1 u_unloaded (.A(a), .X(n2));
endmodule
"""


def test_spare_faults_are_caught(tmp_path):
    assert os.environ.get("PNR_CMD"), "PNR_CMD is not set: run make test-python"
    assert os.environ.get("PLATFORM_DIR"), "PLATFORM_DIR is not set: run make test-python"
    platform = Path(os.environ["PLATFORM_DIR"])
    (tmp_path / "small.v").write_text(NETLIST)
    environment = dict(os.environ, REPORTS_DIR=str(tmp_path), NETLIST_FILE=str(tmp_path / "small.v"),
                       TECH_LEF=str(platform / "lef" / "sg13g2_tech.lef"),
                       SC_LEF=str(platform / "lef" / "sg13g2_stdcell.lef"),
                       LIB_FILE=str(platform / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"))
    command = shlex.split(os.environ["PNR_CMD"]) + [str(ROOT / "tests" / "scripts" / "spare_faults.tcl")]
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=300)
    out = result.stdout + result.stderr
    assert result.returncode == 0, out

    assert "spares: 6 clusters, 90 cells" in out
    assert "spares after place: all 90 as placed" in out
    assert "u_unloaded: sg13g2_buf_1 without a load, removed" in out
    assert "1 unloaded buffers removed" in out
    assert "spares after cleanup: all 90 as placed" in out
    assert out.count("spares after restored: all 90 as placed") == 2
    assert "spares: spare_0_nand2_0: at " in out
    assert "caught moved: spares after moved: 1 of 90 spares changed" in out
    assert "spares: spare_1_buf_0: sg13g2_buf_2, recorded as sg13g2_buf_1" in out
    assert "caught resized: spares after resized: 1 of 90 spares changed" in out
    assert "spares: spare_2_xor2_0: missing" in out
    assert "caught removed: spares after removed: 1 of 90 spares changed" in out
    assert "missed" not in out

    record = (tmp_path / "spares.txt").read_text().splitlines()
    assert len([line for line in record if line.startswith("spare_")]) == 90
