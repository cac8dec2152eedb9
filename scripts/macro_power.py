#!/usr/bin/env python3
"""SRAM macro accesses of a netlist workload run, counted on the macros' enable pins, and their power from the
Liberty's energy per read and write.

usage: macro_power.py LIBERTY RUN_LOG SAIF --netlist PARTITION.v --period-ns NS [--scope PATH] [--partitions N]
                      [--out ACCESSES.json]

The run's log gives the steady window (FIGURE steady_start_ns and steady_end_ns) and the bench's own access
figures (steady_macro_reads and steady_macro_writes), which it computes from the pairs taken. The SAIF holds
the activity of that window below SCOPE, and each partition instance there holds the macro instances that the
partition's netlist names. A macro's reads are the time A_REN was high divided by the clock period, and its
writes the same of A_WEN.
"""

import argparse
import json
import re
import sys
from pathlib import Path

import saif_activity

MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
PORTS = {
    "functional": ("A_CLK", "A_MEN", "A_REN", "A_WEN"),
    "bist": ("A_BIST_CLK", "A_BIST_MEN", "A_BIST_REN", "A_BIST_WEN"),
}

# A count may be off a whole cycle by the window's ends, which the log prints to 0.1 ns
WHOLE = 0.05


class MacroError(Exception):
    pass


def condition(text):
    return re.sub(r"\s+", "", text).strip('"')


def pin_body(text, pin):
    start = re.search(rf"pin\s*\(\s*{pin}\s*\)\s*\{{", text)
    if not start:
        raise MacroError(f"the Liberty has no pin {pin}")
    depth = 0
    end = start.end() - 1
    for end in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    return text[start.end():end]


def clock_energies(text, port="functional"):
    """Rise energy (pJ) of a port's clock pin for a read and for a write, and the macro's leakage (mW)."""
    unit = re.search(r"internal_power\s+unit\s*:\s*\"([^\"]+)\"", text)
    if not unit or not unit.group(1).startswith("1e-12 * J"):
        raise MacroError("the Liberty's internal power unit is not 1e-12 J a toggle")
    leakage_unit = re.search(r"leakage_power_unit\s*:\s*\"?1(\w+)\"?", text)
    scale = {"pW": 1e-9, "nW": 1e-6, "uW": 1e-3, "mW": 1.0}
    if not leakage_unit or leakage_unit.group(1) not in scale:
        raise MacroError("the Liberty's leakage unit is not understood")
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)", text, re.M)
    if not leakage:
        raise MacroError("the Liberty gives no cell leakage")

    clock, enable, read, write = PORTS[port]
    energies = {}
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*\"([^\"]+)\"\s*;\s*rise_power\s*\([^)]*\)\s*"
                             r"\{\s*values\s*\(\s*\"?([\d.eE+-]+)\"?\s*\)", pin_body(text, clock)):
        energies[condition(match.group(1))] = float(match.group(2))
    wanted = {"read": f"{enable} & !{write} & {read}", "write": f"{enable} & {write} & !{read}"}
    for kind, when in wanted.items():
        if condition(when) not in energies:
            raise MacroError(f"the Liberty gives {clock} no energy when {when}")
    return (energies[condition(wanted["read"])], energies[condition(wanted["write"])],
            float(leakage.group(1)) * scale[leakage_unit.group(1)])


