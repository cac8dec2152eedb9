#!/usr/bin/env python3
"""Identity bits of the top's layout: each bit's tie cell, its partner of the other value and the distance between them.

Usage: identity_check.py [--reach UM] [--rtl FILE..] [--change CHANGE.txt] TOP.def.. -- LEF..

A bit passes when its tie cell and a tie cell of the other value, named identity_partner_<field>_<bit>, are
placed with their centres within the reach of each other, and one of the two drives the bit's load: the tie
cell as built, the partner after a metal change. The reach of 5 um takes in the sites next to the tie cell in
its row (1.92 um centre to centre) and the cell above or below it (3.78 um), so that a new value is a short
jumper in Metal1 or Metal2 among the wires already there. Given the RTL files that hold the revision's
constants (IDCODE_VALUE in the TAP controller, ID_VALUE in the register block), the values that the driving
cells give must also be the RTL's IDCODE and ID. After a metal change, the change's record of bits ('bit FIELD BIT OLD NEW NET', FIELD
idcode or id) names each bit whose load another tie cell drives now: that cell must drive NET and the bit's
load, and its value counts for the bit. Every other bit is checked as built.
"""
import argparse
import re
import sys

from layout_reader import LayoutError, read_def, read_lef, section

# Field, tie cells' instance prefix, first bit in its register, width, and the register it belongs to
FIELDS = (
    ("idcode_version", "u_tap.idcode_version", 28, 4, "IDCODE"),
    ("idcode_manufacturer", "u_tap.idcode_manufacturer", 1, 11, "IDCODE"),
    ("block_id", "u_registers.block_id", 0, 16, "BLOCK_ID"),
)
TIES = {"sg13g2_tiehi": (1, "L_HI"), "sg13g2_tielo": (0, "L_LO")}
PLACED = ("FIXED", "FIRM", "PLACED", "COVER")


# Each register's RTL constant
CONSTANTS = {"IDCODE": "IDCODE_VALUE", "BLOCK_ID": "ID_VALUE"}


def rtl_values(paths):
    values = {}
    for register, name in CONSTANTS.items():
        found = []
        for path in paths:
            with open(path) as stream:
                found += re.findall(rf"\b{name}\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", stream.read())
        if len(found) != 1:
            count = "no" if not found else f"{len(found)} definitions of the"
            raise LayoutError(f"{' '.join(paths)}: {count} 32-bit constant {name}")
        values[register] = int(found[0].replace("_", ""), 16)
    return values


def read_change(path):
    """{(field, bit in field): (old cell, new driver, net)} from the change's 'bit' lines"""
    changes = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:1] != ["bit"]:
            continue
        if len(words) != 6 or words[1] not in ("idcode", "id") or not words[2].isdigit():
            raise LayoutError(f"{path} line {number} not understood: {line.strip()}")
        _, kind, register_bit, old, new, net = words
        register_bit = int(register_bit)
        for field, _, first, width, constant in FIELDS:
            if (constant == "IDCODE") == (kind == "idcode") and first <= register_bit < first + width:
                changes[(field, register_bit - first)] = (old, new, net)
                break
        else:
            raise LayoutError(f"{path} line {number}: {kind} bit {register_bit} is no identity bit")
    return changes


def tie_name(prefix, bit, value):
    return f"{prefix}\\[{bit}\\].u_bit.tie_{'high' if value else 'low'}.u_cell"


