#!/usr/bin/env python3
"""Spare-cell clusters of a placed or routed level against the record that placement wrote.

usage: spare_check.py LEVEL LAYOUT.def SPARES.txt [--change CHANGE.txt] -- LEF...
Every recorded spare must be in the layout with its master, place and orientation, fixed, with each input on
its recorded net and every gate output open, and each cluster must hold exactly the planned cells. After a
metal change, the change's record of moved pins ('move INSTANCE PIN OLD NEW') gives the nets that the spares
it names take instead, outputs included. The largest distance from a standard cell to the nearest cluster
centre is printed for information.
"""

import math
import re
import sys
from collections import Counter

import layout_reader

CLUSTER = {
    "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_inv_1": 2, "sg13g2_buf_1": 2,
    "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1, "sg13g2_mux2_1": 1, "sg13g2_xor2_1": 1,
    "sg13g2_tiehi": 1, "sg13g2_tielo": 2,
}
TIES = {"sg13g2_tiehi", "sg13g2_tielo"}
SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)")

# The database's orientations as DEF writes them
ORIENTATION = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}


def read_record(path):
    """{name: (master, x, y, orientation, {pin: net})}, places in database units"""
    spares = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 5 or not SPARE.fullmatch(words[0]) or words[4] not in ORIENTATION \
                or not all(re.fullmatch(r"\S+=\S+", word) for word in words[5:]):
            raise layout_reader.LayoutError(f"{path} line {number} not understood: {line.strip()}")
        try:
            x, y = int(words[2]), int(words[3])
        except ValueError:
            raise layout_reader.LayoutError(f"{path} line {number} has no place: {line.strip()}")
        spares[words[0]] = (words[1], x, y, words[4], dict(word.split("=", 1) for word in words[5:]))
    if not spares:
        raise layout_reader.LayoutError(f"{path} lists no spare")
    return spares


def read_change(path, record):
    """The record with the change's moved pins applied, and {(spare, output pin): net} of the outputs it uses"""
    outputs = {}
    changed = {name: (master, x, y, orientation, dict(inputs))
               for name, (master, x, y, orientation, inputs) in record.items()}
    moves = 0
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:1] != ["move"]:
            continue
        if len(words) != 5:
            raise layout_reader.LayoutError(f"{path} line {number} not understood: {line.strip()}")
        _, name, pin, old, new = words
        moves += 1
        if name not in changed:
            continue
        inputs = changed[name][4]
        if pin in inputs or old.startswith("spare_"):
            if inputs.get(pin) != old:
                raise layout_reader.LayoutError(f"{path} line {number}: {name} {pin} is recorded on {inputs.get(pin)}, not {old}")
            inputs[pin] = new
        else:
            outputs[(name, pin)] = new
    if moves == 0:
        raise layout_reader.LayoutError(f"{path} moves no pin")
    return changed, outputs


