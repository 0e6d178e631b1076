import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[^\n]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unparsed text at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value
    if position != len(text):
        raise NetlistError(f"unparsed text at character {position}: {text[position:position + 40]!r}")


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return list(bin(int(text))[2:].rjust(32, "0"))
    size, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if base == "d":
        bits = list(bin(int(digits))[2:])
    else:
        bits = []
        for digit in digits.lower():
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * width
            else:
                bits += list(bin(int(digit, 16))[2:].rjust(width, "0"))
    size = int(size) if size else 32
    bits = bits[-size:]
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    return [fill] * (size - len(bits)) + bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []             # port names in header order
        self.directions = {}        # port name -> input, output, inout
        self.ranges = {}            # vector name -> (msb, lsb)
        self.instances = []         # (master, name, {pin: [bits]})
        self.assigns = []           # ([lhs bits], [rhs bits])

    def bits(self, name):
        """Bit names of a declared net or port, MSB first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction
                for bit in self.bits(port)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def until(self, stop):
        values = []
        while self.peek()[1] != stop:
            values.append(self.take())
        self.take(stop)
        return values

    def number(self):
        kind, value = self.peek()
        if kind != "number":
            raise NetlistError(f"expected a number, found {value!r}")
        self.index += 1
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    count = self.number()
                    self.take("{")
                    inner = self.expression(module)
                    self.take("}")
                    bits += inner * count
                else:
                    bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.index += 1
            return constant_bits(value)
        if kind == "name":
            self.index += 1
            if self.peek()[1] == "[":
                self.take("[")
                high = self.number()
                if self.peek()[1] == ":":
                    self.take(":")
                    low = self.number()
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{index}]" for index in range(high, low + step, step)]
                self.take("]")
                return [f"{value}[{high}]"]
            return module.bits(value)
        raise NetlistError(f"unexpected {value!r} in an expression")

    def declaration(self, module, keyword):
        vector = None
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        if self.peek()[1] == "[":
            vector = self.range()
        while True:
            name = self.take()
            if vector is not None:
                module.ranges[name] = vector
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
                if name not in module.ports:
                    module.ports.append(name)
            elif keyword in ("supply0", "supply1"):
                module.assigns.append((module.bits(name), ["0" if keyword == "supply0" else "1"]))
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if value in ("input", "output", "inout"):
                    self.index += 1
                    if self.peek()[1] in ("wire", "reg", "logic"):
                        self.take()
                    vector = self.range() if self.peek()[1] == "[" else None
                    name = self.take()
                    module.directions[name] = value
                    if vector is not None:
                        module.ranges[name] = vector
                    module.ports.append(name)
                elif value == ",":
                    self.take()
                else:
                    module.ports.append(self.take())
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind != "name":
                raise NetlistError(f"unexpected {value!r} in module {module.name}")
            self.take()
            if value in DECLARATIONS or value in ("reg", "logic"):
                self.declaration(module, value)
            elif value == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        right = (["0"] * len(left) + right)[-len(left):]
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            else:
                self.instance(module, value)


def read(path):
    """Modules of a structural Verilog netlist, by name."""
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek()[0] is not None:
        if parser.peek()[1] != "module":
            raise NetlistError(f"{path}: expected a module, found {parser.peek()[1]!r}")
        module = parser.module()
        modules[module.name] = module
    return modules
