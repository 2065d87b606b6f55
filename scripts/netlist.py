import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]\(\)\{\},;.:=#]")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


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

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        return [bit for port in self.ports if direction in (None, self.directions.get(port))
                for bit in self.bits(port)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(plain(self.take()))
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters in module {module.name}")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(plain(token))
            self.take(")")
        self.take(";")

        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = plain(self.take())
                    if span:
                        module.ranges[name] = span
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    separator = self.take()
                    if separator == ";":
                        break
                    if separator != ",":
                        raise NetlistError(f"{self.path}: declaration of {name} ends with {separator!r}")
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                instance = Instance(plain(token), plain(self.take()))
                self.take("(")
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = plain(self.take())
                    self.take("(")
                    instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(instance)

    # Bits of an expression, most significant first; a constant bit is 1'b0 or 1'b1.
    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: concatenation holds {separator!r}")
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        modules.update(Parser(text, path).modules())
    return modules


# Pin bits of an instance of a known module, as {"scan_in[2]": net}.
def instance_bits(instance, module):
    bits = {}
    for pin, nets in instance.pins.items():
        names = module.bits(pin)
        if len(names) != len(nets):
            raise NetlistError(f"{instance.name}.{pin}: {len(nets)} bits for a port of {len(names)}")
        bits.update(zip(names, nets))
    return bits
