"""The capture bench's flop list on a small traced chain: the partitions' flops that take macro read data are
marked by their revision 4 names, and their neighbours are not."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "capture_flops.py"
ROOT_NAME = "clk of u_part_ll (u_core_clock)"

MACRO_FLOPS = [
    "u_part_ll.g_lane[0].u_lane.g_macro[1].u_read_data.q[63]",
    "u_part_ll.g_lane[2].u_lane.u_sum.q[5]",
    "u_part_rl.u_dump.u_rd_data.q[7]",
    "u_part_rl.u_bist.fail_flag[3]",
]
OTHER_FLOPS = [
    "u_part_ll.g_lane[0].u_lane.g_macro[1].read_done",
    "u_part_ll.g_lane[0].u_lane.request_address[1][2]",
    "u_part_ll.g_lane[1].u_multiplier.u_partials.q[40]",
    "u_part_ll.g_lane[1].u_multiplier.u_product.q[3]",
    "u_part_ll.u_window.u_samples.q[12]",
    "u_part_ll.u_pair_pins.q[70]",
    "u_part_rl.u_dump.word_loaded",
]


def test_macro_flops_found_by_name(tmp_path):
    elements = [{"kind": "flop", "edge": "rise", "root": ROOT_NAME, "name": f"{name}$_DFF_PN0_"}
                for name in MACRO_FLOPS + OTHER_FLOPS]
    chains = tmp_path / "scan_chains.json"
    chains.write_text(json.dumps({"chains": {"0": {"elements": elements}}}))
    flops = tmp_path / "flops.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), str(chains), str(flops), str(tmp_path / "domains.txt")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "flops found by name: macro 4" in result.stdout
    marked = {line.split()[-1] for line in flops.read_text().splitlines() if line.startswith("macro ")}
    assert marked == set(MACRO_FLOPS)
    assert (tmp_path / "domains.txt").read_text().split("\n")[0] == "0 1 core"
