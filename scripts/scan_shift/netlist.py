import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<punct>[()\[\]{},;:.=\#@*+-])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    return tokens


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}            # pin name -> list of bits, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []           # port names in header order
        self.directions = {}      # port name -> input, output or inout
        self.ranges = {}          # vector name -> (msb, lsb)
        self.instances = []
        self.assigns = []         # (target bit, source bit)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        result = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {token[1]!r} (token {self.position})")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()[1]
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value == "module":
                module = self.module()
                modules[module.name] = module
            elif value == "primitive":
                while self.take()[1] != "endprimitive":
                    pass
        return modules

    def range_(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take()
            self.skip_group("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            direction = None
            vector = None
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    direction = value
                    vector = None
                    if self.peek()[1] in ("wire", "logic", "reg"):
                        self.take()
                    if self.peek()[1] == "[":
                        vector = self.range_()
                elif kind in ("name", "escaped"):
                    module.ports.append(value)
                    if direction is not None:
                        module.directions[value] = direction
                    if vector is not None:
                        module.ranges[value] = vector
            self.take(")")
        self.take(";")

        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"module {module.name}: cannot read statement at {value!r}")

    def declaration(self, module):
        direction = self.take()[1]
        if self.peek()[1] in ("wire", "logic", "reg"):
            self.take()
        vector = self.range_() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if vector is not None:
                module.ranges[name] = vector
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"module {module.name}: unexpected {separator!r} in a declaration")

    def expression(self, module):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"module {module.name}: unexpected {separator!r} in a concatenation")
        if kind == "constant":
            width_text, digits = value.split("'")
            base = digits[0].lower() if digits[0].lower() in "bodh" else digits[1].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            width = int(width_text) if width_text else 32
            if base != "b":
                if any(character in "xXzZ?" for character in digits):
                    raise NetlistError(f"module {module.name}: constant {value} not read")
                digits = format(int(digits, {"o": 8, "d": 10, "h": 16}[base]), "b")
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit.lower()}" for digit in digits]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"module {module.name}: cannot read net {value!r}")
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return module.bits(value)

    def assign(self, module):
        while True:
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            if len(target) != len(source):
                raise NetlistError(f"module {module.name}: assign of unequal widths")
            module.assigns.extend(zip(target, source))
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"module {module.name}: unexpected {separator!r} in an assign")

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.skip_group("(", ")")
        name = self.take()[1]
        instance = Instance(cell, name)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text)).parse()


def top_module(modules, name=None):
    if name is not None:
        if name not in modules:
            raise NetlistError(f"no module {name}")
        return modules[name]
    instantiated = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [module for module in modules.values() if module.name not in instantiated]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {sorted(m.name for m in tops)}")
    return tops[0]
