"""The fill clearance check on a small DEF with one clock wire and one data wire on Metal2: fill far from both
passes, and fill too near the clock wire, under it on Metal1, too near the data wire, or no fill at all fails."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "fill_clearance.py"
PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                / "platforms" / "ihp-sg13g2"))

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
NETS 2 ;
    - clk
      + ROUTED Metal2 ( 1000 10000 ) ( 40000 10000 )
      + USE CLOCK ;
    - data
      + ROUTED Metal2 ( 1000 30000 ) ( 40000 30000 )
      + USE SIGNAL ;
END NETS
FILLS {count} ;
{fills}END FILLS
END DESIGN
"""

# 3 um above the clock wire and 1 um below the data wire
GOOD = ["Metal2 ( 5000 13100 ) ( 9000 17100 )", "Metal2 ( 5000 24900 ) ( 9000 28900 )"]


def run(tmp_path, fills):
    text = "".join(f"    - LAYER {layer} RECT {rect} ;\n" for layer, rect in (fill.split(" ", 1) for fill in fills))
    (tmp_path / "small.def").write_text(DEF.format(count=len(fills), fills=text))
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "small.def"), str(PLATFORM / "sg13g2.map"),
                             str(PLATFORM / "lef" / "sg13g2_tech.lef")], capture_output=True, text=True)
    return result.returncode, result.stdout


pytestmark = pytest.mark.skipif(not (PLATFORM / "sg13g2.map").is_file(), reason="no ihp-sg13g2 platform")


def test_passes(tmp_path):
    code, out = run(tmp_path, GOOD)
    assert code == 0, out
    assert out.splitlines()[-1] == "PASS"


@pytest.mark.parametrize("fill", [
    "Metal2 ( 5000 11500 ) ( 9000 15500 )",   # 1.4 um from the clock wire
    "Metal1 ( 5000 9000 ) ( 9000 11000 )",    # under the clock wire
    "Metal2 ( 12000 25800 ) ( 16000 29800 )",  # 0.1 um from the data wire
])
def test_fails_too_near(tmp_path, fill):
    code, out = run(tmp_path, GOOD + [fill])
    assert code == 1, out
    assert out.splitlines()[-1] == "FAIL"


def test_fails_without_fill(tmp_path):
    code, out = run(tmp_path, [])
    assert code == 1
    assert out.splitlines()[-1] == "FAIL"
