"""Macro accesses counted on the enable pins of a small SAIF file, their power from a small Liberty, and the
failures. The counts per macro are release 1.3's at full rate (each of the 24 macros 924 reads and 924 writes
in 1848 cycles of 6.45 ns), which equal the bench's computed 22176 reads and 22176 writes."""

import json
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
    pin (A_BIST_CLK) {
      clock : "true" ;
      internal_power () {
        when : "A_BIST_MEN  & A_BIST_WEN  & !A_BIST_REN";
        rise_power ("scalar") { values (60.0); }
        fall_power ("scalar") { values (0); }
      }
      internal_power () {
        when : "A_BIST_MEN  & !A_BIST_WEN & A_BIST_REN";
        rise_power ("scalar") { values (40.0); }
        fall_power ("scalar") { values (0); }
      }
    }
    cell_leakage_power : 200.0;
  }
}
"""

PERIOD_PS = 6450
CYCLES = 1848
WINDOW_PS = CYCLES * PERIOD_PS - 25

LOG = f"""FIGURE steady_start_ns 15592.9
FIGURE steady_end_ns 27512.5
FIGURE steady_pairs 231
FIGURE steady_macro_reads 22176
FIGURE steady_macro_writes 22176
BENCH PASS
"""

MACROS = [f"g_lane[{lane}].u_lane.g_macro[{macro}].u_memory.u_macro" for lane in range(3) for macro in range(2)]
PARTITIONS = ["u_part_ll", "u_part_rr", "u_part_lr", "u_part_rl"]

NETLIST = "module frp_partition (clk);\n" + "".join(
    f"  RM_IHPSG13_1P_256x64_c2_bm_bist \\{name}  (.A_CLK(clk));\n" for name in MACROS) + "endmodule\n"


def escaped(name):
    return "".join("\\" + char if char in "[]." else char for char in name)


def macro_nets(reads=924, writes=924, enable=None, bist_enable=0, pulses=None):
    """One macro's pins over the window, with enables high for whole cycles"""
    enable = reads + writes if enable is None else enable
    pulses = reads + writes if pulses is None else pulses
    high = {"A_REN": reads * PERIOD_PS, "A_WEN": writes * PERIOD_PS - 25, "A_MEN": enable * PERIOD_PS - 25,
            "A_BIST_EN": bist_enable, "A_BIST_MEN": 0, "A_BIST_REN": 0, "A_BIST_WEN": 0}
    lines = [f"({pin} (T0 {WINDOW_PS - value}) (T1 {value}) (TX 0) (TC {2 * min(reads, writes)}))"
             for pin, value in high.items()]
    lines.append(f"(A_CLK (T0 {WINDOW_PS // 2}) (T1 {WINDOW_PS // 2}) (TX 0) (TC {2 * pulses}))")
    lines.append(f"(A_BIST_CLK (T0 {WINDOW_PS // 2}) (T1 {WINDOW_PS // 2}) (TX 0) (TC {2 * pulses}))")
    return "\n".join(lines)


def saif(special=None):
    special = special or {}
    parts = []
    for partition in PARTITIONS:
        macros = "".join(f"(INSTANCE {escaped(name)}\n(NET\n{special.get((partition, name), macro_nets())}\n)\n)\n"
                         for name in MACROS)
        parts.append(f"(INSTANCE {partition}\n(NET\n(clk (T0 0) (T1 0) (TX 0) (TC 0))\n)\n{macros})\n")
    return (f"(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(TIMESCALE 1 ps)\n(DURATION {WINDOW_PS})\n"
            f"(INSTANCE frp_tb\n(INSTANCE dut\n(NET\n(core_clk (T0 0) (T1 0) (TX 0) (TC 0))\n)\n{''.join(parts)})\n)\n)\n")


def run(tmp_path, text=None, log=LOG, netlist=NETLIST, *extra):
    (tmp_path / "ram.lib").write_text(LIBERTY)
    (tmp_path / "run.log").write_text(log)
    (tmp_path / "run.saif").write_text(saif() if text is None else text)
    (tmp_path / "partition.v").write_text(netlist)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "ram.lib"), str(tmp_path / "run.log"),
                           str(tmp_path / "run.saif"), "--netlist", str(tmp_path / "partition.v"),
                           "--period-ns", "6.45", "--out", str(tmp_path / "accesses.json"), *extra],
                          capture_output=True, text=True)


