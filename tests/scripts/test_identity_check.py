"""The identity check on a small layout of the 31 identity bits: it passes the good one and fails on each fault."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "identity_check.py"

LEF = """MACRO sg13g2_tiehi
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN L_HI
    DIRECTION OUTPUT ;
  END L_HI
END sg13g2_tiehi
MACRO sg13g2_tielo
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN L_LO
    DIRECTION OUTPUT ;
  END L_LO
END sg13g2_tielo
MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_inv_1
"""

REGISTER_BLOCK = """module register_block;
  localparam logic [31:0] ID_VALUE = 32'h4652_0100;
endmodule
"""

TAP_CONTROLLER = """module tap_controller;
  localparam logic [31:0] IDCODE_VALUE = 32'h1F4A_0001;
  assign idcode[0] = IDCODE_VALUE[0];
endmodule
"""

FIELDS = (("u_tap.idcode_version", "idcode_version", 28, 4, 0x1F4A0001),
          ("u_tap.idcode_manufacturer", "idcode_manufacturer", 1, 11, 0x1F4A0001),
          ("u_registers.block_id", "block_id", 0, 16, 0x46520100))


def bits():
    """(tie name, partner name, value) of each bit, as the layout draws them"""
    for prefix, field, first, width, word in FIELDS:
        for bit in range(width):
            value = (word >> (first + bit)) & 1
            tie = f"{prefix}\\[{bit}\\].u_bit.tie_{'high' if value else 'low'}.u_cell"
            yield tie, f"identity_partner_{field}_{bit}", value


def write_layout(folder, drop_partner=None, far_partner=None, same_partner=None, unloaded=None, drop_tie=None,
                 swap_value=None, flipped=None, both_drive=None, tap_controller=TAP_CONTROLLER,
                 register_block=REGISTER_BLOCK):
    components, nets = [], []
    for index, (tie, partner, value) in enumerate(bits()):
        x, y = 10000, 3780 * (index + 1)
        master = "sg13g2_tiehi" if value else "sg13g2_tielo"
        other = "sg13g2_tielo" if value else "sg13g2_tiehi"
        pin = "L_HI" if value else "L_LO"
        if swap_value == index:
            tie = tie.replace("tie_high", "tie_x").replace("tie_low", "tie_high").replace("tie_x", "tie_low")
            master, other, pin = other, master, "L_LO" if value else "L_HI"
        if drop_tie != index:
            components.append(f"- {tie} {master} + FIXED ( {x} {y} ) N ;")
            components.append(f"- load_{index} sg13g2_inv_1 + PLACED ( {x + 20000} {y} ) N ;")
            loads = "" if unloaded == index or flipped == index else f" ( load_{index} A )"
            nets.append(f"- bit_{index} ( {tie} {pin} ){loads} + USE SIGNAL ;")
        if drop_partner != index:
            partner_x = x + 1920 + (40000 if far_partner == index else 0)
            components.append(f"- {partner} {master if same_partner == index else other} + FIXED ( {partner_x} {y} ) FS ;")
            if flipped == index or both_drive == index:
                partner_pin = "L_LO" if pin == "L_HI" else "L_HI"
                nets.append(f"- spare_{index} ( {partner} {partner_pin} ) ( load_{index} B ) + USE SIGNAL ;")
    text = ["VERSION 5.8 ;", "DESIGN frp_top ;", "UNITS DISTANCE MICRONS 1000 ;",
            f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
            "PINS 0 ;", "END PINS", f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "top.def").write_text("\n".join(text))
    (folder / "cells.lef").write_text(LEF)
    (folder / "tap_controller.sv").write_text(tap_controller)
    (folder / "register_block.sv").write_text(register_block)
    return folder


def run(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), "--rtl", str(folder / "tap_controller.sv"),
                             "--rtl", str(folder / "register_block.sv"), str(folder / "top.def"),
                             "--", str(folder / "cells.lef")], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_good_layout_passes(tmp_path):
    code, output = run(write_layout(tmp_path))
    assert code == 0, output
    assert "identity-check: PASS (31 bits" in output
    assert "IDCODE bits F0000FFE: drawn 10000000, RTL 10000000" in output


def test_missing_partner_fails(tmp_path):
    code, output = run(write_layout(tmp_path, drop_partner=5))
    assert code == 1
    assert "idcode_manufacturer bit 1: partner missing" in output


def test_far_partner_fails(tmp_path):
    code, output = run(write_layout(tmp_path, far_partner=20))
    assert code == 1
    assert "block_id bit 5: partner 41.92 um away, beyond 5.00 um" in output


def test_partner_of_same_value_fails(tmp_path):
    code, output = run(write_layout(tmp_path, same_partner=0))
    assert code == 1
    assert "idcode_version bit 0: partner of the same value (sg13g2_tiehi)" in output


def test_tie_that_drives_nothing_fails(tmp_path):
    code, output = run(write_layout(tmp_path, unloaded=30))
    assert code == 1
    assert "block_id bit 15: tie cell drives nothing" in output


def test_missing_tie_fails(tmp_path):
    code, output = run(write_layout(tmp_path, drop_tie=3))
    assert code == 1
    assert "idcode_version bit 3: tie cell missing" in output


def test_value_other_than_rtl_fails(tmp_path):
    code, output = run(write_layout(tmp_path, swap_value=22))
    assert code == 1
    assert "BLOCK_ID: the tie cells give 00000180, the RTL 00000100" in output


def test_flipped_bit_passes_with_the_rtl_changed_to_match(tmp_path):
    code, output = run(write_layout(tmp_path, flipped=1, tap_controller=TAP_CONTROLLER.replace("1F4A_0001", "3F4A_0001")))
    assert code == 0, output
    assert "IDCODE bits F0000FFE: drawn 30000000, RTL 30000000" in output


def test_flipped_bit_against_the_old_rtl_fails(tmp_path):
    code, output = run(write_layout(tmp_path, flipped=1))
    assert code == 1
    assert "IDCODE: the tie cells give 30000000, the RTL 10000000" in output


def test_tie_cell_and_partner_both_driving_fails(tmp_path):
    code, output = run(write_layout(tmp_path, both_drive=7))
    assert code == 1
    assert "idcode_manufacturer bit 3: tie cell and partner both drive a load" in output


def test_missing_rtl_constant_fails(tmp_path):
    code, output = run(write_layout(tmp_path, register_block=REGISTER_BLOCK.replace("ID_VALUE", "ID_WORD")))
    assert code == 1
    assert "no 32-bit constant ID_VALUE" in output
    code, output = run(write_layout(tmp_path, tap_controller=TAP_CONTROLLER.replace(" = 32'h1F4A_0001", "")))
    assert code == 1
    assert "no 32-bit constant IDCODE_VALUE" in output


def test_old_package_constants_fail(tmp_path):
    package = "package frp_pkg;\n  localparam logic [31:0] BLOCK_ID = 32'h4652_0100;\n  localparam logic [31:0] IDCODE = 32'h1F4A_0001;\nendpackage\n"
    code, output = run(write_layout(tmp_path, tap_controller=package, register_block=package))
    assert code == 1
    assert "no 32-bit constant IDCODE_VALUE" in output


def test_constant_defined_twice_fails(tmp_path):
    code, output = run(write_layout(tmp_path, tap_controller=TAP_CONTROLLER + REGISTER_BLOCK.replace("0100", "0200")))
    assert code == 1
    assert "2 definitions of the 32-bit constant ID_VALUE" in output


def test_missing_lef_fails(tmp_path):
    folder = write_layout(tmp_path)
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder / "top.def"), "--", str(folder / "none.lef")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "identity-check: FAIL" in result.stdout


REVISION_2 = """  localparam logic [31:0] IDCODE_VALUE = 32'h2F4A_0001;
  localparam logic [31:0] ID_VALUE = 32'h4652_0100;
