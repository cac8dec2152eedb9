#!/usr/bin/env python3
"""Identity bits of the top's layout: each bit's tie cell, its partner of the other value and the distance between them.

Usage: identity_check.py [--reach UM] [--rtl FILE..] [--change CHANGE.txt] TOP.def.. -- LEF..

A bit passes when its tie cell and a tie cell of the other value, named identity_partner_<field>_<bit>, are
placed with their centres within the reach of each other, and one of the two drives the bit's load: the tie
cell as built, the partner after a metal change. The reach of 5 um takes in the sites next to the tie cell in
its row (1.92 um centre to centre) and the cell above or below it (3.78 um), so that a new value is a short
jumper in Metal1 or Metal2 among the wires already there. Given the RTL files that hold the revision's
constants (IDCODE_VALUE in the TAP controller, ID_VALUE in the register block), the values that the driving
cells give must also be the RTL's IDCODE and ID. After a metal change, the change's record of bits
('bit FIELD BIT OLD NEW NET', FIELD idcode or id) names each bit whose load another tie cell drives now: that
cell must drive NET and the bit's load, and its value counts for the bit. Every other bit is checked as built.

Each bit's spare, the partner as built and the tie cell once the partner drives the bit, must drive a net of
its own with no load, so that a metal change reconnects nets alone. In a routed layout (one whose NETS hold
wiring) no other net's Metal1 or Metal2, wires and vias of NETS and SPECIALNETS alike, may overlap the spare's
output pin, where the change's jumper lands. That part reads the layers' widths and the vias from the
technology LEF, which must then be among the LEF files.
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


# Other nets' wires on these layers over a spare tie's output pin would block the jumper of a metal change
COVER_LAYERS = ("Metal1", "Metal2")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")


def place(orient, x, y, width, height):
    """A point of a cell of the given size, as placed in that orientation at the origin"""
    return {"N": (x, y), "S": (width - x, height - y), "E": (y, width - x), "W": (height - y, x),
            "FN": (width - x, y), "FS": (x, height - y), "FE": (height - y, width - x), "FW": (y, x)}[orient]


def turn(rect, orient, offset=(0, 0), size=(0, 0)):
    x1, y1 = place(orient, rect[0], rect[1], *size)
    x2, y2 = place(orient, rect[2], rect[3], *size)
    return (min(x1, x2) + offset[0], min(y1, y2) + offset[1], max(x1, x2) + offset[0], max(y1, y2) + offset[1])


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def bounding_box(values):
    return (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))


def lef_numbers(words, where):
    """The coordinates of a RECT or POLYGON statement, without its MASK"""
    values = words[1:words.index(";")] if ";" in words else []
    if values[:1] == ["MASK"]:
        values = values[2:]
    if len(values) < 4 or len(values) % 2:
        raise LayoutError(f"{where}: shape not understood")
    return [float(value) for value in values]


def read_lef_geometry(paths):
    """Routing layers with their default widths, each via's layers and rectangles, and each macro pin's
    rectangles from the macro's lower left corner, all in um"""
    widths, vias, pins = {}, {}, {}
    for path in paths:
        block = pin = layer = None
        in_port = False
        for number, line in enumerate(open(path), 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()
            where = f"{path} line {number}"

            # Outside a block every statement ends in a semicolon, and a block's first line does not
            if block is None:
                if ";" not in words:
                    block = (key, words[1] if len(words) > 1 else key)
                    layer = pin = None
                    in_port = routing = False
                    origin = (0.0, 0.0)
                    if key == "VIA":
                        vias[block[1]] = {"layers": [], "rects": [], "rule": False}
                continue
            if key == "END" and words[1:2] == [block[1]]:
                block = None
                continue
            kind, name = block

            if kind == "LAYER":
                if key == "TYPE":
                    routing = words[1].upper() == "ROUTING"
                elif key == "WIDTH" and len(words) == 3 and routing:
                    widths[name] = float(words[1])
            elif kind == "VIA":
                if key == "LAYER":
                    layer = words[1]
                    vias[name]["layers"].append(layer)
                elif key in ("RECT", "POLYGON"):
                    # A polygon counts as its bounding box, which can only find more cover
                    vias[name]["rects"].append((layer, bounding_box(lef_numbers(words, where))))
                elif key == "VIARULE":
                    vias[name]["rule"] = True
            elif kind == "MACRO":
                if key == "ORIGIN":
                    origin = (float(words[1]), float(words[2]))
                elif key == "PIN" and pin is None:
                    pin = words[1]
                    pins[(name, pin)] = []
                elif pin is not None and key == "END" and words[1:2] == [pin]:
                    pin = None
                elif pin is not None and key == "PORT":
                    in_port = True
                elif in_port and key == "END":
                    in_port = False
                elif in_port and key == "LAYER":
                    layer = words[1]
                elif in_port and key == "RECT":
                    x1, y1, x2, y2 = lef_numbers(words, where)
                    pins[(name, pin)].append((layer, (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])))
                elif in_port and key in ("POLYGON", "VIA"):
                    pins[(name, pin)].append((None, f"{where}: a {key} in pin {pin}, which the check does not read"))
    return {"widths": widths, "vias": vias, "pins": pins}


