"""The identity check on a small layout of the 31 identity bits, placed and routed: it passes the good one and
fails on each fault."""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "identity_check.py"
REVISION_2_BIT_0 = ROOT / "tests" / "cases" / "identity_revision2_id_bit0.def"

# Default widths and the vias that the routed fixtures use, as the kit's technology LEF gives them
TECHNOLOGY = """LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.16 ;
  SPACINGTABLE
  PARALLELRUNLENGTH 0.00 1.00
  WIDTH 0.00 0.18 0.18
  WIDTH 0.30 0.18 0.22 ;
END Metal1
LAYER Via1
  TYPE CUT ;
  WIDTH 0.19 ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
  WIDTH 0.20 ;
END Metal2
LAYER Metal3
  TYPE ROUTING ;
  WIDTH 0.20 ;
END Metal3
LAYER Metal4
  TYPE ROUTING ;
  WIDTH 0.20 ;
END Metal4
Via  Via1_XY DEFAULT
  LAYER Metal1 ;
      RECT -0.145 -0.105 0.145 0.105 ;
    LAYER Via1 ;
      RECT -0.095 -0.095 0.095 0.095 ;
    LAYER Metal2 ;
      RECT -0.1 -0.145 0.1 0.145 ;
  END Via1_XY
Via  Via1_YY DEFAULT
  LAYER Metal1 ;
      RECT -0.105 -0.145 0.105 0.145 ;
    LAYER Via1 ;
      RECT -0.095 -0.095 0.095 0.095 ;
    LAYER Metal2 ;
      RECT -0.1 -0.145 0.1 0.145 ;
  END Via1_YY
Via  Via2_YX DEFAULT
  LAYER Metal2 ;
      RECT -0.105 -0.145 0.105 0.145 ;
    LAYER Via2 ;
      RECT -0.095 -0.095 0.095 0.095 ;
    LAYER Metal3 ;
      RECT -0.145 -0.1 0.145 0.1 ;
  END Via2_YX
Via  Via3_XY DEFAULT
  LAYER Metal3 ;
      RECT -0.145 -0.105 0.145 0.105 ;
    LAYER Via3 ;
      RECT -0.095 -0.095 0.095 0.095 ;
    LAYER Metal4 ;
      RECT -0.1 -0.145 0.1 0.145 ;
  END Via3_XY
"""

CELLS = """MACRO sg13g2_tiehi
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN L_HI
    DIRECTION OUTPUT ;
    PORT
      LAYER Metal1 ;
        RECT 1.3 2.165 1.585 2.91 ;
    END
  END L_HI
END sg13g2_tiehi
MACRO sg13g2_tielo
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN L_LO
    DIRECTION OUTPUT ;
    PORT
      LAYER Metal1 ;
        RECT 1.295 0.485 1.585 1.23 ;
        RECT 1.095 0.485 1.585 0.775 ;
    END
  END L_LO
END sg13g2_tielo
MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_inv_1
MACRO sg13g2_xor2_1
  CLASS CORE ;
  SIZE 3.84 BY 3.78 ;
END sg13g2_xor2_1
MACRO sg13g2_a22oi_1
  CLASS CORE ;
  SIZE 2.88 BY 3.78 ;
END sg13g2_a22oi_1
MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_nand2_1
MACRO sg13g2_nand4_1
  CLASS CORE ;
  SIZE 2.88 BY 3.78 ;
END sg13g2_nand4_1
"""

LEF = TECHNOLOGY + CELLS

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
                 register_block=REGISTER_BLOCK, partner_without_net=None, partner_load=None, routed=False,
                 special_nets=(), extra_nets=()):
    """Each bit's tie cell at x = 10 um in a row of its own, its partner flipped (FS) on the sites to its right,
    and its load 20 um to the right; routed, each bit's net runs in Metal1 1.2 um below the row's top"""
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
            wire = f" + ROUTED Metal1 ( {x + 1440} {y + 2000} ) ( {x + 20000} * )" if routed else ""
            nets.append(f"- bit_{index} ( {tie} {pin} ){loads} + USE SIGNAL{wire} ;")
        if drop_partner != index:
            partner_x = x + 1920 + (40000 if far_partner == index else 0)
            components.append(f"- {partner} {master if same_partner == index else other} + FIXED ( {partner_x} {y} ) FS ;")
            partner_pin = "L_LO" if pin == "L_HI" else "L_HI"
            if flipped == index or both_drive == index:
                nets.append(f"- spare_{index} ( {partner} {partner_pin} ) ( load_{index} B ) + USE SIGNAL ;")
            elif partner_without_net != index:
                load = f" ( load_{index} B )" if partner_load == index else ""
                nets.append(f"- {partner}_open ( {partner} {partner_pin} ){load} + USE SIGNAL ;")
    nets.extend(extra_nets)
    text = ["VERSION 5.8 ;", "DESIGN frp_top ;", "UNITS DISTANCE MICRONS 1000 ;",
            f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
            "PINS 0 ;", "END PINS", f"SPECIALNETS {len(special_nets)} ;", *special_nets, "END SPECIALNETS",
            f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "top.def").write_text("\n".join(text))
    (folder / "cells.lef").write_text(LEF)
    (folder / "tap_controller.sv").write_text(tap_controller)
    (folder / "register_block.sv").write_text(register_block)
    return folder


