"""The flow gate on a small hand-made report of the route checks: it passes as written and fails on each fault."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "flow_gate.py"

LAYOUT = """generated-by: the router
read build/small/route.odb generated-by: the router
section layout begin
check placement 0
check macros 2 illegal 0
check supply_pins 412 unconnected 0
[INFO PSM-0040] All shapes on net VDD are connected.
check power_grid VDD 0
[INFO PSM-0040] All shapes on net VSS are connected.
check power_grid VSS 0
check unrouted_nets 0 of 120
check router_drc 0
section layout end
section parasitics begin
[INFO RCX-0045] Extract 120 nets, 900 pieces of metal, 700 ccs
section parasitics end
"""

MODE = """read constraints/small/{mode}.sdc generated-by: unknown
section sdc {mode} begin
section sdc {mode} end
section unconstrained {mode} begin
section unconstrained {mode} end
section slack {mode} begin
check slack {mode} slow setup 0.354 tns 0.000 hold 0.180
check slack {mode} fast setup 1.551 tns 0.000 hold 0.048
section slack {mode} end
"""

REPORT = LAYOUT + MODE.format(mode="func") + MODE.format(mode="shift")

PENDING = """small:drc:rule/NW.b1  2 markers in a channel, first whole run
"""


def run(tmp_path, report=REPORT, pending=PENDING):
    (tmp_path / "route_checks.txt").write_text(report)
    (tmp_path / "pending").write_text(pending)
    result = subprocess.run([sys.executable, str(SCRIPT), "small", str(tmp_path / "route_checks.txt"),
                             str(tmp_path / "pending"), "func", "shift"], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_clean_report_passes(tmp_path):
    code, out = run(tmp_path)
    assert code == 0, out
    assert "PASS unrouted nets: 0 of 120 without wires" in out
    assert "flow gate small: 21 items, 0 failed" in out


def test_unrouted_net_fails(tmp_path):
    report = REPORT.replace("check unrouted_nets 0 of 120", "check unrouted_net clear_read\ncheck unrouted_nets 1 of 120")
    code, out = run(tmp_path, report)
    assert code == 1 and "FAIL unrouted nets: 1 of 120 without wires: clear_read" in out


def test_unconnected_supply_fails(tmp_path):
    code, out = run(tmp_path, REPORT.replace("unconnected 0", "unconnected 1"))
    assert code == 1 and "FAIL supply pins" in out


def test_illegal_macro_fails(tmp_path):
    report = REPORT.replace("check macros 2 illegal 0", "check macro_fault ram1 off the grid\ncheck macros 2 illegal 1")
    code, out = run(tmp_path, report)
    assert code == 1 and "FAIL macros: 2 placed, 1 illegal; ram1 off the grid" in out


def test_constraint_matching_nothing_fails(tmp_path):
    report = REPORT.replace("section sdc shift begin\n", "section sdc shift begin\n[WARNING STA-0366] port 'scan_inx' not found.\n")
    code, out = run(tmp_path, report)
    assert code == 1 and "FAIL sdc shift: 1 objects not found" in out


def test_other_constraint_warning_is_a_note(tmp_path):
    report = REPORT.replace("section sdc func begin\n", "section sdc func begin\n[WARNING STA-3792] a model cannot know\n")
    code, out = run(tmp_path, report)
    assert code == 0, out
    assert "NOTE sdc func: [WARNING STA-3792]" in out


def test_unconstrained_endpoint_fails(tmp_path):
    report = REPORT.replace("section unconstrained func begin\n",
                            "section unconstrained func begin\nWarning: There is 1 unconstrained endpoint.\n  x_pin[0]/D\n")
    code, out = run(tmp_path, report)
    assert code == 1 and "FAIL unconstrained func: 1 endpoints: x_pin[0]/D" in out


def test_negative_slack_passes_only_when_pending(tmp_path):
    report = REPORT.replace("check slack shift fast setup 1.551 tns 0.000 hold 0.048",
                            "check slack shift fast setup 1.551 tns 0.000 hold -0.021")
    code, out = run(tmp_path, report)
    assert code == 1 and "FAIL hold shift fast: -0.021 ns" in out
    code, out = run(tmp_path, report, PENDING + "small/route/hold/shift/fast  -0.021 ns from scan_in to the first flop\n")
    assert code == 0, out
    assert "PENDING hold shift fast: -0.021 ns (listed as small/route/hold/shift/fast)" in out


def test_router_drc_passes_only_when_pending(tmp_path):
    report = REPORT.replace("check router_drc 0", "check router_drc 3")
    code, out = run(tmp_path, report)
    assert code == 1 and "FAIL router drc: 3 violations" in out
    code, out = run(tmp_path, report, PENDING + "small/route/*  3 short violations over the macros\n")
    assert code == 0, out


def test_signoff_row_lists_nothing_here(tmp_path):
    report = REPORT.replace("check router_drc 0", "check router_drc 3")
    code, out = run(tmp_path, report, PENDING + "small:drc:*  3 markers\n")
    assert code == 1


def test_cut_off_report_fails(tmp_path):
    code, out = run(tmp_path, REPORT[:REPORT.index("section slack shift end")])
    assert code == 1 and "FAIL setup shift slow: not judged" in out


def test_missing_mode_fails(tmp_path):
    code, out = run(tmp_path, LAYOUT + MODE.format(mode="func"))
    assert code == 1 and "FAIL sdc shift: not judged" in out


def test_unreadable_drc_report_fails(tmp_path):
    code, out = run(tmp_path, REPORT.replace("check router_drc 0", "check router_drc unread reports/route_drc.rpt"))
    assert code == 1 and "FAIL router drc: not judged" in out


def test_unparsed_line_fails(tmp_path):
    code, out = run(tmp_path, REPORT.replace("check placement 0\n", "check placement 0\nsomething else\n"))
    assert code == 1 and "FAIL report lines: 1 unparsed" in out


def test_tool_error_fails(tmp_path):
    code, out = run(tmp_path, REPORT + "[ERROR STA-1640] cannot read route_checks.spef\n")
    assert code == 1 and "FAIL tool errors" in out


def test_missing_pending_file_fails(tmp_path):
    (tmp_path / "route_checks.txt").write_text(REPORT)
    result = subprocess.run([sys.executable, str(SCRIPT), "small", str(tmp_path / "route_checks.txt"),
                             str(tmp_path / "none"), "func"], capture_output=True, text=True)
    assert result.returncode == 1
