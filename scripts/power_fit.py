#!/usr/bin/env python3
"""Idle floor and energy per pair of each level, from a straight line through its block power at three or more
pair rates.

usage: power_fit.py BLOCK.json BLOCK.json BLOCK.json [...] [--out FIT.json]

Each file is block_power.py's result at one rate, which gives the rate measured over the steady window. The
line is a least-squares fit of power in mW against rate in MS/s, so its slope is the energy of one pair in nJ
and its value at no pairs is the idle floor.
"""

import argparse
import json
import sys
from pathlib import Path

# Rates closer than this are the same rate
DISTINCT_MSPS = 0.1


class FitError(Exception):
    pass


def points(paths):
    by_level = {}
    for path in paths:
        try:
            result = json.loads(Path(path).read_text())
            rate = float(result["pair_rate_msps"])
            for level, entry in result["levels"].items():
                by_level.setdefault(level, []).append((rate, float(entry["block_mw"]), path))
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise FitError(f"{path}: {error}") from None
    if not by_level:
        raise FitError("no block figures")
    return by_level


def fit(samples):
    rates = sorted(rate for rate, _, _ in samples)
    if len(samples) < 3 or any(high - low < DISTINCT_MSPS for low, high in zip(rates, rates[1:])):
        raise FitError(f"rates {', '.join(f'{rate:.3f}' for rate in rates)} MS/s: a fit needs three different ones")
    count = len(samples)
    mean_rate = sum(rate for rate, _, _ in samples) / count
    mean_power = sum(power for _, power, _ in samples) / count
    spread = sum((rate - mean_rate) ** 2 for rate, _, _ in samples)
    slope = sum((rate - mean_rate) * (power - mean_power) for rate, power, _ in samples) / spread
    floor = mean_power - slope * mean_rate
    residuals = [power - (floor + slope * rate) for rate, power, _ in samples]
    return floor, slope, residuals


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("results", nargs="+")
    parser.add_argument("--out")
    args = parser.parse_args(argv)
    try:
        by_level = points(args.results)
        fits = {level: fit(samples) for level, samples in by_level.items()}
    except FitError as error:
        print(f"power_fit: {error}", file=sys.stderr)
        return 1
    summary = {}
    for level, (floor, slope, residuals) in fits.items():
        samples = by_level[level]
        print(f"{level}: idle floor {floor:.3f} mW, {slope:.3f} nJ a pair")
        print(f"  {'MS/s':>8}{'block mW':>10}{'line mW':>10}{'residual':>10}  run")
        for (rate, power, path), residual in sorted(zip(samples, residuals)):
            print(f"  {rate:>8.3f}{power:>10.3f}{power - residual:>10.3f}{residual:>+10.3f}  {path}")
        summary[level] = {"idle_floor_mw": floor, "energy_per_pair_nj": slope,
                          "points": [{"pair_rate_msps": rate, "block_mw": power, "result": path}
                                     for rate, power, path in samples]}
    if args.out:
        Path(args.out).write_text(json.dumps(summary, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
