# ==============================================================================
# netlist.py: reader for flat structural Verilog netlists
# ==============================================================================
"""Flat gate-level Verilog read into ports, instances and single-bit nets."""

import re
from collections import defaultdict

TOKEN = re.compile(r"""
      (?P<escaped>\\\S+)
    | (?P<constant>\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)
    | (?P<number>\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{},;:.=\#])
    | (?P<space>\s+)
    | (?P<other>.)
""", re.X)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "supply0", "supply1", "tri", "reg")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins

    def net(self, pin):
        bits = self.pins.get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise NetlistError(f"{self.name}.{pin} is a bus of {len(bits)} bits")
        return bits[0]


class Netlist:
    def __init__(self, module):
        self.module = module
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, direction):
        return [bit for name, (port_direction, bits) in self.ports.items()
                if port_direction == direction for bit in bits]

    def loads(self):
        """Net to the (instance, pin) pairs connected to it, whatever their direction."""
        table = defaultdict(list)
        for instance in self.instances.values():
            for pin, bits in instance.pins.items():
                for bit in bits:
                    table[bit].append((instance, pin))
        return table

    def aliases(self):
        """Union of nets joined by assign statements, as net to representative."""
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in self.assigns:
            root_left = find(left)
            root_right = find(right)
            if root_left != root_right:
                parent[root_left] = root_right
        return {net: find(net) for net in parent}


# Escaped names lose their backslash, so "\\flags[2] " and bit 2 of a bus
# "flags" become one net. Synthesis never writes both forms for one design.
def tokens(text):
    text = ATTRIBUTE.sub(" ", COMMENT.sub(" ", text))
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        elif kind == "constant":
            value = re.sub(r"\s", "", value)
        yield kind, value


def split_statements(text):
    statement = []
    for token in tokens(text):
        if token == ("symbol", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if any(kind != "name" or value != "endmodule" for kind, value in statement):
        raise NetlistError("text after the last statement: " + " ".join(v for _, v in statement[:8]))


def constant_bits(text):
    width, _, body = text.partition("'")
    base = body.lstrip("sS")[0].lower()
    digits = body.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits
                for bit in (["x"] * 4 if digit in "xz?" else list(format(int(digit, 16), "04b")))]
    elif base == "d":
        bits = list(format(int(digits), "b"))
    else:
        bits = [bit for digit in digits for bit in format(int(digit, 8), "03b")]
    width = int(width) if width else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return ["1'b" + bit for bit in bits]


class Reader:
    def __init__(self, statement_tokens):
        self.items = statement_tokens
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position]
        return (None, None)

    def take(self, value=None):
        if self.position >= len(self.items):
            raise NetlistError("statement ends early")
        token = self.items[self.position]
        if value is not None and token[1] != value:
            raise NetlistError(f"expected {value!r}, found {token[1]!r}")
        self.position += 1
        return token

    def done(self):
        return self.position >= len(self.items)


def read_range(reader):
    if reader.peek()[1] != "[":
        return None
    reader.take("[")
    high = int(reader.take()[1])
    reader.take(":")
    low = int(reader.take()[1])
    reader.take("]")
    return high, low


def range_bits(name, bounds):
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def expression(reader, netlist):
    kind, value = reader.take()
    if value == "{":
        bits = []
        while True:
            bits += expression(reader, netlist)
            separator = reader.take()[1]
            if separator == "}":
                return bits
            if separator != ",":
                raise NetlistError(f"expected ',' in a concatenation, found {separator!r}")
    if kind == "constant":
        return constant_bits(value)
    if kind not in ("name", "escaped"):
        raise NetlistError(f"unexpected {value!r} in a connection")
    if kind == "escaped" or reader.peek()[1] != "[":
        if value in netlist.widths and netlist.widths[value] is not None:
            return range_bits(value, netlist.widths[value])
        return [value]
    reader.take("[")
    high = int(reader.take()[1])
    if reader.peek()[1] == ":":
        reader.take(":")
        low = int(reader.take()[1])
        reader.take("]")
        return range_bits(value, (high, low))
    reader.take("]")
    return [f"{value}[{high}]"]


def read(path, top=None):
    with open(path) as handle:
        text = handle.read()
    modules = list(re.finditer(r"\bmodule\s+\\?(\S+?)\s*[(;#]", text))
    if not modules:
        raise NetlistError(f"{path}: no module")
    names = [match.group(1) for match in modules]
    if top is None:
        if len(names) != 1:
            raise NetlistError(f"{path}: several modules ({', '.join(names)}); name the top")
        top = names[0]
    if top not in names:
        raise NetlistError(f"{path}: no module {top}")
    start = modules[names.index(top)].start()
    end = text.find("endmodule", start)
    if end < 0:
        raise NetlistError(f"{path}: module {top} has no endmodule")
    netlist = Netlist(top)
    statements = split_statements(text[start:end + len("endmodule")])

    next(statements)
    for statement in statements:
        try:
            read_statement(statement, netlist)
        except NetlistError as error:
            words = " ".join(value for _, value in statement[:6])
            raise NetlistError(f"{path}: {error} in '{words} ...'") from None
    if not netlist.ports:
        raise NetlistError(f"{path}: module {top} declares no ports")
    return netlist


def read_statement(statement, netlist):
    if not statement:
        return
    reader = Reader(statement)
    keyword = reader.peek()[1]

    if keyword in DECLARATIONS:
        reader.take()
        if reader.peek()[1] in ("wire", "reg", "logic"):
            reader.take()
        bounds = read_range(reader)
        while not reader.done():
            name = reader.take()[1]
            netlist.widths[name] = bounds
            if keyword in DIRECTIONS:
                netlist.ports[name] = (keyword, range_bits(name, bounds))
            if not reader.done():
                reader.take(",")
        return

    if keyword == "assign":
        reader.take()
        left = expression(reader, netlist)
        reader.take("=")
        right = expression(reader, netlist)
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
        netlist.assigns += list(zip(left, right))
        return

    if keyword in ("timeunit", "timeprecision"):
        return

    cell = reader.take()[1]
    if reader.peek()[1] == "#":
        depth = 0
        while True:
            value = reader.take()[1]
            depth += value == "("
            depth -= value == ")"
            if value == ")" and depth == 0:
                break
    name = reader.take()[1]
    reader.take("(")
    pins = {}
    while reader.peek()[1] != ")":
        reader.take(".")
        pin = reader.take()[1]
        reader.take("(")
        pins[pin] = [] if reader.peek()[1] == ")" else expression(reader, netlist)
        reader.take(")")
        if reader.peek()[1] == ",":
            reader.take(",")
    reader.take(")")
    if not reader.done():
        raise NetlistError("text after an instance")
    if name in netlist.instances:
        raise NetlistError(f"instance {name} appears twice")
    netlist.instances[name] = Instance(name, cell, pins)
