"""LEF and DEF reading for the layout measurement scripts: cell sizes and pins, components, nets and wire lengths."""

import re


class LayoutError(Exception):
    pass


def read_lef(paths):
    """{macro: {"size": (w, h), "class": str, "outputs": set of pin names}}"""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"size": None, "class": "", "outputs": set()})
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:-1])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                macro["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = pin = None
    return macros


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if match is None:
        raise LayoutError(f"no {name} section")
    return match.group(1)


def wire_length(routing, units):
    """Length in um of the wire segments in a net's ROUTED / NEW statements; vias and patches add nothing."""
    length = 0
    for segment in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER|\+ SHIELD \S+", routing)[1:]:
        segment = re.sub(r"RECT \( [^)]*\)", "", segment)
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return length / units


def read_def(path):
    """Components, pins, rows, and each regular net's connections, use and routed length."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units, "components": {}, "status": {}, "pins": {}, "rows": [], "nets": {}}
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units))
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None
        design["components"][name] = (master, location)
        design["status"][name] = place.group(1) if place else "UNPLACED"
    for block in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
        words = block.split()
        direction = re.search(r"\+ DIRECTION (\S+)", block)
        design["pins"][words[0]] = direction.group(1) if direction else "INPUT"
    for statement in section(text, "NETS").split(";")[:-1]:
        head = re.match(r"\s*- (\S+)", statement)
        if head is None:
            continue
        body = statement[head.end():]
        split = body.find("+")
        connections = re.findall(r"\( (\S+) (\S+) \)", body if split < 0 else body[:split])
        use = re.search(r"\+ USE (\S+)", body)
        design["nets"][head.group(1)] = {
            "connections": connections,
            "use": use.group(1) if use else "SIGNAL",
            "length": wire_length(body, units) if "ROUTED" in body else 0.0,
        }
    return design


def cell_area(design, lef, keep):
    """Total area of the components whose master satisfies keep(master, lef entry)."""
    area = 0.0
    for master, _ in design["components"].values():
        if master not in lef or lef[master]["size"] is None:
            raise LayoutError(f"no LEF size for {master}")
        if keep(master, lef[master]):
            width, height = lef[master]["size"]
            area += width * height
    return area


def is_standard_cell(master, macro):
    return macro["class"].startswith("CORE") and macro["class"] != "CORE SPACER"
