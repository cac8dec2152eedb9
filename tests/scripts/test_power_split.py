"""The power split on small hand-made power runs: it places every instance, and fails on a name that no rule
knows, on a cell that reaches nothing and on totals that disagree."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "power_split.py"

# instance, cell, internal, switching, leakage in mW
PARTITION = [
    ("u_window.frame_x[0]$_DFFE_PN0P_", "sg13g2_sdfrbpq_1", 1.0, 0.2, 0.001),
    ("g_lane[0].u_multiplier.product[0]$_DFF_PN0_", "sg13g2_sdfrbpq_1", 2.0, 0.5, 0.001),
    ("g_lane[0].u_lane.g_macro[0].u_memory.u_macro", "RM_IHPSG13_1P_256x64_c2_bm_bist", 8.0, 0.0, 0.0002),
    ("_100_", "sg13g2_nand2_1", 0.3, 0.4, 0.0001),
    ("_101_", "sg13g2_xor2_1", 0.2, 0.3, 0.0001),
    ("rebuffer7", "sg13g2_buf_2", 0.1, 0.2, 0.0001),
    ("input3", "sg13g2_buf_1", 0.05, 0.05, 0.0001),
    ("x_pin[0]$_DFF_PN0_", "sg13g2_sdfrbpq_1", 0.5, 0.1, 0.001),
    ("clkbuf_0_clk", "sg13g2_buf_16", 0.6, 1.0, 0.0002),
    ("hold12", "sg13g2_dlygate4sd3_1", 0.05, 0.02, 0.0001),
    ("FILLER_0_8", "sg13g2_fill_8", 0.0, 0.0, 0.0),
    ("ANTENNA_1", "sg13g2_antennanp", 0.0, 0.0, 0.00001),
    ("spare_0_nand2_0", "sg13g2_nand2_1", 0.0, 0.0, 0.0001),
]

# x_pin feeds _100_ and _101_, which feed the multiplier's register through rebuffer7; the window's
# register feeds the multiplier through hold12; input3 buffers in_x[0] into x_pin
NETLIST = """module frp_partition (clk, in_x);
 input clk;
 input [0:0] in_x;
 wire x_in;
 wire x0;
 wire w0;
 wire n100;
 wire n101;
 wire n_buf;
 wire n_hold;
 wire clk_leaf;
 sg13g2_buf_1 input3 (.A(in_x[0]), .X(x_in));
 sg13g2_sdfrbpq_1 \\x_pin[0]$_DFF_PN0_  (.CLK(clk_leaf), .D(x_in), .Q(x0));
 sg13g2_sdfrbpq_1 \\u_window.frame_x[0]$_DFFE_PN0P_  (.CLK(clk_leaf), .D(x0), .Q(w0));
 sg13g2_nand2_1 _100_ (.A(x0), .B(w0), .Y(n100));
 sg13g2_xor2_1 _101_ (.A(n100), .B(x0), .X(n101));
 sg13g2_buf_2 rebuffer7 (.A(n101), .X(n_buf));
 sg13g2_dlygate4sd3_1 hold12 (.A(w0), .X(n_hold));
 sg13g2_sdfrbpq_1 \\g_lane[0].u_multiplier.product[0]$_DFF_PN0_  (.CLK(clk_leaf), .D(n_buf), .SCD(n_hold));
 RM_IHPSG13_1P_256x64_c2_bm_bist \\g_lane[0].u_lane.g_macro[0].u_memory.u_macro  (.A_CLK(clk_leaf), .A_DIN({n_buf, n_hold}));
 sg13g2_antennanp ANTENNA_1 (.A(n100));
 sg13g2_buf_16 clkbuf_0_clk (.A(clk), .X(clk_leaf));
 sg13g2_nand2_1 spare_0_nand2_0 (.A(1'b1), .B(1'b1));
