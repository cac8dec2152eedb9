#!/usr/bin/env python3
"""Static IR drop of both rails at both levels, in scan shift and in the correlation workload, at 1.25 times
each case's power, against the 2% limit as the levels share it.

usage: ir_summary.py REPORT...   (one a level and case, from flow/ir_drop.tcl)
"""

import math
import re
import sys

SUPPLY = 1.2
LOAD = 1.25
PARTITION_COPIES = 4

# 2% at 1.25 times the load is 1.6% at the load itself, 0.6% of it inside a partition and 1.0% at the top
LIMITS = {"frp_partition": 0.6 * LOAD, "frp_top": 1.0 * LOAD}
LEVELS = tuple(LIMITS)
CASES = ("shift", "correlation")
RAILS = ("VDD", "VSS")


def read(path):
    text = open(path).read()
    power = re.search(r"^power (\S+) (\S+) (\S+) W$", text, re.M)
    if power is None:
        raise ValueError(f"{path}: no power line")
    level, case = power.group(1), power.group(2)
    table = re.search(r"^table (\S+)$", text, re.M)
    missing = re.search(rf"^missing {level} {case} (\d+)(.*)$", text, re.M)
    if table is None or missing is None:
        raise ValueError(f"{path}: no power table line")
    result = {"level": level, "case": case, "power": float(power.group(3)), "drops": {},
              "estimate": table.group(1).endswith("_estimate.tsv"), "table": table.group(1),
              "missing": int(missing.group(1)), "examples": missing.group(2).strip()}
    if not math.isfinite(result["power"]) or result["power"] <= 0:
        raise ValueError(f"{path}: the cells' power adds up to {power.group(3)} W")
    for rail in RAILS:
        found = re.search(rf"^ir {level} {case} {rail}$.*?^Worstcase IR drop: (\S+) V", text, re.M | re.S)
        if found is None:
            raise ValueError(f"{path}: no IR drop of {rail}")
        result["drops"][rail] = LOAD * float(found.group(1))
    return result


def main(paths):
    if not paths:
        sys.exit(__doc__)
    passed = True
    results = {}
    for path in paths:
        try:
            result = read(path)
        except (OSError, ValueError) as error:
            print(f"cannot read {error}")
            passed = False
            continue
        results[(result["level"], result["case"])] = result
        print(f"{result['level']} {result['case']}: cell powers from {result['table']}")
        if result["estimate"]:
            print(f"{result['level']} {result['case']}: no power report of the workload, so the powers are an estimate")
            passed = False
        if result["missing"]:
            print(f"{result['level']} {result['case']}: {result['missing']} cells of the layout are not in the power"
                  f" table, such as {result['examples']}")
            passed = False
    print(f"drop at {LOAD} times each case's power, in % of {SUPPLY} V")
    print(f"{'case':12} {'level':14} {'power mW':>9} {'VDD':>7} {'VSS':>7} {'limit':>6}")
    loads = {}
    for case in CASES:
        for level in LEVELS:
            if (level, case) not in results:
                print(f"{case:12} {level:14} not measured")
                passed = False
                continue
            result = results[(level, case)]
            shares = [100 * result["drops"][rail] / SUPPLY for rail in RAILS]
            print(f"{case:12} {level:14} {1000 * result['power']:9.1f} {shares[0]:7.3f} {shares[1]:7.3f}"
                  f" {LIMITS[level]:6.2f}")
            if max(shares) > LIMITS[level]:
                print(f"{case} {level}: drop over its {LIMITS[level]:.2f}%")
                passed = False
            if level == "frp_top":
                loads[case] = result["power"]
    if loads:
        heavier = max(loads, key=loads.get)
        print(f"heavier load: {heavier} ({1000 * loads[heavier]:.1f} mW in all, partitions included)")
    print(f"IR {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
