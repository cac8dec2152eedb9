"""The DEF edits of the metal-only change on a small hand-made DEF: the listed nets lose their wiring, the
routed nets and the fill come back from the routing session's DEF, and a net left without wiring or missing
from a DEF stops the splice."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "eco_def.py"

LAYOUT = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - held ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 100 100 ) ( 900 * ) ;
    - moved ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED Metal2 ( 100 500 ) ( 500 * )
      NEW Metal3 ( 500 500 ) ( * 900 ) ;
    - fresh ( u5 Y ) ( u6 A ) + USE SIGNAL ;
END NETS
FILLS 2 ;
    - LAYER Metal2 RECT ( 0 0 ) ( 50 50 ) ;
    - LAYER Metal4 RECT ( 0 0 ) ( 50 50 ) ;
END FILLS
END DESIGN
"""

ROUTED = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - held ( u1 Y ) ( u2 A ) + USE SIGNAL ;
    - moved ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED Metal2 ( 100 600 ) ( 500 * ) ;
    - fresh ( u5 Y ) ( u6 A ) + USE SIGNAL
      + ROUTED Metal3 ( 200 200 ) ( * 700 ) ;
END NETS
FILLS 1 ;
    - LAYER Metal4 RECT ( 0 0 ) ( 50 50 ) ;
END FILLS
END DESIGN
"""


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def test_unroute_strips_only_the_listed_nets(tmp_path):
    (tmp_path / "layout.def").write_text(LAYOUT)
    (tmp_path / "record.txt").write_text("net moved\nnet fresh\n")
    result = run("unroute", "--patched", tmp_path / "layout.def", "--record", tmp_path / "record.txt",
                 "--out", tmp_path / "unrouted.def", "--route", tmp_path / "route.txt")
    assert result.returncode == 0, result.stdout
    text = (tmp_path / "unrouted.def").read_text()
    assert "( 100 100 ) ( 900 * )" in text
    assert "( 100 500 )" not in text and "Metal3" not in text
    assert (tmp_path / "route.txt").read_text().split() == ["moved", "fresh"]


def test_splice_takes_routed_nets_and_fill(tmp_path):
    (tmp_path / "base.def").write_text(LAYOUT)
    (tmp_path / "routed.def").write_text(ROUTED)
    (tmp_path / "route.txt").write_text("moved\nfresh\n")
    result = run("splice", "--base", tmp_path / "base.def", "--routed", tmp_path / "routed.def",
                 "--route", tmp_path / "route.txt", "--out", tmp_path / "out.def")
    assert result.returncode == 0, result.stdout
    text = (tmp_path / "out.def").read_text()
    assert "( 100 100 ) ( 900 * )" in text
    assert "( 100 600 ) ( 500 * )" in text and "( 200 200 ) ( * 700 )" in text
    assert "( 100 500 )" not in text
    assert "FILLS 1 ;" in text and "LAYER Metal2 RECT" not in text


def test_splice_fails_on_a_net_left_unrouted(tmp_path):
    (tmp_path / "base.def").write_text(LAYOUT)
    (tmp_path / "routed.def").write_text(ROUTED)
    (tmp_path / "route.txt").write_text("held\n")
    result = run("splice", "--base", tmp_path / "base.def", "--routed", tmp_path / "routed.def",
                 "--route", tmp_path / "route.txt", "--out", tmp_path / "out.def")
    assert result.returncode == 1
    assert "FAIL: net held has no wiring" in result.stdout


def test_unroute_fails_on_a_net_not_in_the_layout(tmp_path):
    (tmp_path / "layout.def").write_text(LAYOUT)
    (tmp_path / "record.txt").write_text("net gone\n")
    result = run("unroute", "--patched", tmp_path / "layout.def", "--record", tmp_path / "record.txt",
                 "--out", tmp_path / "unrouted.def", "--route", tmp_path / "route.txt")
    assert result.returncode == 1
    assert "nets not in the DEF: gone" in result.stdout
