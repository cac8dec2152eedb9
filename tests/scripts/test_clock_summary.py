"""The clock summary on small hand-written reports: it passes at the macro clock advance that the clock tree
stage aims at, and fails on an advance short of it, on a report without the advance and on a missing root."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "clock_summary.py"


def report(corner, advance=None, root=True):
    lines = []
    if root:
        lines.append(f"root {corner} clk registers 2630 insertion 1.776 to 2.089 mean 1.984 skew 0.312")
        lines.append(f"gated {corner} clk registers 2381 mean 1.982 free 249 mean 2.006 offset -0.024")
    else:
        lines.append(f"root {corner} clk no register arrivals")
    if advance is not None:
        lines.append(f"macro {corner} registers 264 pairs 516 advance mean {advance:.3f} min 0.893 max 1.081")
    return "\n".join(lines) + "\n"


def run(tmp_path, slow, fast):
    (tmp_path / "slow.txt").write_text(slow)
    (tmp_path / "fast.txt").write_text(fast)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "slow.txt"), str(tmp_path / "fast.txt")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_advance_at_target_passes(tmp_path):
    code, out = run(tmp_path, report("slow", 0.996), report("fast", 0.439))
    assert code == 0, out
    assert "slow clk: 2381 gated registers (mean 1.982 ns) against 249 free ones (mean 2.006 ns), -0.024 ns" in out
    assert "slow macro clock advance on the 264 registers that drive the macros' pins (516 pairs): mean 0.996" in out
    assert out.rstrip().endswith("CLOCKS PASS")


def test_short_advance_fails(tmp_path):
    code, out = run(tmp_path, report("slow", 0.85), report("fast", 0.439))
    assert code == 1
    assert "slow macro clock advance 0.850 ns on the mean, short of 0.9 ns" in out


def test_missing_advance_and_root_fail(tmp_path):
    code, out = run(tmp_path, report("slow"), report("fast", 0.439))
    assert code == 1
    assert "slow: no macro clock advance on the registers that drive the macros' pins" in out
    code, out = run(tmp_path, report("slow", 0.996, root=False), report("fast", 0.439))
    assert code == 1
    assert "slow: no register arrivals for ['clk']" in out
