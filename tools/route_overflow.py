#!/usr/bin/env python3
"""Judges the global router's overflow in a level's route log.

usage: route_overflow.py LEVEL LOG [PENDING]
Reads every final congestion table in the log, one for each full global route, and prints one line for each
and a verdict. An incremental global route prints no table, only a line where it ends with gcell edges over
their adjusted capacity (with or without free tracks left), so each such line counts as overflow too, unless a
table follows it within a few lines: a full route prints the same line just before its own table, which has
counted it. Exits 1 on overflow
anywhere, and where the log is missing, holds no table or a table that cannot be read. Overflow that a row of
the pending list names as LEVEL/route/overflow is printed as listed and does not fail; a log that cannot be
read still does.
"""

import fnmatch
import re
import sys
from pathlib import Path

TITLE = re.compile(r"\bFinal congestion report:\s*$")
HEADER = re.compile(r"^Layer\s+Resource\s+Demand\s+Usage \(%\)\s+Max H / Max V / Total \w+$")
RULE = re.compile(r"^-{20,}$")
LEFT_OVER = re.compile(r"\[(?:WARNING GRT-9014\] (\d+) gcell edges have more wires than free tracks|INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity)")
# A full route's line of edges over comes this many lines or fewer before its table's title
TABLE_AFTER = 6
ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$")


class TableError(Exception):
    pass


def read_table(lines, start):
    """(layers, total overflow) of the table whose title is at lines[start]; layers as {name: overflow}"""
    rest = lines[start + 1:start + 40]
    if not rest or not HEADER.match(rest[0].strip()):
        raise TableError(f"line {start + 2}: no table header after the title")
    if len(rest) < 2 or not RULE.match(rest[1].strip()):
        raise TableError(f"line {start + 3}: no rule under the header")
    layers = {}
    index = 2
    while index < len(rest) and not RULE.match(rest[index].strip()):
        match = ROW.match(rest[index].strip())
        if not match:
            raise TableError(f"line {start + 2 + index}: unread layer row {rest[index].strip()!r}")
        layers[match.group(1)] = int(match.group(7))
        index += 1
    if index + 1 >= len(rest):
        raise TableError(f"line {start + 2 + index}: table cut off before its total")
    match = ROW.match(rest[index + 1].strip())
    if not match or match.group(1) != "Total":
        raise TableError(f"line {start + 3 + index}: no Total row")
    if not layers:
        raise TableError(f"line {start + 3}: no layer rows")
    total = int(match.group(7))
    if total != sum(layers.values()):
        raise TableError(f"line {start + 3 + index}: Total {total} is not the layers' sum {sum(layers.values())}")
    return layers, total


def listed_row(pending_path, key):
    """The pending row whose key (a pattern without a colon) matches key, or None"""
    for line in Path(pending_path).read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and ":" not in words[0] and fnmatch.fnmatchcase(key, words[0]):
            return words[0]
    return None


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    level, path = sys.argv[1], Path(sys.argv[2])
    row = listed_row(sys.argv[3], f"{level}/route/overflow") if len(sys.argv) == 4 else None
    if not path.is_file():
        print(f"FAIL overflow {level}: not judged, no route log {path}")
        return 1
    lines = path.read_text(errors="replace").splitlines()
    starts = [number for number, line in enumerate(lines) if TITLE.search(line)]
    if not starts:
        print(f"FAIL overflow {level}: not judged, no congestion table in {path}")
        return 1
    failed = 0
    listed = 0
    for route, start in enumerate(starts, 1):
        try:
            layers, total = read_table(lines, start)
        except TableError as error:
            print(f"FAIL overflow {level} global route {route}: not judged, {path}: {error}")
            failed += 1
            continue
        crowded = ", ".join(f"{name} {count}" for name, count in layers.items() if count)
        verdict = "PASS" if total == 0 else ("LISTED" if row else "FAIL")
        failed += total != 0 and not row
        listed += total != 0 and bool(row)
        print(f"{verdict} overflow {level} global route {route}: {total} tracks" + (f" ({crowded})" if crowded else ""))
    for number, line in enumerate(lines, 1):
        match = LEFT_OVER.search(line)
        if match is None or any(start in range(number, number + TABLE_AFTER) for start in starts):
            continue
        verdict = "LISTED" if row else "FAIL"
        print(f"{verdict} overflow {level} incremental global route at line {number}: {match.group(1) or match.group(2)} gcell edges over")
        failed += not row
        listed += bool(row)
    print(f"route overflow {level}: {len(starts)} global routes, {failed} failed"
          + (f", overflow listed in the pending list as {row}" if listed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