def test_counts_equal_the_bench_on_release_1_3(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "counted 22176 reads and 22176 writes; the bench computes 22176 and 22176 (+0 and +0)" in result.stdout
    counts = json.loads((tmp_path / "accesses.json").read_text())
    assert counts["partitions"]["u_part_lr"]["reads"] == 5544
    # 5544 reads at 40 pJ and 5544 writes at 60 pJ in 11919.6 ns, and six macros' leakage of 0.2 uW each
    assert abs(counts["partitions"]["u_part_lr"]["macro_mw"] - (5544 * 100.0 / 11919.6 + 6 * 0.0002)) < 1e-6


def test_fewer_reads_are_counted(tmp_path):
    fewer = {("u_part_lr", MACROS[0]): macro_nets(reads=764)}
    result = run(tmp_path, saif(fewer))
    assert result.returncode == 0, result.stderr
    assert "counted 22016 reads and 22176 writes" in result.stdout
    assert "(-160 and +0)" in result.stdout


def test_read_and_write_together_fails(tmp_path):
    both = {("u_part_rr", MACROS[3]): macro_nets(enable=1800)}
    result = run(tmp_path, saif(both))
    assert result.returncode == 1
    assert "u_part_rr/g_lane[1].u_lane.g_macro[1].u_memory.u_macro: A_MEN high for 1800.00 periods" in result.stderr


def test_part_cycle_fails(tmp_path):
    text = saif().replace(f"(A_REN (T0 {WINDOW_PS - 924 * PERIOD_PS}) (T1 {924 * PERIOD_PS})",
                          f"(A_REN (T0 {WINDOW_PS - 923 * PERIOD_PS - 3225}) (T1 {923 * PERIOD_PS + 3225})", 1)
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "A_REN was high for 923.500 clock periods, not a whole number" in result.stderr


def test_clock_without_access_fails(tmp_path):
    extra = {("u_part_ll", MACROS[0]): macro_nets(pulses=1900)}
    result = run(tmp_path, saif(extra))
    assert result.returncode == 1
    assert "1900.0 clock pulses for 1848 accesses" in result.stderr


def test_bist_port_for_part_of_the_window_fails(tmp_path):
    extra = {("u_part_ll", MACROS[0]): macro_nets(bist_enable=1000 * PERIOD_PS)}
    result = run(tmp_path, saif(extra))
    assert result.returncode == 1
    assert "A_BIST_EN high for part of the window" in result.stderr


def test_other_partition_count_fails(tmp_path):
    result = run(tmp_path, None, LOG, NETLIST, "--partitions", "5")
    assert result.returncode == 1
    assert "4 instances below frp_tb/dut hold the partition's macros, expected 5" in result.stderr


def test_missing_pin_fails(tmp_path):
    text = "\n".join(line for line in saif().splitlines() if not line.startswith("(A_WEN"))
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "has no activity on A_WEN" in result.stderr


def test_other_window_fails(tmp_path):
    result = run(tmp_path, log=LOG.replace("27512.5", "27600.0"))
    assert result.returncode == 1
    assert "the window 12007.1 ns" in result.stderr


def test_missing_write_energy_fails(tmp_path):
    bad = tmp_path / "bad.lib"
    bad.write_text(LIBERTY.replace("A_MEN  & A_WEN  & !A_REN", "A_MEN & A_WEN & A_REN"))
    result = subprocess.run([sys.executable, str(SCRIPT), str(bad), "run.log", "run.saif", "--netlist", "partition.v",
                             "--period-ns", "6.45"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "no energy when A_MEN & A_WEN & !A_REN" in result.stderr


def test_log_without_counts_fails(tmp_path):
    result = run(tmp_path, log=LOG.replace("FIGURE steady_macro_writes 22176\n", ""))
    assert result.returncode == 1
    assert "steady_macro_writes" in result.stderr


def test_netlist_without_macros_fails(tmp_path):
    result = run(tmp_path, netlist="module frp_partition (clk);\nendmodule\n")
    assert result.returncode == 1
    assert "holds no RM_IHPSG13_1P_256x64_c2_bm_bist" in result.stderr
