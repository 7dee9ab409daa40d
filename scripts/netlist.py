"""Flat gate-level Verilog as written by the layout flow: ports, instances and the nets between them."""

import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.alias = {}
        self._read()

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def _read(self):
        tokens = TOKEN.findall(strip_comments(open(self.path).read()))
        modules = []
        statement = []
        for token in tokens:
            if token == "endmodule":
                continue
            if token == ";":
                self._statement(statement, modules)
                statement = []
                continue
            statement.append(token)
        if not modules:
            raise ValueError(f"{self.path}: no module")
        if len(modules) > 1:
            raise ValueError(f"{self.path}: {len(modules)} modules, a flat netlist has one")
        self.top = modules[0]

        for instance, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.net(net)
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net].append((instance, pin))
                else:
                    self.loads[net].append((instance, pin))

    def _statement(self, tokens, modules):
        if not tokens:
            return
        head = tokens[0]
        if head == "module":
            modules.append(name_of(tokens[1]))
        elif head in DECLARATIONS:
            self._declaration(tokens)
        elif head == "assign":
            target = self._expression(tokens[1:tokens.index("=")])
            source = self._expression(tokens[tokens.index("=") + 1:])
            if target and source and target != source:
                self.alias[target] = source
        else:
            self._instance(tokens)

    def _declaration(self, tokens):
        kind = tokens[0]
        rest = [token for token in tokens[1:] if token not in ("wire", "reg", "logic", "signed")]
        width = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            width = (msb, lsb)
            rest = rest[close + 1:]
        if kind not in ("input", "output", "inout"):
            return
        for token in rest:
            if token == ",":
                continue
            name = name_of(token)
            if width is None:
                self.ports[name] = kind
            else:
                low, high = min(width), max(width)
                for bit in range(low, high + 1):
                    self.ports[f"{name}[{bit}]"] = kind

    def _expression(self, tokens):
        if not tokens:
            return None
        if tokens[0] == "{":
            return "{concatenation}"
        if re.match(r"\d+'", tokens[0]):
            return tokens[0]
        name = name_of(tokens[0])
        if len(tokens) >= 4 and tokens[1] == "[" and tokens[3] == "]":
            name = f"{name}[{tokens[2]}]"
        return name

    def _instance(self, tokens):
        master = name_of(tokens[0])
        name = name_of(tokens[1])
        if tokens[2] != "(":
            raise ValueError(f"{self.path}: cannot read the statement at {master} {name}")
        pins = {}
        position = 3
        while position < len(tokens):
            token = tokens[position]
            if token == ".":
                pin = tokens[position + 1]
                depth = 0
                start = position + 3
                end = start
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self._expression(tokens[start:end])
                position = end + 1
            else:
                position += 1
        self.instances[name] = (master, pins)

    def master(self, instance):
        return self.instances[instance][0]

    def pin_net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def drivers_of(self, net):
        return self.drivers.get(net, [])

    def port_net(self, port):
        return self.net(port)
