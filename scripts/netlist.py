import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

# output pins of the kit's cells and macros; a partition's come from its module
CELL_OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        self.readers = {}


class Tokens:
    def __init__(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        self.items = [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(text)]
        self.position = 0

    def next(self):
        token = self.items[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def expect(self, token, where):
        found = self.next()
        if found != token:
            raise ValueError(f"{where}: expected '{token}', found '{found}'")

    def until(self, token):
        statement = []
        while (item := self.next()) != token:
            statement.append(item)
        return statement


def bits_of(name, widths):
    if name not in widths:
        return [name]
    high, low = widths[name]
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def expression(tokens, widths):
    """the bits of one connection, most significant first"""
    token = tokens.next()
    if token == "{":
        bits = []
        while True:
            bits.extend(expression(tokens, widths))
            token = tokens.next()
            if token == "}":
                return bits
            if token != ",":
                raise ValueError(f"unexpected '{token}' in a concatenation")
    if tokens.peek() == "[":
        tokens.next()
        index = tokens.next()
        if tokens.next() != "]":
            raise ValueError(f"part select of {token} is not read")
        return [f"{token}[{index}]"]
    return bits_of(token, widths)


def parse(text, modules):
    tokens = Tokens(text)
    while tokens.peek() is not None:
        if tokens.next() != "module":
            continue
        module = Module(tokens.next())
        modules[module.name] = module
        tokens.until(";")
        while (token := tokens.next()) != "endmodule":
            if token in ("input", "output", "inout", "wire"):
                statement = tokens.until(";")
                width = None
                if statement[0] == "[":
                    width = (int(statement[1]), int(statement[3]))
                    statement = statement[5:]
                for name in statement:
                    if name == ",":
                        continue
                    if width:
                        module.widths[name] = width
                    if token != "wire":
                        for bit in bits_of(name, module.widths):
                            module.ports[bit] = token
                continue
            if token == "assign":
                raise ValueError(f"{module.name}: assign {' '.join(tokens.until(';'))} is not read")
            master = token
            name = tokens.next()
            tokens.expect("(", f"{module.name} {name}")
            pins = {}
            while (token := tokens.next()) != ")":
                if token == ",":
                    continue
                if token != ".":
                    raise ValueError(f"{module.name}: positional connection on {name}")
                pin = tokens.next()
                tokens.expect("(", f"{module.name} {name}.{pin}")
                pins[pin] = expression(tokens, module.widths) if tokens.peek() != ")" else []
                tokens.expect(")", f"{module.name} {name}.{pin}")
            tokens.expect(";", f"{module.name} {name}")
            module.instances[name] = (master, pins)


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parse(handle.read(), modules)
    for module in modules.values():
        connect(module, modules)
    return modules


def connect(module, modules):
    for name, (master, pins) in module.instances.items():
        inner = modules.get(master)
        for pin, bits in list(pins.items()):
            if inner:
                pin_bits = bits_of(pin, inner.widths)
                if len(pin_bits) != len(bits):
                    raise ValueError(f"{module.name} {name}.{pin}: {len(bits)} bits for {len(pin_bits)}")
            elif len(bits) == 1:
                pin_bits = [pin]
            else:
                pin_bits = [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
            for pin_bit, net in zip(pin_bits, bits):
                pins[pin_bit] = net
                if inner:
                    output = inner.ports.get(pin_bit) == "output"
                else:
                    output = pin_bit.split("[")[0] in CELL_OUTPUTS
                if output:
                    if net in module.drivers:
                        raise ValueError(f"{module.name}: {net} has two drivers")
                    module.drivers[net] = (name, pin_bit)
                else:
                    module.readers.setdefault(net, []).append((name, pin_bit))
