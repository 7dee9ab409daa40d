#!/usr/bin/env python3
"""Finds the nets of a routed netlist that a late change splices into.

Gate and net names of the layout follow no source name, so each point is
found by its function: the netlist is simulated from random register, macro
and port values, and a net is taken where its values equal those of the
source expression, or their complement.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist import Netlist, name_of  # noqa: E402

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


# cell functions from Liberty

def read_liberty(paths, wanted=None):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if wanted is not None and name not in wanted:
                continue
            body = block(text, match.end() - 1)
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            cells[name] = {"outputs": outputs, "inputs": inputs, "sequential": sequential}
    return cells


def block(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise ValueError("unbalanced Liberty group")


def compile_function(function):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        left = xor_term()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {xor_term()})"
        return left

    def xor_term():
        left = product()
        while peek() == "^":
            take()
            left = f"({left} ^ {product()})"
        return left

    def product():
        left = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {factor()})"
        return left

    def factor():
        token = take()
        if token == "!":
            value = f"(MASK ^ {factor()})"
        elif token == "(":
            value = expression()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = token
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    text = expression()
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)) - {"MASK"})
    return names, compile(text, function, "eval")


# the netlist, with bus pins split into bits

class FlatNetlist(Netlist):
    def _instance(self, tokens):
        master = name_of(tokens[0])
        name = name_of(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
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
            inner = tokens[start:end]
            if inner and inner[0] == "{":
                bits = split_concatenation(inner[1:-1])
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = self._expression(inner)
            position = end + 1
        self.instances[name] = (master, pins)


def split_concatenation(tokens):
    items = []
    current = []
    for token in tokens:
        if token == ",":
            items.append(current)
            current = []
        else:
            current.append(token)
    items.append(current)
    names = []
    for item in items:
        name = name_of(item[0])
        if len(item) >= 4 and item[1] == "[":
            name = f"{name}[{item[2]}]"
        names.append(name)
    return names


class Simulator:
    """Bit-parallel values of every net, from random sources."""

    def __init__(self, netlist, cells, seed):
        self.netlist = netlist
        self.cells = cells
        self.random = random.Random(seed)
        self.driver = {}
        self.loads = defaultdict(list)
        self.functions = {}
        self.registers = {}
        for instance, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None and not any(net is not None for net in pins.values()):
                continue
            if cell is None:
                raise SystemExit(f"error: no Liberty cell for {master} ({instance})")
            for pin, net in pins.items():
                if net is None:
                    continue
                base = pin.split("[")[0]
                if pin in cell["outputs"] or base in cell["outputs"]:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
            if master.startswith("SDF") or master.startswith("DFF"):
                self.registers[instance] = master
        self.values = {}
        self.sources = {}

    def register_state(self, name):
        """Random state of the register whose instance is NAME or NAME$..."""
        instance = self.register_instance(name)
        if instance not in self.sources:
            self.sources[instance] = self.random.getrandbits(PATTERNS)
        return self.sources[instance]

    def register_instance(self, name):
        if name in self.registers:
            return name
        matches = [instance for instance in self.registers if instance.startswith(name + "$")]
        if len(matches) != 1:
            raise SystemExit(f"error: {len(matches)} registers named {name}")
        return matches[0]

    def set_register(self, name, value):
        self.sources[self.register_instance(name)] = value & MASK

    def set_net(self, net, value):
        self.values[net] = value & MASK

    def net_value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = self.source(current, None)
                stack.pop()
                continue
            instance, pin = driver
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            function = cell["outputs"].get(pin)
            if cell["sequential"] or function is None:
                self.values[current] = self.source(current, driver)
                stack.pop()
                continue
            names, code = self.compiled(master, pin, function)
            missing = [pins[name] for name in names if pins.get(name) is not None and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            environment = {"MASK": MASK}
            for name in names:
                source = pins.get(name)
                environment[name] = self.values[source] if source is not None else 0
            self.values[current] = eval(code, environment) & MASK
            stack.pop()
        return self.values[net]

    def compiled(self, master, pin, function):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(function)
        return self.functions[key]

    def source(self, net, driver):
        if re.fullmatch(r"1'b0|1'h0", net):
            return 0
        if re.fullmatch(r"1'b1|1'h1", net):
            return MASK
        if driver is not None:
            instance, pin = driver
            master = self.netlist.instances[instance][0]
            if instance in self.registers:
                state = self.register_state(instance)
                return state if pin == "Q" else MASK ^ state
            if master.startswith("TIEHI"):
                return MASK
            if master.startswith("TIELO"):
                return 0
        if net not in self.sources:
            self.sources[net] = self.random.getrandbits(PATTERNS)
        return self.sources[net]

    def cone(self, net, limit=5000):
        """Nets in the combinational fan-in of NET, NET included."""
        seen = {net}
        order = [net]
        position = 0
        while position < len(order) and len(order) < limit:
            current = order[position]
            position += 1
            driver = self.driver.get(current)
            if driver is None:
                continue
            instance, _ = driver
            master, pins = self.netlist.instances[instance]
            if self.cells[master]["sequential"]:
                continue
            for pin, source in pins.items():
                if pin in self.cells[master]["outputs"] or source is None or source in seen:
                    continue
                seen.add(source)
                order.append(source)
        return order

    def reset(self):
        self.values = {}


def macro_net(netlist, instance, pin):
    return netlist.instances[instance][1].get(pin)


def bits(value, width):
    return [(value >> index) & 1 for index in range(width)]


# ECO 1: the destination port range match of each rule

def eco1_stimulus(simulator, rules):
    generator = random.Random(7)
    key = [0] * PATTERNS
    fields = defaultdict(lambda: [0] * PATTERNS)
    for pattern in range(PATTERNS):
        source_address = generator.getrandbits(32)
        destination_address = generator.getrandbits(32)
        source_port = generator.getrandbits(16)
        destination_port = generator.getrandbits(16)
        protocol = generator.getrandbits(8)
        key[pattern] = (source_address << 72) | (destination_address << 40) | (source_port << 24) \
            | (destination_port << 8) | protocol
        for rule in range(rules):
            # each condition holds about half the time, so the rule's other conditions are often all true
            def prefix(address):
                length = generator.choice([0, 0, 8, 16, 24, 32, 40])
                flip = generator.getrandbits(32) if generator.random() < 0.3 else 0
                return address ^ flip, length

            def bounds(port):
                if generator.random() < 0.6:
                    low = max(0, port - generator.getrandbits(4))
                    high = min(0xFFFF, port + generator.getrandbits(4))
                else:
                    low, high = sorted((generator.getrandbits(16), generator.getrandbits(16)))
                if generator.random() < 0.2:
                    low, high = (port, port) if generator.random() < 0.5 else (port + 1 & 0xFFFF, port + 1 & 0xFFFF)
                return low, high

            source_prefix, source_length = prefix(source_address)
            destination_prefix, destination_length = prefix(destination_address)
            source_low, source_high = bounds(source_port)
            destination_low, destination_high = bounds(destination_port)
            wildcard = generator.random() < 0.5
            rule_protocol = protocol if generator.random() < 0.7 else generator.getrandbits(8)
            rule_id = generator.getrandbits(10)
            fields[("source", rule)][pattern] = source_prefix
            fields[("destination", rule)][pattern] = destination_prefix
            fields[("source_ports", rule)][pattern] = source_low | (source_high << 16)
            fields[("destination_ports", rule)][pattern] = destination_low | (destination_high << 16)
            fields[("info", rule)][pattern] = rule_id | (int(wildcard) << 10) | (rule_protocol << 11) \
                | (destination_length << 19) | (source_length << 25)

    def load(register, width, values):
        for bit in range(width):
            vector = 0
            for pattern in range(PATTERNS):
                vector |= ((values[pattern] >> bit) & 1) << pattern
            simulator.set_register(f"{register}[{bit}]", vector)

    key_register = [value << 16 for value in key]
    load("u_leaf.compare_key_q", 120, key_register)
    for name in ("source", "destination", "source_ports", "destination_ports"):
        combined = [0] * PATTERNS
        for rule in range(rules):
            for pattern in range(PATTERNS):
                combined[pattern] |= fields[(name, rule)][pattern] << (32 * rule)
        load(f"u_leaf.{name}_q", 32 * rules, combined)
    info = [0] * PATTERNS
    for rule in range(rules):
        for pattern in range(PATTERNS):
            info[pattern] |= fields[("info", rule)][pattern] << (31 * rule)
    load("u_leaf.info_q", 31 * rules, info)
    return key, fields


def vector(function):
    value = 0
    for pattern in range(PATTERNS):
        value |= int(function(pattern)) << pattern
    return value


def eco1(netlist, simulator, rules):
    key, fields = eco1_stimulus(simulator, rules)
    points = []
    for rule in range(rules):
        def destination_match(pattern):
            port = (key[pattern] >> 8) & 0xFFFF
            ports = fields[("destination_ports", rule)][pattern]
            return (ports & 0xFFFF) <= port <= (ports >> 16)

        def other_conditions(pattern):
            value = key[pattern]
            info_word = fields[("info", rule)][pattern]
            source_ok = prefix_match(value >> 72, fields[("source", rule)][pattern], info_word >> 25)
            destination_ok = prefix_match(value >> 40, fields[("destination", rule)][pattern], (info_word >> 19) & 63)
            port = (value >> 24) & 0xFFFF
            ports = fields[("source_ports", rule)][pattern]
            source_port_ok = (ports & 0xFFFF) <= port <= (ports >> 16)
            protocol_ok = bool((info_word >> 10) & 1) or ((info_word >> 11) & 0xFF) == (value & 0xFF)
            return source_ok and destination_ok and source_port_ok and protocol_ok

        match = vector(destination_match)
        others = vector(other_conditions)
        register = simulator.register_instance(f"u_leaf.match_hit[{rule}]")
        hit_net = netlist.instances[register][1]["D"]
        if simulator.net_value(hit_net) != others & match:
            raise SystemExit(f"error: the model of rule {rule}'s compare does not give its register's input")
        cone = simulator.cone(hit_net)
        invert = random.Random(rule).getrandbits(PATTERNS)
        wanted = others & (match ^ invert)
        port = [(key[pattern] >> 8) & 0xFFFF for pattern in range(PATTERNS)]
        ports = fields[("destination_ports", rule)]
        above_low = vector(lambda pattern: port[pattern] >= ports[pattern] & 0xFFFF)
        below_high = vector(lambda pattern: port[pattern] <= ports[pattern] >> 16)
        point = None

        def polarized(targets):
            found = []
            for net in cone:
                value = simulator.net_value(net)
                for name, target in targets:
                    if value == target:
                        found.append((name, net, "true"))
                    elif value == MASK ^ target:
                        found.append((name, net, "complement"))
            return found

        def try_cut(sources):
            # every load of the cut nets inside the cone takes the inverted match, in the net's polarity
            overrides = {}
            true_loads, complement_loads = [], []
            for _, net, polarity in sources:
                for load in simulator.loads[net]:
                    if not load_in_cone(simulator, load, cone):
                        continue
                    overrides[load] = match ^ invert if polarity == "true" else MASK ^ (match ^ invert)
                    (true_loads if polarity == "true" else complement_loads).append(load)
            if overrides and override_value(simulator, hit_net, overrides) == wanted:
                return {"sources": [(net, polarity) for _, net, polarity in sources],
                        "true_loads": true_loads, "complement_loads": complement_loads}
            return None

        # a net that carries the match, else a net for each bound compare, nearest the register first
        for candidate in polarized([("match", match)])[:8]:
            point = try_cut([candidate])
            if point is not None:
                break
        if point is None:
            bounds = polarized([("low", above_low), ("high", below_high)])
            lows = [candidate for candidate in bounds if candidate[0] == "low"][:6]
            highs = [candidate for candidate in bounds if candidate[0] == "high"][:6]
            for low in lows:
                for high in highs:
                    point = try_cut([low, high])
                    if point is not None:
                        break
                if point is not None:
                    break
        if point is None:
            raise SystemExit(f"error: no net or gate of rule {rule}'s compare carries its destination port match")
        point["rule"] = rule
        point["wanted"] = wanted
        point["match"] = match
        point["invert"] = invert
        point["register"] = register
        points.append(point)

    # all cuts at once: the changed rules as wanted, every other register and output as before
    overrides = {}
    for point in points:
        value = point["match"] ^ point["invert"]
        for load in point["true_loads"]:
            overrides[load] = value
        for load in point["complement_loads"]:
            overrides[load] = MASK ^ value
    endpoints = fanout_endpoints(simulator, [load for load in overrides])
    before = {endpoint: simulator.net_value(endpoint) for endpoint in endpoints}
    after = override_all(simulator, endpoints, overrides)
    expected = {netlist.instances[point["register"]][1]["D"]: point["wanted"] for point in points}
    for endpoint in endpoints:
        if after[endpoint] != expected.get(endpoint, before[endpoint]):
            raise SystemExit(f"error: the cuts change {endpoint}, which the change must leave alone")
    print(f"cuts checked together at {len(endpoints)} register inputs and outputs")
    return points


def fanout_endpoints(simulator, loads):
    """Register inputs and ports reached from the given input pins."""
    endpoints = set()
    stack = list(loads)
    seen = set()
    while stack:
        instance, pin = stack.pop()
        if (instance, pin) in seen:
            continue
        seen.add((instance, pin))
        master, pins = simulator.netlist.instances[instance]
        cell = simulator.cells[master]
        if cell["sequential"]:
            endpoints.add(pins[pin])
            continue
        for output, net in pins.items():
            if output in cell["outputs"] and net is not None:
                if net in simulator.netlist.ports:
                    endpoints.add(net)
                stack.extend(simulator.loads[net])
    return sorted(endpoints)


def override_all(simulator, endpoints, overrides):
    saved_values = simulator.values
    saved_pins = {}
    affected = set()
    for endpoint in endpoints:
        affected.update(simulator.cone(endpoint))
    simulator.values = {name: value for name, value in saved_values.items() if name not in affected}
    for index, ((instance, pin), value) in enumerate(overrides.items()):
        pins = simulator.netlist.instances[instance][1]
        saved_pins[(instance, pin)] = pins[pin]
        pins[pin] = f"__override{index}"
        simulator.values[pins[pin]] = value & MASK
    try:
        return {endpoint: simulator.net_value(endpoint) for endpoint in endpoints}
    finally:
        for (instance, pin), net in saved_pins.items():
            simulator.netlist.instances[instance][1][pin] = net
        simulator.values = saved_values


def prefix_match(address, prefix, length):
    length = min(length, 32)
    if length == 0:
        return True
    shift = 32 - length
    return ((address & 0xFFFFFFFF) >> shift) == ((prefix & 0xFFFFFFFF) >> shift)


def load_in_cone(simulator, load, cone):
    instance, _ = load
    master, pins = simulator.netlist.instances[instance]
    cell = simulator.cells[master]
    return not cell["sequential"] and any(
        net in cone for output, net in pins.items() if output in cell["outputs"] and net is not None)


def override_value(simulator, root, overrides):
    """ROOT's value with the given input pins driven by other values."""
    cone = set(simulator.cone(root))
    saved_values = simulator.values
    saved_pins = {}
    simulator.values = {name: value for name, value in saved_values.items() if name not in cone}
    for index, ((instance, pin), value) in enumerate(overrides.items()):
        pins = simulator.netlist.instances[instance][1]
        saved_pins[(instance, pin)] = pins[pin]
        pins[pin] = f"__override{index}"
        simulator.values[pins[pin]] = value & MASK
    try:
        return simulator.net_value(root)
    finally:
        for (instance, pin), net in saved_pins.items():
            simulator.netlist.instances[instance][1][pin] = net
        simulator.values = saved_values


