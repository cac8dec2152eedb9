"""Folding of clock gate copies before the equivalence check, on a short netlist: a copy whose inputs reach the
original's through buffers and inverter pairs is folded, and a copy on another enable, with an odd number of
inverters or without its original stops the check."""

import importlib.util
from pathlib import Path

import pytest

SPEC = importlib.util.spec_from_file_location("equivalence", Path(__file__).resolve().parent / "equivalence.py")
equivalence = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(equivalence)

NETLIST = """module frp_top (clk, scan_en, enable, other);
 input clk;
 input scan_en;
 input enable;
 input other;
 sg13g2_buf_4 root_buffer (.A(clk),
    .X(clk_leaf_a));
 sg13g2_buf_4 leaf_buffer (.A(clk),
    .X(clk_leaf_b));
 sg13g2_inv_1 scan_first (.A(scan_en),
    .Y(scan_en_n));
 sg13g2_inv_1 scan_second (.A(scan_en_n),
    .Y(scan_en_copy));
 sg13g2_slgcp_1 \\u_unit.u_gate.u_cell  (.GATE(enable),
    .SCE(scan_en),
    .CLK(clk_leaf_a),
    .GCLK(\\u_unit.gated_clk ));
 sg13g2_slgcp_1 \\u_unit.u_gate.u_cell_clone1  (.GATE(enable),
    .SCE(SCE_NET),
    .CLK(clk_leaf_b),
    .GCLK(\\u_unit.gated_clk_clone1 ));
 sg13g2_sdfrbpq_1 \\u_unit.q[0]$_DFF_P_  (.Q(q0),
    .CLK(\\u_unit.gated_clk ),
    .D(enable));
 sg13g2_sdfrbpq_1 \\u_unit.q[1]$_DFF_P_  (.Q(q1),
    .CLK(\\u_unit.gated_clk_clone1 ),
    .D(enable));
endmodule
"""


def test_copy_on_the_same_sources_is_folded():
    text, folded = equivalence.fold_gate_copies(NETLIST.replace("SCE_NET", "scan_en_copy"), {"sg13g2_slgcp_1"})
    assert folded == 1
    assert "u_cell_clone1" not in text
    assert "gated_clk_clone1" not in text
    assert text.count("\\u_unit.gated_clk )") == 3


def test_copy_on_an_inverted_test_enable_stops():
    with pytest.raises(SystemExit):
        equivalence.fold_gate_copies(NETLIST.replace("SCE_NET", "scan_en_n"), {"sg13g2_slgcp_1"})


def test_copy_on_another_enable_stops():
    with pytest.raises(SystemExit):
        equivalence.fold_gate_copies(NETLIST.replace("SCE_NET", "scan_en").replace(".GATE(enable),\n    .SCE(scan_en),\n    .CLK(clk_leaf_b)", ".GATE(other),\n    .SCE(scan_en),\n    .CLK(clk_leaf_b)"), {"sg13g2_slgcp_1"})


def test_copy_without_its_original_stops():
    text = NETLIST.replace("SCE_NET", "scan_en").replace("\\u_unit.u_gate.u_cell  (", "\\u_unit.u_gate.u_main  (")
    with pytest.raises(SystemExit):
        equivalence.fold_gate_copies(text, {"sg13g2_slgcp_1"})
