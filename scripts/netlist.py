# ============================================================================
# netlist.py  reader of flat structural Verilog netlists
# ============================================================================
"""Modules, ports, instances and bit-level connections of a netlist as
written by the layout database: one statement per instance, named pin
connections, concatenations, assigns and no expressions."""

import gzip
import re

KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "tri", "supply0", "supply1"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}(),.:;=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        module = Module(unescape(match.group(1)))
        parse_body(module, match.group(2))
        modules[module.name] = module
    return modules


def expand(module, tokens):
    """Bits of a connection expression, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        part = []
        depth = 0
        for token in tokens[1:-1]:
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                bits += expand(module, part)
                part = []
            else:
                part.append(token)
        return bits + expand(module, part)
    if re.match(r"\d+'", tokens[0]):
        width = int(tokens[0].split("'")[0])
        return ["1'b" + tokens[0][-1]] * width if width == 1 else [f"const{index}" for index in range(width)]
    name = unescape(tokens[0])
    if len(tokens) == 1:
        return module.bits(name)
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    raise ValueError(f"{module.name}: unread connection {' '.join(tokens)}")


def parse_body(module, body):
    statements = body.split(";")
    header = TOKEN.findall(statements[0])
    module.ports = [unescape(token) for token in header if token not in "(),"]
    for statement in statements[1:]:
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "inout", "wire", "reg", "tri"):
            rest = tokens[1:]
            bounds = None
            if rest and rest[0] == "[":
                bounds = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = unescape(token)
                if bounds:
                    module.ranges[name] = bounds
                if head in ("input", "output", "inout"):
                    module.direction[name] = head
        elif head == "assign":
            at = tokens.index("=")
            left = expand(module, tokens[1:at])
            right = expand(module, tokens[at + 1:])
            module.aliases += list(zip(left, right))
        elif len(tokens) >= 3 and tokens[2] == "(" and head not in KEYWORDS:
            instance = Instance(unescape(head), unescape(tokens[1]))
            index = 3
            while index < len(tokens):
                if tokens[index] == ".":
                    pin = unescape(tokens[index + 1])
                    depth = 0
                    start = index + 3
                    end = start
                    while end < len(tokens):
                        if tokens[end] == "(":
                            depth += 1
                        elif tokens[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    instance.pins[pin] = tokens[start:end]
                    index = end + 1
                else:
                    index += 1
            module.instances.append(instance)


class Nets:
    """Union of bit names joined by assigns."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second
