"""Reader for the flat structural Verilog that the layout tools write, and the pin directions of the kit's cells."""

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(.))", re.S)


def tokens(text):
    position = 0
    end = len(text)
    while position < end:
        found = TOKEN.match(text, position)
        if not found or found.end() == position:
            break
        position = found.end()
        escaped, name, constant, number, symbol = found.groups()
        if escaped is not None:
            yield ("name", escaped, found.start(1))
        elif name is not None:
            yield ("name", name, found.start(2))
        elif constant is not None:
            yield ("constant", constant, found.start(3))
        elif number is not None:
            yield ("number", number, found.start(4))
        elif symbol is not None and not symbol.isspace():
            yield ("symbol", symbol, found.start(5))


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", lambda m: " " * len(m.group(0)), text)


@dataclass
class Instance:
    master: str
    name: str
    pins: dict
    start: int
    end: int


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


class ParseError(Exception):
    pass


class Parser:
    def __init__(self, text):
        self.text = text
        self.items = list(tokens(strip_comments(text)))
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", "", len(self.text))

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            line = self.text.count("\n", 0, item[2]) + 1
            raise ParseError(f"line {line}: expected '{value}', found '{item[1]}'")
        self.index += 1
        return item

    def number(self):
        kind, value, position = self.take()
        if kind != "number":
            line = self.text.count("\n", 0, position) + 1
            raise ParseError(f"line {line}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        """Bit nets of a connection, most significant first; None stands for an unconnected bit."""
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if value == ")":
            return []
        if kind == "constant":
            self.take()
            width, digits = value.split("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10}[base]))[2:]
            digits = digits.rjust(int(width), "0")[-int(width):]
            return [f"1'b{d}" for d in digits]
        if kind != "name":
            line = self.text.count("\n", 0, self.peek()[2]) + 1
            raise ParseError(f"line {line}: unexpected '{value}' in a connection")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            kind, value, _ = self.take()
            if kind == "name":
                module.ports.append(value)
        self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            kind, value, position = self.peek()
            if value in ("input", "output", "inout", "wire"):
                self.take()
                span = self.range()
                while True:
                    name = self.take()[1]
                    if value != "wire":
                        module.directions[name] = value
                    if span:
                        module.ranges[name] = span
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif kind == "name":
                master = self.take()[1]
                name = self.take()[1]
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                end = self.take(";")[2] + 1
                module.instances.append(Instance(master, name, pins, position, end))
            else:
                line = self.text.count("\n", 0, position) + 1
                raise ParseError(f"line {line}: unexpected '{value}'")
        self.take("endmodule")
        return module

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            module = self.module()
            found[module.name] = module
        return found


def read_netlist(path):
    with open(path) as text:
        return Parser(text.read()).modules()


def cell_directions(paths):
    """Pin directions of each cell in the kit's Verilog models: {cell: {pin: direction}}."""
    cells = {}
    for path in paths:
        cell = None
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    cell = cells.setdefault(found.group(1), {})
                    continue
                found = re.match(r"\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", line)
                if found and cell is not None:
                    for pin in found.group(2).split(","):
                        cell[pin.strip()] = found.group(1)
                if re.match(r"\s*endmodule", line):
                    cell = None
    return cells
