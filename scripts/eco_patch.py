#!/usr/bin/env python3
"""Functional ECO patch

Compares the synthesized netlist of the patched RTL with that of the release, register by register, and
writes the cells that the routed database needs: the fan-in cones of the changed and new registers, built
from the new netlist, with every net whose function the routed netlist already has taken from it.

Functions are compared by simulation with random and biased vectors over the cut points (register and
macro outputs, ports), which can only show that two nets differ. The patched database is proved against
the new netlist afterwards by the equivalence check; nothing here stands in for that proof.
"""

import argparse
import hashlib
import json
import re
import sys

import numpy as np

WORDS = 256


# ---------------------------------------------------------------- Liberty

def read_liberty(paths):
    """Cells of the standard-cell Liberty: {cell: {"inputs": [...], "outputs": {pin: function}, "sequential": bool}}"""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))}
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                head = pin_body.split("timing", 1)[0].split("internal_power", 1)[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
                if direction is None:
                    continue
                if pin.group(1) in cell["inputs"] or pin.group(1) in cell["outputs"]:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("eco: unbalanced Liberty group")


def compile_function(expression):
    """A Liberty function as a Python expression over numpy words, and its pin names"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|]|\S", expression)
    out = []
    names = []
    previous = None
    for token in tokens:
        if re.match(r"[A-Za-z_]", token):
            if previous is not None and (re.match(r"[A-Za-z_0-9)]", previous)):
                out.append("&")
            out.append(f"v[{token!r}]")
            names.append(token)
        elif token in "01" and len(token) == 1:
            out.append("ONES" if token == "1" else "ZERO")
        elif token == "!":
            if previous is not None and re.match(r"[A-Za-z_0-9)]", previous):
                out.append("&")
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "(":
            if previous is not None and re.match(r"[A-Za-z_0-9)]", previous):
                out.append("&")
            out.append("(")
        elif token == ")":
            out.append(")")
        else:
            raise ValueError(f"eco: cannot read the Liberty function {expression!r}")
        previous = token
    return compile("".join(out), expression, "eval"), names


# ---------------------------------------------------------------- Verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(/\*.*?\*/)|(//[^\n]*)|(\S)",
                   re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}         # port bit -> direction
        self.instances = {}     # name -> (master, {pin: net})
        self.assigns = {}       # net -> net
        self.parse(open(path).read())

    def parse(self, text):
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, block, line, other = match.groups()
            if block or line:
                continue
            if escaped is not None:
                tokens.append(("id", escaped))
            elif word is not None:
                tokens.append(("word", word))
            elif constant is not None:
                tokens.append(("const", constant))
            elif number is not None:
                tokens.append(("num", number))
            else:
                tokens.append(("punct", other))
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            kind, value = self.next()
            if kind == "word" and value == "module":
                modules += 1
                if modules > 1:
                    raise ValueError(f"eco: {self.path} holds more than one module")
                self.skip_to(";")
            elif kind == "word" and value in ("input", "output", "inout"):
                self.declaration(value)
            elif kind == "word" and value == "wire":
                self.skip_to(";")
            elif kind == "word" and value == "assign":
                target = self.net()
                self.expect("=")
                source = self.net()
                self.expect(";")
                self.assigns[target] = source
            elif kind == "word" and value == "endmodule":
                continue
            elif kind in ("word", "id"):
                self.instance(value)
            else:
                raise ValueError(f"eco: unexpected {value!r} in {self.path}")

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def expect(self, value):
        kind, found = self.next()
        if found != value:
            raise ValueError(f"eco: expected {value!r}, found {found!r} in {self.path}")

    def skip_to(self, value):
        while self.next()[1] != value:
            pass

    def declaration(self, direction):
        width = None
        if self.peek()[1] == "[":
            self.next()
            high = int(self.next()[1])
            self.expect(":")
            low = int(self.next()[1])
            self.expect("]")
            width = (high, low)
        while True:
            kind, name = self.next()
            if width is None:
                self.ports[name] = direction
            else:
                for bit in range(min(width), max(width) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            kind, value = self.next()
            if value == ";":
                return
            if value != ",":
                raise ValueError(f"eco: bad declaration in {self.path}")

    def net(self):
        kind, value = self.next()
        if kind == "const":
            bits = value.split("'")[1][1:]
            if value.split("'")[1][0] not in "bB" or len(bits) != 1:
                raise ValueError(f"eco: constant {value} is not one bit")
            return "1'b" + bits
        if kind not in ("id", "word"):
            raise ValueError(f"eco: expected a net, found {value!r} in {self.path}")
        if self.peek()[1] == "[":
            self.next()
            index = self.next()[1]
            self.expect("]")
            value = f"{value}[{index}]"
        return value

    def instance(self, master):
        kind, name = self.next()
        self.expect("(")
        pins = {}
        while True:
            kind, value = self.next()
            if value == ")":
                break
            if value == ",":
                continue
            if value != ".":
                raise ValueError(f"eco: positional connection in {self.path} at {name}")
            kind, pin = self.next()
            self.expect("(")
            if self.peek()[1] == ")":
                self.next()
                continue
            if self.peek()[1] == "{":
                self.next()
                bits = []
                while True:
                    bits.append(self.net())
                    if self.next()[1] == "}":
                        break
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            else:
                pins[pin] = self.net()
            self.expect(")")
        self.expect(";")
        self.instances[name] = (master, pins)


# ---------------------------------------------------------------- simulation

def variable_words(key):
    """Random words for a cut point, the same for the same key in every netlist

    Half the words are uniform; the rest are mostly zeros or mostly ones (one bit in 8 or in 32), so that wide
    ANDs and ORs take both values too.
    """
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)

    def uniform(count):
        return generator.integers(0, 2**63, size=count, dtype=np.uint64) * np.uint64(2) + \
            generator.integers(0, 2, size=count, dtype=np.uint64)

    eighth = WORDS // 8
    parts = [uniform(4 * eighth)]
    for depth, ones in ((3, False), (3, True), (5, False), (5, True)):
        mixed = uniform(eighth)
        for _ in range(depth - 1):
            mixed = (mixed | uniform(eighth)) if ones else (mixed & uniform(eighth))
        parts.append(mixed)
    return np.concatenate(parts)


ZERO = np.zeros(WORDS, dtype=np.uint64)
ONES = ~ZERO


class Simulation:
    """Net values of one netlist; cut points are sequential and unknown cells' outputs, and input ports"""

    def __init__(self, netlist, cells, clock_nets=()):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.values = {}
        self.compiled = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                output = cell is not None and pin in cell["outputs"] or cell is None and self.is_output(master, pin)
                if output:
                    if net in self.driver:
                        raise ValueError(f"eco: net {net} has two drivers in {netlist.path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in netlist.assigns.items():
            self.driver[target] = ("=", source)
            self.loads.setdefault(source, []).append(("=", target))

    # Outputs of cells without standard-cell functions: pads, SRAMs and the partition
    opaque_outputs = {}

    # Tie cells of metal-programmable bits, read as one variable for each bit whichever cell drives it
    metal_bits = None

    def is_output(self, master, pin):
        outputs = self.opaque_outputs.get(master)
        if outputs is not None:
            return pin in outputs or pin.split("[", 1)[0] in outputs
        raise ValueError(f"eco: no pin directions for {master}")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            inputs = self.inputs_of(current)
            pending = [item for item in inputs if item not in self.values]
            if pending:
                if len(stack) > 200000:
                    raise ValueError("eco: combinational loop")
                stack.extend(pending)
                continue
            self.values[current] = self.evaluate(current)
            stack.pop()
        return self.values[net]

    def inputs_of(self, net):
        if net in ("1'b0", "1'b1"):
            return []
        driver = self.driver.get(net)
        if driver is None:
            return []
        name, pin = driver
        if name == "=":
            return [pin]
        master, pins = self.netlist.instances[name]
        cell = self.cells.get(master)
        if cell is None or cell["sequential"] or cell["outputs"].get(pin) is None:
            return []
        return [pins[input_pin] for input_pin in self.function(master, pin)[1] if input_pin in pins]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.cells[master]["outputs"][pin])
        return self.compiled[key]

    def cut_key(self, net):
        """The cut point that a net is, by cell and pin or port; None for a combinational net"""
        if net in ("1'b0", "1'b1"):
            return None
        driver = self.driver.get(net)
        if driver is None:
            if self.netlist.ports.get(net) == "input":
                return "port:" + net
            return "undriven:" + net
        name, pin = driver
        if name == "=":
            return None
        if self.metal_bits is not None:
            bit = self.metal_bits.search(name)
            if bit and self.loads.get(net):
                return f"metal:{bit.group(1)}"
        master, pins = self.netlist.instances[name]
        cell = self.cells.get(master)
        if cell is None or cell["sequential"] or cell["outputs"].get(pin) is None:
            return "cell:" + register_name(name) + "/" + output_pin_name(pin)
        return None

    def evaluate(self, net):
        if net == "1'b0":
            return ZERO
        if net == "1'b1":
            return ONES
        driver = self.driver.get(net)
        if driver is not None and driver[0] == "=":
            return self.values[driver[1]]
        key = self.cut_key(net)
        if key is not None:
            if key.endswith("/QN") or key.endswith("/Q_N"):
                return ~variable_words(key.rsplit("/", 1)[0] + "/Q")
            return variable_words(key)
        name, pin = driver
        master, pins = self.netlist.instances[name]
        code, names = self.function(master, pin)
        local = {input_pin: self.values[pins[input_pin]] if input_pin in pins else ZERO for input_pin in names}
        return eval(code, {"ONES": ONES, "ZERO": ZERO}, {"v": local})


def register_name(instance):
    """A register's name without the suffix that synthesis gives its cell"""
    return instance.split("$", 1)[0]


def output_pin_name(pin):
    return "Q" if pin in ("Q", "IQ") else pin


def signature(words):
    return hashlib.sha1(words.tobytes()).hexdigest()


# ---------------------------------------------------------------- comparison

def sinks(simulation):
    """{key: net} of what the logic feeds: register, clock gate and macro inputs, output ports"""
    found = {}
    for name, (master, pins) in simulation.netlist.instances.items():
        cell = simulation.cells.get(master)
        if cell is not None and not cell["sequential"]:
            continue
        for pin, net in pins.items():
            output = pin in cell["outputs"] if cell is not None else simulation.is_output(master, pin)
            if not output:
                found[f"{register_name(name)}/{pin}"] = net
    for port, direction in simulation.netlist.ports.items():
        if direction == "output":
            found["port:" + port] = port
    return found


def tcl_word(text):
    if re.search(r"[{}\\]", text):
        raise ValueError(f"eco: {text!r} cannot be written as a braced Tcl word")
    return "{" + text + "}"


def tcl_source(source):
    kind, value = next(iter(source.items()))
    if kind == "const":
        raise ValueError("eco: a constant input needs a tie cell, which this script does not add")
    return f"{{{kind} {tcl_word(value)}}}"


def write_tcl(path, cells_out, registers_out, reconnect, clock_nets, metal=()):
    """Generated by scripts/eco_patch.py: the patch as Tcl lists"""
    lines = ["# Generated by scripts/eco_patch.py from the synthesized netlists and the routed netlist", ""]
    lines.append("set eco_registers {")
    for entry in registers_out:
        pins = " ".join(f"{pin} {tcl_source(source)}" for pin, source in sorted(entry["pins"].items()))
        spare = f" {tcl_word(entry['spare'])}" if "spare" in entry else ""
        lines.append(f"  {{{tcl_word(entry['name'])} {entry['master']} {tcl_word(entry['neighbour'])} {{{pins}}}{spare}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for entry in cells_out:
        pins = " ".join(f"{pin} {tcl_source(source)}" for pin, source in sorted(entry["pins"].items()))
        spare = f" {tcl_word(entry['spare'])}" if "spare" in entry else ""
        lines.append(f"  {{{entry['name']} {entry['master']} {{{pins}}}{spare}}}")
    lines.append("}")
    lines.append("set eco_metal {")
    for entry in metal:
        lines.append(f"  {{{tcl_word(entry['from'])} {tcl_word(entry['to'])} {tcl_word(entry['read_net'])} "
                     f"{tcl_word(entry['open_net'] or '')}}}")
    lines.append("}")
    lines.append("set eco_clock_nets {" + " ".join(tcl_word(net) for net in clock_nets) + "}")
    lines.append("set eco_reconnect {")
    for entry in reconnect:
        lines.append(f"  {{{tcl_word(entry['instance'])} {entry['pin']} {tcl_word(entry['old'])} {tcl_source(entry['source'])}}}")
    lines.append("}")
    open(path, "w").write("\n".join(lines) + "\n")


# ---------------------------------------------------------------- spare cells

# Kinds of the spare groups, and how a kind that they lack is built from kinds that they hold. Each step is
# (kind, {pin: source}), a source being a pin of the replaced cell or a step's output (t0, t1, ...); the last
# step drives the replaced cell's output.
SPARE_PINS = {"inv": ("A", "Y"), "buf": ("A", "X"), "nand2": ("A", "B", "Y"), "nor2": ("A", "B", "Y"),
              "a21oi": ("A1", "A2", "B1", "Y"), "o21ai": ("A1", "A2", "B1", "Y"),
              "a22oi": ("A1", "A2", "B1", "B2", "Y"), "mux2": ("A0", "A1", "S", "X")}

BUILT_FROM = {
    "nand3": [("nand2", {"A": "A", "B": "B"}), ("inv", {"A": "t0"}), ("nand2", {"A": "t1", "B": "C"})],
    "nand4": [("nand2", {"A": "A", "B": "B"}), ("nand2", {"A": "C", "B": "D"}), ("nor2", {"A": "t0", "B": "t1"}),
              ("inv", {"A": "t2"})],
    "nor2b": [("inv", {"A": "B_N"}), ("nor2", {"A": "A", "B": "t0"})],
    "nand2b": [("inv", {"A": "A_N"}), ("nand2", {"A": "t0", "B": "B"})],
    "nor3": [("nor2", {"A": "A", "B": "B"}), ("inv", {"A": "t0"}), ("nor2", {"A": "t1", "B": "C"})],
    "and2": [("nand2", {"A": "A", "B": "B"}), ("inv", {"A": "t0"})],
    "or2": [("nor2", {"A": "A", "B": "B"}), ("inv", {"A": "t0"})],
    "and3": [("nand2", {"A": "A", "B": "B"}), ("inv", {"A": "t0"}), ("nand2", {"A": "t1", "B": "C"}),
             ("inv", {"A": "t2"})],
    "a21o": [("a21oi", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("inv", {"A": "t0"})],
    "a221oi": [("a22oi", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}), ("inv", {"A": "t0"}),
               ("nor2", {"A": "t1", "B": "C1"})],
}


def spare_kind(master):
    """The kind of a cell, as the spare cells are named: sg13g2_nand2_1 is nand2, sg13g2_sdfrbpq_1 sdfrbpq"""
    match = re.match(r"sg13g2_([a-z0-9]+?)(_\d+)?$", master)
    return match.group(1) if match else master


def read_spares(path, prefix):
    """Spare cells of a DEF: name, group, kind, master and origin"""
    spares = []
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(" + re.escape(prefix) + r"(\d+)_([a-z0-9]+)_\d+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             line)
            if match and match.group(3) != "tie":
                spares.append({"name": match.group(1), "group": match.group(2), "kind": match.group(3),
                               "master": match.group(4), "place": (int(match.group(5)), int(match.group(6)))})
    return spares


def cover_spares(path, spares, lef_paths, prefix, layer="Metal2", clearance=300):
    """The nets whose routed wires on the layer that reaches the pins pass over a signal pin of each spare. The
    router may have to move such a wire to reach the pin once the spare is taken."""
    pins = {}
    for lef in lef_paths:
        for macro in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", open(lef).read(), re.S):
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", macro.group(2), re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                spans = [(float(rect.group(1)), float(rect.group(2)))
                         for rect in re.finditer(r"RECT\s+(-?[\d.]+)\s+-?[\d.]+\s+(-?[\d.]+)", pin.group(2))]
                if spans:
                    pins.setdefault(macro.group(1), []).append((min(span[0] for span in spans),
                                                                max(span[1] for span in spans)))
    sizes = {}
    for lef in lef_paths:
        for match in re.finditer(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    units = read_units(path)
    text = open(path).read()
    start = text.index("\nNETS")
    cell = 20 * units
    grid = {}
    for block in text[start:text.index("END NETS", start)].split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if name is None or name.group(1).startswith(prefix):
            continue
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+" + layer + r"\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)",
                                block):
            x1, y1 = int(wire.group(1)), int(wire.group(2))
            x2 = x1 if wire.group(3) == "*" else int(wire.group(3))
            y2 = y1 if wire.group(4) == "*" else int(wire.group(4))
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), name.group(1))
            for column in range(box[0] // cell, box[2] // cell + 1):
                for row in range(box[1] // cell, box[3] // cell + 1):
                    grid.setdefault((column, row), []).append(box)
    for spare in spares:
        width, height = sizes[spare["master"]]
        x0, y1 = spare["place"]
        y2 = y1 + round(height * units)
        covered = set()
        for low, high in pins.get(spare["master"], []):
            x1, x2 = x0 + round(low * units) - clearance, x0 + round(high * units) + clearance
            covered |= {box[4] for column in range(x1 // cell, x2 // cell + 1) for row in range(y1 // cell, y2 // cell + 1)
                        for box in grid.get((column, row), []) if box[0] < x2 and box[2] > x1 and box[1] < y2 and box[3] > y1}
        spare["covered"] = sorted(covered)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def check_built_from(cells, masters):
    """Simulate each way of building a kind against the kit's function of the cell it stands for"""
    for kind, steps in BUILT_FROM.items():
        master = next((name for name in cells if spare_kind(name) == kind and not cells[name]["sequential"]), None)
        if master is None:
            continue
        inputs = cells[master]["inputs"]
        output, expression = next(iter(cells[master]["outputs"].items()))
        values = {pin: variable_words(f"check:{pin}") for pin in inputs}
        code, names = compile_function(expression)
        expected = eval(code, {"ONES": ONES, "ZERO": ZERO}, {"v": values})
        for index, (step_kind, pins) in enumerate(steps):
            step_master = masters[step_kind]
            step_code, step_names = compile_function(next(iter(cells[step_master]["outputs"].values())))
            local = {pin: values[source] for pin, source in pins.items()}
            values[f"t{index}"] = eval(step_code, {"ONES": ONES, "ZERO": ZERO}, {"v": local})
        if signature(values[f"t{len(steps) - 1}"]) != signature(expected):
            raise ValueError(f"eco: the spare cells for {kind} do not give {master}'s function")


def map_onto_spares(arguments, cells, spares, cells_out, registers_out, reconnect, nets_out, routed, positions, say):
    """The new gates as spare cells: kinds that the groups lack built from kinds that they hold, each cell on the
    nearest free spare of its kind to the middle of the placed cells that it connects to"""
    masters = {}
    for spare in spares:
        masters.setdefault(spare["kind"], spare["master"])
    check_built_from(cells, masters)
    units = read_units(arguments.routed_def)

    # Expand each gate into spare kinds
    expanded = []
    nets_out = list(nets_out)
    for entry in cells_out:
        kind = spare_kind(entry["master"])
        if kind in masters and kind in SPARE_PINS:
            expanded.append({"name": None, "kind": kind, "master": masters[kind], "pins": dict(entry["pins"]),
                             "from": entry.get("from", entry["name"]), "original": entry["master"]})
            continue
        steps = BUILT_FROM.get(kind)
        if steps is None or any(step_kind not in masters for step_kind, pins in steps):
            raise ValueError(f"eco: no spare kind builds {entry['master']} ({entry.get('from')})")
        output_pin = next(pin for pin in cells[entry["master"]]["outputs"])
        outputs = []
        for index, (step_kind, pins) in enumerate(steps):
            if index == len(steps) - 1:
                output = entry["pins"][output_pin]
            else:
                output = {"new": f"{arguments.prefix}n{len(nets_out)}"}
                nets_out.append(output["new"])
            outputs.append(output)
            connections = {pin: outputs[int(source[1:])] if re.match(r"t\d+$", source) else entry["pins"][source]
                           for pin, source in pins.items()}
            connections[SPARE_PINS[step_kind][-1]] = output
            expanded.append({"name": None, "kind": step_kind, "master": masters[step_kind], "pins": connections,
                             "from": f"{entry.get('from', entry['name'])} ({entry['master']}, part {index + 1} of "
                                     f"{len(steps)})", "original": entry["master"]})
    for index, entry in enumerate(expanded):
        entry["name"] = f"{arguments.prefix}g{index}"

    # Fixed points of each new net: the placed cells that drive or read it
    def driver_place(net):
        driver = routed.driver.get(net)
        return positions.get(driver[0]) if driver and driver[0] != "=" else None

    fixed = {index: [] for index in range(len(expanded))}
    by_new_net = {}
    for index, entry in enumerate(expanded):
        for pin, source in entry["pins"].items():
            if "net" in source and driver_place(source["net"]):
                fixed[index].append(driver_place(source["net"]))
            elif "new" in source:
                by_new_net.setdefault(source["new"], []).append(index)
    for entry in reconnect:
        if "new" in entry["source"] and entry["instance"] in positions:
            for index in by_new_net.get(entry["source"]["new"], []):
                fixed[index].append(positions[entry["instance"]])
    for entry in registers_out:
        for pin, source in entry["pins"].items():
            if "new" in source and "spare_place" in entry:
                for index in by_new_net.get(source["new"], []):
                    fixed[index].append(entry["spare_place"])

    def targets(places):
        """Each cell at the mean of its fixed points and its new neighbours, relaxed a few rounds"""
        result = {}
        for index in range(len(expanded)):
            points = fixed[index] or [place for place in places.values() if place] or \
                [entry["spare_place"] for entry in registers_out if "spare_place" in entry]
            result[index] = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        for _ in range(20):
            moved = {}
            for index, entry in enumerate(expanded):
                points = list(fixed[index])
                for source in entry["pins"].values():
                    for other in by_new_net.get(source.get("new"), []):
                        if other != index:
                            points.append(places.get(other) or result[other])
                if points:
                    moved[index] = (sum(point[0] for point in points) / len(points),
                                    sum(point[1] for point in points) / len(points))
                else:
                    moved[index] = result[index]
            result = moved
        return result

    taken = {entry["spare"] for entry in registers_out if "spare" in entry}

    def assign(goal):
        order = sorted(range(len(expanded)), key=lambda index: (-len(fixed[index]), index))
        chosen = {}
        used = set(taken)
        for index in order:
            free = [spare for spare in spares if spare["kind"] == expanded[index]["kind"] and spare["name"] not in used]
            if not free:
                raise ValueError(f"eco: no free spare {expanded[index]['kind']} left for {expanded[index]['from']}")
            spare = min(free, key=lambda item: (distance(item["place"], goal[index]), item["name"]))
            used.add(spare["name"])
            chosen[index] = spare
        return chosen

    goal = targets({})
    chosen = assign(goal)
    goal = targets({index: spare["place"] for index, spare in chosen.items()})
    chosen = assign(goal)
    for index, entry in enumerate(expanded):
        entry["spare"] = chosen[index]["name"]
        entry["group"] = chosen[index]["group"]
        entry["spare_place"] = chosen[index]["place"]
        entry["distance"] = distance(chosen[index]["place"], goal[index]) / units
    kinds = {}
    for entry in expanded + [entry for entry in registers_out if "spare" in entry]:
        kind = entry.get("kind") or spare_kind(entry["master"])
        kinds[kind] = kinds.get(kind, 0) + 1
    say(f"{len(cells_out)} new gates map onto {len(expanded)} spare gates and {len(registers_out)} spare flip-flops: " +
        ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    return expanded, nets_out


def read_units(path):
    for line in open(path):
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            return int(match.group(1))
    raise ValueError(f"eco: no units in {path}")


def read_positions(path):
    """Cell origins of a DEF, by the netlist's name"""
    positions = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                positions[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return positions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--opaque", nargs="+", default=[], help="Liberty files of pads and macros, for pin directions")
    parser.add_argument("--passive", nargs="*", default=["bondpad_70x70"], help="cells that drive nothing")
    parser.add_argument("--partition-lef", help="LEF of the partition, for its pin directions")
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the release")
    parser.add_argument("--routed-def", required=True, help="routed DEF of the release, for the cells' places")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--max-fanout", type=int, default=8, help="the cells' fanout limit, which a reused net must keep")
    parser.add_argument("--spare-reach", type=float, default=250.0,
                        help="microns within which a register may take a like clock or scan enable net")
    parser.add_argument("--scan-twins", default="sg13g2_dfrbp_1:sg13g2_sdfrbp_1,sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1")
    parser.add_argument("--spares", action="store_true",
                        help="a metal-only patch: new cells are spare cells of the routed DEF, and no cell is removed")
    parser.add_argument("--spare-prefix", default="spare_g", help="name of a spare cell up to its group number")
    parser.add_argument("--cell-lef", nargs="*", default=[], help="LEF of the standard cells, for the spares' sizes")
    parser.add_argument("--inverter", default="sg13g2_inv_2", help="spare cell that gives a net's complement")
    parser.add_argument("--metal-bits", default=r"g_metal_revision\[(\d+)\]\.u_metal_bit/u_(?:high|low)$",
                        help="tie cells of the metal-programmable bits, the bit number as the first group")
    parser.add_argument("--output", required=True, help="patch as JSON")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", help="patch as Tcl lists for the layout stage")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    opaque = {}
    for path in arguments.opaque:
        for name, cell in read_liberty([path]).items():
            opaque[name] = set(cell["outputs"])
    if arguments.partition_lef:
        text = open(arguments.partition_lef).read()
        macro = re.search(r"MACRO\s+(\S+)", text).group(1)
        opaque[macro] = set(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+OUTPUT", text))
    for name in arguments.passive:
        opaque[name] = set()
    Simulation.opaque_outputs = opaque
    Simulation.metal_bits = re.compile(arguments.metal_bits)

    report = []

    def say(line):
        print("eco: " + line)
        report.append(line)

    release = Simulation(Netlist(arguments.release), cells)
    patched = Simulation(Netlist(arguments.patched), cells)
    routed = Simulation(Netlist(arguments.routed), cells)

    # Metal bits whose read net moves from one tie cell to the other
    def metal_drivers(simulation):
        found = {}
        for name, (master, pins) in simulation.netlist.instances.items():
            bit = Simulation.metal_bits.search(name)
            if bit:
                net = next(iter(pins.values()), None)
                found.setdefault(int(bit.group(1)), {})[name] = net if simulation.loads.get(net) else None
        return found

    metal = []
    release_bits = metal_drivers(release)
    patched_bits = metal_drivers(patched)
    routed_bits = metal_drivers(routed)
    if set(release_bits) != set(patched_bits) or set(release_bits) != set(routed_bits):
        say("FAIL the metal bits differ between the netlists")
        sys.exit(1)
    for bit in sorted(release_bits):
        def reading(drivers):
            names = [name for name, net in drivers.items() if net is not None]
            if len(names) != 1:
                say(f"FAIL metal bit {bit} is read from {len(names)} tie cells")
                sys.exit(1)
            return names[0].rsplit("/", 1)[1]
        before, after, now = reading(release_bits[bit]), reading(patched_bits[bit]), reading(routed_bits[bit])
        if before != now:
            say(f"FAIL metal bit {bit} reads u_{before} in the synthesized release and u_{now} in the routed one")
            sys.exit(1)
        if before != after:
            cells_of = {name.rsplit("/", 1)[1]: name for name in routed_bits[bit]}
            read_net = routed_bits[bit][cells_of[before]]
            other = routed.netlist.instances[cells_of[after]][1]
            open_net = next(iter(other.values()), None)
            metal.append({"bit": bit, "from": cells_of[before], "to": cells_of[after], "read_net": read_net,
                          "open_net": open_net})
            say(f"metal bit {bit}: the read net {read_net} moves from {cells_of[before]} to {cells_of[after]}")
    if metal and not arguments.spares:
        say("FAIL a metal bit changes, which only a metal-only patch (--spares) rewires")
        sys.exit(1)

    spares = read_spares(arguments.routed_def, arguments.spare_prefix) if arguments.spares else []
    if arguments.spares:
        groups = sorted({spare["group"] for spare in spares})
        say(f"{len(spares)} spare cells in {len(groups)} groups")
        if spares:
            cover_spares(arguments.routed_def, spares, arguments.cell_lef, arguments.spare_prefix)
            say(f"{sum(1 for spare in spares if spare['covered'])} of them with a pin under another net's Metal2")
        if not spares:
            say("FAIL no spare cells in the routed DEF")
            sys.exit(1)

    # Changed and new sinks
    release_sinks = sinks(release)
    patched_sinks = sinks(patched)
    changed = []
    added = []
    for key, net in sorted(patched_sinks.items()):
        if key not in release_sinks:
            added.append(key)
        elif signature(patched.value(net)) != signature(release.value(release_sinks[key])):
            changed.append(key)
    removed = sorted(set(release_sinks) - set(patched_sinks))
    say(f"{len(patched_sinks)} register, macro and port inputs compared, {len(changed)} changed, "
        f"{len(added)} new, {len(removed)} gone")
    for key in changed:
        say(f"changed {key}")
    for key in added:
        say(f"new {key}")
    for key in removed:
        say(f"gone {key}")
    if removed:
        say("FAIL the patch removes register or macro inputs, which this script does not handle")
        sys.exit(1)

    # Functions that the routed netlist has, by signature, on nets that no clock reaches. A metal bit's open tie
    # output and a spare group's tie nets are constants that a later metal change may move, so they are left out.
    available = {}
    for net in list(routed.driver) + [port for port, direction in routed.netlist.ports.items() if direction == "input"]:
        if net.startswith("clknet") or "clock" in net:
            continue
        driver = routed.driver.get(net)
        if driver and driver[0] != "=" and (Simulation.metal_bits.search(driver[0]) and not routed.loads.get(net) or
                                            driver[0].startswith(arguments.spare_prefix)):
            continue
        available.setdefault(signature(routed.value(net)), []).append(net)

    # New registers, by the cell names of the patched netlist
    new_registers = {}
    for key in added:
        register, pin = key.rsplit("/", 1)
        for name, (master, pins) in patched.netlist.instances.items():
            if register_name(name) == register and cells.get(master, {}).get("sequential"):
                new_registers[name] = (master, pins)
    for key in added:
        if key.rsplit("/", 1)[0] not in {register_name(name) for name in new_registers}:
            say(f"FAIL the new input {key} is not a register's; only new registers are handled")
            sys.exit(1)

    # Build each changed or new input from the routed netlist's nets where it can. A net that would then drive
    # more than the fanout limit is not reused, and its function is built again from the patched netlist.
    positions = read_positions(arguments.routed_def)

    def driver_place(net):
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "=" or driver[0] not in positions:
            return None
        return positions[driver[0]]

    def nearest(candidates, place):
        """The candidate whose driver lies nearest the place, the first one where places are unknown"""
        if not candidates or place is None:
            return candidates[0] if candidates else None
        return min(candidates, key=lambda net: abs(driver_place(net)[0] - place[0]) + abs(driver_place(net)[1] - place[1])
                   if driver_place(net) else float("inf"))

    units = read_units(arguments.routed_def)
    reach = arguments.spare_reach * units

    def buffer_pins(master):
        cell = cells.get(master)
        if cell is None or cell["sequential"] or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
            return None
        return cell["inputs"][0], next(iter(cell["outputs"]))

    def like_nets(net):
        """Nets driven by a buffer of the same cell as the net's driver, with the same function"""
        driver = routed.driver.get(net)
        master = routed.netlist.instances[driver[0]][0]
        words = signature(routed.value(net))
        found = []
        for name, (other_master, pins) in routed.netlist.instances.items():
            if other_master == master:
                output = pins.get(buffer_pins(master)[1])
                if output and signature(routed.value(output)) == words:
                    found.append(output)
        return found

    def make_patch(excluded):
        near = [None]
        extra = {}
        branches = {}

        def load_count(net):
            return len(routed.loads.get(net, [])) + extra.get(net, 0)

        def take(net):
            extra[net] = extra.get(net, 0) + 1
            return {"net": net}

        def nearest_spare(candidates, place):
            spare = [net for net in candidates if load_count(net) < arguments.max_fanout and driver_place(net) and
                     place and abs(driver_place(net)[0] - place[0]) + abs(driver_place(net)[1] - place[1]) <= reach]
            return nearest(spare, place) if spare else None

        def spare_source(net, place, clock):
            """A register pin's net, a like net nearby where it is at the fanout limit, or a new branch beside its
            buffer, on the buffer's own input or on that of a like buffer nearby"""
            if arguments.spares and place is not None:
                # The nearest like net with a load to spare, since the spare stands away from the neighbour
                driver = routed.driver.get(net)
                master = routed.netlist.instances[driver[0]][0] if driver and driver[0] != "=" else None
                if master is not None and buffer_pins(master) is not None:
                    other = nearest_spare([net] + [candidate for candidate in like_nets(net) if candidate != net and
                                                   same_level(candidate, net)], place)
                    if other:
                        return take(other)
            if load_count(net) < arguments.max_fanout:
                return take(net)
            driver = routed.driver.get(net)
            master = routed.netlist.instances[driver[0]][0] if driver and driver[0] != "=" else None
            if master is None or buffer_pins(master) is None:
                raise ValueError(f"eco: {net} is at the fanout limit and has no buffer to branch beside")
            other = nearest_spare([candidate for candidate in like_nets(net) if candidate != net and
                                   same_level(candidate, net)], place)
            if other:
                say(f"{net} is at the fanout limit; the new register takes {other}")
                return take(other)
            if net in branches and branches[net][1] < arguments.max_fanout:
                branches[net][1] += 1
                return {"new": branches[net][0]}
            input_pin, output_pin = buffer_pins(master)
            parent = routed.netlist.instances[driver[0]][1][input_pin]
            if load_count(parent) >= arguments.max_fanout:
                parent = nearest_spare([candidate for candidate in like_parents(parent, master)
                                        if same_level(candidate, parent)], positions.get(driver[0]))
                if parent is None:
                    raise ValueError(f"eco: {net} and the nets above like buffers near it are at the fanout limit")
            take(parent)
            index = len([entry for entry in cells_out if "branch" in entry["name"]])
            branch_net = f"{arguments.prefix}branch{index}_net"
            nets_out.append(branch_net)
            if clock:
                clock_nets.append(branch_net)
            cells_out.append({"name": f"{arguments.prefix}branch{index}", "master": master, "from": driver[0],
                              "pins": {input_pin: {"net": parent}, output_pin: {"new": branch_net}}})
            branches[net] = [branch_net, 1]
            say(f"{net} and like nets nearby are at the fanout limit; {arguments.prefix}branch{index} ({master}) "
                f"branches beside {driver[0]} from {parent}")
            return {"new": branch_net}

        def same_level(candidate, net):
            """Whether the candidate's loads are cells of the same kinds as the net's, so that it sits at the
            same depth of its tree (leaves feed registers, the level above feeds leaf buffers)"""
            def kinds(name):
                return {routed.netlist.instances[load][0] for load, pin in routed.loads.get(name, []) if load != "="}
            return kinds(candidate) <= kinds(net) | {master for master in kinds(net)} and bool(kinds(candidate)) and \
                all(cells.get(master, {}).get("sequential") == any(cells.get(other, {}).get("sequential")
                                                                   for other in kinds(net)) for master in kinds(candidate))

        def like_parents(parent, master):
            """Input nets of buffers of the same cell whose input has the parent's function"""
            words = signature(routed.value(parent))
            input_pin = buffer_pins(master)[0]
            found = []
            for name, (other_master, pins) in routed.netlist.instances.items():
                if other_master == master and pins.get(input_pin) and signature(routed.value(pins[input_pin])) == words:
                    found.append(pins[input_pin])
            return sorted(set(found))

        # Build each changed or new input from the routed netlist's nets where it can
        twins = dict(item.split(":") for item in arguments.scan_twins.split(","))
        cells_out = []
        nets_out = []
        clock_nets = []
        built = {}
        register_nets = {}
        for name, (master, pins) in new_registers.items():
            for pin, net in pins.items():
                if pin in cells[master]["outputs"]:
                    register_nets[net] = name

        def build(net):
            if net in built:
                return built[net]
            if net in register_nets:
                built[net] = {"new": net}
                return built[net]
            words = patched.value(net)
            found = nearest([other for other in available.get(signature(words), []) if other not in excluded], near[0])
            if found is not None:
                built[net] = {"net": found}
                return built[net]
            if net in ("1'b0", "1'b1"):
                built[net] = {"const": net}
                return built[net]
            driver = patched.driver.get(net)
            if arguments.spares:
                # Pass through buffers, which a spare gate's output drives as well
                if driver is not None and driver[0] != "=" and patched.cut_key(net) is None:
                    master = patched.netlist.instances[driver[0]][0]
                    pins = patched.netlist.instances[driver[0]][1]
                    through = buffer_pins(master)
                    if through and cells[master]["outputs"][through[1]] == through[0] and through[0] in pins:
                        built[net] = build(pins[through[0]])
                        return built[net]
                # Take the complement through a spare inverter where the net itself is at the fanout limit
                found = nearest([other for other in available.get(signature(~words), []) if other not in excluded],
                                near[0])
                if found is not None:
                    output = f"{arguments.prefix}n{len(nets_out)}"
                    nets_out.append(output)
                    built[net] = {"new": output}
                    cells_out.append({"name": f"{arguments.prefix}g{len(cells_out)}", "master": arguments.inverter,
                                      "pins": {"A": {"net": found}, "Y": {"new": output}}, "from": f"complement of {net}"})
                    return built[net]
            if driver is None or driver[0] == "=" or patched.cut_key(net) is not None:
                raise ValueError(f"eco: the cut point {net} of the patched netlist has no net in the routed netlist")
            name, pin = driver
            master, pins = patched.netlist.instances[name]
            index = len(cells_out)
            output = f"{arguments.prefix}n{len(nets_out)}"
            nets_out.append(output)
            built[net] = {"new": output}
            connections = {pin: {"new": output}}
            entry = {"name": f"{arguments.prefix}g{index}", "master": master, "pins": connections, "from": name}
            cells_out.append(entry)
            for input_pin in cells[master]["inputs"]:
                if input_pin in pins:
                    connections[input_pin] = build(pins[input_pin])
            return built[net]

        registers_out = []
        taken_registers = set()
        for name, (master, pins) in sorted(new_registers.items()):
            entry = {"name": name, "master": twins.get(master, master), "pins": {}}
            below = re.match(r"(.*)\[(\d+)\]$", register_name(name))
            near[0] = None
            if below:
                neighbour_name = f"{below.group(1)}[{int(below.group(2)) - 1}]"
                near[0] = next((positions[other] for other in positions if register_name(other) == neighbour_name), None)
            if arguments.spares:
                # The nearest free spare flip-flop to the register one bit below, whose nets it shares
                kind = spare_kind(entry["master"])
                free = [spare for spare in spares if spare["kind"] == kind and spare["name"] not in taken_registers]
                if near[0] is None or not free:
                    say(f"FAIL no spare {kind} for the register {name}")
                    sys.exit(1)
                spare = min(free, key=lambda item: distance(item["place"], near[0]))
                taken_registers.add(spare["name"])
                entry["spare"] = spare["name"]
                entry["spare_place"] = spare["place"]
                entry["target"] = near[0]
                near[0] = spare["place"]
            for pin, net in pins.items():
                if pin in cells[master]["outputs"]:
                    entry["pins"][pin] = {"new": net}
                    nets_out.append(net)
                elif pin != "CLK":
                    entry["pins"][pin] = build(net)
            # The clock of the register one bit below, which the same process clocks
            match = re.match(r"(.*)\[(\d+)\]$", register_name(name))
            neighbour = None
            if match:
                below = f"{match.group(1)}[{int(match.group(2)) - 1}]"
                for other in routed.netlist.instances:
                    if register_name(other) == below:
                        neighbour = other
            if neighbour is None:
                say(f"FAIL no neighbour register for {name}")
                sys.exit(1)
            clock_new = signature(patched.value(pins["CLK"]))
            neighbour_patched = [other for other in patched.netlist.instances if register_name(other) == register_name(neighbour)]
            clock_neighbour = signature(patched.value(patched.netlist.instances[neighbour_patched[0]][1]["CLK"]))
            if clock_new != clock_neighbour:
                say(f"FAIL {name} and {neighbour} have different clocks in the patched netlist")
                sys.exit(1)
            # The reset of the register one bit below, which has the same function
            neighbour_reset = routed.netlist.instances[neighbour][1]["RESET_B"]
            if signature(routed.value(neighbour_reset)) != signature(patched.value(pins["RESET_B"])):
                say(f"FAIL {name} and {neighbour} have different resets")
                sys.exit(1)
            if neighbour_reset not in excluded:
                entry["pins"]["RESET_B"] = {"net": neighbour_reset}
            # The clock and scan enable of the neighbour, or of a like net with a load to spare
            for pin in ("CLK", "SCE"):
                entry["pins"][pin] = spare_source(routed.netlist.instances[neighbour][1][pin],
                                                  near[0] if arguments.spares else positions.get(neighbour), pin == "CLK")
            entry["neighbour"] = neighbour
            registers_out.append(entry)

        reconnect = []
        for key in changed:
            register, pin = key.rsplit("/", 1)
            targets = [name for name in routed.netlist.instances if register_name(name) == register] if not key.startswith("port:") else []
            if len(targets) != 1:
                say(f"FAIL {key} names {len(targets)} cells of the routed netlist")
                sys.exit(1)
            target = targets[0]
            near[0] = positions.get(target)
            source = build(patched_sinks[key])
            old = routed.netlist.instances[target][1].get(pin)
            reconnect.append({"instance": target, "pin": pin, "old": old, "source": source})


        return cells_out, registers_out, reconnect, nets_out, clock_nets

    excluded = set()
    for attempt in range(20):
        cells_out, registers_out, reconnect, nets_out, clock_nets = make_patch(excluded)
        uses = {}
        for entry in cells_out + registers_out:
            for source in entry["pins"].values():
                if "net" in source:
                    uses[source["net"]] = uses.get(source["net"], 0) + 1
        for entry in reconnect:
            if "net" in entry["source"]:
                uses[entry["source"]["net"]] = uses.get(entry["source"]["net"], 0) + 1
        over = {net for net, count in uses.items() if len(routed.loads.get(net, [])) + count > arguments.max_fanout}
        if not over:
            break
        say(f"not reused, for the fanout limit of {arguments.max_fanout}: {' '.join(sorted(over))}")
        excluded |= over
    else:
        say("FAIL no patch within the fanout limit")
        sys.exit(1)

    if arguments.spares:
        cells_out, nets_out = map_onto_spares(arguments, cells, spares, cells_out, registers_out, reconnect, nets_out,
                                              routed, positions, say)

    # Gates of the routed netlist that drive nothing once the inputs move, back towards the registers
    used = {source["net"] for entry in cells_out + registers_out for source in entry["pins"].values() if "net" in source}
    used |= {entry["source"]["net"] for entry in reconnect if "net" in entry["source"]}
    loads = {net: list(items) for net, items in routed.loads.items()}
    for entry in reconnect:
        loads[entry["old"]].remove((entry["instance"], entry["pin"]))
    swept = []
    swept_nets = []
    touched = set()
    loose = [entry["old"] for entry in reconnect]
    while loose:
        net = loose.pop(0)
        touched.add(net)
        if loads.get(net) or net in used or routed.netlist.ports.get(net) == "output":
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "=":
            continue
        name, pin = driver
        master, pins = routed.netlist.instances[name]
        cell = cells.get(master)
        if cell is None or cell["sequential"] or re.search(r"tie", master) or \
                any(other != pin and pins.get(other) for other in cell["outputs"]):
            continue
        swept.append((name, master))
        swept_nets.append(net)
        for input_pin in cell["inputs"]:
            if input_pin in pins:
                loads[pins[input_pin]].remove((name, input_pin))
                loose.append(pins[input_pin])
    touched -= set(swept_nets)
    if arguments.spares:
        # A metal-only patch leaves them in place, with their inputs as they are
        touched = {entry["old"] for entry in reconnect}
        swept_nets = []

    # Routed nets that gain or lose pins
    for entry in cells_out + registers_out:
        for pin, source in entry["pins"].items():
            if "net" in source:
                touched.add(source["net"])
    if not arguments.spares:
        for entry in registers_out:
            touched.add(routed.netlist.instances[entry["neighbour"]][1]["SCD"])
    if arguments.spares:
        # The spares leave their tie nets, and a moved metal bit changes its read net's driver
        ties = {}
        for line in open(arguments.routed).read().split(";"):
            match = re.match(r"\s*\w+\s+\\?(\S+)\s*\((.*)\)\s*$", line, re.S)
            if match and any(match.group(1) == entry.get("spare") for entry in cells_out + registers_out):
                ties[match.group(1)] = set(re.findall(r"\((" + re.escape(arguments.spare_prefix) + r"\d+_tie_\d+)\)",
                                                      match.group(2)))
        for names in ties.values():
            touched |= names
        # The open tie output has no load before or after, so it needs no wire
        for entry in metal:
            touched.add(entry["read_net"])
        # Each new register splits one chain net, ahead of a register that the layout stage chooses, and the
        # router may move a net whose wire passes over a taken spare's pin
        chain_nets = len(registers_out)
        taken = {entry["spare"] for entry in cells_out + registers_out}
        over = sorted(set().union(*[spare["covered"] for spare in spares if spare["name"] in taken]) - touched)
        nets_needed = len(nets_out) + len(touched) + chain_nets + len(over)
        say(f"the patch needs: cells_added 0, cells_removed 0, spare cells taken {len(cells_out) + len(registers_out)}, "
            f"nets {nets_needed} ({len(nets_out)} new, {len(touched)} routed nets that gain or lose pins, "
            f"{len(set().union(*ties.values()))} of them spare tie nets, {chain_nets} scan chain nets that the new "
            f"registers split, and {len(over)} nets over the taken spares' pins, which the router may move)")
        say(f"over the taken spares' pins: {' '.join(over)}")
        for name, master in swept:
            say(f"idle {name} {master}: stays in place and drives nothing")
    else:
        supplies = 2
        nets_needed = len(nets_out) + len(touched) + len(swept_nets) + supplies
        say(f"the patch needs: cells_added {len(cells_out) + len(registers_out)}, cells_removed {len(swept)}, "
            f"nets {nets_needed} ({len(nets_out)} new, {len(touched)} routed nets that gain or lose pins, "
            f"{len(swept_nets)} removed with the swept gates, and the {supplies} supply nets that the new cells join)")
        for name, master in swept:
            say(f"sweep {name} {master}")

    say(f"{len(cells_out)} logic cells and {len(registers_out)} registers to add, {len(reconnect)} inputs to reconnect")
    for entry in registers_out:
        say(f"register {entry['name']} ({entry['master']}) beside {entry['neighbour']}" +
            (f" on {entry['spare']}, {distance(entry['spare_place'], entry['target']) / units:.1f} um from it"
             if "spare" in entry else ""))
    for entry in cells_out:
        pins = ", ".join(f"{pin}={next(iter(value.values()))}" for pin, value in sorted(entry["pins"].items())
                         if isinstance(value, dict))
        say(f"cell {entry['name']} {entry['master']}: {pins}" +
            (f" on {entry['spare']} (group {entry['group']}, {entry['distance']:.1f} um from its target), "
             f"for {entry['from']}" if "spare" in entry else ""))
    for entry in reconnect:
        say(f"reconnect {entry['instance']}/{entry['pin']} from {entry['old']} to {next(iter(entry['source'].values()))}")

    if arguments.tcl:
        write_tcl(arguments.tcl, cells_out, registers_out, reconnect, clock_nets, metal)
    json.dump({"cells": cells_out, "registers": registers_out, "reconnect": reconnect, "nets": nets_out,
               "changed": changed, "added": added, "metal": metal, "idle": swept, "touched": sorted(touched)},
              open(arguments.output, "w"), indent=1)
    open(arguments.report, "w").write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