endmodule
"""


def figures(rows):
    kinds = [sum(row[index] for row in rows) for index in (2, 3, 4)]
    macro = sum(sum(row[2:]) for row in rows if row[1].startswith("RM_"))
    clock = sum(sum(row[2:]) for row in rows if row[0].startswith("clkbuf"))
    sequential = sum(sum(row[2:]) for row in rows if "sdfrbpq" in row[1])
    total = sum(kinds)
    return {
        "power_mw": total,
        "internal_power_mw": kinds[0],
        "switching_power_mw": kinds[1],
        "leakage_power_mw": kinds[2],
        "clock_power_mw": clock,
        "sequential_power_mw": sequential,
        "combinational_power_mw": total - clock - sequential - macro,
        "macro_power_mw": macro,
        "pad_power_mw": 0.0,
    }


def make_run(folder, rows, netlist=NETLIST, top="frp_partition", change=None, notes=()):
    (folder / "power").mkdir(parents=True)
    (folder / "layout").mkdir()
    report = {"top": top, "figures": figures(rows), "checks": {"power": {"notes": list(notes)}}}
    if change:
        report["figures"].update(change)
    (folder / "report.json").write_text(json.dumps(report))
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, internal, switching, leakage in rows:
        values = [internal / 1e3, switching / 1e3, leakage / 1e3]
        lines.append("\t".join([name, cell] + [repr(value) for value in values + [sum(values)]]))
    (folder / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    (folder / "layout" / "final.v").write_text(netlist)
    return folder


def run(folder, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), *options], capture_output=True, text=True)


def unit_rows(path):
    rows = {}
    for line in Path(path).read_text().splitlines()[1:]:
        words = line.split("\t")
        rows[words[0]] = (int(words[1]), int(words[2]), float(words[-1]))
    return rows


def test_partition_units(tmp_path):
    folder = make_run(tmp_path / "run", PARTITION)
    result = run(folder, "--out", str(tmp_path / "units.tsv"))
    assert result.returncode == 0, result.stderr
    units = unit_rows(tmp_path / "units.tsv")

    # _100_, _101_ and rebuffer7 reach the multiplier's register and the macro, one each, and the tie goes
    # to the unit listed first; the antenna diode on _100_'s output claims nothing
    assert units["lanes: multipliers"][:2] == (4, 3)
    assert units["lanes: SRAM macros"][:2] == (1, 0)
    assert units["window"][:2] == (1, 0)
    assert units["pin registers"][:2] == (2, 1)
    assert units["hold buffers"][:2] == (1, 0)
    assert units["clock tree"][:2] == (1, 0)
    assert units["fill, tap and antenna cells"][:2] == (2, 0)
    assert units["spare cells"][:2] == (1, 0)
    assert sum(count for count, _, _ in units.values()) == len(PARTITION)
    assert abs(sum(total for _, _, total in units.values()) - figures(PARTITION)["power_mw"]) < 1e-9
    assert "units add up to" in result.stdout


def test_unknown_name_fails(tmp_path):
    rows = PARTITION + [("mystery_cell_1", "sg13g2_inv_1", 0.1, 0.1, 0.0)]
    folder = make_run(tmp_path / "run", rows)
    result = run(folder)
    assert result.returncode == 1
    assert "match no unit rule" in result.stderr and "mystery_cell_1" in result.stderr


def test_sum_mismatch_fails(tmp_path):
    rows = PARTITION
    total = figures(rows)["power_mw"]
    change = {"power_mw": total * 1.001, "combinational_power_mw": figures(rows)["combinational_power_mw"] + total * 0.001}
    folder = make_run(tmp_path / "run", rows, change=change)
    result = run(folder)
    assert result.returncode == 1
    assert "the units add up to" in result.stderr


def test_kind_mismatch_fails(tmp_path):
    folder = make_run(tmp_path / "run", PARTITION, change={"leakage_power_mw": 1.0})
    result = run(folder)
    assert result.returncode == 1
    assert "leakage power" in result.stderr


def test_cell_reaching_nothing_fails(tmp_path):
    rows = PARTITION + [("_200_", "sg13g2_inv_1", 0.1, 0.1, 0.0)]
    netlist = NETLIST.replace("endmodule", " sg13g2_inv_1 _200_ (.A(1'b0), .Y(dangling));\nendmodule")
    folder = make_run(tmp_path / "run", rows, netlist=netlist)
    result = run(folder)
    assert result.returncode == 1
    assert "cannot be placed" in result.stderr and "_200_" in result.stderr


TOP = [
    ("u_datapath.u_broadcast.left[0]$_DFFE_PP0P_", "sg13g2_sdfrbpq_1", 1.0, 0.2, 0.001),
    ("u_part_ll", "frp_partition", 0.0, 0.0, 0.0),
    ("rebuffer4", "sg13g2_buf_4", 0.2, 0.3, 0.0001),
    ("clkbuf_0_core_clk", "sg13g2_buf_16", 0.5, 0.5, 0.0001),
]

TOP_NETLIST = """module frp_top (core_clk);
 input core_clk;
 wire leaf;
 wire left0;
 wire bus0;
 sg13g2_buf_16 clkbuf_0_core_clk (.A(core_clk), .X(leaf));
 sg13g2_sdfrbpq_1 \\u_datapath.u_broadcast.left[0]$_DFFE_PP0P_  (.CLK(leaf), .Q(left0));
 sg13g2_buf_4 rebuffer4 (.A(left0), .X(bus0));
 frp_partition u_part_ll (.clk(leaf), .in_x({bus0}));
endmodule
"""


def test_top_counts_each_partition_with_its_own_run(tmp_path):
    block = 40.0
    own = figures(TOP)
    change = {"power_mw": own["power_mw"] + block, "macro_power_mw": block,
              "sequential_power_mw": own["sequential_power_mw"], "clock_power_mw": own["clock_power_mw"],
              "combinational_power_mw": own["power_mw"] - own["sequential_power_mw"] - own["clock_power_mw"]}
    folder = make_run(tmp_path / "top", TOP, netlist=TOP_NETLIST, top="frp_top", change=change,
                      notes=[f"each frp_partition counts with the {block:.2f} mW of its own run"])
    result = run(folder, "--out", str(tmp_path / "units.tsv"))
    assert result.returncode == 0, result.stderr
    units = unit_rows(tmp_path / "units.tsv")
    # the bus buffer feeds only the partition, so it goes with its driver
    assert units["broadcast"][:2] == (2, 1)
    assert units["partition LL"][2] == block

    # without the partition's figure the run cannot be split
    bare = make_run(tmp_path / "bare", TOP, netlist=TOP_NETLIST, top="frp_top", change=change)
    result = run(bare)
    assert result.returncode == 1 and "no power for the hardened block frp_partition" in result.stderr
    assert run(bare, "--block", f"frp_partition={block}").returncode == 0


def test_revision_4_names_are_placed():
    sys.path.insert(0, str(ROOT / "scripts"))
    import power_split

    rules = power_split.name_rules("frp_partition")
    named = {
        "u_pair_pins.q[70]$_DFF_PN0_": "pin registers",
        "u_pair_pins.g_group[8].u_gate.u_cell": "pin registers",
        "clk_gated_buffer7269": "clock tree",
        "g_lane[1].u_lane.g_macro[0].u_read_data.g_group[2].u_gate.u_cell": "lanes: accumulators",
        "u_window.u_samples.g_group[40].u_gate.u_cell": "window",
    }
    for name, unit in named.items():
        assert power_split.unit_by_name(name, "sg13g2_slgcp_1", rules) == unit, name
    assert power_split.TRACED.fullmatch("scan_enable_mouth_2")
