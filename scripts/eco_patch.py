#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_patch.py
# Functional patch of a routed netlist onto spare cells
# ----------------------------------------------------------------------
"""Derives the functional patch that turns a routed netlist (the start)
into the function of a newly synthesized one (the reference), maps it onto
the start's spare cells and writes it as layout commands.

Both netlists are simulated from the same random register, port and macro
values, so every net has a signature. A register whose next state (data
input, and the enable of its clock gate) differs between them is changed.
The patch of a changed register is the reference's fan-in cone of its data
input, cut wherever a net of the start has the same signature or its
complement. Loads of a start register can be moved to a new net given as
an OR with another register (--or-with), where the reference merged such a
term into wider logic, and the loads of any start net to a new function
of it. The patched start is simulated again with fresh values, and every
register, output and macro input must match the reference, or the script
fails. The equivalence check proves it later.
"""

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1

# ----------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {"inputs": [], "outputs": {}, "sequential": False, "clock_gate": False}
            if re.search(r"\n\s*(ff|latch|statetable)\s*\(", body):
                cell["sequential"] = True
            if "clock_gating_integrated_cell" in body:
                cell["clock_gate"] = True
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                k = pin_start
                while depth and k < len(body):
                    if body[k] == "{":
                        depth += 1
                    elif body[k] == "}":
                        depth -= 1
                    k += 1
                pin_body = body[pin_start:k]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def python_function(text):
    expression = text.replace("!", " ~").replace("+", "|").replace("*", "&").replace("^", "^")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return expression.strip()


# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

