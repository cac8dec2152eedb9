#!/usr/bin/env python3
"""Net activity of one scope of a simulator's SAIF file, as a table for the power script.

usage: saif_activity.py SAIF SCOPE OUT.tsv --window-ns START END

SCOPE is the instance path, such as frp_tb/dut/u_part_lr. Each net declared directly in that scope gets a
row of its name, its transitions per ns and the fraction of the time it was high. The file's duration must
be the window's, within a nanosecond.
"""

import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")
TIME_UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


class SaifError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        yield match.group(0)


def parse(text):
    """The file as nested lists of words."""
    stack = [[]]
    for token in tokens(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise SaifError("unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise SaifError("unbalanced parentheses or more than one SAIFILE")
    return stack[0][0]


def plain(name):
    return name.replace("\\", "")


def field(node, key):
    for item in node[1:]:
        if isinstance(item, list) and item and item[0] == key:
            return item
    return None


def time_unit_ps(root):
    scale = field(root, "TIMESCALE")
    if scale is None:
        raise SaifError("no TIMESCALE")
    words = scale[1:]
    if len(words) == 1:
        match = re.fullmatch(r"(\d+)(\w+)", words[0])
        if not match:
            raise SaifError(f"TIMESCALE {words[0]} not understood")
        words = list(match.groups())
    if len(words) != 2 or words[1] not in TIME_UNITS_PS:
        raise SaifError(f"TIMESCALE {' '.join(words)} not understood")
    return float(words[0]) * TIME_UNITS_PS[words[1]]


def find_scope(root, path):
    node = root
    for name in path.split("/"):
        found = None
        for item in node[1:]:
            if isinstance(item, list) and len(item) > 1 and item[0] == "INSTANCE" and plain(item[1]) == name:
                found = item
                break
        if found is None:
            raise SaifError(f"no instance {name} on the way to {path}")
        node = found
    return node


def net_rows(scope, duration):
    nets = field(scope, "NET")
    if nets is None:
        raise SaifError("the scope declares no nets")
    rows = []
    for entry in nets[1:]:
        if not isinstance(entry, list) or not entry or isinstance(entry[0], list):
            raise SaifError(f"net entry {entry!r} not understood")
        values = {item[0]: float(item[1]) for item in entry[1:] if isinstance(item, list) and len(item) == 2}
        if "TC" not in values or "T1" not in values:
            raise SaifError(f"net {plain(entry[0])} has no TC or T1")
        rows.append((plain(entry[0]), values["TC"], values["T1"] / duration))
    return rows


def read(path, scope_path, start_ns, end_ns):
    with open(path) as handle:
        root = parse(handle.read())
    if not root or root[0] != "SAIFILE":
        raise SaifError("not a SAIF file")
    unit_ps = time_unit_ps(root)
    duration_field = field(root, "DURATION")
    if duration_field is None:
        raise SaifError("no DURATION")
    duration = float(duration_field[1])
    duration_ns = duration * unit_ps / 1000.0
    if abs(duration_ns - (end_ns - start_ns)) > 1.0:
        raise SaifError(f"the file covers {duration_ns:.1f} ns, the window {end_ns - start_ns:.1f} ns")
    rows = net_rows(find_scope(root, scope_path), duration)
    return [(name, count / duration_ns, duty) for name, count, duty in rows], duration_ns


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("saif")
    parser.add_argument("scope")
    parser.add_argument("out")
    parser.add_argument("--window-ns", nargs=2, type=float, required=True, metavar=("START", "END"))
    args = parser.parse_args(argv)
    try:
        rows, duration_ns = read(args.saif, args.scope, *args.window_ns)
    except (OSError, SaifError, ValueError) as error:
        print(f"saif_activity: {args.saif}: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write("net\tdensity_per_ns\tduty\n")
        for name, density, duty in rows:
            out.write(f"{name}\t{density:.9g}\t{duty:.6g}\n")
    print(f"{len(rows)} nets of {args.scope} over {duration_ns:.1f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
