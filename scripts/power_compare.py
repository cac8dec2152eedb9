#!/usr/bin/env python3
"""The project's workload power against sign-off's, level by level, on the same window, mode and corner.

usage: power_compare.py [--limit PCT] OWN_RUN SIGNOFF_RUN [OWN_RUN SIGNOFF_RUN ...]

Each pair is a power run of the project's power script and the sign-off run of the same level. The runs must
cover a window of the same length, sign-off's power item must name the project run's corner, and power_mw
must agree within the limit (2% unless given).
"""

import argparse
import json
import re
import sys
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


class CompareError(Exception):
    pass


def load(run):
    path = Path(run) / "report.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CompareError(f"{path}: {error}") from None


def signoff_corner(report):
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"mode (\S+), corner (\S+)$", item.get("text", ""))
        if item.get("name") == "total" and match:
            return match.group(1), match.group(2)
    raise CompareError("sign-off's power check names no mode and corner")


def compare(own_run, signoff_run, limit):
    own = load(own_run)
    signoff = load(signoff_run)
    if own.get("top") != signoff.get("top"):
        raise CompareError(f"{own_run} is of {own.get('top')}, {signoff_run} of {signoff.get('top')}")
    _, corner = signoff_corner(signoff)
    if own.get("corner") != corner:
        raise CompareError(f"{own_run} is at {own.get('corner')}, sign-off's power at {corner}")
    own_figures = own.get("figures", {})
    signoff_figures = signoff.get("figures", {})
    missing = [name for name in FIGURES + ["workload_ns"] if name not in own_figures or name not in signoff_figures]
    if missing:
        raise CompareError(f"no figure {', '.join(missing)}")
    if abs(own_figures["workload_ns"] - signoff_figures["workload_ns"]) > 1.0:
        raise CompareError(f"windows of {own_figures['workload_ns']:.1f} ns and {signoff_figures['workload_ns']:.1f} ns")
    rows = []
    for name in FIGURES:
        mine, theirs = own_figures[name], signoff_figures[name]
        rows.append((name, mine, theirs, 100 * (mine - theirs) / theirs if theirs else 0.0))
    return own["top"], corner, rows, abs(rows[0][3]) <= limit


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limit", type=float, default=2.0, help="percent")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args(argv)
    if len(args.runs) % 2:
        parser.error("give the runs in pairs: own, sign-off")
    passed = True
    for own_run, signoff_run in zip(args.runs[0::2], args.runs[1::2]):
        try:
            level, corner, rows, close = compare(own_run, signoff_run, args.limit)
        except CompareError as error:
            print(f"power_compare: {error}")
            passed = False
            continue
        print(f"{level} at {corner}: {own_run} against {signoff_run}")
        print(f"  {'figure':<24}{'own mW':>10}{'sign-off mW':>13}{'difference':>12}")
        for name, mine, theirs, difference in rows:
            print(f"  {name:<24}{mine:>10.3f}{theirs:>13.3f}{difference:>+11.2f}%")
        print(f"  {level}: {'within' if close else 'NOT within'} {args.limit:g}% of sign-off's power")
        passed = passed and close
    print(f"POWER CORRELATION {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
