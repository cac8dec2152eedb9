"""The fill bound on a small DEF, with a stand-in for the extraction and timing tool: it passes when every
bounded slack holds and fails on a negative one, on a missing reading and on a layout without fill."""

import os
import stat
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "fill_bound.py"
sys.path.insert(0, str(ROOT / "scripts"))

import fill_bound  # noqa: E402

DEF = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
FILLS 2 ;
    - LAYER Metal2 RECT ( 1000 1000 ) ( 6000 3000 ) ;
    - LAYER Metal3 RECT ( 2000 2000 ) ( 4000 7000 ) ;
END FILLS
END DESIGN
"""

TOP = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
COMPONENTS 2 ;
    - u_a small + FIXED ( 0 0 ) N ;
    - u_b small + FIXED ( 200000 100000 ) S ;
END COMPONENTS
FILLS 3 ;
    - LAYER TopMetal1 RECT ( 10000 20000 ) ( 20000 25000 ) ;
    - LAYER TopMetal1 RECT ( 280000 125000 ) ( 290000 130000 ) ;
    - LAYER TopMetal2 RECT ( 150000 20000 ) ( 155000 30000 ) ;
END FILLS
END DESIGN
"""

# Extraction writes a SPEF with the unit that the corner scaling needs, and timing reads 0.1 ns less slack
# from the grounded reading. HOLD_BOUND sets the grounded hold slack.
TOOL = """#!{python}
import os, sys
if os.environ["STEP"] == "extract":
    if os.environ.get("BROKEN") == "extract":
        sys.exit(1)
    grounded = os.environ["GROUNDED"] == "1"
    above = 0
    if grounded and os.environ["ABOVE_FILE"]:
        above = len(open(os.environ["ABOVE_FILE"]).read().splitlines())
    if grounded:
        print("grounded fill shapes:", 2 + above)
    open(os.environ["SPEF_FILE"], "w").write("*C_UNIT 1 PF\\n")
else:
    if os.environ.get("BROKEN") == "timing":
        print("Error: no such file")
        sys.exit(0)
    if "grounded" in os.environ["SPEF_FILE"]:
        print("slack setup 0.4000 hold", os.environ.get("HOLD_BOUND", "0.0200"))
    else:
        print("slack setup 0.5000 hold 0.0500")
"""


def run(tmp_path, def_text=DEF, above=None, **env):
    tool = tmp_path / "tool"
    tool.write_text(TOOL.format(python=sys.executable))
    tool.chmod(tool.stat().st_mode | stat.S_IEXEC)
    (tmp_path / "small.def").write_text(def_text)
    command = [sys.executable, str(SCRIPT), "--level", "small", "--def", str(tmp_path / "small.def"),
               "--modes", "func", "shift", "--slow-libs", "slow.lib", "--fast-libs", "fast.lib",
               "--out", str(tmp_path / "out"), "--openroad", str(tool), "--jobs", "2"]
    if above:
        (tmp_path / "top.def").write_text(above)
        command += ["--above", str(tmp_path / "top.def")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=dict(os.environ, **env))
    return result.returncode, result.stdout


def test_passes(tmp_path):
    code, out = run(tmp_path)
    assert code == 0, out
    assert out.splitlines()[-1] == "PASS"
    assert "func     slow      0.500    0.400   -0.100    0.050    0.020   -0.030" in out


def test_fails_on_negative_bound(tmp_path):
    code, out = run(tmp_path, HOLD_BOUND="-0.0100")
    assert code == 1
    assert out.splitlines()[-1] == "FAIL"


def test_fails_without_fill(tmp_path):
    code, out = run(tmp_path, def_text=DEF.replace("FILLS 2 ;", "").split("    - LAYER")[0] + "END DESIGN\n")
    assert code == 1
    assert out.splitlines()[-1] == "FAIL"


def test_fails_on_missing_reading(tmp_path):
    for step in ("extract", "timing"):
        code, out = run(tmp_path, BROKEN=step)
        assert code == 1, step
        assert out.splitlines()[-1] == "FAIL", step


def test_fill_above_in_block_coordinates(tmp_path):
    (tmp_path / "top.def").write_text(TOP)
    shapes, copies = fill_bound.fill_above(str(tmp_path / "top.def"), "small", (100000, 50000))
    assert copies == 2
    # The first shape lies over u_a as placed and the second at the same place of the turned u_b, so the two
    # copies share one shape. The third lies over neither.
    assert shapes == [("TopMetal1", 10000, 20000, 20000, 25000)]
    code, out = run(tmp_path, above=TOP)
    assert code == 0, out
    assert "and 1 of the level above" in out
