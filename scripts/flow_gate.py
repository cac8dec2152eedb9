#!/usr/bin/env python3
"""Judges the route checks of one level against signoff/pending.

usage: flow_gate.py LEVEL REPORT PENDING MODE [MODE ...]
Prints one line per item and exits 1 if any fails or cannot be judged. Router DRC violations and negative
slack pass when a pending row lists them, under LEVEL/route/drc, LEVEL/route/setup/MODE/CORNER or
LEVEL/route/hold/MODE/CORNER (* allowed); every other item must be zero.
"""

import fnmatch
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
TOOL_LINE = re.compile(r"^(\[INFO |\[WARNING |read |wrote |generated-by:|$)")
SDC_FAULT = re.compile(r"not found|does nothing|matches nothing|no objects|empty", re.I)
UNCONSTRAINED = re.compile(r"^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$")


def read_pending(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def listed(pending, key):
    for pattern, reason in pending.items():
        if ":" not in pattern and fnmatch.fnmatchcase(key, pattern):
            return pattern, reason
    return None


class Report:
    def __init__(self, text):
        self.checks = []
        self.sections = {}
        self.unparsed = []
        self.errors = []
        section = None
        for number, line in enumerate(text.splitlines(), 1):
            line = line.rstrip()
            if "[ERROR" in line:
                self.errors.append(line)
            marker = re.fullmatch(r"section (\w+(?: \w+)?) (begin|end)", line)
            if marker:
                name, edge = marker.groups()
                if edge == "begin":
                    section = name
                    self.sections[name] = {"lines": [], "closed": False}
                elif section == name:
                    self.sections[name]["closed"] = True
                    section = None
                else:
                    self.unparsed.append(f"{number}: {line}")
                continue
            if line.startswith("check "):
                self.checks.append((number, line.split()[1:]))
            elif section is not None:
                self.sections[section]["lines"].append((number, line))

    def find(self, name, length=None):
        found = [words for _, words in self.checks if words[0] == name and (length is None or len(words) == length)]
        return found


class Gate:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failed = 0
        self.items = 0

    def judge(self, item, passed, figure, key=None):
        self.items += 1
        verdict = "PASS" if passed else "FAIL"
        if not passed and key is not None:
            row = listed(self.pending, f"{self.level}/route/{key}")
            if row is not None:
                verdict = "PENDING"
                figure += f" (listed as {row[0]})"
        if verdict == "FAIL":
            self.failed += 1
        print(f"{verdict} {item}: {figure}")

    def cannot_run(self, item, reason):
        self.judge(item, False, f"not judged: {reason}")


def number(text, kind=int):
    try:
        return kind(text)
    except ValueError:
        return None


def check_layout(gate, report):
    section = report.sections.get("layout")
    if section is None or not section["closed"]:
        for item in ("placement", "macros", "supply pins", "power grid", "unrouted nets", "router drc"):
            gate.cannot_run(item, "the layout section is missing or cut off")
        return
    for number_, line in section["lines"]:
        if not TOOL_LINE.match(line):
            report.unparsed.append(f"{number_}: {line}")

    found = report.find("placement")
    if len(found) != 1 or number(found[0][1]) is None:
        gate.cannot_run("placement", "no placement result")
    else:
        gate.judge("placement", number(found[0][1]) == 0, "legal" if number(found[0][1]) == 0 else " ".join(found[0][2:]))

    found = report.find("macros", 4)
    if len(found) != 1 or found[0][2] != "illegal" or number(found[0][3]) is None:
        gate.cannot_run("macros", "no macro result")
    else:
        faults = [" ".join(words[1:]) for words in report.find("macro_fault")]
        gate.judge("macros", number(found[0][3]) == 0,
                   f"{found[0][1]} placed, {found[0][3]} illegal" + "".join(f"; {fault}" for fault in faults[:5]))

    found = report.find("supply_pins", 4)
    if len(found) != 1 or found[0][2] != "unconnected" or number(found[0][3]) is None or not number(found[0][1]):
        gate.cannot_run("supply pins", "no supply result")
    else:
        faults = [words[1] for words in report.find("supply_fault")]
        gate.judge("supply pins", number(found[0][3]) == 0,
                   f"{found[0][3]} of {found[0][1]} unconnected" + (f": {' '.join(faults[:5])}" if faults else ""))

    found = report.find("power_grid")
    if not found or any(len(words) < 3 or number(words[2]) is None for words in found):
        gate.cannot_run("power grid", "no supply grid result")
    else:
        broken = [words[1] for words in found if number(words[2]) != 0]
        gate.judge("power grid", not broken, f"{' '.join(words[1] for words in found)} checked"
                   + (f", {' '.join(broken)} not connected" if broken else ", all connected"))

    found = report.find("unrouted_nets", 4)
    if len(found) != 1 or found[0][2] != "of" or number(found[0][1]) is None or not number(found[0][3]):
        gate.cannot_run("unrouted nets", "no routing result")
    else:
        names = [words[1] for words in report.find("unrouted_net")]
        gate.judge("unrouted nets", number(found[0][1]) == 0,
                   f"{found[0][1]} of {found[0][3]} without wires" + (f": {' '.join(names[:5])}" if names else ""))

    found = report.find("router_drc")
    if len(found) != 1 or len(found[0]) != 2 or number(found[0][1]) is None:
        gate.cannot_run("router drc", " ".join(found[0][1:]) if found else "no DRC result")
    else:
        gate.judge("router drc", number(found[0][1]) == 0, f"{found[0][1]} violations", key="drc")


def check_parasitics(gate, report):
    section = report.sections.get("parasitics")
    if section is None or not section["closed"]:
        gate.cannot_run("parasitics", "the extraction did not finish")
        return
    for number_, line in section["lines"]:
        if not TOOL_LINE.match(line):
            report.unparsed.append(f"{number_}: {line}")
    gate.judge("parasitics", True, "extracted")


def check_mode(gate, report, mode):
    section = report.sections.get(f"sdc {mode}")
    if section is None or not section["closed"]:
        gate.cannot_run(f"sdc {mode}", "the constraints were not read to the end")
    else:
        faults = []
        for number_, line in section["lines"]:
            if SDC_FAULT.search(line):
                faults.append(line)
            elif line.startswith("[WARNING "):
                print(f"NOTE sdc {mode}: {line[:200]}")
            elif not TOOL_LINE.match(line):
                report.unparsed.append(f"{number_}: {line}")
        gate.judge(f"sdc {mode}", not faults, f"{len(faults)} objects not found or constraints without effect"
                   + "".join(f"; {fault}" for fault in faults[:5]))

    section = report.sections.get(f"unconstrained {mode}")
    if section is None or not section["closed"]:
        gate.cannot_run(f"unconstrained {mode}", "the check did not finish")
    else:
        count = 0
        endpoints = []
        for number_, line in section["lines"]:
            match = UNCONSTRAINED.match(line)
            if match:
                count += int(match.group(1))
            elif line.startswith(" ") and line.strip():
                endpoints.append(line.strip())
            elif not TOOL_LINE.match(line):
                report.unparsed.append(f"{number_}: {line}")
        gate.judge(f"unconstrained {mode}", count == 0,
                   f"{count} endpoints" + (f": {' '.join(endpoints[:5])}" if endpoints else ""))

    section = report.sections.get(f"slack {mode}")
    if section is None or not section["closed"]:
        for corner in CORNERS:
            gate.cannot_run(f"setup {mode} {corner}", "the timing did not finish")
            gate.cannot_run(f"hold {mode} {corner}", "the timing did not finish")
        return
    for number_, line in section["lines"]:
        if not TOOL_LINE.match(line):
            report.unparsed.append(f"{number_}: {line}")
    for corner in CORNERS:
        found = [words for words in report.find("slack", 9) if words[1:3] == [mode, corner]]
        values = [number(found[0][index], float) for index in (4, 6, 8)] if len(found) == 1 else [None]
        if len(found) != 1 or found[0][3::2] != ["setup", "tns", "hold"] or None in values:
            gate.cannot_run(f"setup {mode} {corner}", "no slack figures")
            gate.cannot_run(f"hold {mode} {corner}", "no slack figures")
            continue
        setup, total, hold = values
        gate.judge(f"setup {mode} {corner}", setup >= 0, f"{setup:.3f} ns, tns {total:.3f} ns",
                   key=f"setup/{mode}/{corner}")
        gate.judge(f"hold {mode} {corner}", hold >= 0, f"{hold:.3f} ns", key=f"hold/{mode}/{corner}")


def main():
    if len(sys.argv) < 5:
        print(__doc__.strip())
        return 2
    level, report_path, pending_path, *modes = sys.argv[1:]
    gate = Gate(level, {})
    for path in (report_path, pending_path):
        if not Path(path).is_file():
            gate.cannot_run("inputs", f"missing {path}")
            print(f"flow gate {level}: {gate.items} items, {gate.failed} failed")
            return 1
    gate.pending = read_pending(pending_path)
    report = Report(Path(report_path).read_text())

    check_layout(gate, report)
    check_parasitics(gate, report)
    for mode in modes:
        check_mode(gate, report, mode)
    known = {"layout", "parasitics"} | {f"{kind} {mode}" for kind in ("sdc", "unconstrained", "slack") for mode in modes}
    for name in report.sections:
        if name not in known:
            report.unparsed.append(f"section {name}")
    names = {"placement", "macros", "macro_fault", "supply_pins", "supply_fault", "power_grid", "unrouted_nets",
             "unrouted_net", "router_drc", "slack"}
    report.unparsed += [f"{line}: check {' '.join(words)}" for line, words in report.checks if words[0] not in names]

    gate.judge("tool errors", not report.errors, f"{len(report.errors)}" + "".join(f"; {line}" for line in report.errors[:3]))
    gate.judge("report lines", not report.unparsed,
               f"{len(report.unparsed)} unparsed" + "".join(f"; {line}" for line in report.unparsed[:3]))
    print(f"flow gate {level}: {gate.items} items, {gate.failed} failed")
    return 1 if gate.failed else 0


if __name__ == "__main__":
    sys.exit(main())
