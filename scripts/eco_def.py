#!/usr/bin/env python3
"""DEF edits of a metal-only change: strip the wiring of the nets whose pins changed, and splice their new
wiring and the new fill from the routing session's DEF into the layout."""

import argparse
import re
import sys


class EcoError(Exception):
    pass


def net_entries(text):
    """{net name: (start, end)} of every entry in the NETS section, end just past its ';'"""
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    if not start:
        raise EcoError("no NETS section")
    stop = text.index("END NETS", start.end())
    entries = {}
    for match in re.finditer(r"^\s*-\s+(\S+)", text[start.end():stop], re.M):
        entry_start = start.end() + match.start()
        entry_end = text.index(";", entry_start)
        while text[entry_start:entry_end].count("(") != text[entry_start:entry_end].count(")"):
            entry_end = text.index(";", entry_end + 1)
        entries[match.group(1)] = (entry_start, entry_end + 1)
    return entries


def without_routing(entry):
    at = entry.find("+ ROUTED")
    return entry if at < 0 else entry[:at].rstrip() + " ;"


def replace_entries(text, entries, names, new_entry):
    pieces, cursor = [], 0
    for name, (start, end) in sorted(entries.items(), key=lambda item: item[1][0]):
        if name in names:
            pieces += [text[cursor:start], new_entry(name, text[start:end])]
            cursor = end
    return "".join(pieces) + text[cursor:]


def changed_nets(record):
    names = [line.split()[1] for line in open(record) if line.startswith("net ")]
    if not names:
        raise EcoError("%s lists no net" % record)
    return names


def unroute(args):
    text = open(args.patched).read()
    names = changed_nets(args.record)
    entries = net_entries(text)
    missing = [name for name in names if name not in entries]
    if missing:
        raise EcoError("nets not in the DEF: %s" % " ".join(missing))
    routed = [name for name in names if "+ ROUTED" in text[slice(*entries[name])]]
    open(args.out, "w").write(replace_entries(text, entries, set(names), lambda name, entry: without_routing(entry)))
    with open(args.route, "w") as file:
        file.write("".join("%s\n" % name for name in names))
    print("eco unroute: %d nets to route, %d of them had wiring" % (len(names), len(routed)))


def splice(args):
    base = open(args.base).read()
    routed = open(args.routed).read()
    names = [line.strip() for line in open(args.route) if line.strip()]
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)
    for name in names:
        if name not in base_entries or name not in routed_entries:
            raise EcoError("net %s is missing from a DEF" % name)
        entry = routed[slice(*routed_entries[name])]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        if "+ ROUTED" not in entry and len(pins) > 1:
            raise EcoError("net %s has no wiring in %s" % (name, args.routed))
    spliced = replace_entries(base, base_entries, set(names), lambda name, entry: routed[slice(*routed_entries[name])])

    fills = re.search(r"^FILLS\s+\d+\s*;.*?^END FILLS\s*$", routed, re.M | re.S)
    old_fills = re.search(r"^FILLS\s+\d+\s*;.*?^END FILLS\s*$", spliced, re.M | re.S)
    if not fills or not old_fills:
        raise EcoError("a FILLS section is missing")
    spliced = spliced[:old_fills.start()] + fills.group(0) + spliced[old_fills.end():]
    open(args.out, "w").write(spliced)
    print("eco splice: %d nets and the fill taken from %s" % (len(names), args.routed))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    strip = commands.add_parser("unroute", help="strip the wiring of the nets that the change record lists")
    strip.add_argument("--patched", required=True)
    strip.add_argument("--record", required=True)
    strip.add_argument("--out", required=True)
    strip.add_argument("--route", required=True, help="file for the names of the nets to route")
    join = commands.add_parser("splice", help="take routed nets and fill from one DEF into another")
    join.add_argument("--base", required=True)
    join.add_argument("--routed", required=True)
    join.add_argument("--route", required=True)
    join.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        unroute(args) if args.command == "unroute" else splice(args)
    except (EcoError, OSError, ValueError) as error:
        print("eco %s: FAIL: %s" % (args.command, error))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