def check(design, lef, record, outputs=None):
    """Faults, and the clusters as {number: [names]}"""
    outputs = outputs or {}
    faults = []
    units = design["units"]
    components = design["components"]
    net_of = {}
    for net, data in design["nets"].items():
        for inst, pin in data["connections"]:
            net_of[(inst, pin)] = net

    for name, (master, x, y, orientation, inputs) in sorted(record.items()):
        if name not in components:
            faults.append(f"{name}: missing")
            continue
        placed_master, location = components[name]
        if placed_master != master:
            faults.append(f"{name}: {placed_master}, recorded as {master}")
            continue
        if location is None:
            faults.append(f"{name}: unplaced")
            continue
        where = (round(location[0] * units), round(location[1] * units), location[2])
        if where != (x, y, ORIENTATION[orientation]):
            faults.append(f"{name}: at {where[0]} {where[1]} {where[2]}, recorded at {x} {y} {ORIENTATION[orientation]}")
        if design["status"][name] != "FIXED":
            faults.append(f"{name}: {design['status'][name]}, not FIXED")
        for pin, net in inputs.items():
            if net_of.get((name, pin)) != net:
                faults.append(f"{name}: input {pin} on {net_of.get((name, pin))}, recorded on {net}")
        for pin in lef[master]["outputs"]:
            if master in TIES and (name, pin) not in net_of:
                faults.append(f"{name}: tie output {pin} drives nothing")
            elif (name, pin) in outputs:
                if net_of.get((name, pin)) != outputs[(name, pin)]:
                    faults.append(f"{name}: output {pin} on {net_of.get((name, pin))}, changed to {outputs[(name, pin)]}")
            elif master not in TIES and (name, pin) in net_of:
                faults.append(f"{name}: output {pin} on {net_of[(name, pin)]}, not open")

    clusters = {}
    for name, (master, _) in components.items():
        if name.startswith("spare_"):
            match = SPARE.fullmatch(name)
            if match is None or name not in record:
                faults.append(f"{name}: a spare that the record does not list")
            if match:
                clusters.setdefault(int(match.group(1)), []).append(name)
    for number, names in sorted(clusters.items()):
        contents = Counter(components[name][0] for name in names)
        if contents != Counter(CLUSTER):
            extra = contents - Counter(CLUSTER)
            short = Counter(CLUSTER) - contents
            faults.append(f"cluster {number}: {sum(short.values())} cells short ({', '.join(sorted(short))}),"
                          f" {sum(extra.values())} over ({', '.join(sorted(extra))})")
    recorded = {int(SPARE.fullmatch(name).group(1)) for name in record}
    for number in sorted(recorded - set(clusters)):
        faults.append(f"cluster {number}: missing")
    return faults, clusters


def centre(design, lef, name):
    master, (x, y, orientation) = design["components"][name]
    width, height = lef[master]["size"]
    if orientation in ("W", "E", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def main(argv):
    change_path = None
    if len(argv) > 4 and argv[3] == "--change":
        change_path = argv[4]
        argv = argv[:3] + argv[5:]
    if len(argv) < 5 or argv[3] != "--":
        sys.exit(__doc__)
    level, def_path, record_path = argv[:3]
    try:
        lef = layout_reader.read_lef(argv[4:])
        design = layout_reader.read_def(def_path)
        record = read_record(record_path)
        outputs = {}
        if change_path:
            record, outputs = read_change(change_path, record)
        for master in set(CLUSTER) | {master for master, _ in design["components"].values()}:
            if master not in lef or lef[master]["size"] is None:
                raise layout_reader.LayoutError(f"no LEF size for {master}")
        faults, clusters = check(design, lef, record, outputs)

        # Cluster centres, and each standard cell's distance to the nearest
        print(f"{level}: spares of {def_path} against {record_path}" + (f" changed by {change_path}" if change_path else ""))
        print(f"{'cluster':>8} {'x um':>9} {'y um':>9} {'cells':>6} {'area um2':>9}")
        centres = []
        area = 0.0
        for number, names in sorted(clusters.items()):
            placed = [name for name in names if design["components"][name][1]]
            if not placed:
                continue
            points = [centre(design, lef, name) for name in placed]
            cluster_area = sum(math.prod(lef[design["components"][name][0]]["size"]) for name in names)
            area += cluster_area
            centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
            print(f"{number:>8} {centres[-1][0]:>9.2f} {centres[-1][1]:>9.2f} {len(names):>6} {cluster_area:>9.1f}")
        spares = sum(len(names) for names in clusters.values())
        cells = [name for name, (master, location) in design["components"].items()
                 if location and not name.startswith("spare_") and layout_reader.is_standard_cell(master, lef[master])]
        farthest, farthest_cell = 0.0, None
        for name in cells:
            x, y = centre(design, lef, name)
            distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
            if distance > farthest:
                farthest, farthest_cell = distance, name
        print(f"{len(clusters)} clusters, {spares} spare cells, {area:.0f} um2, beside {len(cells)} other standard cells")
        print(f"largest distance to a cluster centre: {farthest:.1f} um ({farthest_cell})")
        for fault in faults:
            print(f"FAULT {fault}")
        used = sorted({name for name, _ in outputs})
        if change_path:
            print(f"{len(used)} spares used by the change: {' '.join(used)}")
        print(f"{len(record)} recorded spares, {len(faults)} faults")
        passed = not faults
    except (layout_reader.LayoutError, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"cannot check: {error}")
        passed = False
    print(f"SPARES {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