def read_def_vias(text, units, lef_vias):
    """Every via that the DEF can name: its layers, and its rectangles about its origin in DEF units"""
    vias = {}
    for name, via in lef_vias.items():
        rects = [(layer, tuple(round(value * units) for value in rect)) for layer, rect in via["rects"]]
        vias[name] = {"layers": via["layers"], "rects": rects, "rule": via["rule"]}
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if match is None:
        return vias
    for statement in match.group(1).split(";")[:-1]:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise LayoutError(f"DEF via not understood: {' '.join(words)[:80]}")
        name = words[1]
        fields, rects = {}, []
        for part in " ".join(words[2:]).split("+")[1:]:
            items = part.split()
            if items[0] in ("RECT", "POLYGON"):
                values = [int(value) for value in items[2:] if value.lstrip("-").isdigit()]
                rects.append((items[1], bounding_box(values)))
            else:
                fields[items[0]] = items[1:]
        layers = list(dict.fromkeys(layer for layer, _ in rects))

        # A generated via: its cut array, with each metal's enclosure and offset
        if "VIARULE" in fields:
            cut_x, cut_y = map(int, fields["CUTSIZE"])
            space_x, space_y = map(int, fields["CUTSPACING"])
            enclosure = [int(value) for value in fields["ENCLOSURE"]]
            rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = map(int, fields.get("ORIGIN", ["0", "0"]))
            offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            layers = fields["LAYERS"]
            for layer, enclose, shift in ((layers[0], enclosure[:2], offset[:2]), (layers[2], enclosure[2:], offset[2:])):
                centre_x, centre_y = origin_x + shift[0], origin_y + shift[1]
                rects.append((layer, (centre_x - half_x - enclose[0], centre_y - half_y - enclose[1],
                                      centre_x + half_x + enclose[0], centre_y + half_y + enclose[1])))
        elif not rects:
            raise LayoutError(f"DEF via {name} has neither a rule nor rectangles")
        vias[name] = {"layers": layers, "rects": rects, "rule": False}
    return vias


