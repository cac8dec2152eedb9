"""The overflow check on short excerpts of route logs: a clean table passes, and overflow, a missing log, a log
without a table and a table that cannot be read each fail."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "tools" / "route_overflow.py"

CLEAN = """[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
---------------------------------------------------------------------------------------
Metal1               0             0            0.00%             0 /  0 /  0
Metal2           90199         33089           36.68%             0 /  0 /  0
Metal3          154601         57631           37.28%             0 /  0 /  0
---------------------------------------------------------------------------------------
Total           244800         90720           37.06%             0 /  0 /  0

[INFO GRT-0018] Total wirelength: 2222861 um
"""

# The top's first global route as routed from commit 47f5fcf, shortened to three layers
OVERFLOW = """[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
---------------------------------------------------------------------------------------
Metal2          257917         58900           22.84%             0 /  0 /  0
Metal3          304912         69502           22.79%             1 /  0 /  8
Metal4          299099         96982           32.42%             0 /  0 /  0
---------------------------------------------------------------------------------------
Total           861928        225384           26.15%             1 /  0 /  8
"""


def run(tmp_path, text):
    log = tmp_path / "route.log"
    if text is not None:
        log.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), "small", str(log)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_clean_table_passes(tmp_path):
    code, out = run(tmp_path, CLEAN)
    assert code == 0, out
    assert "PASS overflow small global route 1: 0 tracks" in out


def test_overflow_fails(tmp_path):
    code, out = run(tmp_path, OVERFLOW)
    assert code == 1
    assert "FAIL overflow small global route 1: 8 tracks (Metal3 8)" in out


def test_overflow_in_a_later_route_fails(tmp_path):
    code, out = run(tmp_path, CLEAN + OVERFLOW)
    assert code == 1
    assert "PASS overflow small global route 1" in out
    assert "FAIL overflow small global route 2: 8 tracks" in out


def test_missing_log_fails(tmp_path):
    code, out = run(tmp_path, None)
    assert code == 1
    assert "no route log" in out


def test_log_without_table_fails(tmp_path):
    code, out = run(tmp_path, "[INFO GRT-0018] Total wirelength: 2222861 um\n")
    assert code == 1
    assert "no congestion table" in out


def test_unread_row_fails(tmp_path):
    code, out = run(tmp_path, CLEAN.replace("0 /  0 /  0\nMetal3", "0 /  0 / n/a\nMetal3"))
    assert code == 1
    assert "unread layer row" in out


def test_cut_off_table_fails(tmp_path):
    code, out = run(tmp_path, "\n".join(OVERFLOW.splitlines()[:5]) + "\n")
    assert code == 1
    assert "not judged" in out


def test_total_against_layers_fails(tmp_path):
    code, out = run(tmp_path, OVERFLOW.replace("1 /  0 /  8\nMetal4", "1 /  0 /  0\nMetal4"))
    assert code == 1
    assert "not the layers' sum" in out


# An incremental route of the top from commit 47f5fcf, after its repair on the global routes
INCREMENTAL = """[INFO GRT-0752] Incremental routing of 0 nets left an overflow of 303. Rerouting them with the nets around the congestion, in up to 50 passes.
[WARNING GRT-9014] 8 gcell edges have more wires than free tracks. Detailed routing has to find their way.
"""


def test_overflow_left_by_an_incremental_route_fails(tmp_path):
    code, out = run(tmp_path, CLEAN + INCREMENTAL)
    assert code == 1
    assert "PASS overflow small global route 1" in out
    assert "FAIL overflow small incremental global route at line 12: 8 gcell edges over" in out


# The top's incremental route after its post-route repair, from commit 1fd064b
OVER_ADJUSTED = """[INFO GRT-9010] 23 gcell edges exceed the adjusted capacity by 23 tracks; all have free tracks.
"""


def test_edges_over_the_adjusted_capacity_fail(tmp_path):
    code, out = run(tmp_path, CLEAN + OVER_ADJUSTED)
    assert code == 1
    assert "FAIL overflow small incremental global route at line 11: 23 gcell edges over" in out


def run_with_pending(tmp_path, text, rows):
    log = tmp_path / "route.log"
    log.write_text(text)
    pending = tmp_path / "pending"
    pending.write_text(rows)
    result = subprocess.run([sys.executable, str(SCRIPT), "small", str(log), str(pending)], capture_output=True,
                            text=True)
    return result.returncode, result.stdout


def test_listed_overflow_passes_and_is_printed(tmp_path):
    code, out = run_with_pending(tmp_path, OVERFLOW + INCREMENTAL, "small/route/overflow   8 tracks, cause given\n")
    assert code == 0, out
    assert "LISTED overflow small global route 1: 8 tracks (Metal3 8)" in out
    assert "LISTED overflow small incremental global route" in out
    assert "listed in the pending list as small/route/overflow" in out


def test_overflow_of_another_level_or_a_tool_row_still_fails(tmp_path):
    code, out = run_with_pending(tmp_path, OVERFLOW, "other/route/overflow   x\nsmall/route/overflow:x   y\n")
    assert code == 1
    assert "FAIL overflow small global route 1" in out


def test_listed_level_with_unread_log_fails(tmp_path):
    code, out = run_with_pending(tmp_path, "[INFO GRT-0018] Total wirelength: 1 um\n", "small/route/overflow   x\n")
    assert code == 1
    assert "no congestion table" in out


# A full route that ends over its adjusted capacity prints the line of edges over just before its own table,
# as the partition's first route did at commit e32391b
FULL_ROUTE_OVER = OVER_ADJUSTED.replace("23 gcell edges", "8 gcell edges").replace("23 tracks", "8 tracks") + \
    "[INFO GRT-0111] Final number of vias: 191243\n\n" + OVERFLOW


def test_a_full_routes_own_line_counts_once(tmp_path):
    code, out = run(tmp_path, FULL_ROUTE_OVER)
    assert code == 1
    assert "FAIL overflow small global route 1: 8 tracks (Metal3 8)" in out
    assert "incremental" not in out
    assert "1 failed" in out


def test_a_listed_level_without_overflow_names_no_row(tmp_path):
    code, out = run_with_pending(tmp_path, CLEAN, "small/route/overflow   x\n")
    assert code == 0, out
    assert "listed in the pending list" not in out
