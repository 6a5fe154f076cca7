"""Structural Verilog netlists as written by the layout flow, and their flattening."""
import re

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", other)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []  # names in order
        self.directions = {}  # port -> input/output
        self.widths = {}  # port or wire -> (msb, lsb)
        self.instances = []  # (cell, name, {pin: [bit nets]})

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        for port in self.ports:
            for bit in self.bits(port):
                yield port, bit


def read(path):
    modules = {}
    with open(path) as file:
        stream = list(tokens(file.read()))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else (None, None)

    def take(expected=None):
        nonlocal position
        token = stream[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise ValueError(f"{path}: expected '{expected}', found '{token[1]}'")
        return token

    def range_spec():
        take("[")
        msb = int(take()[1])
        take(":")
        lsb = int(take()[1])
        take("]")
        return msb, lsb

    def expression(module):
        kind, value = peek()
        if value == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression(module))
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if kind == "const":
            take()
            width, digits = value.split("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(number >> i) & 1}" for i in range(int(width) - 1, -1, -1)]
        take()
        if peek()[1] == "[":
            take("[")
            index = int(take()[1])
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = -1 if index >= low else 1
                return [f"{value}[{i}]" for i in range(index, low + step, step)]
            take("]")
            return [f"{value}[{index}]"]
        return module.bits(value)

    while position < len(stream):
        kind, value = take()
        if value != "module":
            continue
        module = Module(take()[1])
        modules[module.name] = module
        if peek()[1] == "(":
            take("(")
            while peek()[1] != ")":
                token = take()
                if token[0] == "name":
                    module.ports.append(token[1])
            take(")")
        take(";")
        while peek()[1] != "endmodule":
            kind, value = take()
            if value in ("input", "output", "inout", "wire"):
                width = range_spec() if peek()[1] == "[" else None
                names = []
                while True:
                    names.append(take()[1])
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take(";")
                    break
                for name in names:
                    if width:
                        module.widths[name] = width
                    if value != "wire":
                        module.directions[name] = value
            elif value == "assign":
                raise ValueError(f"{path}: assign statements are not read")
            elif kind == "name":
                cell = value
                name = take()[1]
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    pins[pin] = expression(module) if peek()[1] != ")" else []
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
        take("endmodule")
    return modules
