"""The clearance check of a change's new wires from nets with a non-default rule, on a small DEF with one clock
wire under the rule on Metal2 and one rerouted net: the net 1 um away passes, 0.3 um away fails, and a DEF
without the rule or a route list whose nets have no wire fails."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "ndr_clearance.py"
PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                / "platforms" / "ihp-sg13g2"))

RULES = """NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER Metal2 WIDTH 200 SPACING 560
    ;
END NONDEFAULTRULES
"""

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
{rules}NETS 2 ;
    - clk
      + ROUTED Metal2 ( 1000 10000 ) ( 40000 10000 )
      {rule}+ USE CLOCK ;
    - data
      + ROUTED Metal2 ( 1000 {y} ) ( 40000 {y} )
      + USE SIGNAL ;
END NETS
END DESIGN
"""


def run(tmp_path, y, rule=True, route="data"):
    text = DEF.format(rules=RULES if rule else "", rule="+ NONDEFAULTRULE CTS_NDR_0\n      " if rule else "", y=y)
    (tmp_path / "small.def").write_text(text)
    (tmp_path / "route.txt").write_text(route + "\n")
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "small.def"), str(PLATFORM / "sg13g2.map"),
                             str(PLATFORM / "lef" / "sg13g2_tech.lef"), "--route", str(tmp_path / "route.txt"),
                             "--layers", "Metal2"], capture_output=True, text=True)
    return result.returncode, result.stdout


pytestmark = pytest.mark.skipif(not (PLATFORM / "sg13g2.map").is_file(), reason="no ihp-sg13g2 platform")


def test_passes_at_the_rule(tmp_path):
    # wires 0.2 um wide, 1 um apart between centres: 0.8 um of space
    code, out = run(tmp_path, 11000)
    assert code == 0, out
    assert out.splitlines()[-1] == "PASS"


def test_fails_too_near(tmp_path):
    # 0.5 um between centres: 0.3 um of space, under the rule's 0.56
    code, out = run(tmp_path, 10500)
    assert code == 1, out
    assert out.splitlines()[-1] == "FAIL"
    assert "0.300" in out


def test_fails_without_rule(tmp_path):
    code, out = run(tmp_path, 11000, rule=False)
    assert code == 1, out
    assert out.splitlines()[-1] == "FAIL"


def test_fails_without_new_wire(tmp_path):
    code, out = run(tmp_path, 11000, route="other")
    assert code == 1, out
    assert out.splitlines()[-1] == "FAIL"
