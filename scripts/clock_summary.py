#!/usr/bin/env python3
"""Insertion delay and skew of each clock root, the skew of gated against free registers, and the macros' clock
advance on the registers that drive their pins, from the slow and fast reports.

usage: clock_summary.py SLOW.txt FAST.txt
"""

import re
import sys

# The macros are clocked ahead of the registers that drive their address, enable and data pins by about 0.9 ns
# at the slow corner, to cover their DIN hold; the clock tree step stops within 30 ps of it on the mean.
ADVANCE_TARGET = 0.9
ADVANCE_TOLERANCE = 0.03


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
        for name, count, gated_mean, free_count, free_mean, offset in re.findall(
                rf"^gated {corner} (\S+) registers (\d+) mean (\S+) free (\d+) mean (\S+) offset (\S+)$", text, re.M):
            print(f"{corner} {name}: {count} gated registers (mean {gated_mean} ns) against {free_count} free ones"
                  f" (mean {free_mean} ns), {float(offset):+.3f} ns")
        found = re.findall(rf"^macro {corner} registers (\d+) pairs (\d+) advance mean (\S+) min (\S+) max (\S+)$",
                           text, re.M)
        if re.search(rf"^macro {corner} no register", text, re.M):
            print(f"{corner}: no register drives the macros' pins")
        if found:
            registers, pairs, mean, low, high = found[0]
            advances[corner] = float(mean)
            print(f"{corner} macro clock advance on the {registers} registers that drive the macros' pins"
                  f" ({pairs} pairs): mean {mean}, {low} to {high} ns")
    slow = advances.get("slow")
    if slow is None:
        print("slow: no macro clock advance on the registers that drive the macros' pins")
        passed = False
    elif slow < ADVANCE_TARGET - ADVANCE_TOLERANCE:
        print(f"slow macro clock advance {slow:.3f} ns on the mean, short of {ADVANCE_TARGET} ns")
        passed = False
    print(f"CLOCKS {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
