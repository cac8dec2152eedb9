"""The clock-tree stages' view of gated clocks on a small block: a gated net of nine loads stops the stage
unless listed, leaves are found behind their gate through a buffer, a lockup latch's clock is taken above the
gate, and the registers behind a data pin are traced through logic.

The place-and-route command comes from PNR_CMD and the kit from PLATFORM_DIR, as make test-python gives them.
"""

import os
import shlex
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

FLOP = "  sg13g2_dfrbpq_1 {name} (.D({d}), .CLK({clk}), .RESET_B(high), .Q({q}));\n"


def netlist():
    text = """module small (clk, enable, data, y);
  input clk, enable, data;
  output y;
  wire high, low, wide_clk, narrow_clk, narrow_buffered, free_q, wide_q, narrow_q, inverted, joined;
  wire [8:1] wide_bits;
  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_slgcp_1 u_wide (.CLK(clk), .GATE(enable), .SCE(low), .GCLK(wide_clk));
  sg13g2_slgcp_1 u_narrow (.CLK(clk), .GATE(enable), .SCE(low), .GCLK(narrow_clk));
  sg13g2_buf_1 u_clock_buffer (.A(narrow_clk), .X(narrow_buffered));
  sg13g2_inv_1 u_inverter (.A(free_q), .Y(inverted));
  sg13g2_nand3_1 u_join (.A(inverted), .B(wide_q), .C(data), .Y(joined));
"""
    text += FLOP.format(name="u_wide_0", d="data", clk="wide_clk", q="wide_q")
    for index in range(1, 9):
        text += FLOP.format(name=f"u_wide_{index}", d="data", clk="wide_clk", q=f"wide_bits[{index}]")
    text += FLOP.format(name="u_narrow_0", d="data", clk="narrow_buffered", q="narrow_q")
    text += FLOP.format(name="u_free_0", d="data", clk="clk", q="free_q")
    text += FLOP.format(name="u_target", d="joined", clk="clk", q="y")
    return text + "endmodule\n"


def test_gated_clocks_on_a_small_block(tmp_path):
    assert os.environ.get("PNR_CMD"), "PNR_CMD is not set: run make test-python"
    assert os.environ.get("PLATFORM_DIR"), "PLATFORM_DIR is not set: run make test-python"
    platform = Path(os.environ["PLATFORM_DIR"])
    (tmp_path / "small.v").write_text(netlist())
    environment = dict(os.environ, NETLIST_FILE=str(tmp_path / "small.v"),
                       TECH_LEF=str(platform / "lef" / "sg13g2_tech.lef"),
                       SC_LEF=str(platform / "lef" / "sg13g2_stdcell.lef"),
                       LIB_FILE=str(platform / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"))
    command = shlex.split(os.environ["PNR_CMD"]) + [str(ROOT / "tests" / "scripts" / "clock_gate_checks.tcl")]
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=300)
    out = result.stdout + result.stderr
    assert result.returncode == 0, out

    assert ("caught unlisted: gated clock nets over 8 loads, not listed for the tree builder: "
            "u_wide drives wide_clk with 9 loads") in out
    assert "missed" not in out
    assert "listed: 2 gated clock nets, up to 9 loads each, 1 listed for the tree builder" in out
    assert "listed nets: wide_clk\n" in out
    assert "skipped: 1 gated clock nets, up to 1 loads each, 0 listed for the tree builder" in out
    assert "leaf u_wide_0: u_wide, ungated net clk" in out
    assert "leaf u_narrow_0: u_narrow, ungated net narrow_buffered" in out
    assert "leaf u_free_0: free, ungated net clk" in out
    assert "launching: u_free_0 u_wide_0" in out