def check(path, lef, reach, expected, changes):
    design = read_def(path)
    components = design["components"]
    status = dict(re.findall(r"- (\S+) \S+[^;]*?\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)", section(open(path).read(), "COMPONENTS")))
    drives = {}
    for net, entry in design["nets"].items():
        for instance, pin in entry["connections"]:
            drives[(instance, pin)] = (net, len(entry["connections"]) - 1)

    def centre(name):
        master, (x, y, orient) = components[name]
        if master not in lef or lef[master]["size"] is None:
            raise LayoutError(f"no LEF size for {master}")
        width, height = lef[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    rows = []
    faults = []
    drawn = {}
    for field, prefix, first, width, constant in FIELDS:
        for bit in range(width):
            names = [tie_name(prefix, bit, value) for value in (0, 1)]
            found = [name for name in names if name in components]
            partner = f"identity_partner_{field}_{bit}"
            row = {"field": field, "bit": bit, "value": "-", "tie": found[0] if found else "-", "partner": partner,
                   "distance": "-", "driver": "-", "faults": []}
            rows.append(row)
            if len(found) != 1:
                row["faults"].append("tie cell missing" if not found else "two tie cells")
                continue
            tie = found[0]
            master, location = components[tie]
            if master not in TIES:
                row["faults"].append(f"tie cell is a {master}")
                continue
            value, pin = TIES[master]
            if (value == 1) != tie.endswith("tie_high.u_cell"):
                row["faults"].append(f"{master} under a tie_{'low' if value else 'high'} name")
            if location is None or status.get(tie) not in PLACED:
                row["faults"].append("tie cell not placed")
            tie_loads = drives.get((tie, pin), (None, 0))[1]
            partner_loads = 0
            if partner not in components:
                row["faults"].append("partner missing")
            else:
                partner_master, partner_location = components[partner]
                if partner_master not in TIES:
                    row["faults"].append(f"partner is a {partner_master}")
                    continue
                if TIES[partner_master][0] == value:
                    row["faults"].append(f"partner of the same value ({partner_master})")
                partner_loads = drives.get((partner, TIES[partner_master][1]), (None, 0))[1]
                if partner_location is None or status.get(partner) not in PLACED:
                    row["faults"].append("partner not placed")
                elif location is not None:
                    (tie_x, tie_y), (partner_x, partner_y) = centre(tie), centre(partner)
                    distance = ((tie_x - partner_x) ** 2 + (tie_y - partner_y) ** 2) ** 0.5
                    row["distance"] = f"{distance:.2f}"
                    if distance > reach:
                        row["faults"].append(f"partner {distance:.2f} um away, beyond {reach:.2f} um")
                    if distance < 1e-6:
                        row["faults"].append("partner on top of the tie cell")

            # A bit that the change moved takes its value from its new driver
            if (field, bit) in changes:
                old, new, net = changes[(field, bit)]
                if old != tie:
                    row["faults"].append(f"the change names {old} as the bit's tie cell")
                if new not in components or components[new][0] not in TIES:
                    row["faults"].append(f"new driver {new} is no tie cell")
                    continue
                new_pin = TIES[components[new][0]][1]
                if drives.get((new, new_pin), (None, 0))[0] != net:
                    row["faults"].append(f"{new} does not drive {net}")
                elif drives[(new, new_pin)][1] == 0:
                    row["faults"].append(f"{net} has no load")
                if drives.get((tie, pin), (None, 0))[0] == net:
                    row["faults"].append(f"the bit's own tie cell still drives {net}")
                value = TIES[components[new][0]][0]
                row["driver"] = "change"
                row["value"] = str(value)
                drawn.setdefault(constant, 0)
                drawn[constant] |= value << (first + bit)
                continue

            # After a metal change the partner drives the bit and the tie cell is the spare
            if tie_loads and partner_loads:
                row["faults"].append("tie cell and partner both drive a load")
            elif partner_loads:
                value = TIES[components[partner][0]][0]
                row["driver"] = "partner"
            elif tie_loads:
                row["driver"] = "tie cell"
            else:
                row["faults"].append("tie cell drives nothing")
                continue
            row["value"] = str(value)
            drawn.setdefault(constant, 0)
            drawn[constant] |= value << (first + bit)

    print(path)
    print(f"{'field':<20} {'bit':>3} {'value':>5}  {'driven by':<9} {'tie cell':<52} {'partner':<40} {'um':>6}  result")
    for row in rows:
        result = "ok" if not row["faults"] else "FAIL " + ", ".join(row["faults"])
        print(f"{row['field']:<20} {row['bit']:>3} {row['value']:>5}  {row['driver']:<9} {row['tie'].replace(chr(92), ''):<52} "
              f"{row['partner']:<40} {row['distance']:>6}  {result}")
        faults.extend(f"{row['field']} bit {row['bit']}: {fault}" for fault in row["faults"])

    for constant, value in sorted(drawn.items()):
        mask = sum(((1 << width) - 1) << first for _, _, first, width, name in FIELDS if name == constant)
        line = f"{constant} bits {mask:08X}: drawn {value:08X}"
        if expected is not None:
            line += f", RTL {expected[constant] & mask:08X}"
            if expected[constant] & mask != value:
                faults.append(f"{constant}: the tie cells give {value:08X}, the RTL {expected[constant] & mask:08X}")
        print(line)
    print()
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reach", type=float, default=5.0, help="largest centre-to-centre distance in um")
    parser.add_argument("--rtl", "--package", dest="rtl", action="append",
                        help="RTL file that holds IDCODE_VALUE or ID_VALUE; may repeat")
    parser.add_argument("--change", help="the metal change's record, with its 'bit' lines")
    parser.add_argument("defs", nargs="+")
    words = sys.argv[1:]
    if "--" not in words:
        parser.error("give the DEF files, then -- and the LEF files")
    cut = words.index("--")
    arguments = parser.parse_args(words[:cut])
    defs, lefs = arguments.defs, words[cut + 1:]
    if not lefs:
        parser.error("no LEF files after --")

    faults = []
    try:
        lef = read_lef(lefs)
        expected = rtl_values(arguments.rtl) if arguments.rtl else None
        changes = read_change(arguments.change) if arguments.change else {}
        if arguments.change and not changes:
            raise LayoutError(f"{arguments.change} changes no bit")
        for path in defs:
            faults.extend(f"{path}: {fault}" for fault in check(path, lef, arguments.reach, expected, changes))
    except (LayoutError, OSError, ValueError, KeyError) as error:
        print(f"identity-check: FAIL ({error})")
        return 1
    for fault in faults:
        print(fault)
    bits = sum(width for *_, width, _ in FIELDS)
    if faults:
        print(f"identity-check: FAIL ({len(faults)} faults)")
        return 1
    print(f"identity-check: PASS ({bits} bits in {len(defs)} layouts, each partner within {arguments.reach:.2f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