def run(folder, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), "--rtl", str(folder / "tap_controller.sv"),
                             "--rtl", str(folder / "register_block.sv"), *options, str(folder / "top.def"),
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


def swapped_layout(folder, **options):
    """Version bits 28 and 29 with their loads swapped between their tie cells, as a metal change draws them"""
    write_layout(folder, **options)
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


def test_partner_without_a_net_fails(tmp_path):
    code, output = run(write_layout(tmp_path, partner_without_net=9))
    assert code == 1
    assert "idcode_manufacturer bit 5: partner drives no net of its own" in output
    assert "identity-check: FAIL (1 faults)" in output


def test_partner_with_a_load_fails(tmp_path):
    code, output = run(write_layout(tmp_path, partner_load=12))
    assert code == 1
    assert "idcode_manufacturer bit 8: tie cell and partner both drive a load" in output


def test_partner_with_a_load_beside_a_changed_bit_fails(tmp_path):
    folder, change = swapped_layout(tmp_path, partner_load=0)
    code, output = run_change(folder, change)
    assert code == 1, output
    assert "idcode_version bit 0: partner's net identity_partner_idcode_version_0_open has 1 load" in output


# Partner of block_id bit 5 (row 20): a tie-high flipped (FS) at (11.92, 79.38), so its L_HI lies at
# x 13.220 to 13.505 and y 80.250 to 80.995
RAILS = ("- VSS ( * VSS ) + USE GROUND + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 79380 ) ( 40000 79380 ) "
         "NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 83160 ) ( 40000 83160 ) ;",)


def test_routed_layout_passes(tmp_path):
    code, output = run(write_layout(tmp_path, routed=True, special_nets=RAILS))
    assert code == 0, output
    assert "31 spare tie cells' nets checked, and their output pins against other nets' Metal1 and Metal2: 0 covered" in output


def test_placed_layout_checks_nets_alone(tmp_path):
    cover = "- other ( load_20 B ) + USE SIGNAL ;"
    code, output = run(write_layout(tmp_path, extra_nets=(cover,), special_nets=(
        "- VDD ( * VDD ) + USE POWER + ROUTED Metal1 0 + SHAPE STRIPE ( 13360 80620 ) Via1_XY ;",)))
    assert code == 0, output
    assert "31 spare tie cells' nets checked; no routed net, so their output pins are not checked for cover" in output


def test_other_nets_metal2_over_a_partner_pin_fails(tmp_path):
    cover = "- other ( load_20 B ) + USE SIGNAL + ROUTED Metal2 ( 13360 79500 ) ( * 82000 ) ;"
    code, output = run(write_layout(tmp_path, routed=True, extra_nets=(cover,)))
    assert code == 1, output
    assert "block_id bit 5: partner's output pin under Metal2 of other" in output
    assert "identity-check: FAIL (1 faults)" in output


def test_wire_end_over_a_partner_pin_fails(tmp_path):
    # The wire stops 50 nm short of the pin, and its end extension of half its width reaches over it
    cover = "- other ( load_20 B ) + USE SIGNAL + ROUTED Metal2 ( 13360 78000 ) ( * 80200 ) ;"
    code, output = run(write_layout(tmp_path, routed=True, extra_nets=(cover,)))
    assert code == 1, output
    assert "block_id bit 5: partner's output pin under Metal2 of other" in output


def test_wires_beside_a_partner_pin_pass(tmp_path):
    near = ("- beside ( load_20 B ) + USE SIGNAL + ROUTED Metal2 ( 13120 77000 ) ( * 83000 )"
            " NEW Metal3 ( 13360 77000 ) ( * 83000 )"
            " NEW Metal2 ( 13000 81650 ) ( 13700 * ) ;")
    # A special wire ends where its points end
    stripe = "- VDD ( * VDD ) + USE POWER + ROUTED Metal2 200 + SHAPE STRIPE ( 13360 78000 ) ( * 80250 ) ;"
    folder = write_layout(tmp_path, routed=True, extra_nets=(near,), special_nets=RAILS + (stripe,))
    text = (folder / "top.def").read_text()
    own = "- identity_partner_block_id_5_open ( identity_partner_block_id_5 L_HI ) + USE SIGNAL"
    (folder / "top.def").write_text(text.replace(own, own + " + ROUTED Metal1 ( 13300 80600 ) ( 13450 * ) Via1_XY"))
    code, output = run(folder)
    assert code == 0, output


