"""Reader for the flat gate-level netlists that synthesis and the layout tool write."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}(),;:.#]|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("\\"):
            word = word[1:]
        yield word


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []

    def bits(self, name):
        """Bits of a port or wire, most significant first, as net names."""
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def parse_range(stream):
    high = int(next(stream))
    assert next(stream) == ":"
    low = int(next(stream))
    assert next(stream) == "]"
    return high, low


def parse_expression(stream, module, first):
    """Net names of one connection, most significant bit first."""
    if first == ")":
        return [], first
    if first == "{":
        nets = []
        word = next(stream)
        while word != "}":
            part, word = parse_expression(stream, module, word)
            nets.extend(part)
            if word == ",":
                word = next(stream)
        return nets, next(stream)
    if re.match(r"\d+'", first):
        width, value = first.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if re.search(r"[xXzZ]", digits):
            return ["1'bx"] * int(width), next(stream)
        number = int(digits, base)
        return ["1'b%d" % ((number >> bit) & 1) for bit in range(int(width) - 1, -1, -1)], next(stream)
    word = next(stream)
    if word == "[":
        high = int(next(stream))
        word = next(stream)
        if word == ":":
            low = int(next(stream))
            next(stream)
            step = -1 if high >= low else 1
            return ["%s[%d]" % (first, index) for index in range(high, low + step, step)], next(stream)
        return ["%s[%d]" % (first, high)], next(stream)
    return module.bits(first), word


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = tokens(handle.read())
        for word in stream:
            if word != "module":
                continue
            module = Module(next(stream))
            modules[module.name] = module
            word = next(stream)
            if word == "(":
                word = next(stream)
                while word != ")":
                    if word != ",":
                        module.ports.append(word)
                    word = next(stream)
                word = next(stream)
            if word == ";":
                word = next(stream)
            while word != "endmodule":
                if word in ("input", "output", "inout", "wire"):
                    kind = word
                    word = next(stream)
                    width = None
                    if word == "[":
                        width = parse_range(stream)
                        word = next(stream)
                    while word not in (";",):
                        if word != ",":
                            if width:
                                module.widths[word] = width
                            if kind != "wire":
                                module.directions[word] = kind
                        word = next(stream)
                    word = next(stream)
                    continue
                if word == "assign":
                    left, word = parse_expression(stream, module, next(stream))
                    right, word = parse_expression(stream, module, next(stream))
                    instance = Instance("assign", "assign_%d" % len(module.instances))
                    instance.pins = {"Y": left, "A": right}
                    module.instances.append(instance)
                    word = next(stream)
                    continue
                cell = word
                name = next(stream)
                instance = Instance(cell, name)
                assert next(stream) == "("
                word = next(stream)
                while word != ")":
                    if word == ".":
                        pin = next(stream)
                        assert next(stream) == "("
                        nets, word = parse_expression(stream, module, next(stream))
                        assert word == ")", (module.name, name, pin, word)
                        instance.pins[pin] = nets
                    word = next(stream)
                assert next(stream) == ";"
                module.instances.append(instance)
                word = next(stream)
    return modules
