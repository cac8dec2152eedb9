#!/usr/bin/env python3
"""Layer digests of a GDS from its geometry and cell tree alone, and their comparison with a digest file.

Usage:
  layer_digest.py write [--source TEXT] [-o OUT] GDS..
  layer_digest.py compare DIGESTS GDS.. [-o OUT]
"""
import argparse
import hashlib
import os
import shlex
import sys
from pathlib import Path

import klayout.db as db

LAYER_NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 10: "Metal2", 14: "pSD", 16: "DigiBnd", 19: "Via1",
    25: "SRAM", 29: "Via2", 30: "Metal3", 31: "NWell", 49: "Via3", 50: "Metal4", 63: "TEXT", 66: "Via4",
    67: "Metal5", 99: "Recog", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
    189: "prBoundary",
}
PURPOSE_NAMES = {0: "drawing", 2: "pin", 4: "boundary", 22: "filler", 23: "nofill", 25: "text", 29: "res",
                 31: "diode"}
TREE = "tree"


class InputError(Exception):
    pass


def label(layer, datatype):
    if layer in LAYER_NAMES and datatype in PURPOSE_NAMES:
        return f"{LAYER_NAMES[layer]}.{PURPOSE_NAMES[datatype]}"
    return "-"


# Properties (the net names on wires) are left out, since they draw nothing
def shape_text(shape):
    if shape.is_text():
        text = shape.text
        return f"T {text.string!r} {text.trans} {text.size} {text.font} {text.halign} {text.valign}".encode()
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return b"P " + str(shape.polygon).encode()
    raise InputError(f"unsupported shape {shape}")


def placements(cell):
    """Each child cell's element placements in this cell, sorted, with arrays expanded."""
    found = {}
    for instance in cell.each_inst():
        places = found.setdefault(instance.cell_index, [])
        places.extend(str(trans).encode() for trans in instance.cell_inst.each_cplx_trans())
    return {child: sorted(places) for child, places in found.items()}


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        raise InputError(f"{path}: can't read ({str(error).strip()})") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(sorted(cell.name for cell in tops)) or "none"
        raise InputError(f"{path}: needs exactly one top cell, has {names}")
    return layout, tops[0]


def digest_layout(path):
    """The digest lines of one GDS: (level, key, name, count, digest), key being LAYER/DATATYPE or the tree."""
    layout, top = read_layout(path)
    reachable = set(top.called_cells()) | {top.cell_index()}
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}

    # Per cell and layer, bottom up. A child enters a layer's digest through its own digest of that layer,
    # so a moved instance changes only the layers that its cell holds.
    content = {}
    for index in layout.each_cell_bottom_up():
        if index not in reachable:
            continue
        cell = layout.cell(index)
        children = placements(cell)
        own = {}
        for layer in layers:
            shapes = cell.shapes(layer)
            if not shapes.is_empty():
                own[layer] = sorted(shape_text(shape) for shape in shapes.each())

        result = {}
        used = set(own)
        for child in children:
            used.update(content[child])
        for layer in used:
            shapes = own.get(layer, [])
            count = len(shapes)
            by_digest = {}
            for child, places in children.items():
                if layer in content[child]:
                    child_digest, child_count = content[child][layer]
                    count += child_count * len(places)
                    by_digest.setdefault(child_digest, []).append(places)
            if count == 0:
                continue
            digest = hashlib.sha256()
            for shape in shapes:
                digest.update(shape + b"\n")
            for child_digest in sorted(by_digest):
                groups = by_digest[child_digest]
                places = groups[0] if len(groups) == 1 else sorted(p for group in groups for p in group)
                digest.update(b"I " + child_digest.hex().encode() + b"\n")
                digest.update(b"".join(b"  " + place + b"\n" for place in places))
            result[layer] = (digest.digest(), count)
        content[index] = result

    # Cell tree by name, which also sees a renamed cell or a moved instance that holds no shapes
    tree = hashlib.sha256(f"dbu {layout.dbu:.9g}\n".encode())
    for index in sorted(reachable, key=lambda i: layout.cell(i).name):
        cell = layout.cell(index)
        tree.update(b"C " + cell.name.encode() + b"\n")
        lines = sorted(layout.cell(child).name.encode() + b" " + place
                       for child, places in placements(cell).items() for place in places)
        tree.update(b"".join(b"  " + line + b"\n" for line in lines))

    level = top.name
    lines = []
    for layer, (digest, count) in content[top.cell_index()].items():
        number, datatype = layers[layer]
        lines.append((level, f"{number}/{datatype}", label(number, datatype), count, digest.hex()))
    lines.sort(key=lambda line: tuple(int(part) for part in line[1].split("/")))
    lines.append((level, TREE, "cells", len(reachable), tree.hexdigest()))
    return lines


