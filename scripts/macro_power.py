#!/usr/bin/env python3
"""SRAM macro power of one partition from the Liberty's energy per access and the accesses of a workload run,
beside the macro power of a power run.

usage: macro_power.py LIBERTY RUN_LOG [--power-run DIR] [--partitions N] [--macros N]

The run's log gives the steady window (FIGURE steady_start_ns and steady_end_ns) and the macro reads and
writes in it over all partitions (FIGURE steady_macro_reads and steady_macro_writes). The Liberty gives the
clock pin's energy of a read and of a write and the macro's leakage. The macros' clocks are gated by their
enables, so a macro without an access draws its leakage alone.
"""

import argparse
import json
import re
import sys
from pathlib import Path

READ = "A_MEN & !A_WEN & A_REN"
WRITE = "A_MEN & A_WEN & !A_REN"


class MacroError(Exception):
    pass


def condition(text):
    return re.sub(r"\s+", "", text).strip('"')


def clock_energies(text, clock_pin="A_CLK"):
    """Rise energy (pJ, as the file's unit says) of the clock pin under each when condition, and the leakage."""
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

    start = re.search(rf"pin\s*\(\s*{clock_pin}\s*\)\s*\{{", text)
    if not start:
        raise MacroError(f"the Liberty has no pin {clock_pin}")
    depth = 0
    end = start.end() - 1
    for end in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[start.end():end]
    energies = {}
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*\"([^\"]+)\"\s*;\s*rise_power\s*\([^)]*\)\s*"
                             r"\{\s*values\s*\(\s*\"?([\d.eE+-]+)\"?\s*\)", body):
        energies[condition(match.group(1))] = float(match.group(2))
    for wanted in (READ, WRITE):
        if condition(wanted) not in energies:
            raise MacroError(f"the Liberty gives {clock_pin} no energy when {wanted}")
    return energies[condition(READ)], energies[condition(WRITE)], float(leakage.group(1)) * scale[leakage_unit.group(1)]


def run_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"FIGURE (\w+) ([\d.eE+-]+)", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    needed = ["steady_start_ns", "steady_end_ns", "steady_macro_reads", "steady_macro_writes"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise MacroError(f"{path} prints no {', '.join(missing)}")
    return figures


def power_run_macro_mw(run):
    """The macro group of a partition's power run, which at that level holds the SRAM macros alone."""
    report = json.loads((Path(run) / "report.json").read_text())
    if report.get("top") != "frp_partition":
        raise MacroError(f"{run} is a power run of {report.get('top')}, not of the partition")
    return report["figures"]["macro_power_mw"]


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty")
    parser.add_argument("run_log")
    parser.add_argument("--power-run")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--macros", type=int, default=6, help="macros a partition")
    args = parser.parse_args(argv)
    try:
        read_pj, write_pj, leakage_mw = clock_energies(Path(args.liberty).read_text())
        figures = run_figures(args.run_log)
        window_ns = figures["steady_end_ns"] - figures["steady_start_ns"]
        if window_ns <= 0:
            raise MacroError("the steady window is empty")
        reads = figures["steady_macro_reads"] / args.partitions
        writes = figures["steady_macro_writes"] / args.partitions
        access_mw = (reads * read_pj + writes * write_pj) / window_ns
        total_mw = access_mw + args.macros * leakage_mw
        measured = power_run_macro_mw(args.power_run) if args.power_run else None
    except (OSError, ValueError, KeyError, MacroError) as error:
        print(f"macro_power: {error}", file=sys.stderr)
        return 1
    print(f"Liberty {args.liberty}: read {read_pj:.4f} pJ, write {write_pj:.4f} pJ, leakage {1e3 * leakage_mw:.4f} uW a macro")
    print(f"run {args.run_log}: window {window_ns:.1f} ns, {reads:.0f} reads and {writes:.0f} writes a partition")
    print(f"accesses {access_mw:.3f} mW, leakage of {args.macros} macros {1e3 * args.macros * leakage_mw:.3f} uW, "
          f"together {total_mw:.3f} mW a partition")
    if measured is not None:
        print(f"power run {args.power_run}: macros {measured:.3f} mW, "
              f"{100 * (measured - total_mw) / total_mw:+.1f}% against the accesses")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