# ECO 2: the reset, the status register's select and its write strobe, near the status flags

def eco2(netlist, simulator):
    address = [simulator.register_state(f"u_control.access_address[{bit}]") for bit in range(6)]
    write = simulator.register_state("u_control.access_write")
    reset = MASK ^ simulator.register_state("u_core_reset_sync.stage2")
    perform = simulator.net_value(netlist.instances["u_control.u_read_gate.u_icg"][1]["ENA"])
    select = address[0]
    for bit in range(1, 6):
        select &= MASK ^ address[bit]
    targets = {"reset": reset, "status_select": select, "status_strobe": perform & write & select}
    cone = []
    for register in ("u_control.overrun_flag", "u_control.read_data[0]", "u_control.read_data[1]"):
        cone += simulator.cone(netlist.instances[simulator.register_instance(register)][1]["D"])
    points = {}
    for net in cone:
        value = simulator.net_value(net)
        for name, target in targets.items():
            if name in points:
                continue
            if value == target:
                points[name] = {"net": net, "polarity": "true"}
            elif value == MASK ^ target:
                points[name] = {"net": net, "polarity": "complement"}
    if "reset" not in points:
        raise SystemExit("error: no net near the status register carries the core reset")
    return points


# ECO 3: the ID read, where read data bit 1 is loaded
def eco3(netlist, simulator):
    address = [simulator.register_state(f"u_control.access_address[{bit}]") for bit in range(6)]
    write = simulator.register_state("u_control.access_write")
    select = MASK
    for bit in range(6):
        select &= MASK ^ address[bit]
    targets = {"id_read": select & (MASK ^ write), "id_select": select, "read": MASK ^ write}
    cone = []
    for bit in range(32):
        register = f"u_control.read_data[{bit}]"
        cone += simulator.cone(netlist.instances[simulator.register_instance(register)][1]["D"])
    points = {}
    for net in cone:
        value = simulator.net_value(net)
        for name, target in targets.items():
            if name in points and points[name]["polarity"] == "true":
                continue
            if value == target:
                points[name] = {"net": net, "polarity": "true"}
            elif value == MASK ^ target and name not in points:
                points[name] = {"net": net, "polarity": "complement"}
    data = netlist.instances[simulator.register_instance("u_control.read_data[1]")][1]["D"]
    points["data"] = {"net": data, "polarity": "true"}
    if "id_read" not in points and not ("id_select" in points and "read" in points):
        raise SystemExit("error: no net near the read data registers carries the ID read")
    return points


