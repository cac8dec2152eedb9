"""The spare check on a small hand-made layout of one cluster: it passes as written and fails once the
layout loses one spare, moves another and resizes a third."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "spare_check.py"

# Function, master, width in sites of 0.48 um, input pins, output pin
CELLS = {
    "nand2": ("sg13g2_nand2_1", 4, ["A", "B"], "Y"),
    "nand2_2": ("sg13g2_nand2_2", 6, ["A", "B"], "Y"),
    "nor2": ("sg13g2_nor2_1", 4, ["A", "B"], "Y"),
    "inv": ("sg13g2_inv_1", 3, ["A"], "Y"),
    "buf": ("sg13g2_buf_1", 4, ["A"], "X"),
    "aoi21": ("sg13g2_a21oi_1", 5, ["A1", "A2", "B1"], "Y"),
    "oai21": ("sg13g2_o21ai_1", 5, ["A1", "A2", "B1"], "Y"),
    "mux2": ("sg13g2_mux2_1", 10, ["A0", "A1", "S"], "X"),
    "xor2": ("sg13g2_xor2_1", 8, ["A", "B"], "X"),
    "tiehi": ("sg13g2_tiehi", 4, [], "L_HI"),
    "tielo": ("sg13g2_tielo", 4, [], "L_LO"),
    "dff": ("sg13g2_dfrbpq_1", 20, ["D", "CLK", "RESET_B"], "Q"),
}
ROWS = [
    ["tiehi", "nand2", "nand2", "aoi21", "nor2", "nor2", "oai21", "inv", "tielo"],
    ["inv", "buf", "buf", "mux2", "xor2", "tielo"],
]


def lef_text():
    text = []
    for master, width, inputs, output in CELLS.values():
        text.append(f"MACRO {master}\n  CLASS CORE ;\n  SIZE {width * 0.48:.2f} BY 3.78 ;")
        for pin in inputs:
            text.append(f"  PIN {pin}\n    DIRECTION INPUT ;\n  END {pin}")
        text.append(f"  PIN {output}\n    DIRECTION OUTPUT ;\n  END {output}\nEND {master}\n")
    text.append("MACRO sg13g2_fill_1\n  CLASS CORE SPACER ;\n  SIZE 0.48 BY 3.78 ;\nEND sg13g2_fill_1\n")
    return "\n".join(text)


def layout(remove=(), move=(), resize=()):
    """DEF and record of one cluster at (100, 100) um, with a flop far off and a fill cell"""
    components, record, ties = [], [], {}
    connections = {}
    counts = {}
    for row, functions in enumerate(ROWS):
        x = 100000
        y = 100000 + 3780 * row
        orientation = ("R0", "N") if row == 0 else ("MX", "FS")
        low = None
        for function in functions:
            number = counts.get(function, 0)
            counts[function] = number + 1
            name = f"spare_0_{function}_{number}"
            master, width, inputs, output = CELLS[function]
            if function == "tielo":
                low = f"{name}_net"
            if function in ("tiehi", "tielo"):
                ties[function] = f"{name}_net"
                connections.setdefault(f"{name}_net", []).append((name, output))
            placed_master = CELLS["nand2_2"][0] if name in resize else master
            placed_x = x + 480 if name in move else x
            if name not in remove:
                components.append(f"- {name} {placed_master} + FIXED ( {placed_x} {y} ) {orientation[1]} ;")
            record.append((name, master, x, y, orientation[0], inputs, function))
            x += width * 480
        # Each row's inputs go to that row's tie-low cell, the high ones to the one tie-high cell
        for entry in [entry for entry in record if entry[3] == y]:
            name, master, x, y, orientation, inputs, function = entry
            net = ties["tiehi"] if function in ("nand2", "aoi21") else low
            pins = [f"{pin}={net}" for pin in inputs]
            record[record.index(entry)] = (name, master, x, y, orientation, pins, function)
            for pin in inputs:
                connections.setdefault(net, []).append((name, pin))
    components.append("- u_far sg13g2_dfrbpq_1 + PLACED ( 250000 100000 ) N ;")
    components.append("- FILLER_0 sg13g2_fill_1 + PLACED ( 300000 100000 ) N ;")
    nets = []
    for net, pins in connections.items():
        pins = [(inst, pin) for inst, pin in pins if inst not in remove]
        nets.append(f"- {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;")
    nets.append("- far_d ( u_far D ) + USE SIGNAL ;")
    text = (f"VERSION 5.8 ;\nDESIGN small ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 400000 200000 ) ;\n"
            f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
            f"PINS 0 ;\nEND PINS\nNETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")
    lines = ["# spare cells as placed: name master x y (database units) orientation inputs"]
    for name, master, x, y, orientation, pins, _ in record:
        lines.append(" ".join([name, master, str(x), str(y), orientation, *pins]))
    return text, "\n".join(lines) + "\n"


def run(tmp_path, **faults):
    text, record = layout(**faults)
    (tmp_path / "cells.lef").write_text(lef_text())
    (tmp_path / "small.def").write_text(text)
    (tmp_path / "spares.txt").write_text(record)
    result = subprocess.run([sys.executable, str(SCRIPT), "small", str(tmp_path / "small.def"),
                             str(tmp_path / "spares.txt"), "--", str(tmp_path / "cells.lef")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_cluster_passes(tmp_path):
    code, out = run(tmp_path)
    assert code == 0, out
    assert "1 clusters, 15 spare cells" in out
    assert "15 recorded spares, 0 faults" in out
    assert "largest distance to a cluster centre: 146.6 um (u_far)" in out
    assert out.rstrip().endswith("SPARES PASS")


def test_removed_moved_and_resized_spares_fail(tmp_path):
    code, out = run(tmp_path, remove={"spare_0_buf_1"}, move={"spare_0_xor2_0"}, resize={"spare_0_nand2_1"})
    assert code == 1, out
    assert "FAULT spare_0_buf_1: missing" in out
    assert "FAULT spare_0_xor2_0: at 110560 103780 FS, recorded at 110080 103780 FS" in out
    assert "FAULT spare_0_nand2_1: sg13g2_nand2_2, recorded as sg13g2_nand2_1" in out
    assert "FAULT cluster 0: 2 cells short (sg13g2_buf_1, sg13g2_nand2_1), 1 over (sg13g2_nand2_2)" in out
    assert out.rstrip().endswith("SPARES FAIL")


def test_missing_record_fails(tmp_path):
    text, _ = layout()
    (tmp_path / "cells.lef").write_text(lef_text())
    (tmp_path / "small.def").write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), "small", str(tmp_path / "small.def"),
                             str(tmp_path / "absent.txt"), "--", str(tmp_path / "cells.lef")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "cannot check" in result.stdout
    assert result.stdout.rstrip().endswith("SPARES FAIL")


def changed_layout():
    """The cluster with its first inverter taken by a metal change: input on far_d, output on a new net"""
    text, record = layout()
    text = text.replace(" ( spare_0_inv_0 A )", "")
    text = text.replace("- far_d ( u_far D ) + USE SIGNAL ;",
                        "- far_d ( u_far D ) ( spare_0_inv_0 A ) + USE SIGNAL ;\n- inverted ( spare_0_inv_0 Y ) + USE SIGNAL ;")
    low = [line.split()[1] for line in text.splitlines() if line.startswith("- spare_0_tielo_0_net")][0]
    change = f"move spare_0_inv_0 A {low} far_d\nmove spare_0_inv_0 Y NULL inverted\n"
    return text, record, change


def run_change(tmp_path, text, record, change):
    (tmp_path / "cells.lef").write_text(lef_text())
    (tmp_path / "small.def").write_text(text)
    (tmp_path / "spares.txt").write_text(record)
    arguments = [sys.executable, str(SCRIPT), "small", str(tmp_path / "small.def"), str(tmp_path / "spares.txt")]
    if change is not None:
        (tmp_path / "change.txt").write_text(change)
        arguments += ["--change", str(tmp_path / "change.txt")]
    result = subprocess.run(arguments + ["--", str(tmp_path / "cells.lef")], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_change_record_allows_exactly_its_moves(tmp_path):
    text, record, change = changed_layout()
    code, out = run_change(tmp_path, text, record, change)
    assert code == 0, out
    assert "1 spares used by the change: spare_0_inv_0" in out
    assert out.rstrip().endswith("SPARES PASS")

    code, out = run_change(tmp_path, text, record, None)
    assert code == 1, out
    assert "FAULT spare_0_inv_0: input A on far_d, recorded on spare_0_tielo_0_net" in out
    assert "FAULT spare_0_inv_0: output Y on inverted, not open" in out

    code, out = run_change(tmp_path, text, record, change.splitlines()[0] + "\n")
    assert code == 1, out
    assert "FAULT spare_0_inv_0: output Y on inverted, not open" in out
