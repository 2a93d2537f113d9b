# ===========================================================================
# netlist.py : structural Verilog netlist reader
# ===========================================================================
"""Read gate-level Verilog into modules of ports, nets, instances and assigns.

A bit is a tuple (name, index), with index None for a scalar, or a tuple
("'", value) for a constant bit.
"""

import re
from pathlib import Path

TOKEN = re.compile(
    r"(\s+|//[^\n]*|/\*.*?\*/)"
    r"|\\(\S+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(.)",
    re.S,
)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "tri", "supply0",
            "supply1", "assign", "reg", "logic"}
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)]
        high, low = span
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


# ---------------------------------------------------------------------------
# Tokens
# ---------------------------------------------------------------------------
def tokenize(text, path):
    tokens = []
    append = tokens.append
    for match in TOKEN.finditer(text):
        space, escaped, word, number, other = match.groups()
        if space is not None:
            continue
        if escaped is not None:
            append(("id", escaped))
        elif word is not None:
            append(("kw" if word in KEYWORDS else "id", word))
        elif number is not None:
            append(("num", number))
        else:
            if other in "`":
                raise NetlistError(f"{path}: compiler directives are not read")
            append(("op", other))
    return tokens


def literal_bits(text):
    """Bits of a number, most significant first."""
    if "'" not in text:
        value = int(text)
        return [("'", (value >> shift) & 1) for shift in range(31, -1, -1)]
    width, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        if any(char in "xz?" for char in digits):
            raise NetlistError(f"unknown bits in decimal literal {text}")
        value = int(digits)
        count = int(width) if width else 32
        return [("'", (value >> shift) & 1) for shift in range(count - 1, -1, -1)]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += [("'", "x")] * per_digit
        else:
            value = int(digit, 16)
            bits += [("'", (value >> shift) & 1) for shift in range(per_digit - 1, -1, -1)]
    count = int(width) if width else len(bits)
    if count > len(bits):
        bits = [("'", 0)] * (count - len(bits)) + bits
    return bits[len(bits) - count:]


# ---------------------------------------------------------------------------
# Parser
# ---------------------------------------------------------------------------
class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def fail(self, message):
        near = " ".join(value for _, value in self.tokens[self.position:self.position + 8])
        raise NetlistError(f"{self.path}: {message} near '{near}'")

    def peek(self):
        if self.position >= len(self.tokens):
            return ("eof", "")
        return self.tokens[self.position]

    def take(self, value=None):
        token = self.peek()
        if token[0] == "eof" or (value is not None and token[1] != value):
            self.fail(f"expected '{value}'" if value else "unexpected end")
        self.position += 1
        return token[1]

    def take_identifier(self):
        kind, value = self.peek()
        if kind != "id":
            self.fail("expected an identifier")
        self.position += 1
        return value

    def take_number(self):
        kind, value = self.peek()
        if kind != "num" or "'" in value:
            self.fail("expected a number")
        self.position += 1
        return int(value)

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            if self.peek()[1] != "module":
                self.fail("expected 'module'")
            module = self.module()
            if module.name in found:
                self.fail(f"module {module.name} defined twice")
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.take_identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[0] != "id":
                    self.fail("only port names are read in a module header")
                module.ports.append(self.take_identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        pending = []
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    pending.append(("assign", left, right))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind == "id":
                pending.append(("instance",) + self.instance())
            else:
                self.fail("unread statement")
        for port in module.ports:
            if port not in module.directions:
                raise NetlistError(f"{self.path}: port {port} of {module.name} has no direction")
        for entry in pending:
            if entry[0] == "assign":
                left = self.expand(module, entry[1])
                right = self.expand(module, entry[2])
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                _, master, name, connections = entry
                expanded = {pin: self.expand(module, expression) for pin, expression in connections.items()}
                module.instances.append(Instance(master, name, expanded))
        return module

    def declaration(self, module):
        kind = self.take()
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.take_number()
            self.take(":")
            low = self.take_number()
            self.take("]")
            span = (high, low)
        while True:
            name = self.take_identifier()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        master = self.take_identifier()
        if self.peek()[1] == "#":
            self.fail("parameterized instances are not read")
        name = self.take_identifier()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"positional connection on {name}")
            self.take(".")
            pin = self.take_identifier()
            self.take("(")
            expression = None if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if pin in connections:
                self.fail(f"pin {pin} of {name} connected twice")
            connections[pin] = expression
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return master, name, connections

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "num" and self.tokens[self.position + 1][1] == "{":
                count = self.take_number()
                inner = self.expression()
                self.take("}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "num":
            self.take()
            return ("const", literal_bits(value))
        name = self.take_identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.take_number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.take_number()
                self.take("]")
                return ("range", name, high, low)
            self.take("]")
            return ("bit", name, high)
        return ("name", name)

    def expand(self, module, expression):
        if expression is None:
            return []
        kind = expression[0]
        if kind == "name":
            return module.bits_of(expression[1])
        if kind == "bit":
            return [(expression[1], expression[2])]
        if kind == "range":
            _, name, high, low = expression
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        if kind == "const":
            return list(expression[1])
        if kind == "concat":
            bits = []
            for part in expression[1]:
                bits += self.expand(module, part)
            return bits
        if kind == "repeat":
            return self.expand(module, expression[2]) * expression[1]
        raise NetlistError(f"{self.path}: unread expression {expression}")


def read_netlist(path):
    """Return the modules of a structural Verilog file by name."""
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}") from error
    return Parser(tokenize(text, path), path).modules()


# ---------------------------------------------------------------------------
# Pin directions of cells and macros
# ---------------------------------------------------------------------------
CELL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
CELL_DIRECTION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
ANSI_PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)")


def read_cell_models(paths):
    """Return name -> (pin directions, widths, body) of non-ANSI cell models."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in CELL_MODULE.finditer(text):
            name, header, body = match.groups()
            directions = {}
            for declaration in CELL_DIRECTION.finditer(body):
                for pin in declaration.group(2).split(","):
                    pin = pin.strip()
                    if pin:
                        directions[pin] = declaration.group(1)
            pins = [pin.strip() for pin in header.split(",") if pin.strip()]
            if set(pins) != set(directions):
                raise NetlistError(f"{path}: ports of {name} without direction")
            cells[name] = {"directions": directions, "widths": {pin: 1 for pin in pins},
                           "body": body, "path": str(path), "start": match.start()}
    return cells


def read_ansi_models(paths):
    """Return name -> pin directions and widths of ANSI-style macro models."""
    models = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;", text, re.S | re.M):
            directions, widths = {}, {}
            for port in ANSI_PORT.finditer(match.group(2)):
                kind, high, low, pin = port.groups()
                directions[pin] = kind
                widths[pin] = abs(int(high) - int(low)) + 1 if high is not None else 1
            models[match.group(1)] = {"directions": directions, "widths": widths, "path": str(path)}
    return models