"""


def swapped_layout(folder):
    """Version bits 28 and 29 with their loads swapped between their tie cells, as a metal change draws them"""
    write_layout(folder)
    text = (folder / "top.def").read_text()
    text = text.replace("( load_0 A )", "( load_x A )").replace("( load_1 A )", "( load_0 A )")
    text = text.replace("( load_x A )", "( load_1 A )")
    (folder / "top.def").write_text(text)
    (folder / "revision2.sv").write_text(REVISION_2)
    ties = [tie for tie, _, _ in bits()][:2]
    return folder, f"bit idcode 28 {ties[0]} {ties[1]} bit_1\nbit idcode 29 {ties[1]} {ties[0]} bit_0\n"


def run_change(folder, change):
    arguments = [sys.executable, str(SCRIPT), "--rtl", str(folder / "revision2.sv")]
    if change is not None:
        (folder / "change.txt").write_text(change)
        arguments += ["--change", str(folder / "change.txt")]
    result = subprocess.run(arguments + [str(folder / "top.def"), "--", str(folder / "cells.lef")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_swapped_bits_pass_with_the_change_record(tmp_path):
    folder, change = swapped_layout(tmp_path)
    code, output = run_change(folder, change)
    assert code == 0, output
    assert "IDCODE bits F0000FFE: drawn 20000000, RTL 20000000" in output


def test_swapped_bits_fail_without_or_with_a_wrong_record(tmp_path):
    folder, change = swapped_layout(tmp_path)
    code, output = run_change(folder, None)
    assert code == 1, output
    assert "IDCODE: the tie cells give 10000000, the RTL 20000000" in output
    code, output = run_change(folder, change.replace("bit_1\n", "bit_0\n", 1))
    assert code == 1, output
    assert "does not drive bit_0" in output
