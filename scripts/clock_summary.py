#!/usr/bin/env python3
"""Insertion delay and skew of each clock root, and the macros' clock advance, from the slow and fast reports.

usage: clock_summary.py SLOW.txt FAST.txt
"""

import re
import sys

# The macros are clocked ahead of the lane registers by about 0.9 ns at the slow corner, to cover their DIN
# hold; the clock tree step stops within 30 ps of it.
ADVANCE_TARGET = 0.9
ADVANCE_TOLERANCE = 0.03
MACROS = 6


def main(paths):
    if len(paths) != 2:
        sys.exit(__doc__)
    passed = True
    advances = {}
    for path, corner in zip(paths, ("slow", "fast")):
        try:
            text = open(path).read()
        except OSError as error:
            print(f"cannot read {error}")
            passed = False
            continue
        roots = re.findall(rf"^root {corner} (\S+) registers (\d+) insertion (\S+) to (\S+) mean (\S+) skew (\S+)$", text, re.M)
        missing = re.findall(rf"^root {corner} (\S+) no register arrivals$", text, re.M)
        if not roots or missing:
            print(f"{corner}: no register arrivals for {missing or 'any root'}")
            passed = False
        for name, count, first, last, mean, skew in roots:
            print(f"{corner} {name}: {count} registers, insertion {first} to {last} ns (mean {mean}), skew {skew} ns")
        advances[corner] = [float(value) for value in re.findall(rf"^macro {corner} \S+ \S+ arrival \S+ advance (\S+)$", text, re.M)]
        if advances[corner]:
            print(f"{corner} macro clock advance: {min(advances[corner]):.3f} to {max(advances[corner]):.3f} ns"
                  f" over {len(advances[corner])} macros")
    slow = advances.get("slow", [])
    if len(slow) != MACROS:
        print(f"slow: {len(slow)} macro clock pins timed, {MACROS} expected")
        passed = False
    elif min(slow) < ADVANCE_TARGET - ADVANCE_TOLERANCE:
        print(f"slow macro clock advance {min(slow):.3f} ns, short of {ADVANCE_TARGET} ns")
        passed = False
    print(f"CLOCKS {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