def test_power_via_over_a_partner_pin_fails(tmp_path):
    via = "- VDD ( * VDD ) + USE POWER + ROUTED Metal1 0 + SHAPE STRIPE ( 13360 80620 ) Via1_XY ;"
    code, output = run(write_layout(tmp_path, routed=True, special_nets=RAILS + (via,)))
    assert code == 1, output
    assert "block_id bit 5: partner's output pin under Metal1 of VDD, Metal2 of VDD" in output


def test_generated_via_enclosure_over_a_partner_pin_fails(tmp_path):
    folder = write_layout(tmp_path, routed=True, special_nets=(
        "- VDD ( * VDD ) + USE POWER + ROUTED Metal1 0 + SHAPE STRIPE ( 12880 80620 ) via1_2_test ;",))
    vias = ("VIAS 1 ;\n- via1_2_test + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2"
            " + CUTSPACING 220 220 + ENCLOSURE 50 125 5 50 + ROWCOL 1 2 ;\nEND VIAS\n")
    text = (folder / "top.def").read_text()
    (folder / "top.def").write_text(text.replace("COMPONENTS", vias + "COMPONENTS", 1))
    code, output = run(folder)
    assert code == 1, output
    assert "block_id bit 5: partner's output pin under Metal1 of VDD" in output
    assert "Metal2 of VDD" not in output


def test_routed_layout_without_the_technology_lef_fails(tmp_path):
    folder = write_layout(tmp_path, routed=True)
    (folder / "cells.lef").write_text(CELLS)
    code, output = run(folder)
    assert code == 1
    assert "identity-check: FAIL (no routing layer Metal1 in the LEF files" in output


def test_unknown_via_fails(tmp_path):
    code, output = run(write_layout(tmp_path, routed=True, extra_nets=(
        "- other ( load_20 B ) + USE SIGNAL + ROUTED Metal1 ( 30000 1000 ) Via9_XX ;",)))
    assert code == 1
    assert "via Via9_XX is in neither the LEF files nor the DEF's VIAS" in output


def revision_2_bit_0(folder, fixed=False):
    """The layout with ID bit 0 as release 1.2 has it, taken from tests/cases, and its change's record line"""
    write_layout(folder, drop_tie=15, drop_partner=15, routed=True,
                 register_block=REGISTER_BLOCK.replace("4652_0100", "4652_0101"))
    excerpt = REVISION_2_BIT_0.read_text()
    if fixed:
        excerpt = excerpt.replace("NEW Metal2 ( 1539360 320040 ) ( * 349020 )", "NEW Metal2 ( 1538880 320040 ) ( * 349020 )")
        excerpt = excerpt.replace("END NETS", "    - identity_partner_block_id_0_open ( identity_partner_block_id_0 L_HI ) "
                                              "+ USE SIGNAL ;\nEND NETS")
    text = (folder / "top.def").read_text()
    for name in ("COMPONENTS", "NETS"):
        added = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", excerpt, re.M | re.S).group(1)
        old = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
        count = int(old.group(1)) + added.count("    - ")
        text = text.replace(old.group(0), f"{name} {count} ;\n{old.group(2)}{added}END {name}")
    (folder / "top.def").write_text(text)
    (folder / "change.txt").write_text("bit id 0 u_registers.block_id\\[0\\].u_bit.tie_low.u_cell spare_12_tiehi_0 "
                                       "spare_12_tiehi_0_net\n")
    return folder


def test_release_1_2_id_bit_0_fails(tmp_path):
    folder = revision_2_bit_0(tmp_path)
    code, output = run(folder, "--change", str(folder / "change.txt"))
    assert code == 1, output
    assert "block_id bit 0: partner drives no net of its own" in output
    assert "block_id bit 0: partner's output pin under Metal2 of _00794_" in output
    assert "BLOCK_ID bits 0000FFFF: drawn 00000101, RTL 00000101" in output
    assert "identity-check: FAIL (2 faults)" in output


def test_release_1_2_id_bit_0_passes_with_a_partner_net_and_the_wire_moved(tmp_path):
    folder = revision_2_bit_0(tmp_path, fixed=True)
    code, output = run(folder, "--change", str(folder / "change.txt"))
    assert code == 0, output
