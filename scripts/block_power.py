#!/usr/bin/env python3
"""Block power of each level: a power run's figure with its macro group replaced by the counted macro accesses
at the Liberty's energies, held to the targets.

usage: block_power.py ACCESSES.json --partition-run DIR [--top-run DIR] [--instance NAME] [--max LEVEL=MW ...]
                      [--signoff LEVEL=DIR ...] [--out BLOCK.json]

ACCESSES.json comes from macro_power.py on the same workload run. The partition's run is a power run of the
partition instance NAME, and the top's run counts every partition instance with that run's power_mw. The
top's block figure is its own logic and each partition instance at the partition's figure with that instance's
own counted accesses. A sign-off run of a level gives sign-off's power the same way, for comparison only.
"""

import argparse
import json
import sys
from pathlib import Path

LEVELS = ["frp_partition", "frp_top"]

# Figures of one run that must agree with another's
SAME = 1e-6


class BlockError(Exception):
    pass


def load(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise BlockError(f"{path}: {error}") from None


def run_report(run, level, window_ns):
    report = load(Path(run) / "report.json")
    if report.get("top") != level:
        raise BlockError(f"{run} is a power run of {report.get('top')}, not of {level}")
    figures = report.get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
              "workload_ns"]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BlockError(f"{run}: no figure {', '.join(missing)}")
    if abs(figures["workload_ns"] - window_ns) > 1.0:
        raise BlockError(f"{run} covers {figures['workload_ns']:.1f} ns, the counted window {window_ns:.1f} ns")
    return report


def partition_block(report, macro_mw):
    figures = report["figures"]
    return figures["power_mw"] - figures["macro_power_mw"] + macro_mw


def top_block(report, partition_power_mw, partition_logic_mw, macro_mw):
    """The top's own logic and every partition instance at its own block figure."""
    figures = report["figures"]
    own = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    counted = (figures["power_mw"] - own) / partition_power_mw
    if abs(counted - len(macro_mw)) > 1e-3:
        raise BlockError(f"the top's run counts {counted:.3f} partitions at {partition_power_mw:.3f} mW, "
                         f"the accesses {len(macro_mw)}")
    partitions = {name: partition_logic_mw + value for name, value in macro_mw.items()}
    return own, partitions, own + sum(partitions.values())


def limits(items):
    bounds = {}
    for item in items:
        level, _, value = item.partition("=")
        if level not in LEVELS or not value:
            raise BlockError(f"--max {item}: give LEVEL=MW with LEVEL one of {', '.join(LEVELS)}")
        bounds[level] = float(value)
    return bounds


def measure(accesses, instance, partition_run, top_run):
    window_ns = accesses["window_ns"]
    partitions = accesses["partitions"]
    if instance not in partitions:
        raise BlockError(f"no accesses of {instance}, only of {', '.join(partitions)}")
    macro_mw = {name: counts["macro_mw"] for name, counts in partitions.items()}
    levels = {}

    report = run_report(partition_run, "frp_partition", window_ns)
    figures = report["figures"]
    block = partition_block(report, macro_mw[instance])
    levels["frp_partition"] = {
        "run": str(partition_run), "power_mw": figures["power_mw"], "timer_macro_mw": figures["macro_power_mw"],
        "counted_macro_mw": macro_mw[instance], "reads": partitions[instance]["reads"],
        "writes": partitions[instance]["writes"], "block_mw": block}

    if top_run:
        top = run_report(top_run, "frp_top", window_ns)
        given = top.get("blocks", {}).get("frp_partition")
        if not isinstance(given, (int, float)) or abs(given - figures["power_mw"]) > SAME * figures["power_mw"]:
            raise BlockError(f"{top_run} counts each partition at {given} mW, {partition_run} gives "
                             f"{figures['power_mw']:.6f} mW")
        logic = figures["power_mw"] - figures["macro_power_mw"]
        own, each, total = top_block(top, figures["power_mw"], logic, macro_mw)
        levels["frp_top"] = {"run": str(top_run), "power_mw": top["figures"]["power_mw"], "own_mw": own,
                             "partitions_mw": each, "block_mw": total}
    return levels


