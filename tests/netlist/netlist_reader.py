# Flat netlist reader

import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
KIT_MODELS = "platforms/asap7/verilog/stdcell"


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}


def bit_names(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Port directions and ranges of every module in a model file, from its declarations. ANSI
# headers and the kit's lists of names both work, with one declaration a line.
def read_port_directions(path):
    with open(path) as handle:
        text = COMMENT.sub("", handle.read())
    result = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        ports = {}
        for line in match.group(2).split("\n"):
            found = re.match(r"\s*(input|output|inout)\b(.*)", line)
            if not found:
                continue
            rest = re.sub(r"\b(logic|wire|reg|signed)\b", " ", found.group(2))
            width = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
            msb, lsb = (int(width.group(1)), int(width.group(2))) if width else (None, None)
            rest = re.sub(r"\[[^\]]*\]", " ", rest)
            for name in re.split(r"[,;)\s]+", rest):
                if re.fullmatch(r"[A-Za-z_]\w*", name):
                    ports[name] = (found.group(1), msb, lsb)
        result[match.group(1)] = ports
    return result


def kit_directions():
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), KIT_MODELS)
    if not os.path.isdir(folder):
        raise NetlistError(f"no cell models in {folder}")
    result = {}
    for name in sorted(os.listdir(folder)):
        if name.endswith(".v"):
            result.update(read_port_directions(os.path.join(folder, name)))
    return result


class Reader:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(text)
        self.path = path
        self.position = 0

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

    def skip_statement(self):
        while self.take() != ";":
            pass

    def reference(self, module):
        name = self.take()
        if re.fullmatch(r"\d+'\S+", name):
            return [name]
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
        return bit_names(name, module.ranges)

    def expression(self, module):
        if self.peek() == ")":
            return []
        if self.peek() == "{":
            self.take("{")
            bits = self.reference(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.reference(module)
            self.take("}")
            return bits
        return self.reference(module)

    def declaration(self, module, kind):
        msb = lsb = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = self.take()
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if kind != "wire":
                module.ports[name] = (kind, msb, lsb)
            if self.take() == ";":
                break

    def instance(self, module, cell):
        name = self.take()
        if name.startswith("\\"):
            name = name[1:]
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    def modules(self):
        result = {}
        module = None
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = Module(self.take())
                result[module.name] = module
                self.skip_statement()
            elif token == "endmodule":
                module = None
            elif module is None:
                raise NetlistError(f"{self.path}: {token!r} outside a module")
            elif token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                raise NetlistError(f"{self.path}: assign statements are not supported in {module.name}")
            else:
                self.instance(module, token)
        return result


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"no netlist {path}")
    with open(path) as handle:
        return Reader(handle.read(), path).modules()


# Driver of each net and the nets on each instance's pins, by bit
class Connectivity:
    def __init__(self, module, directions):
        self.module = module
        self.drivers = {}
        self.pins = {}
        for name, (kind, msb, lsb) in module.ports.items():
            if kind == "input":
                for bit in bit_names(name, module.ranges):
                    self.drivers[bit] = ("port", name, bit)
        for instance, (cell, pins) in module.instances.items():
            if cell not in directions:
                raise NetlistError(f"no model gives the pins of {cell} ({instance})")
            ports = directions[cell]
            bits = {}
            for pin, nets in pins.items():
                if pin not in ports:
                    raise NetlistError(f"{cell} has no pin {pin} ({instance})")
                kind, msb, lsb = ports[pin]
                names = [pin] if msb is None else bit_names(pin, {pin: (msb, lsb)})
                if len(names) != len(nets) and nets:
                    raise NetlistError(f"{instance}.{pin} has {len(nets)} bits, {cell} has {len(names)}")
                for bit, net in zip(names, nets):
                    bits[bit] = net
                    if kind == "output":
                        if net in self.drivers:
                            raise NetlistError(f"net {net} has two drivers")
                        self.drivers[net] = ("cell", instance, bit)
            self.pins[instance] = bits
