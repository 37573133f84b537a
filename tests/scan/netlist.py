"""Reading and tracing of flat gate-level netlists for the scan checks."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|[(){},.;]")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
LOCKUP = "sg13g2_dllrq_1"
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.aliases = {}

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def index(self):
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    net = self.canonical(net)
                    self.loads.setdefault(net, []).append((name, pin))


def expand(tokens, position, widths):
    """Read one connection expression; return its bits, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = expand(tokens, position, widths)
            bits += more
        return bits, position + 1
    if token == ")":
        return [], position
    name = net_name(token)
    if name in widths and not token.startswith("\\"):
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 1
    return [name], position + 1


def read(path):
    """Read every module of a netlist file into a dictionary by name."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        header = re.match(r"\s*(\\\S+|\w+)", body)
        module = Module(net_name(header.group(1)))
        widths = {}
        for direction, high, low, names in re.findall(
                r"\b(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
            for name in names.split(","):
                name = net_name(name.strip())
                if high:
                    widths[name] = (int(high), int(low))
                if direction != "wire":
                    module.ports[name] = direction
        for left, right in re.findall(r"\bassign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", body):
            module.aliases[net_name(left)] = net_name(right)

        statements = re.split(r";", body)
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if len(tokens) < 3 or tokens[0] in ("input", "output", "inout", "wire", "assign") or tokens[2] != "(":
                continue
            cell, name = tokens[0], net_name(tokens[1])
            pins = {}
            position = 3
            while position < len(tokens):
                if tokens[position] == "." and position + 2 < len(tokens) and tokens[position + 2] == "(":
                    pin = tokens[position + 1]
                    bits, position = expand(tokens, position + 3, widths)
                    pins[pin] = bits
                else:
                    position += 1
            module.instances[name] = (cell, pins)
        module.index()
        modules[module.name] = module
    return modules


def pin_net(module, instance, pin, bit=None):
    cell, pins = module.instances[instance]
    nets = pins.get(pin, [])
    if bit is not None:
        nets = nets[len(nets) - 1 - bit:len(nets) - bit]
    if len(nets) != 1:
        raise ValueError(f"{instance}/{pin} is not connected to one net")
    return module.canonical(nets[0])


class ChainError(Exception):
    pass


def endpoints(module, net, sink, partitions):
    """Chain elements that a net reaches through buffers and inverters, with the cells passed on the way."""
    found = []
    stack = [(module.canonical(net), [])]
    passed = set()
    while stack:
        net, route = stack.pop()
        if net == sink:
            found.append((None, None, route))
            continue
        for instance, pin in module.loads.get(net, []):
            cell = module.instances[instance][0]
            if (instance, pin) == sink:
                found.append((None, None, route))
            elif (SCAN_FLOP.match(cell) and pin == "SCD") or (cell == LOCKUP and pin == "D") \
                    or (cell in partitions and pin == "scan_in"):
                found.append((instance, pin, route))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and instance not in passed:
                passed.add(instance)
                kind = "inverter" if INVERTER.match(cell) else "buffer"
                output = pin_net(module, instance, "Y" if kind == "inverter" else "X")
                stack.append((output, route + [(kind, instance)]))
    return found


def trace(modules, top, source, sink, partitions=(), path=""):
    """Follow a chain from a source net to a sink, an INSTANCE/PIN or a net.

    Returns the elements in shift order as (kind, name), kind being flop, lockup, buffer or inverter.
    """
    module = modules[top]
    if "/" in sink:
        instance, _, pin = sink.rpartition("/")
        sink = (instance, pin)
    else:
        sink = module.canonical(sink)
    net = module.canonical(source)
    elements = []
    seen = set()
    while True:
        if net in seen:
            raise ChainError(f"the chain at {path}{net} runs in a loop")
        seen.add(net)
        found = endpoints(module, net, sink, partitions)
        if len(found) != 1:
            names = ", ".join(f"{path}{instance}/{pin}" if instance else "the chain end"
                              for instance, pin, _ in found) or "nothing"
            raise ChainError(f"{path}{net} reaches {len(found)} chain elements ({names})")
        instance, pin, route = found[0]
        elements += [(kind, path + name) for kind, name in route]
        if instance is None:
            return elements
        cell = module.instances[instance][0]
        if cell in partitions:
            if route:
                kind, name = route[-1]
                net = pin_net(module, name, "Y" if kind == "inverter" else "X")
            bits = [module.canonical(bit) for bit in module.instances[instance][1]["scan_in"]]
            bit = len(bits) - 1 - bits.index(net)
            elements += trace(modules, cell, f"scan_in[{bit}]", f"scan_out[{bit}]", partitions,
                              f"{path}{instance}/")
            net = pin_net(module, instance, "scan_out", bit)
            continue
        elements.append(("flop" if SCAN_FLOP.match(cell) else "lockup", path + instance))
        net = pin_net(module, instance, "Q")