def run_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"FIGURE (\w+) ([\d.eE+-]+)", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    needed = ["steady_start_ns", "steady_end_ns", "steady_pairs", "steady_macro_reads", "steady_macro_writes"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise MacroError(f"{path} prints no {', '.join(missing)}")
    if figures["steady_end_ns"] <= figures["steady_start_ns"]:
        raise MacroError(f"{path}: the steady window is empty")
    return figures


def macro_names(netlist):
    names = re.findall(rf"^\s*{MACRO}\s+\\?(\S+)", Path(netlist).read_text(), re.M)
    if not names:
        raise MacroError(f"{netlist} holds no {MACRO}")
    return names


def children(node):
    return {saif_activity.plain(item[1]): item for item in node[1:]
            if isinstance(item, list) and len(item) > 1 and item[0] == "INSTANCE"}


def nets(instance):
    table = saif_activity.field(instance, "NET")
    if table is None:
        raise MacroError(f"instance {saif_activity.plain(instance[1])} declares no nets")
    values = {}
    for entry in table[1:]:
        if isinstance(entry, list) and entry and not isinstance(entry[0], list):
            values[saif_activity.plain(entry[0])] = {item[0]: float(item[1]) for item in entry[1:]
                                                      if isinstance(item, list) and len(item) == 2}
    return values


def whole(cycles, what):
    count = round(cycles)
    if abs(cycles - count) > WHOLE:
        raise MacroError(f"{what} was high for {cycles:.3f} clock periods, not a whole number")
    return count


def count_macro(instance, name, period_ps, unit_ps, duration_cycles):
    """Reads and writes of one macro at each port, and its clock's rising edges."""
    pins = nets(instance)
    counts = {}
    for port, (clock, enable, read, write) in PORTS.items():
        missing = [pin for pin in (clock, enable, read, write) if pin not in pins or "T1" not in pins[pin]]
        if missing:
            raise MacroError(f"{name} has no activity on {', '.join(missing)}")
        high = {pin: pins[pin]["T1"] * unit_ps / period_ps for pin in (enable, read, write)}
        counts[port] = {"enable": high[enable], "reads": high[read], "writes": high[write],
                        "edges": pins[clock].get("TC", 0.0) / 2}
    select = pins.get("A_BIST_EN", {}).get("T1")
    if select is None:
        raise MacroError(f"{name} has no activity on A_BIST_EN")
    select_cycles = select * unit_ps / period_ps

    # The macro takes one port or the other, so a window that switches between them cannot be split by the
    # pins' times alone
    if select_cycles == 0.0:
        active = "functional"
    elif abs(select_cycles - duration_cycles) <= WHOLE:
        active = "bist"
    else:
        raise MacroError(f"{name}: A_BIST_EN high for part of the window ({select_cycles:.1f} of "
                         f"{duration_cycles:.1f} periods)")
    port = counts[active]
    reads = whole(port["reads"], f"{name} {PORTS[active][2]}")
    writes = whole(port["writes"], f"{name} {PORTS[active][3]}")

    # MEN is the OR of REN and WEN, so its time high equals their sum exactly when no cycle asks for both
    if abs(port["enable"] - port["reads"] - port["writes"]) > WHOLE:
        raise MacroError(f"{name}: {PORTS[active][1]} high for {port['enable']:.2f} periods, reads and writes "
                         f"for {port['reads'] + port['writes']:.2f}")
    if abs(port["edges"] - reads - writes) > 1:
        raise MacroError(f"{name}: {port['edges']:.1f} clock pulses for {reads + writes} accesses")
    return {"reads": reads if active == "functional" else 0, "writes": writes if active == "functional" else 0,
            "bist_reads": reads if active == "bist" else 0, "bist_writes": writes if active == "bist" else 0}


def count_partitions(saif, scope, macros, period_ns, window_ns):
    root = saif_activity.parse(Path(saif).read_text())
    if not root or root[0] != "SAIFILE":
        raise MacroError(f"{saif} is not a SAIF file")
    unit_ps = saif_activity.time_unit_ps(root)
    duration = saif_activity.field(root, "DURATION")
    if duration is None:
        raise MacroError(f"{saif} has no DURATION")
    duration_ns = float(duration[1]) * unit_ps / 1000.0
    if abs(duration_ns - window_ns) > 1.0:
        raise MacroError(f"{saif} covers {duration_ns:.1f} ns, the window {window_ns:.1f} ns")
    top = saif_activity.find_scope(root, scope)
    partitions = {}
    for name, instance in sorted(children(top).items()):
        inside = children(instance)
        if not all(macro in inside for macro in macros):
            continue
        counts = {"reads": 0, "writes": 0, "bist_reads": 0, "bist_writes": 0}
        for macro in macros:
            found = count_macro(inside[macro], f"{name}/{macro}", 1000.0 * period_ns, unit_ps,
                                duration_ns / period_ns)
            for key in counts:
                counts[key] += found[key]
        partitions[name] = counts
    return partitions


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty")
    parser.add_argument("run_log")
    parser.add_argument("saif")
    parser.add_argument("--netlist", required=True, help="the partition's netlist, for its macro instances")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--scope", default="frp_tb/dut")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--out", help="the counts and the macro power of each partition, as JSON")
    args = parser.parse_args(argv)
    try:
        read_pj, write_pj, leakage_mw = clock_energies(Path(args.liberty).read_text())
        bist_read_pj, bist_write_pj, _ = clock_energies(Path(args.liberty).read_text(), "bist")
        figures = run_figures(args.run_log)
        window_ns = figures["steady_end_ns"] - figures["steady_start_ns"]
        macros = macro_names(args.netlist)
        partitions = count_partitions(args.saif, args.scope, macros, args.period_ns, window_ns)
        if len(partitions) != args.partitions:
            raise MacroError(f"{len(partitions)} instances below {args.scope} hold the partition's macros, "
                             f"expected {args.partitions}")
    except (OSError, ValueError, KeyError, MacroError, saif_activity.SaifError) as error:
        print(f"macro_power: {error}", file=sys.stderr)
        return 1

    print(f"Liberty {args.liberty}: read {read_pj:.4f} pJ, write {write_pj:.4f} pJ, leakage "
          f"{1e3 * leakage_mw:.4f} uW a macro")
    print(f"run {args.run_log}: window {window_ns:.1f} ns, {figures['steady_pairs']:.0f} pairs")
    print(f"{'partition':<12}{'reads':>8}{'writes':>8}{'BIST reads':>12}{'BIST writes':>13}{'macros mW':>11}")
    for name, counts in partitions.items():
        energy_pj = (counts["reads"] * read_pj + counts["writes"] * write_pj + counts["bist_reads"] * bist_read_pj
                     + counts["bist_writes"] * bist_write_pj)
        counts["macro_mw"] = energy_pj / window_ns + len(macros) * leakage_mw
        print(f"{name:<12}{counts['reads']:>8}{counts['writes']:>8}{counts['bist_reads']:>12}"
              f"{counts['bist_writes']:>13}{counts['macro_mw']:>11.3f}")
    reads = sum(counts["reads"] for counts in partitions.values())
    writes = sum(counts["writes"] for counts in partitions.values())
    print(f"counted {reads} reads and {writes} writes; the bench computes {figures['steady_macro_reads']:.0f} and "
          f"{figures['steady_macro_writes']:.0f} ({reads - figures['steady_macro_reads']:+.0f} and "
          f"{writes - figures['steady_macro_writes']:+.0f})")
    if args.out:
        Path(args.out).write_text(json.dumps({
            "run_log": args.run_log, "saif": args.saif, "liberty": args.liberty,
            "window_ns": window_ns, "steady_pairs": figures["steady_pairs"], "period_ns": args.period_ns,
            "read_pj": read_pj, "write_pj": write_pj, "leakage_mw": leakage_mw, "macros": len(macros),
            "bench_reads": figures["steady_macro_reads"], "bench_writes": figures["steady_macro_writes"],
            "partitions": partitions}, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