NAME = r"(\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+" + NAME + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        self.top = clean(module.group(1))
        body = module.group(3)
        self.inputs = []
        self.outputs = []
        for kind, width, names in re.findall(r"\b(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
            for port in names.split(","):
                port = clean(port)
                bits = [port]
                if width:
                    high, low = [int(x) for x in re.findall(r"\d+", width)]
                    bits = [f"{port}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.assigns = [(clean(a), clean(b)) for a, b in
                        re.findall(r"\bassign\s+" + NAME + r"\s*=\s*(\S+?)\s*;", body)]
        self.instances = {}
        for cell, name, pins in re.findall(r"\n\s*([A-Za-z_]\w*)\s+" + NAME + r"\s*\((.*?)\);", body, re.S):
            if cell in ("input", "output", "wire", "assign", "module", "reg"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                if net:
                    connections[pin] = clean(net)
            self.instances[clean(name)] = (cell, connections)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            info = cells.get(cell)
            for pin, net in connections.items():
                if info and pin in info["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in self.assigns:
            self.driver[target] = ("=assign", source)
            self.loads[source].append(("=assign", target))

    def kind(self, name):
        cell = self.instances[name][0]
        info = self.cells.get(cell)
        if info is None:
            return "macro"
        if info["clock_gate"]:
            return "clock_gate"
        if info["sequential"]:
            return "register"
        if not info["inputs"]:
            return "tie"
        return "gate"

    def registers(self):
        return [name for name in self.instances if self.kind(name) == "register"]


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------


class Values:
    """Random values of the sources, shared by both netlists by name."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.known = {}

    def get(self, key):
        if key not in self.known:
            self.known[key] = self.random.getrandbits(WIDTH)
        return self.known[key]


def constant(net):
    if re.fullmatch(r"1'b0|1'h0|0", net):
        return 0
    if re.fullmatch(r"1'b1|1'h1|1", net):
        return MASK
    return None


class Simulator:
    def __init__(self, netlist, values, held):
        self.netlist = netlist
        self.values = values
        self.held = held
        self.memo = {}
        self.compiled = {}

    def source(self, name, pin):
        netlist = self.netlist
        kind = netlist.kind(name)
        cell = netlist.instances[name][0]
        if kind == "register":
            value = self.values.get("reg:" + name)
            function = netlist.cells[cell]["outputs"][pin] or ""
            # Q and QN of one register are complements
            return value if "N" in function.replace("IQNN", "") or pin.endswith("N") else value ^ MASK
        if kind == "macro":
            return self.values.get(f"macro:{name}/{pin}")
        if kind == "clock_gate":
            return 0
        function = netlist.cells[cell]["outputs"][pin]
        return MASK if function and function.strip() == "1" else 0

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        fixed = constant(net)
        if fixed is not None:
            return fixed
        stack = [net]
        pending = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in pending and self.netlist.driver.get(current, ("", ""))[0] != "=assign":
                driver = self.netlist.driver.get(current)
                name = driver[0] if driver else None
                if name and self.netlist.kind(name) == "gate":
                    inputs = self.netlist.instances[name][1]
                    if all(n in self.memo or constant(n) is not None
                           for p, n in inputs.items() if p in self.netlist.cells[self.netlist.instances[name][0]]["inputs"]):
                        pass
                    elif stack.count(current) > 1:
                        raise RuntimeError(f"combinational loop through {current}")
            pending.add(current)
            fixed = constant(current)
            if fixed is not None:
                self.memo[current] = fixed
                stack.pop()
                continue
            if current in self.held:
                self.memo[current] = self.held[current]
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                if current in self.netlist.inputs:
                    self.memo[current] = self.values.get("port:" + current)
                else:
                    self.memo[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "=assign":
                if pin in self.memo or constant(pin) is not None:
                    self.memo[current] = self.memo.get(pin, constant(pin))
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            if self.netlist.kind(name) != "gate":
                self.memo[current] = self.source(name, pin)
                stack.pop()
                continue
            cell, connections = self.netlist.instances[name]
            info = self.netlist.cells[cell]
            missing = [connections[p] for p in info["inputs"]
                       if p in connections and connections[p] not in self.memo and constant(connections[p]) is None]
            if missing:
                stack.extend(missing)
                continue
            self.memo[current] = self.evaluate(cell, pin, connections)
            stack.pop()
        return self.memo[net]

    def evaluate(self, cell, pin, connections):
        key = (cell, pin)
        if key not in self.compiled:
            info = self.netlist.cells[cell]
            self.compiled[key] = compile(python_function(info["outputs"][pin]), cell, "eval")
        scope = {"MASK": MASK}
        for input_pin in self.netlist.cells[cell]["inputs"]:
            net = connections.get(input_pin)
            if net is None:
                scope[input_pin] = 0
            else:
                fixed = constant(net)
                scope[input_pin] = fixed if fixed is not None else self.memo[net]
        return eval(self.compiled[key], scope) & MASK


def clock_gate_of(netlist, name):
    """The clock gate ahead of a register's clock pin, through buffers."""
    net = netlist.instances[name][1].get("CLK")
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "=assign":
            return None
        inst = driver[0]
        kind = netlist.kind(inst)
        if kind == "clock_gate":
            return inst
        cell, connections = netlist.instances[inst]
        inputs = [p for p in netlist.cells[cell]["inputs"] if p in connections]
        if kind != "gate" or len(inputs) != 1:
            return None
        net = connections[inputs[0]]
    return None


def next_state(simulator, name):
    netlist = simulator.netlist
    cell, connections = netlist.instances[name]
    data = simulator.net(connections["D"]) if "D" in connections else 0
    gate = clock_gate_of(netlist, name)
    enable = MASK
    if gate is not None:
        gate_pins = netlist.instances[gate][1]
        enable = simulator.net(gate_pins["ENA"])
    return data, enable, gate


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------


class Node:
    """A node of the patch: an AND of two literals, or a leaf."""

    def __init__(self, kind, a=None, b=None, net=None):
        self.kind = kind
        self.a = a
        self.b = b
        self.net = net


def parse_function(text, pins):
    """Liberty function as a tree of ('and'|'or'|'not'|'var'|'const', ...)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()+*^']|1|0", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expr():
        node = term()
        while peek() in ("+", "^"):
            operator = take()
            other = term()
            node = ("or", node, other) if operator == "+" else ("xor", node, other)
        return node

    def term():
        node = factor()
        while peek() == "*" or (peek() not in (None, "+", "^", ")", "*")):
            if peek() == "*":
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expr()
            take()
        elif token in ("1", "0"):
            node = ("const", token == "1")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return expr()


class Patch:
    """Builds the patch as an AIG over start nets, then maps it."""

    def __init__(self, start_index, start_sim):
        self.start_index = start_index
        self.start_sim = start_sim
        self.ands = {}
        self.nodes = []
        self.leaves = {}

    def leaf(self, net):
        if net not in self.leaves:
            self.nodes.append(Node("leaf", net=net))
            self.leaves[net] = len(self.nodes) - 1
        return (self.leaves[net], False)

    def conjoin(self, a, b):
        if a > b:
            a, b = b, a
        key = (a, b)
        if key not in self.ands:
            self.nodes.append(Node("and", a, b))
            self.ands[key] = len(self.nodes) - 1
        return (self.ands[key], False)

    def exclusive(self, a, b):
        # XOR of two literals, kept whole so that one AOI22 can take it
        negative = a[1] != b[1]
        a, b = (a[0], False), (b[0], False)
        if a > b:
            a, b = b, a
        key = ("xor", a, b)
        if key not in self.ands:
            self.nodes.append(Node("xor", a, b))
            self.ands[key] = len(self.nodes) - 1
        return (self.ands[key], negative)

    @staticmethod
    def invert(literal):
        return (literal[0], not literal[1])

    def build(self, tree, scope):
        kind = tree[0]
        if kind == "var":
            return scope[tree[1]]
        if kind == "const":
            raise ValueError("constant inside a patch gate")
        if kind == "not":
            return self.invert(self.build(tree[1], scope))
        left = self.build(tree[1], scope)
        right = self.build(tree[2], scope)
        if kind == "and":
            return self.conjoin(left, right)
        if kind == "or":
            return self.invert(self.conjoin(self.invert(left), self.invert(right)))
        both = self.conjoin(left, right)
        neither = self.conjoin(self.invert(left), self.invert(right))
        return self.invert(self.conjoin(self.invert(both), self.invert(neither)))


# ----------------------------------------------------------------------
# Mapping onto spare kinds
# ----------------------------------------------------------------------


class Mapper:
    """NAND2, NOR2, AOI22 and INV gates for the patch nodes. Each node's
    two polarities are costed bottom up, and a leaf's complement is free
    where the start already has it."""

    def __init__(self, patch, complement_of):
        self.patch = patch
        self.complement_of = complement_of
        self.gates = []
        self.made = {}
        self.count = 0
        self.cost = {}

    def new_net(self):
        self.count += 1
        return f"eco_b1_net_{self.count}"

    def literal_cost(self, literal):
        node, negative = literal
        if node not in self.cost:
            self.costs(node)
        return self.cost[node][negative]

    def costs(self, node):
        entry = self.patch.nodes[node]
        if entry.kind == "leaf":
            self.cost[node] = (0, 0 if self.complement_of(entry.net) else 1)
            return
        a, b = entry.a, entry.b
        if entry.kind == "xor":
            inputs = sum(self.literal_cost((x[0], p)) for x in (a, b) for p in (False, True))
            self.cost[node] = (1 + inputs, 1 + inputs)
            return
        nor = 1 + self.literal_cost((a[0], not a[1])) + self.literal_cost((b[0], not b[1]))
        nand = 1 + self.literal_cost(a) + self.literal_cost(b)
        self.cost[node] = (min(nor, nand + 1), min(nand, nor + 1))

    def net_of(self, literal):
        node, negative = literal
        key = (node, negative)
        if key in self.made:
            return self.made[key]
        entry = self.patch.nodes[node]
        self.literal_cost(literal)
        if entry.kind == "leaf":
            if not negative:
                net = entry.net
            else:
                net = self.complement_of(entry.net)
                if not net:
                    net = self.new_net()
                    self.gates.append(("INV", [entry.net], net))
            self.made[key] = net
            return net
        a, b = entry.a, entry.b
        net = self.new_net()
        if entry.kind == "xor":
            # AOI22 gives ~(a b + ~a ~b), the XOR, or with b inverted the XNOR
            inputs_a = [self.net_of((a[0], False)), self.net_of((a[0], True))]
            inputs_b = [self.net_of((b[0], False)), self.net_of((b[0], True))]
            if not negative:
                pins = [inputs_a[0], inputs_b[0], inputs_a[1], inputs_b[1]]
            else:
                pins = [inputs_a[0], inputs_b[1], inputs_a[1], inputs_b[0]]
            self.gates.append(("AOI22", pins, net))
            self.made[key] = net
            return net
        nor = 1 + self.literal_cost((a[0], not a[1])) + self.literal_cost((b[0], not b[1]))
        nand = 1 + self.literal_cost(a) + self.literal_cost(b)
        if not negative:
            if nor <= nand + 1:
                self.gates.append(("NOR2", [self.net_of((a[0], not a[1])), self.net_of((b[0], not b[1]))], net))
            else:
                self.gates.append(("INV", [self.net_of((node, True))], net))
        else:
            if nand <= nor + 1:
                self.gates.append(("NAND2", [self.net_of(a), self.net_of(b)], net))
            else:
                self.gates.append(("INV", [self.net_of((node, False))], net))
        self.made[key] = net
        return net


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------


def signature_index(netlist, simulator, skip):
    index = {}
    nets = set(netlist.driver) | set(netlist.inputs)
    for net in sorted(nets):
        if net in skip:
            continue
        driver = netlist.driver.get(net)
        if driver and driver[0] != "=assign" and netlist.kind(driver[0]) == "clock_gate":
            continue
        value = simulator.net(net)
        if not informative(value):
            continue
        # Prefer the net nearest its source: unbuffered nets first
        if value not in index:
            index[value] = net
    return index


SCAN_OUTPUTS = re.compile(r"^scan_out")
TERMS = {}


def compare(start, start_sim, reference, ref_sim, renamed):
    """Registers, outputs and macro inputs whose function differs."""
    differs = []
    for name in reference.registers():
        start_name = renamed.get(name, name)
        if start_name not in start.instances:
            differs.append(("new", name))
            continue
        ref_data, ref_enable, _ = next_state(ref_sim, name)
        start_data, start_enable, _ = next_state(start_sim, start_name)
        if ref_enable != MASK or start_enable != MASK:
            if ref_enable != start_enable or (ref_data & ref_enable) != (start_data & start_enable):
                differs.append(("changed", name))
        elif ref_data != start_data:
            differs.append(("changed", name))
    for port in reference.outputs:
        if SCAN_OUTPUTS.match(port):
            continue
        if port in start.outputs and ref_sim.net(port) != start_sim.net(port):
            differs.append(("output", port))
    for name, (cell, connections) in reference.instances.items():
        if reference.kind(name) != "macro" or name not in start.instances:
            continue
        start_connections = start.instances[name][1]
        for pin, net in connections.items():
            if pin in reference.cells.get(cell, {"outputs": {}})["outputs"]:
                continue
            if pin not in start_connections:
                continue
            if ref_sim.net(net) != start_sim.net(start_connections[pin]):
                differs.append(("macro", f"{name}/{pin}"))
    return differs


def informative(value):
    ones = bin(value).count("1")
    return 64 <= ones <= WIDTH - 64


class Signal:
    """A literal of the patch, with the signature of its function."""

    def __init__(self, builder, literal, value):
        self.builder = builder
        self.literal = literal
        self.value = value

    def __invert__(self):
        return Signal(self.builder, Patch.invert(self.literal), self.value ^ MASK)

    def __and__(self, other):
        return self.builder.conjoin(self, other)

    def __or__(self, other):
        return ~self.builder.conjoin(~self, ~other)

    def __xor__(self, other):
        value = self.value ^ other.value
        telling = informative(self.value) and informative(other.value) and informative(value)
        for candidate, negative in ((value, False), (value ^ MASK, True)):
            net = self.builder.index.get(candidate) if telling else None
            if net is not None:
                self.builder.reused += 1
                found = self.builder.net(net)
                return ~found if negative else found
        return Signal(self.builder, self.builder.patch.exclusive(self.literal, other.literal), value)


class Builder:
    """Evaluates a patch description over the start netlist. Every new
    AND is first looked up among the start's nets by its signature, so
    that logic the start already has is reused."""

    def __init__(self, start, simulator, index):
        self.start = start
        self.simulator = simulator
        self.index = index
        self.patch = Patch(index, simulator)
        self.new_registers = []
        self.data_patches = []
        self.load_moves = []
        self.net_moves = []
        self.reused = 0

    def scope(self):
        return {"reg": self.reg, "term": self.term, "all_of": self.all_of, "any_of": self.any_of,
                "new_register": self.new_register, "data": self.data, "or_loads": self.or_loads,
                "move_loads": self.move_loads}

    def net(self, net):
        literal = self.patch.leaf(net)
        return Signal(self, literal, self.simulator.net(net))

    def find(self, pattern):
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        names = sorted(n for n in self.start.registers() if regex.match(n))
        exact = [n for n in names if n == pattern]
        if len(names) != 1 and not exact:
            raise RuntimeError(f"register {pattern} matches {len(names)} registers: {names[:4]}")
        return exact[0] if exact else names[0]

    def output_net(self, name):
        cell, connections = self.start.instances[name]
        pins = [p for p in connections if p in self.start.cells[cell]["outputs"]]
        return connections[pins[0]]

    def reg(self, pattern):
        # A register's output pin QN carries its complement
        return ~self.net(self.output_net(self.find(pattern)))

    def term(self, pattern, *pins):
        """AND of the nets at PINS of the gate that drives the register's D."""
        name = self.find(pattern)
        driver = self.start.driver[self.start.instances[name][1]["D"]][0]
        connections = self.start.instances[driver][1]
        signal = self.net(connections[pins[0]])
        for pin in pins[1:]:
            signal = signal & self.net(connections[pin])
        return signal

    def conjoin(self, a, b):
        value = a.value & b.value
        # A net of the start stands in for the AND only where the simulation
        # can tell them apart: both inputs must matter and the result must
        # take both values often enough.
        telling = value != a.value and value != b.value and informative(value)
        for candidate, negative in ((value, False), (value ^ MASK, True)):
            net = self.index.get(candidate) if telling else None
            if net is not None:
                self.reused += 1
                found = self.net(net)
                return ~found if negative else found
        return Signal(self, self.patch.conjoin(a.literal, b.literal), value)

    def all_of(self, signals):
        signals = list(signals)
        while len(signals) > 1:
            signals = [signals[i] & signals[i + 1] if i + 1 < len(signals) else signals[i]
                       for i in range(0, len(signals), 2)]
        return signals[0]

    def any_of(self, signals):
        return ~self.all_of(~s for s in signals)

    def new_register(self, name, signal):
        self.new_registers.append((name, signal))

    def data(self, pattern, rule):
        name = self.find(pattern)
        old = self.net(self.start.instances[name][1]["D"])
        self.data_patches.append((name, rule(old)))

    def or_loads(self, pattern, register):
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        names = sorted(n for n in self.start.registers() if regex.match(n))
        if not names:
            raise RuntimeError(f"{pattern} matches no register")
        self.load_moves.append((names, register))

    def move_loads(self, old, new):
        """The loads of a start net, the patch's own gates aside, move to NEW"""
        node, negative = old.literal
        entry = self.patch.nodes[node]
        if entry.kind != "leaf" or negative:
            raise RuntimeError("move_loads takes a net of the start, as term gives it")
        self.net_moves.append((entry.net, new))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed netlist with spare cells")
    parser.add_argument("--reference", required=True, help="synthesized patched netlist")
    parser.add_argument("--spec", required=True, help="the patch, over the start's registers and nets")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="the start's list of spare cells (level, name, master)")
    parser.add_argument("--def", dest="def_file", required=True, help="the start's DEF, for places")
    parser.add_argument("--scan-outputs", default="scan_out*",
                        help="outputs that the start's scan chains drive and the reference lacks")
    parser.add_argument("--out", required=True, help="JSON record of the patch")
    parser.add_argument("--tcl", required=True, help="the patch as data for the layout script")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    global SCAN_OUTPUTS
    SCAN_OUTPUTS = re.compile("^" + re.escape(args.scan_outputs).replace(r"\*", ".*") + "$")
    cells = read_liberty(args.liberty)
    start = Netlist(args.start, cells)
    reference = Netlist(args.reference, cells)
    places = read_places(args.def_file)
    spares = read_spares(args.spares, places)
    print(f"start {start.top}: {len(start.instances)} instances, {len(spares)} spare cells")
    print(f"reference {reference.top}: {len(reference.instances)} instances")

    values = Values(args.seed)
    start_sim = Simulator(start, values, {})
    ref_sim = Simulator(reference, values, {})

    # Registers whose next state differs, before the patch
    differs = compare(start, start_sim, reference, ref_sim, {})
    for kind, name in differs:
        print(f"differs before the patch: {kind} {name}")
    if any(kind in ("output", "macro") for kind, _ in differs):
        print("error: an output or macro input differs, which a register patch does not reach")
        return 1

    # The new registers go onto spare flops in the given order
    flops = [s for s in spares if s["kind"] == "flop"]
    new_names = [name for kind, name in differs if kind == "new"]
    spare_nets = {net for spare in spares for net in spare.get("pins", {}).values()}

    # Nets behind those whose loads the patch moves change function, so the
    # patch may not read them. A first pass over the description finds them.
    spec_text = open(args.spec).read()
    probe = Builder(start, start_sim, {})
    exec(compile(spec_text, args.spec, "exec"), probe.scope())
    moved_outputs = {net for net, _ in probe.net_moves}
    for names, _ in probe.load_moves:
        for name in names:
            cell, connections = start.instances[name]
            moved_outputs.update(connections[p] for p in connections if p in cells[cell]["outputs"])
    tainted = set()
    frontier = list(moved_outputs)
    while frontier:
        net = frontier.pop()
        for name, pin in start.loads.get(net, []):
            if name == "=assign" or start.kind(name) != "gate":
                continue
            cell, connections = start.instances[name]
            for out_pin in cells[cell]["outputs"]:
                out = connections.get(out_pin)
                if out and out not in tainted:
                    tainted.add(out)
                    frontier.append(out)
    print(f"{len(moved_outputs)} nets move their loads; {len(tainted)} nets behind them are not reused")
    index = signature_index(start, start_sim, spare_nets | tainted)
    builder = Builder(start, start_sim, index)
    renamed = {}
    exec(compile(spec_text, args.spec, "exec"), builder.scope())

    described = [name for name, _ in builder.new_registers]
    if sorted(described) != sorted(new_names):
        print(f"error: the reference's new registers {new_names} are not the description's {described}")
        return 1

    # Spare flop of each new register, and its output net named after it
    made = []
    def complement_of(net):
        return index.get(start_sim.net(net) ^ MASK)

    mapper = Mapper(builder.patch, complement_of)
    for name, signal in builder.new_registers:
        # the spare is chosen once the gates are placed
        renamed[name] = None
    # The spare flop's QN carries the complement of the new register, as
    # every register's QN does here, and its net is named for that, so
    # that no check takes the net for the register itself.
    net_names = {name: re.sub(r"\$.*$", "", name) + "_n" for name in renamed}
    for names, register in builder.load_moves:
        other = ~Signal(builder, builder.patch.leaf(net_names[register]), values.get("reg:" + register)) \
            if register in net_names else builder.reg(register)
        for name in names:
            net = builder.output_net(name)
            # the loads read the complement: ~(value | other)
            moved = builder.net(net) & ~other
            made.append(("move", net, mapper.net_of(moved.literal)))
    for net, signal in builder.net_moves:
        made.append(("move", net, mapper.net_of(signal.literal)))
    for name, signal in builder.new_registers:
        made.append(("data", name, mapper.net_of(signal.literal)))
    for name, signal in builder.data_patches:
        made.append(("data", name, mapper.net_of(signal.literal)))

    counts = defaultdict(int)
    for kind, _, _ in mapper.gates:
        counts[kind] += 1
    print(f"reused {builder.reused} start nets for terms of the description")
    print("patch gates: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))

    # Spare cells: flops first, nearest the loads of their registers
    gates, flop_choice = assign(mapper.gates, made, spares, places, start, list(renamed))
    if gates is None:
        return 1
    renamed = flop_choice

    # The patched start, simulated from fresh values, against the reference
    fresh = Values(args.seed + 1)
    for name, spare_name in renamed.items():
        fresh.known["reg:" + spare_name] = fresh.get("reg:" + name)
    patched = PatchedNetlist(start, mapper.gates, made, cells, renamed, net_names)
    still = compare(patched, Simulator(patched, fresh, {}), reference, Simulator(reference, fresh, {}), renamed)
    for kind, name in still:
        print(f"error: the patched start still differs: {kind} {name}")
    if still:
        return 1

    plan = {
        "changed_registers": [f"{k} {n}" for k, n in differs],
        "flops": [{"register": n, "spare": s, "output_net": net_names[n]} for n, s in renamed.items()],
        "gates": gates,
        "targets": [{"kind": k, "where": renamed.get(w, w), "net": n} for k, w, n in made],
    }
    with open(args.out, "w") as handle:
        json.dump(plan, handle, indent=1)
    write_tcl(args.tcl, plan)
    for kind, where, net in made:
        print(f"{kind}: {renamed.get(where, where)} <- {net}")
    print(f"patch: {len(mapper.gates)} gates and {len(renamed)} flops on spare cells; "
          f"simulation of the patched start matches the reference")
    return 0


class PatchedNetlist(Netlist):
    """The start netlist with the mapped patch applied, for simulation."""

    KINDS = {"INV": "INVx1_ASAP7_75t_R", "NAND2": "NAND2xp33_ASAP7_75t_R", "NOR2": "NOR2xp33_ASAP7_75t_R",
             "AOI22": "AOI22xp33_ASAP7_75t_R"}
    PINS = {"INV": ("A",), "NAND2": ("A", "B"), "NOR2": ("A", "B"), "AOI22": ("A1", "A2", "B1", "B2")}

    def __init__(self, start, gates, made, cells, renamed, net_names):
        self.top = start.top
        self.inputs = start.inputs
        self.outputs = start.outputs
        self.assigns = list(start.assigns)
        self.cells = cells
        self.instances = {name: (cell, dict(pins)) for name, (cell, pins) in start.instances.items()}

        # Loads move first, then the patch's own gates are added
        for kind, where, net in made:
            if kind != "move":
                continue
            for name, (cell, pins) in self.instances.items():
                outputs = cells.get(cell, {"outputs": {}})["outputs"]
                for pin, connected in list(pins.items()):
                    if connected == where and pin not in outputs and pin != "SI":
                        pins[pin] = net
        for index, (kind, inputs, output) in enumerate(gates):
            pins = {"Y": output}
            for pin, net in zip(self.PINS[kind], inputs):
                pins[pin] = net
            self.instances[f"eco_sim_{index}"] = (self.KINDS[kind], pins)
        for name, spare_name in renamed.items():
            cell, pins = self.instances[spare_name]
            pins["QN"] = net_names[name]
        for kind, where, net in made:
            if kind == "data":
                self.instances[renamed.get(where, where)][1]["D"] = net

        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            info = cells.get(cell)
            for pin, net in connections.items():
                if info and pin in info["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in self.assigns:
            self.driver[target] = ("=assign", source)


SPARE_KINDS = {"flop": "flop", "aoi": "aoi22", "nand": "nand2", "nor": "nor2", "inv": "inv", "buf": "buf", "tie": "tie"}


def read_places(path):
    """Lower left corner of every component of a DEF, in um."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def read_spares(path, places):
    """Spare cells of the start with their kinds and places."""
    spares = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                continue
            _, name, master = fields
            kind = SPARE_KINDS.get(name.rsplit("_", 1)[-1])
            if kind is None or name not in places:
                raise RuntimeError(f"spare cell {name} has no kind or no place")
            x, y = places[name]
            spares.append({"name": name, "kind": kind, "master": master, "x": x, "y": y})
    return spares


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, plan):
    """The patch as Tcl lists, which the layout script applies."""
    with open(path, "w") as handle:
        handle.write("# Written by scripts/eco_patch.py; do not edit\n")
        handle.write("set patch_flops {\n")
        for flop in plan["flops"]:
            handle.write(f"    {{{tcl_word(flop['register'])} {flop['spare']} {tcl_word(flop['output_net'])}}}\n")
        handle.write("}\n")
        handle.write("set patch_gates {\n")
        for gate in plan["gates"]:
            inputs = " ".join(tcl_word(net) for net in gate["inputs"])
            handle.write(f"    {{{gate['kind']} {gate['spare']} {gate['spare_kind']} {{{inputs}}} {tcl_word(gate['output'])}}}\n")
        handle.write("}\n")
        handle.write("set patch_targets {\n")
        for target in plan["targets"]:
            handle.write(f"    {{{target['kind']} {tcl_word(target['where'])} {tcl_word(target['net'])}}}\n")
        handle.write("}\n")


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def assign(gates, made, spares, places, start, new_registers):
    """Spare instance of each gate and new register, nearest the places
    that it connects."""
    by_kind = defaultdict(list)
    for spare in spares:
        by_kind[spare["kind"]].append(spare)
    where = {}
    for net, (name, _) in start.driver.items():
        if name in places:
            where[net] = tuple(places[name])
    anchors = defaultdict(list)
    for kind, target, net in made:
        if kind == "data" and target in places:
            anchors[net].append(tuple(places[target]))
        elif kind == "move":
            loads = [tuple(places[n]) for n, p in start.loads.get(target, []) if n in places and p != "SI"]
            anchors[net].extend(loads)
    consumers = defaultdict(list)
    for index, (kind, inputs, output) in enumerate(gates):
        for net in inputs:
            consumers[net].append(index)

    # A new register sits at the centre of its data cone's start nets and
    # its loads; its gates follow
    position = {}
    for _ in range(30):
        for index, (kind, inputs, output) in enumerate(gates):
            points = [where[n] for n in inputs if n in where]
            points += [position[o] for o in consumers.get(output, []) if o in position]
            # a gate that drives a register or moved loads sits by them
            points += anchors.get(output, []) * 8
            if points:
                position[index] = centre(points)
                where[output] = position[index]
        for name in new_registers:
            data_net = next(n for k, t, n in made if k == "data" and t == name)
            points = [where[data_net]] if data_net in where else []
            points += [position[o] for o in consumers.get(name, []) if o in position]
            if points:
                where[name] = centre(points)
                anchors[data_net] = [where[name]]

    used = set()
    flop_choice = {}
    for name in new_registers:
        x, y = where.get(name, (0, 0))
        candidates = [s for s in by_kind["flop"] if s["name"] not in used]
        if not candidates:
            print("error: no spare flop left")
            return None, None
        spare = min(candidates, key=lambda s: abs(s["x"] - x) + abs(s["y"] - y))
        used.add(spare["name"])
        flop_choice[name] = spare["name"]
        where[name] = (spare["x"], spare["y"])

    alternatives = {"NAND2": ["nand2", "aoi22"], "NOR2": ["nor2"], "INV": ["inv", "nand2", "nor2", "aoi22"],
                    "AOI22": ["aoi22"]}
    # Gates that drive a register or moved loads take the spares nearest
    # them first, as they sit on paths that the start already times; the
    # scarce NOR2s come next
    order = sorted(range(len(gates)), key=lambda i: (gates[i][2] not in anchors, gates[i][0] != "NOR2",
                                                     gates[i][0] == "INV"))
    result = [None] * len(gates)
    for index in order:
        kind, inputs, output = gates[index]
        x, y = position.get(index, (0, 0))
        best = None
        for rank, spare_kind in enumerate(alternatives[kind]):
            for spare in by_kind[spare_kind]:
                if spare["name"] in used:
                    continue
                # the exact kind is preferred by 20 um
                distance = abs(spare["x"] - x) + abs(spare["y"] - y) + 20 * rank
                if best is None or distance < best[0]:
                    best = (distance, spare)
        if best is None:
            print(f"error: no spare cell left for a {kind}")
            return None, None
        used.add(best[1]["name"])
        result[index] = {"kind": kind, "spare": best[1]["name"], "spare_kind": best[1]["kind"],
                         "inputs": inputs, "output": output, "distance_um": round(best[0], 1)}
    return result, flop_choice


if __name__ == "__main__":
    sys.exit(main())
