#!/usr/bin/env python3
"""Worst setup and hold of the flat timing runs, one report a mode and corner, and the verdict.

usage: flat_summary.py REPORT...
"""

import re
import sys

PARTITIONS = ("u_part_ll", "u_part_rr", "u_part_lr", "u_part_rl")


def read(path):
    """One row of figures from a report, or the reason why it has none."""
    text = open(path).read()
    whole = re.search(r"^flat (\S+) (\S+) setup (\S+) tns (\S+) hold (\S+)$", text, re.M)
    if whole is None:
        return None, f"{path}: no timing line"
    mode, corner = whole.group(1), whole.group(2)
    row = {"mode": mode, "corner": corner, "setup": float(whole.group(3)), "tns": float(whole.group(4)),
           "hold": float(whole.group(5))}
    for key in ("unconstrained", "unannotated"):
        count = re.search(rf"^{key} {mode} {corner} (\d+)$", text, re.M)
        if count is None:
            return None, f"{path}: no count of {key} endpoints or drivers"
        row[key] = int(count.group(1))
    for check in ("setup", "hold"):
        slacks = []
        for partition in PARTITIONS:
            found = re.search(rf"^boundary {mode} {corner} {partition} {check} (\S+)$", text, re.M)
            if found is None:
                return None, f"{path}: no {check} line for {partition}"
            if found.group(1) != "none":
                slacks.append(float(found.group(1)))
        if not slacks:
            return None, f"{path}: no {check} path crosses a partition boundary"
        row[f"boundary_{check}"] = min(slacks)
    return row, None


def main(paths):
    if not paths:
        sys.exit(__doc__)
    passed = True
    print(f"{'mode':8} {'corner':6} {'setup':>8} {'tns':>10} {'hold':>8} {'cross setup':>12} {'cross hold':>11}"
          f" {'unconstrained':>13} {'unannotated':>11}")
    for path in paths:
        try:
            row, problem = read(path)
        except (OSError, ValueError) as error:
            row, problem = None, f"{path}: {error}"
        if row is None:
            print(f"cannot read {problem}")
            passed = False
            continue
        print(f"{row['mode']:8} {row['corner']:6} {row['setup']:8.3f} {row['tns']:10.3f} {row['hold']:8.3f}"
              f" {row['boundary_setup']:12.3f} {row['boundary_hold']:11.3f} {row['unconstrained']:13d}"
              f" {row['unannotated']:11d}")
        if min(row["setup"], row["hold"]) < 0 or row["unconstrained"] or row["unannotated"]:
            passed = False
    print(f"FLAT TIMING {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
