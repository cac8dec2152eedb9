#!/usr/bin/env python3
"""List the flops that the capture bench loads, checks or masks, by chain and shift slot, from the traced chains.

Usage: capture_flops.py SCAN_CHAINS.json OUT.txt [DOMAINS.txt]
"""
import json
import re
import sys

from scan_definitions import shift_cycles

# Shift registers whose input is constant 1 in test mode (every reset comes from its port) or the TAP's MBIST
# start toggle, which capture does not clock: after two pulses element e holds the input for e < 2, else the
# loaded element e - 2. Each is a prefix, the name of a flop ahead of stage[0] or None, and the input. In the
# crossings' sender reset synchronizers a flop named first stands ahead of the stages.
SHIFT_REGISTERS = [
    (r"u_core_reset\.u_release\.", None, "one"),
    (r"u_reg_reset\.u_release\.", None, "one"),
    (r"u_part_\w+\.u_reset\.u_sync\.", None, "one"),
    (r"u_(reg_request|reg_ack|mbist_start)_crossing\.u_sender_reset_sync\.", "first", "one"),
    (r"u_(reg_request|reg_ack|mbist_start)_crossing\.u_settle\.", None, "one"),
    (r"u_(reg_request|mbist_start)_crossing\.g_ready\.u_ready\.", None, "one"),
    (r"u_mbist_start_crossing\.u_toggle_sync\.", None, "toggle"),
]
START_TOGGLE = "u_tap.start_toggle"
FRAME_PHASE = re.compile(r"u_datapath\.u_input\.frame_phase\[(\d)\]$")

# Loaded as zero, so that no register command executes in either pulse
ZERO_LOAD = ("u_registers.command_ready", "u_registers.command_valid")
HELD_REGISTER = re.compile(r"u_registers\.(threshold|integration_length|estimator_shift|irq_enable|enable|estimate)\b")

# The macros keep no scan state: their read data is unknown in capture, and so is every flop that takes it (each
# macro's read-data register, the lane's sum registers, the dump's output and the MBIST fail flags)
MACRO_PATH = re.compile(r"u_part_\w+\.(g_lane\[\d\]\.u_lane\.(g_macro\[\d\]\.u_read_data|u_sum)\.q|u_dump\.u_rd_data\.q"
                        r"|u_bist\.fail_flag)\[")


def domain(root):
    """Clock domain that a flop captures in, from its traced clock root."""
    if root == "tck":
        return "tck"
    if "u_reg_clock" in root:
        return "register"
    if "u_core_clock" in root:
        return "core"
    return None


def base(name):
    return name.split("$")[0]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    chains = json.load(open(sys.argv[1]))["chains"]

    # Slot of each flop: the shift cycle at which it takes a bit, counted from scan_in. Of flops that share a
    # slot (a falling-edge flop behind a rising one), only the last reaches scan_out.
    place = {}
    rows = []
    for key in sorted(chains, key=int):
        chain = int(key)
        elements = chains[key]["elements"]
        flops = []
        for index, element in enumerate(elements):
            if element["kind"] == "flop":
                flops.append((shift_cycles(elements[:index + 1]), element))
        for position, (slot, element) in enumerate(flops):
            visible = position + 1 == len(flops) or flops[position + 1][0] != slot
            name = base(element["name"])
            place[name] = (chain, slot)
            rows.append([chain, slot, int(visible), element["root"], name])

    # Domain of each slot that reaches scan_out, for the unload counts by domain
    if len(sys.argv) == 4:
        lines = []
        for chain, slot, visible, root, name in rows:
            if not visible:
                continue
            if domain(root) is None:
                print(f"ERROR {name} has clock root {root}, in no known domain")
                sys.exit(1)
            lines.append(f"{chain} {slot} {domain(root)}")
        with open(sys.argv[3], "w") as text:
            text.write("\n".join(lines) + "\n")

    def located(name):
        if name not in place:
            print(f"ERROR {name} is on no traced chain")
            sys.exit(1)
        return place[name]

    out = []
    for chain, slot, visible, root, name in rows:
        kind = None
        source = (chain, slot)
        if root == "tck":
            kind = "held_tck"
        elif name in ZERO_LOAD:
            kind = "zero_load"
        elif HELD_REGISTER.match(name):
            kind = "held_register"
        elif FRAME_PHASE.match(name):
            kind = "frame_phase"
            source = (int(FRAME_PHASE.match(name).group(1)), 0)
        elif MACRO_PATH.match(name):
            kind = "macro"
        else:
            for prefix, head, input_kind in SHIFT_REGISTERS:
                ending = rf"(?:stage\[(?P<stage>\d)\]|(?P<head>{head}))$" if head else r"stage\[(?P<stage>\d)\]$"
                found = re.match(rf"(?P<scope>{prefix})" + ending, name)
                if found:
                    offset = 1 if head else 0
                    element = 0 if found.group("stage") is None else int(found.group("stage")) + offset
                    kind = f"shift_{input_kind}"
                    if element >= 2:
                        earlier = element - 2 - offset
                        source = located(found.group("scope") + (head if earlier < 0 else f"stage[{earlier}]"))
                    elif input_kind == "toggle":
                        source = located(START_TOGGLE)
                    else:
                        source = (-1, 1)
                    break
        if kind:
            out.append(f"{kind} {chain} {slot} {visible} {source[0]} {source[1]} {name}")

    # A line gives the kind, the chain, the slot, 1 if the slot reaches scan_out, the chain and slot whose loaded
    # bit the flop must unload (-1 and 1 for a constant 1, the bit number and 0 for the frame counter) and the name
    with open(sys.argv[2], "w") as text:
        text.write("\n".join(out) + "\n")
    counts = {}
    for line in out:
        counts[line.split()[0]] = counts.get(line.split()[0], 0) + 1
    print("flops found by name: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
