"""The capture bench's flop list on a small traced chain file: slots, hidden flops and expected sources."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "capture_flops.py"


def flop(name, root, edge="rise"):
    return {"name": f"{name}$_DFF_P_", "cell": "sg13g2_sdfrbpq_1", "kind": "flop", "edge": edge, "root": root,
            "gates": []}


LATCH = {"name": "lockup", "cell": "sg13g2_dllrq_1", "kind": "latch", "open": "low", "root": "tck", "gates": []}


def chains(with_toggle=True):
    first = [flop("u_tap.start_toggle", "tck")] if with_toggle else [flop("u_tap.ir[0]", "tck")]
    first += [LATCH] + [flop(f"u_mbist_start_crossing.u_toggle_sync.stage[{stage}]", "u_core_clock")
                        for stage in range(3)]
    second = [flop("u_tap.bypass", "tck"), flop("u_tap.tdo", "tck", "fall"),
              flop("u_tap.tdo_en", "tck", "fall")]
    second += [flop(f"u_datapath.u_input.frame_phase[{bit}]", "u_core_clock") for bit in range(5)]
    second += [flop("u_part_ll.g_lane[0].u_lane.g_macro[0].u_read_data.q[3]", "clk of u_part_ll (u_core_clock)")]
    return {"chains": {"0": {"elements": first}, "1": {"elements": second}}}


def run(tmp_path, data):
    (tmp_path / "chains.json").write_text(json.dumps(data))
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "chains.json"), str(tmp_path / "flops.txt")],
                            capture_output=True, text=True)
    lines = (tmp_path / "flops.txt").read_text().splitlines() if result.returncode == 0 else []
    return result, lines


def test_slots_and_sources(tmp_path):
    result, lines = run(tmp_path, chains())
    assert result.returncode == 0, result.stdout
    assert "held_tck 0 1 1 0 1 u_tap.start_toggle" in lines
    assert "shift_toggle 0 2 1 0 1 u_mbist_start_crossing.u_toggle_sync.stage[0]" in lines
    assert "shift_toggle 0 4 1 0 2 u_mbist_start_crossing.u_toggle_sync.stage[2]" in lines
    # tdo falls in the slot of the flop ahead of it, which therefore never reaches scan_out
    assert "held_tck 1 1 0 1 1 u_tap.bypass" in lines
    assert "held_tck 1 1 1 1 1 u_tap.tdo" in lines
    assert "held_tck 1 2 1 1 2 u_tap.tdo_en" in lines
    assert "frame_phase 1 3 1 0 0 u_datapath.u_input.frame_phase[0]" in lines
    assert "macro 1 8 1 1 8 u_part_ll.g_lane[0].u_lane.g_macro[0].u_read_data.q[3]" in lines


def test_domains_of_visible_slots(tmp_path):
    (tmp_path / "chains.json").write_text(json.dumps(chains()))
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "chains.json"), str(tmp_path / "flops.txt"),
                             str(tmp_path / "domains.txt")], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    lines = (tmp_path / "domains.txt").read_text().splitlines()
    assert lines[:4] == ["0 1 tck", "0 2 core", "0 3 core", "0 4 core"]
    # the hidden u_tap.bypass gives no line of its own in slot 1
    assert [line for line in lines if line.startswith("1 1 ")] == ["1 1 tck"]
    assert lines[-1] == "1 8 core"


def test_unknown_root_fails(tmp_path):
    data = chains()
    data["chains"]["1"]["elements"].append(flop("u_stray.q", "undriven net n1"))
    (tmp_path / "chains.json").write_text(json.dumps(data))
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "chains.json"), str(tmp_path / "flops.txt"),
                             str(tmp_path / "domains.txt")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "ERROR u_stray.q has clock root undriven net n1, in no known domain" in result.stdout


def test_missing_start_toggle_fails(tmp_path):
    result, _ = run(tmp_path, chains(with_toggle=False))
    assert result.returncode == 1
    assert "ERROR u_tap.start_toggle is on no traced chain" in result.stdout


def test_sender_reset_synchronizer_with_first_flop(tmp_path):
    data = chains()
    scope = "u_reg_ack_crossing.u_sender_reset_sync."
    data["chains"]["2"] = {"elements": [flop(scope + "first", "u_reg_clock"), flop(scope + "stage[0]", "u_reg_clock"),
                                        flop(scope + "stage[1]", "u_reg_clock")]}
    result, lines = run(tmp_path, data)
    assert result.returncode == 0, result.stdout
    assert f"shift_one 2 1 1 -1 1 {scope}first" in lines
    assert f"shift_one 2 2 1 -1 1 {scope}stage[0]" in lines
    # the last stage unloads what the first flop was loaded with
    assert f"shift_one 2 3 1 2 1 {scope}stage[1]" in lines


def test_sender_reset_synchronizer_without_first_flop_fails(tmp_path):
    data = chains()
    scope = "u_reg_ack_crossing.u_sender_reset_sync."
    data["chains"]["2"] = {"elements": [flop(scope + "stage[0]", "u_reg_clock"), flop(scope + "stage[1]", "u_reg_clock")]}
    result, _ = run(tmp_path, data)
    assert result.returncode == 1
    assert f"ERROR {scope}first is on no traced chain" in result.stdout


def test_ready_chain(tmp_path):
    data = chains()
    scope = "u_mbist_start_crossing.g_ready.u_ready."
    data["chains"]["2"] = {"elements": [flop(scope + f"stage[{stage}]", "u_core_clock") for stage in range(7)]}
    result, lines = run(tmp_path, data)
    assert result.returncode == 0, result.stdout
    assert f"shift_one 2 1 1 -1 1 {scope}stage[0]" in lines
    assert f"shift_one 2 7 1 2 5 {scope}stage[6]" in lines
