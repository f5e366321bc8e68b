"""Structural Verilog netlist reader"""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a port or wire, most significant first"""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens_of(text):
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unreadable text {gap.strip()[:40]!r}")
        result.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"unreadable text {text[position:].strip()[:40]!r}")
    return result


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"'{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token!r} near token {self.index}")
        self.index += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found {token!r}")
        return int(token)

    def range_(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of an expression, most significant first"""
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        name = name_of(token)
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(name_of(self.take()))
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(name_of(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                bounds = self.range_() if self.peek() == "[" else None
                while True:
                    name = name_of(self.take())
                    if bounds is not None:
                        module.ranges[name] = bounds
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                instance = Instance(name_of(token), None)
                if self.peek() == "#":
                    raise NetlistError(f"{self.path}: parameters on instance of {token}")
                instance.name = name_of(self.take())
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = name_of(self.take())
                    self.take("(")
                    instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(instance)


def read_netlist(path):
    """Modules of a structural netlist by name"""
    with open(path) as file:
        text = strip_comments(file.read())
    parser = Parser(tokens_of(text), path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise NetlistError(f"{path}: expected a module, found {parser.peek()!r}")
        module = parser.module()
        modules[module.name] = module
    return modules


def read_cell_pins(path):
    """Pin directions of each module in a cell model file, read from its declarations"""
    with open(path) as file:
        text = strip_comments(file.read())
    cells = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        pins = {}
        declarations = r"\b(input|output|inout)\b((?:(?!\b(?:input|output|inout)\b)[^;)])*)"
        for declaration in re.finditer(declarations, match.group(2)):
            names = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration.group(2))
            for name in names.split(","):
                if name.strip():
                    pins[name.strip()] = declaration.group(1)
        cells[match.group(1)] = pins
    return cells