def digest_files(paths):
    lines, levels = [], {}
    for path in paths:
        found = digest_layout(path)
        level = found[0][0]
        if level in levels:
            raise InputError(f"{path}: top cell {level} is also the top cell of {levels[level]}")
        levels[level] = path
        lines.extend(found)
    return lines


def format_lines(lines):
    return "".join(f"{level} {key} {name} {count} {digest}\n" for level, key, name, count, digest in lines)


def read_digests(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"{path}: can't read ({error.strerror})") from None
    found = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or not words[3].isdigit() or len(words[4]) != 64:
            raise InputError(f"{path}:{number}: not a digest line: {line}")
        level, key, name, count, digest = words
        if (level, key) in found:
            raise InputError(f"{path}:{number}: {level} {key} is given twice")
        found[(level, key)] = (name, int(count), digest)
    if not found:
        raise InputError(f"{path}: holds no digest lines")
    return found


def write_atomic(path, text):
    path = Path(path)
    temporary = path.with_name(path.name + ".partial")
    temporary.write_text(text)
    os.replace(temporary, path)


def compare(reference, lines):
    """Every difference between the reference and the computed lines, as report lines."""
    computed = {(level, key): (name, count, digest) for level, key, name, count, digest in lines}
    levels = sorted({level for level, _ in computed})
    faults = []
    for level in levels:
        keys = {key for lev, key in reference if lev == level} | {key for lev, key in computed if lev == level}
        for key in sorted(keys, key=lambda k: (k == TREE, tuple(int(p) for p in k.split("/")) if k != TREE else ())):
            old = reference.get((level, key))
            new = computed.get((level, key))
            name = (new or old)[0]
            if old is None:
                faults.append(f"{level} {key} {name}: new in the GDS ({new[1]} shapes)")
            elif new is None:
                faults.append(f"{level} {key} {name}: missing from the GDS ({old[1]} shapes in the digests)")
            elif old[2] != new[2] or old[1] != new[1]:
                faults.append(f"{level} {key} {name}: differs ({old[1]} shapes in the digests, {new[1]} in the GDS)")
    return levels, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the digest lines of each GDS")
    write.add_argument("--source", help="what the GDS files were built from, for the first line")
    write.add_argument("-o", "--out", help="file to write, in place of standard output")
    write.add_argument("gds", nargs="+")
    check = commands.add_parser("compare", help="compare each GDS with a digest file")
    check.add_argument("digests")
    check.add_argument("gds", nargs="+")
    check.add_argument("-o", "--out", help="file to write the digest lines to when every layer matches")
    args = parser.parse_args()

    try:
        if args.command == "write":
            lines = digest_files(args.gds)
            text = format_lines(lines)
            if args.source:
                command = shlex.join(["python3", "scripts/layer_digest.py", *sys.argv[1:]])
                text = f"# Generated by scripts/layer_digest.py from {args.source}. Regenerate with: {command}\n" + text
            if args.out:
                write_atomic(args.out, text)
            else:
                sys.stdout.write(text)
            return 0

        reference = read_digests(args.digests)
        lines = digest_files(args.gds)
    except InputError as error:
        print(f"layer_digest: {error}", file=sys.stderr)
        if args.command == "compare":
            print("LAYERS NOT CHECKED")
        return 2

    levels, faults = compare(reference, lines)
    for fault in faults:
        print(fault)
    for level in sorted({level for level, _ in reference} - set(levels)):
        print(f"{level}: no GDS given, not compared")
    names = ", ".join(levels)
    if faults:
        print(f"LAYERS DIFFER: {len(faults)} of {len(lines)} lines of {names} against {args.digests}")
        return 1
    if args.out:
        write_atomic(args.out, f"# Every layer matches {args.digests}\n" + format_lines(lines))
    layers = sum(1 for line in lines if line[1] != TREE)
    print(f"LAYERS MATCH: {names}, {layers} layers and the cell tree of each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