def signoff_figures(runs, accesses, instance):
    """Sign-off's power of each level counted the same way, where both levels' sign-off runs are given."""
    window_ns = accesses["window_ns"]
    macro_mw = {name: counts["macro_mw"] for name, counts in accesses["partitions"].items()}
    found = {}
    if "frp_partition" in runs:
        report = run_report(runs["frp_partition"], "frp_partition", window_ns)
        found["frp_partition"] = (report["figures"]["power_mw"], partition_block(report, macro_mw[instance]))
        if "frp_top" in runs:
            top = run_report(runs["frp_top"], "frp_top", window_ns)
            figures = report["figures"]
            _, _, total = top_block(top, figures["power_mw"], figures["power_mw"] - figures["macro_power_mw"],
                                    macro_mw)
            found["frp_top"] = (top["figures"]["power_mw"], total)
    return found


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("accesses")
    parser.add_argument("--partition-run", required=True)
    parser.add_argument("--top-run")
    parser.add_argument("--instance", default="u_part_lr")
    parser.add_argument("--max", action="append", default=[], metavar="LEVEL=MW")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=DIR")
    parser.add_argument("--out")
    args = parser.parse_args(argv)
    try:
        bounds = limits(args.max)
        accesses = load(args.accesses)
        levels = measure(accesses, args.instance, args.partition_run, args.top_run)
        missing = [level for level in bounds if level not in levels]
        if missing:
            raise BlockError(f"a target for {', '.join(missing)} but no power run of it")
        runs = {}
        for item in args.signoff:
            level, _, run = item.partition("=")
            if level not in LEVELS or not run:
                raise BlockError(f"--signoff {item}: give LEVEL=DIR")
            runs[level] = run
        signoff = signoff_figures(runs, accesses, args.instance)
    except (BlockError, KeyError, TypeError, ZeroDivisionError) as error:
        print(f"block_power: {error}", file=sys.stderr)
        return 1

    window_ns = accesses["window_ns"]
    rate = 1000.0 * accesses["steady_pairs"] / window_ns
    print(f"block power over {window_ns:.1f} ns of {accesses['run_log']}: {accesses['steady_pairs']:.0f} pairs, "
          f"{rate:.3f} MS/s")
    partition = levels["frp_partition"]
    print(f"frp_partition: {partition['power_mw']:.3f} mW in {partition['run']}, with its macros at "
          f"{partition['timer_macro_mw']:.3f} mW by the timer and {partition['counted_macro_mw']:.3f} mW by "
          f"{partition['reads']} reads and {partition['writes']} writes of {args.instance}")
    if "frp_top" in levels:
        top = levels["frp_top"]
        each = ", ".join(f"{name} {value:.3f}" for name, value in top["partitions_mw"].items())
        print(f"frp_top: {top['power_mw']:.3f} mW in {top['run']}, own logic {top['own_mw']:.3f} mW, "
              f"partitions at their block figures ({each} mW)")
    for level, (power, block) in signoff.items():
        print(f"{level}: sign-off's power_mw {power:.3f} mW, counted the same way {block:.3f} mW")

    passed = True
    print(f"{'level':<16}{'block mW':>10}  target")
    for level, entry in levels.items():
        if level in bounds:
            within = entry["block_mw"] <= bounds[level]
            passed = passed and within
            verdict = f"at most {bounds[level]:g} mW, {'met' if within else 'MISSED'}"
            entry["max_mw"] = bounds[level]
        else:
            verdict = "none at this rate"
        print(f"{level:<16}{entry['block_mw']:>10.3f}  {verdict}")
    if args.out:
        Path(args.out).write_text(json.dumps({"window_ns": window_ns, "steady_pairs": accesses["steady_pairs"],
                                              "pair_rate_msps": rate, "levels": levels,
                                              "signoff": {level: {"power_mw": power, "block_mw": block}
                                                          for level, (power, block) in signoff.items()}},
                                             indent=1) + "\n")
    print(f"BLOCK POWER {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