def read_def_rules(text):
    """{non-default rule: {layer: width in DEF units}}"""
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if match:
        for statement in match.group(1).split(";")[:-1]:
            head = re.match(r"\s*- (\S+)", statement)
            if head:
                rules[head.group(1)] = {layer: int(width) for layer, width in
                                        re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", statement)}
    return rules


class Wiring:
    """The rectangles on the cover layers of one net's wiring, in DEF units"""

    def __init__(self, widths, units, vias, where):
        self.widths = {layer: round(width * units) for layer, width in widths.items()}
        self.vias = vias
        self.where = where

    def read(self, tokens, special, rule):
        self.tokens, self.index = tokens, 0
        self.special, self.rule = special, rule
        self.shapes = []
        self.layer = self.last = None
        in_path = False
        while self.index < len(tokens):
            token = tokens[self.index]
            keyword = tokens[self.index + 1] if self.index + 1 < len(tokens) else ""
            if token == "NEW" or token == "+" and keyword in WIRING:
                self.index += 1 if token == "NEW" else 3 if keyword == "SHIELD" else 2
                self.start_path()
                in_path = True
            elif token == "+" and special and in_path and keyword in ("SHAPE", "MASK"):
                self.index += 3
            elif token == "+" and keyword in ("STYLE", "SUBNET"):
                self.fail(f"a {keyword}, which the check does not read")
            elif token == "+":
                in_path = False
                self.index += 2
                if special and keyword in ("RECT", "POLYGON", "VIA"):
                    self.special_shape(keyword)
            elif in_path:
                self.path_item(token)
            else:
                self.index += 1
        return self.shapes

    def fail(self, what):
        raise LayoutError(f"{self.where}: {what}")

    def point(self):
        close = self.tokens.index(")", self.index)
        values = self.tokens[self.index + 1:close]
        self.index = close + 1
        return values

    def start_path(self):
        self.layer = self.tokens[self.index]
        self.index += 1
        self.last = None
        self.taper = False
        self.path_width = None
        if self.special:
            self.path_width = int(self.tokens[self.index])
            self.index += 1

    def width(self):
        if self.special:
            return self.path_width
        if self.layer not in self.widths:
            self.fail(f"no default width of {self.layer} in the LEF files (the technology LEF gives it)")
        if self.rule is not None and not self.taper and self.layer in self.rule:
            return self.rule[self.layer]
        return self.widths[self.layer]

    def add_via(self, name, orient, x, y):
        via = self.vias.get(name)
        if via is None:
            self.fail(f"via {name} is in neither the LEF files nor the DEF's VIAS")
        if via["rule"]:
            self.fail(f"LEF via {name} is given by a rule, which the check does not read")
        for layer, rect in via["rects"]:
            if layer in COVER_LAYERS:
                self.shapes.append((layer, turn(rect, orient, (x, y))))

        # A path goes on in the via's other routing layer
        others = [layer for layer in via["layers"] if layer in self.widths and layer != self.layer]
        if self.layer in via["layers"] and len(others) == 1:
            self.layer = others[0]

    def path_item(self, token):
        if token == "(":
            values = self.point()
            if len(values) not in (2, 3) or self.last is None and "*" in values[:2]:
                self.fail(f"point not understood: ( {' '.join(values)} )")
            x = self.last[0] if values[0] == "*" else int(values[0])
            y = self.last[1] if values[1] == "*" else int(values[1])
            half = self.width() / 2
            extension = int(values[2]) if len(values) == 3 else 0 if self.special else half
            if self.last is not None and self.layer in COVER_LAYERS:
                (x1, y1, start), (x2, y2, end) = sorted([self.last, (x, y, extension)])
                if x1 != x2 and y1 != y2:
                    self.fail("a diagonal wire, which the check does not read")
                if y1 == y2:
                    self.shapes.append((self.layer, (x1 - start, y1 - half, x2 + end, y1 + half)))
                else:
                    self.shapes.append((self.layer, (x1 - half, y1 - start, x1 + half, y2 + end)))
            self.last = (x, y, extension)
            return
        if token in ("MASK", "TAPERRULE"):
            self.index += 2
        elif token == "TAPER":
            self.taper = True
            self.index += 1
        elif token == "STYLE":
            self.fail("a wire STYLE, which the check does not read")
        elif self.last is None:
            self.fail(f"{token} before the path's first point")
        elif token == "RECT":
            self.index += 1
            dx1, dy1, dx2, dy2 = map(int, self.point())
            if self.layer in COVER_LAYERS:
                self.shapes.append((self.layer, (self.last[0] + dx1, self.last[1] + dy1, self.last[0] + dx2, self.last[1] + dy2)))
        elif token == "VIRTUAL":
            self.index += 1
            x, y = self.point()
            self.last = (int(x), int(y), 0)
        elif token == "DO":
            # A via array (DO columns BY rows STEP x y) of the via just placed
            values = self.tokens[self.index + 1:self.index + 7]
            columns, rows, step_x, step_y = int(values[0]), int(values[2]), int(values[4]), int(values[5])
            for column in range(columns):
                for row in range(rows):
                    if column or row:
                        self.add_via(self.via[0], self.via[1], self.last[0] + column * step_x, self.last[1] + row * step_y)
            self.index += 7
        else:
            self.index += 1
            orient = "N"
            if self.index < len(self.tokens) and self.tokens[self.index] in ORIENTS:
                orient = self.tokens[self.index]
                self.index += 1
            self.via = (token, orient)
            self.add_via(token, orient, self.last[0], self.last[1])

    def special_shape(self, keyword):
        if keyword == "VIA":
            name = self.tokens[self.index]
            self.index += 1
            orient = "N"
            if self.tokens[self.index] in ORIENTS:
                orient = self.tokens[self.index]
                self.index += 1
            while self.index < len(self.tokens) and self.tokens[self.index] == "(":
                x, y = self.point()[:2]
                self.add_via(name, orient, int(x), int(y))
            return
        layer = self.tokens[self.index]
        self.index += 1
        values = []
        while self.index < len(self.tokens) and self.tokens[self.index] not in ("+", "NEW"):
            if self.tokens[self.index] == "(":
                values += [int(value) for value in self.point()]
            else:
                self.index += 1
        if layer in COVER_LAYERS:
            self.shapes.append((layer, bounding_box(values)))


def covers(text, units, geometry, pins):
    """Each other net's Metal1 and Metal2 over the given pins: {key: {(net, layer)}}, from the DEF's NETS and
    SPECIALNETS. pins is {key: (own net or None, [rectangles in DEF units])}."""
    vias = read_def_vias(text, units, geometry["vias"])
    rules = read_def_rules(text)
    wiring = Wiring(geometry["widths"], units, vias, "")
    for layer in COVER_LAYERS:
        if layer not in wiring.widths:
            raise LayoutError(f"no routing layer {layer} in the LEF files (the technology LEF gives it)")

    # Pins by square buckets of 20 um
    bucket = 20 * units
    index = {}
    for key, (_, rects) in pins.items():
        for rect in rects:
            for column in range(int(rect[0] // bucket), int(rect[2] // bucket) + 1):
                for row in range(int(rect[1] // bucket), int(rect[3] // bucket) + 1):
                    index.setdefault((column, row), []).append((key, rect))

    found = {key: set() for key in pins}
    for name, special in (("SPECIALNETS", True), ("NETS", False)):
        for statement in section(text, name).split(";")[:-1]:
            tokens = statement.split()
            if len(tokens) < 2 or tokens[0] != "-":
                if tokens:
                    raise LayoutError(f"{name} statement not understood: {' '.join(tokens)[:80]}")
                continue
            net = tokens[1]
            rule = None
            if "NONDEFAULTRULE" in tokens:
                rule_name = tokens[tokens.index("NONDEFAULTRULE") + 1]
                if rule_name not in rules:
                    raise LayoutError(f"net {net}: rule {rule_name} is not in the DEF's NONDEFAULTRULES")
                rule = rules[rule_name]
            wiring.where = f"{name} {net}"
            for layer, shape in wiring.read(tokens[2:], special, rule):
                seen = set()
                for column in range(int(shape[0] // bucket), int(shape[2] // bucket) + 1):
                    for row in range(int(shape[1] // bucket), int(shape[3] // bucket) + 1):
                        for key, rect in index.get((column, row), ()):
                            if key not in seen and net != pins[key][0] and overlap(shape, rect):
                                seen.add(key)
                                found[key].add((net, layer))
    return found


def tie_name(prefix, bit, value):
    return f"{prefix}\\[{bit}\\].u_bit.tie_{'high' if value else 'low'}.u_cell"


def pin_rects(cell, components, lef, geometry, units):
    """The output pin's rectangles of a placed tie cell, in DEF units"""
    master, (x, y, orient) = components[cell]
    pin = TIES[master][1]
    shapes = geometry["pins"].get((master, pin))
    if not shapes:
        raise LayoutError(f"no LEF rectangle for {master} {pin}")
    if lef[master]["size"] is None:
        raise LayoutError(f"no LEF size for {master}")
    size = tuple(round(value * units) for value in lef[master]["size"])
    offset = (round(x * units), round(y * units))
    rects = []
    for layer, rect in shapes:
        if layer is None:
            raise LayoutError(rect)
        rects.append(turn(tuple(round(value * units) for value in rect), orient, offset, size))
    return rects


def check(path, lef, geometry, reach, expected, changes):
    design = read_def(path)
    components = design["components"]
    with open(path) as stream:
        text = stream.read()
    status = dict(re.findall(r"- (\S+) \S+[^;]*?\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)", section(text, "COMPONENTS")))
    routed = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", section(text, "NETS")) is not None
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
                row["spare"] = (tie, "tie cell") if new == partner else (partner, "partner") if partner in components else None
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
                row["spare"] = (tie, "tie cell")
            elif tie_loads:
                row["driver"] = "tie cell"
                row["spare"] = (partner, "partner") if partner in components else None
            else:
                row["faults"].append("tie cell drives nothing")
                continue
            row["value"] = str(value)
            drawn.setdefault(constant, 0)
            drawn[constant] |= value << (first + bit)

    # The spare of each bit drives a net of its own with no load, and no other net's Metal1 or Metal2 covers
    # its output pin, so that a metal change can flip the bit by moving the bit's wire alone
    pins = {}
    for number, row in enumerate(rows):
        if not row.get("spare"):
            continue
        cell, role = row["spare"]
        master, location = components[cell]
        pin = TIES[master][1]
        net, loads = drives.get((cell, pin), (None, 0))
        if net is None:
            row["faults"].append(f"{role} drives no net of its own")
        elif loads:
            row["faults"].append(f"{role}'s net {net} has {loads} {'load' if loads == 1 else 'loads'}")
        if routed and location is not None:
            pins[number] = (net, pin_rects(cell, components, lef, geometry, design["units"]))
    if routed:
        for number, hits in covers(text, design["units"], geometry, pins).items():
            if hits:
                role = rows[number]["spare"][1]
                over = ", ".join(f"{layer} of {net}" for net, layer in sorted(hits))
                rows[number]["faults"].append(f"{role}'s output pin under {over}")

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
    spares = sum(1 for row in rows if row.get("spare"))
    if routed:
        covered = sum(1 for row in rows if any("output pin under" in fault for fault in row["faults"]))
        print(f"{spares} spare tie cells' nets checked, and their output pins against other nets' Metal1 and Metal2: "
              f"{covered} covered")
    else:
        print(f"{spares} spare tie cells' nets checked; no routed net, so their output pins are not checked for cover")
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
        geometry = read_lef_geometry(lefs)
        expected = rtl_values(arguments.rtl) if arguments.rtl else None
        changes = read_change(arguments.change) if arguments.change else {}
        if arguments.change and not changes:
            raise LayoutError(f"{arguments.change} changes no bit")
        for path in defs:
            faults.extend(f"{path}: {fault}" for fault in check(path, lef, geometry, arguments.reach, expected, changes))
    except (LayoutError, OSError, ValueError, KeyError, IndexError) as error:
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