def write_tcl(path, eco, points):
    with open(path, "w") as handle:
        handle.write(f"# generated by scripts/eco_points.py for {eco}; do not edit\n")
        if eco == "eco1":
            for point in points:
                sources = " ".join(f"{{{net} {polarity}}}" for net, polarity in point["sources"])
                true_loads = " ".join(f"{{{instance} {pin}}}" for instance, pin in point["true_loads"])
                complement_loads = " ".join(f"{{{instance} {pin}}}" for instance, pin in point["complement_loads"])
                handle.write(f"set ::eco_match({point['rule']}) [dict create sources {{{sources}}} "
                             f"true_loads {{{true_loads}}} complement_loads {{{complement_loads}}}]\n")
        else:
            for name, point in sorted(points.items()):
                handle.write(f"set ::eco_point({name}) {{{point['net']} {point['polarity']}}}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--eco", choices=["eco1", "eco2", "eco3"], required=True)
    parser.add_argument("--rules", type=int, default=8)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = FlatNetlist(arguments.netlist)
    cells = read_liberty(arguments.liberty, {master for master, _ in netlist.instances.values()})
    simulator = Simulator(netlist, cells, seed=1)
    if arguments.eco == "eco1":
        points = eco1(netlist, simulator, arguments.rules)
        for point in points:
            print(f"rule {point['rule']}: cut at {point['sources']}, {len(point['true_loads'])} true and "
                  f"{len(point['complement_loads'])} complemented loads")
    else:
        points = eco2(netlist, simulator) if arguments.eco == "eco2" else eco3(netlist, simulator)
        for name, point in sorted(points.items()):
            print(f"{name}: {point['net']} ({point['polarity']})")
    write_tcl(arguments.out, arguments.eco, points)


if __name__ == "__main__":
    main()
