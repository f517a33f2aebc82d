#!/usr/bin/env python3
# ======================================================================
# eco_plan.py
# Netlist comparison and edit plan of a functional ECO
# ======================================================================

import argparse
import fnmatch
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

# ======================================================================
# Cell classes
# ======================================================================

KIT_CELL   = re.compile(r"^([A-Z][A-Z0-9]*?)(x[0-9p]+[A-Za-z]*)?_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)")
REGISTER   = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC)")

SIMULATION_BITS = 4096
SOLVER_SECONDS  = 20


class EcoError(Exception):
    pass


def cell_function(master):
    match = KIT_CELL.match(master)
    return match.group(1) if match else None


def cell_role(master):
    function = cell_function(master)
    if function is None:
        return "macro"
    if SEQUENTIAL.match(function):
        return "register" if REGISTER.match(function) else "clock_gate"
    if function in ("TIELO", "TIEHI"):
        return "tie"
    if function in ("BUF", "HB"):
        return "buffer"
    return "gate"


# Registers keep their RTL name, and synthesis appends the kind of flop it
# inferred, which can change with the logic around an unchanged register.
def register_base(name):
    return name.split("$", 1)[0]


def digest(text):
    return hashlib.blake2b(text.encode(), digest_size=10).hexdigest()


# ======================================================================
# Library
# ======================================================================

# Functions as trees: ('pin', name), ('not', x), ('and', [..]),
# ('or', [..]), ('xor', [a, b]), ('const', 0 or 1)
class FunctionParser:
    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|'])")

    def __init__(self, text):
        self.tokens = self.TOKEN.findall(text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise EcoError("unreadable function %r" % text)
        self.index = 0

    def parse(self):
        tree = self.sum()
        if self.index != len(self.tokens):
            raise EcoError("unreadable function near %r" % self.tokens[self.index])
        return tree

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def sum(self):
        terms = [self.product()]
        while self.peek() in ("+", "|"):
            self.index += 1
            terms.append(self.product())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def product(self):
        factors = [self.exclusive()]
        while self.peek() in ("*", "&"):
            self.index += 1
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def exclusive(self):
        tree = self.unary()
        while self.peek() == "^":
            self.index += 1
            tree = ("xor", [tree, self.unary()])
        return tree

    def unary(self):
        token = self.peek()
        self.index += 1
        if token == "!":
            return ("not", self.unary())
        if token == "(":
            tree = self.sum()
            if self.peek() != ")":
                raise EcoError("unbalanced function")
            self.index += 1
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise EcoError("unreadable function token %r" % token)
        return ("pin", token)


def read_liberty_functions(paths):
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.fullmatch(r"\s*IQN?\s*", text):
                        continue
                    functions[cell][pin] = FunctionParser(text).parse()
    return functions


def read_lef_pins(paths):
    pins = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    pins[macro][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
    return pins


# Bus pins of a macro as bit names, most significant first
def pin_bits(pins):
    buses = defaultdict(list)
    for name in pins:
        match = re.match(r"^(.*)\[([0-9]+)\]$", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[name] = []
    bits = {}
    for bus, indices in buses.items():
        if indices:
            bits[bus] = ["%s[%d]" % (bus, index) for index in sorted(indices, reverse=True)]
        else:
            bits[bus] = [bus]
    return bits


# ======================================================================
# Netlist reader
# ======================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>[0-9]+'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>[0-9]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.S | re.X)


def tokenize(path, text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise EcoError("%s: unreadable text at offset %d: %r" % (path, position, text[position:position + 40]))
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


class Netlist:
    def __init__(self, path, lef_pins, functions):
        self.path = path
        self.lef_pins = lef_pins
        self.functions = functions
        self.ports = {}
        self.port_bits = {}
        self.widths = {}
        self.cells = {}
        self.aliases = {}
        with open(path) as stream:
            self.tokens = tokenize(path, stream.read())
        self.index = 0
        self.read()
        del self.tokens
        self.connect()

    # ------------------------------------------------------------------
    # Statements
    # ------------------------------------------------------------------

    def read(self):
        self.expect("name", "module")
        self.module = self.take("name")
        while self.peek() != ("symbol", ";"):
            self.index += 1
        self.index += 1
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.assignment()
            elif kind == "name":
                self.instance()
            else:
                raise EcoError("%s: unexpected %r" % (self.path, value))

    def peek(self):
        return self.tokens[self.index]

    def take(self, kind):
        token = self.tokens[self.index]
        if token[0] != kind:
            raise EcoError("%s: expected %s, found %r" % (self.path, kind, token[1]))
        self.index += 1
        return token[1]

    def expect(self, kind, value):
        if self.tokens[self.index] != (kind, value):
            raise EcoError("%s: expected %r, found %r" % (self.path, value, self.tokens[self.index][1]))
        self.index += 1

    def declaration(self):
        direction = self.take("name")
        bounds = None
        if self.peek() == ("symbol", "["):
            self.index += 1
            high = int(self.take("number"))
            self.expect("symbol", ":")
            low = int(self.take("number"))
            self.expect("symbol", "]")
            bounds = (high, low)
        while True:
            name = self.take("name")
            if bounds:
                high, low = bounds
                step = -1 if high >= low else 1
                bits = ["%s[%d]" % (name, k) for k in range(high, low + step, step)]
            else:
                bits = [name]
            self.widths[name] = bits
            if direction != "wire":
                self.ports[name] = direction
                self.port_bits[name] = bits
            if self.peek() == ("symbol", ","):
                self.index += 1
                continue
            self.expect("symbol", ";")
            return

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.index += 1
            bits = []
            while True:
                bits += self.expression()
                if self.peek() == ("symbol", ","):
                    self.index += 1
                    continue
                self.expect("symbol", "}")
                return bits
        if kind == "constant":
            self.index += 1
            width, digits = value.split("'")
            if re.search(r"[xXzZ]", digits):
                raise EcoError("%s: constant %s holds x or z" % (self.path, value))
            number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()])
            return ["const:%d" % ((number >> k) & 1) for k in range(int(width) - 1, -1, -1)]
        name = self.take("name")
        if self.peek() == ("symbol", "["):
            self.index += 1
            bit = int(self.take("number"))
            self.expect("symbol", "]")
            return ["%s[%d]" % (name, bit)]
        return list(self.widths.get(name, [name]))

    def assignment(self):
        self.expect("name", "assign")
        left = self.expression()
        self.expect("symbol", "=")
        right = self.expression()
        self.expect("symbol", ";")
        if len(left) != len(right):
            raise EcoError("%s: assignment of %d bits to %d" % (self.path, len(right), len(left)))
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self):
        master = self.take("name")
        name = self.take("name")
        self.expect("symbol", "(")
        connections = {}
        while self.peek() != ("symbol", ")"):
            self.expect("symbol", ".")
            pin = self.take("name")
            self.expect("symbol", "(")
            bits = [] if self.peek() == ("symbol", ")") else self.expression()
            self.expect("symbol", ")")
            connections[pin] = bits
            if self.peek() == ("symbol", ","):
                self.index += 1
        self.expect("symbol", ")")
        self.expect("symbol", ";")
        if name in self.cells:
            raise EcoError("%s: instance %s appears twice" % (self.path, name))
        directions = self.lef_pins.get(master)
        if directions is None:
            raise EcoError("%s: no LEF names the master %s of %s" % (self.path, master, name))
        role = cell_role(master)
        if role in ("gate", "buffer", "tie") and master not in self.functions:
            raise EcoError("%s: no library gives the function of %s" % (self.path, master))
        cell = {"master": master, "role": role, "pins": {}}
        buses = pin_bits(directions)
        for pin, bits in connections.items():
            names = buses.get(pin)
            if names is None or len(names) != len(bits):
                raise EcoError("%s: %s.%s does not match the LEF of %s" % (self.path, name, pin, master))
            for pin_bit, net in zip(names, bits):
                cell["pins"][pin_bit] = net
        self.cells[name] = cell

    # ------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                for bit in self.port_bits[name]:
                    self.driver[bit] = ("port", bit, None)
        for name, cell in self.cells.items():
            directions = self.lef_pins[cell["master"]]
            for pin, net in list(cell["pins"].items()):
                net = self.resolve(net)
                cell["pins"][pin] = net
                if directions.get(pin) == "output":
                    if net in self.driver:
                        raise EcoError("%s: net %s has two drivers" % (self.path, net))
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        for _ in range(100):
            if net not in self.aliases:
                return net
            net = self.aliases[net]
        raise EcoError("%s: assignment loop at %s" % (self.path, net))

    def output_bits(self):
        bits = []
        for name, direction in self.ports.items():
            if direction == "output":
                bits += self.port_bits[name]
        return bits

    def input_pins(self, name):
        cell = self.cells[name]
        directions = self.lef_pins[cell["master"]]
        return sorted(pin for pin in cell["pins"] if directions.get(pin) != "output")

    def output_pins(self, name):
        cell = self.cells[name]
        directions = self.lef_pins[cell["master"]]
        return sorted(pin for pin in cell["pins"] if directions.get(pin) == "output")

    # A net is a leaf (register, clock gate or macro pin, port, constant)
    # that counts by name in both netlists, or a gate's or buffer's output.
    def node(self, net):
        if net.startswith("const:"):
            return "leaf", ("const", int(net[6:]))
        source = self.driver.get(net)
        if source is None:
            return "leaf", ("undriven", net)
        kind, name, pin = source
        if kind == "port":
            return "leaf", ("port", name)
        cell = self.cells[name]
        role = cell["role"]
        if role == "tie":
            return "leaf", ("const", 1 if cell_function(cell["master"]) == "TIEHI" else 0)
        if role == "register":
            return "leaf", ("register", register_base(name), pin)
        if role in ("clock_gate", "macro"):
            return "leaf", (role, name, pin)
        if role == "buffer":
            return "buffer", cell["pins"]["A"]
        return "gate", (name, pin)

    def fanin(self, net):
        kind, value = self.node(net)
        if kind == "leaf":
            return []
        if kind == "buffer":
            return [value]
        return [self.cells[value[0]]["pins"][p] for p in self.input_pins(value[0])]


# Depth-first order of a net's cone, inputs before outputs
def cone_order(netlist, roots, done):
    order = []
    for root in roots:
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in done:
                continue
            if expanded:
                done.add(net)
                order.append(net)
                continue
            stack.append((net, True))
            for child in netlist.fanin(net):
                if child not in done:
                    stack.append((child, False))
    return order


# ======================================================================
# Structural signatures
# ======================================================================

# A net's signature covers its cone down to the leaves. Buffers are
# transparent and gates count by function, so a resized gate matches.
class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.done = set()

    def of(self, net):
        if net not in self.memo:
            for current in cone_order(self.netlist, [net], self.done):
                kind, value = self.netlist.node(current)
                if kind == "leaf":
                    self.memo[current] = digest(repr(value))
                elif kind == "buffer":
                    self.memo[current] = self.memo[value]
                else:
                    name, pin = value
                    cell = self.netlist.cells[name]
                    parts = [cell_function(cell["master"]), pin]
                    for input_pin in self.netlist.input_pins(name):
                        parts.append("%s=%s" % (input_pin, self.memo[cell["pins"][input_pin]]))
                    self.memo[current] = digest(" ".join(parts))
        return self.memo[net]


# ======================================================================
# Simulation
# ======================================================================

MASK = (1 << SIMULATION_BITS) - 1


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    parts = [evaluate(child, values) for child in tree[1]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


# Leaves draw the same random words in both netlists, by name.
class Simulation:
    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.seed = seed
        self.memo = {}
        self.done = set()

    def leaf_value(self, key):
        if key[0] == "const":
            return MASK if key[1] else 0
        return random.Random("%s %r" % (self.seed, key)).getrandbits(SIMULATION_BITS)

    def of(self, net):
        if net not in self.memo:
            for current in cone_order(self.netlist, [net], self.done):
                kind, value = self.netlist.node(current)
                if kind == "leaf":
                    self.memo[current] = self.leaf_value(value)
                elif kind == "buffer":
                    self.memo[current] = self.memo[value]
                else:
                    name, pin = value
                    cell = self.netlist.cells[name]
                    inputs = {p: self.memo[cell["pins"][p]] for p in self.netlist.input_pins(name)}
                    self.memo[current] = evaluate(self.netlist.functions[cell["master"]][pin], inputs)
        return self.memo[net]


# ======================================================================
# Proofs
# ======================================================================

# The two cones are written as one formula whose leaves are shared by
# name, with the outputs forced apart. No solution proves them equal.
class Miter:
    def __init__(self):
        self.count = 0
        self.clauses = []
        self.leaves = {}
        self.nets = {}
        self.true = self.variable()
        self.clauses.append([self.true])

    def variable(self):
        self.count += 1
        return self.count

    def tree(self, tree, inputs):
        kind = tree[0]
        if kind == "pin":
            return inputs[tree[1]]
        if kind == "const":
            return self.true if tree[1] else -self.true
        if kind == "not":
            return -self.tree(tree[1], inputs)
        parts = [self.tree(child, inputs) for child in tree[1]]
        output = self.variable()
        if kind == "and":
            for part in parts:
                self.clauses.append([-output, part])
            self.clauses.append([output] + [-part for part in parts])
        elif kind == "or":
            for part in parts:
                self.clauses.append([output, -part])
            self.clauses.append([-output] + parts)
        else:
            first, second = parts
            self.clauses += [[-output, first, second], [-output, -first, -second],
                             [output, -first, second], [output, first, -second]]
        return output

    def net(self, netlist, side, root):
        for current in cone_order(netlist, [root], self.nets.setdefault(side, {}).keys() | set()):
            if current in self.nets[side]:
                continue
            kind, value = netlist.node(current)
            if kind == "leaf":
                if value[0] == "const":
                    literal = self.true if value[1] else -self.true
                else:
                    literal = self.leaves.setdefault(value, self.variable())
            elif kind == "buffer":
                literal = self.nets[side][value]
            else:
                name, pin = value
                cell = netlist.cells[name]
                inputs = {p: self.nets[side][cell["pins"][p]] for p in netlist.input_pins(name)}
                literal = self.tree(netlist.functions[cell["master"]][pin], inputs)
            self.nets[side][current] = literal
        return self.nets[side][root]


class Prover:
    def __init__(self, solver, work_dir):
        self.solver = solver
        self.work_dir = work_dir
        self.calls = 0
        self.undecided = 0

    # True where the nets are proved equal; False where they differ or
    # the solver gave no answer
    def equal(self, first, first_net, second, second_net):
        miter = Miter()
        a = miter.net(first, "first", first_net)
        b = miter.net(second, "second", second_net)
        miter.clauses += [[a, b], [-a, -b]]
        self.calls += 1
        formula = os.path.join(self.work_dir, "miter.cnf")
        proof = os.path.join(self.work_dir, "miter.proof")
        with open(formula, "w") as stream:
            stream.write("p cnf %d %d\n" % (miter.count, len(miter.clauses)))
            for clause in miter.clauses:
                stream.write(" ".join(map(str, clause)) + " 0\n")
        try:
            result = subprocess.run(self.solver.split() + [formula, proof], stdout=subprocess.DEVNULL,
                                    stderr=subprocess.DEVNULL, timeout=SOLVER_SECONDS)
        except subprocess.TimeoutExpired:
            self.undecided += 1
            return False
        if result.returncode == 20:
            return True
        if result.returncode != 10:
            raise EcoError("the solver %r ended with code %d" % (self.solver, result.returncode))
        return False


# ======================================================================
# Endpoints
# ======================================================================

# Clock nets are those reached from the clock ports through buffers,
# inverters and clock gates. A pin on them is a clock endpoint.
def clock_nets(netlist, clock_ports):
    reached = set()
    pending = list(clock_ports)
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            passes = cell["role"] == "buffer" or cell_function(cell["master"]) == "INV" \
                or (cell["role"] == "clock_gate" and pin == "CLK")
            if passes:
                pending += [cell["pins"][p] for p in netlist.output_pins(name)]
    return reached


def clock_source(netlist, net):
    while True:
        source = netlist.driver.get(net)
        if source is None:
            return "undriven:%s" % net
        kind, name, pin = source
        if kind == "port":
            return "port:%s" % name
        cell = netlist.cells[name]
        if cell["role"] != "buffer":
            return "pin:%s/%s" % (name, pin)
        net = cell["pins"]["A"]


# Keys: ('pin', instance, pin) with registers by base name, or
# ('port', bit) for an output port
def endpoints(netlist, clock_ports, kept_ports):
    clocks = clock_nets(netlist, clock_ports)
    data = {}
    clock_pins = {}
    for name, cell in netlist.cells.items():
        if cell["role"] in ("gate", "buffer", "tie"):
            continue
        key_name = register_base(name) if cell["role"] == "register" else name
        for pin in netlist.input_pins(name):
            net = cell["pins"][pin]
            if net in clocks:
                clock_pins[("pin", key_name, pin)] = net
            else:
                data[("pin", key_name, pin)] = net
    for bit in netlist.output_bits():
        if not any(fnmatch.fnmatchcase(bit, pattern) for pattern in kept_ports):
            data[("port", bit)] = netlist.resolve(bit)
    return data, clock_pins


def registers(netlist):
    found = {}
    for name, cell in netlist.cells.items():
        if cell["role"] in ("register", "clock_gate"):
            base = register_base(name) if cell["role"] == "register" else name
            if base in found:
                raise EcoError("%s: two registers share the name %s" % (netlist.path, base))
            found[base] = name
    return found


def read_def_components(path):
    names = set()
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    names.add(words[1].replace("\\", ""))
    if not names:
        raise EcoError("%s: no components were read" % path)
    return names


# ======================================================================
# Plan
# ======================================================================

class Plan:
    def __init__(self, old, new, layout_cells, clock_ports, prover, prefix):
        self.old = old
        self.new = new
        self.layout_cells = layout_cells
        self.clock_ports = clock_ports
        self.prover = prover
        self.old_signatures = Signatures(old)
        self.new_signatures = Signatures(new)
        self.old_values = Simulation(old, "eco")
        self.new_values = Simulation(new, "eco")
        self.old_registers = registers(old)
        self.new_registers = registers(new)
        self.cells = {}
        self.nets = {}
        self.pin_lines = []
        self.endpoint_lines = []
        self.reused = defaultdict(int)
        self.net_of = {}
        self.ties = 0
        self.prefix = prefix
        self.figures = defaultdict(int)

    # ------------------------------------------------------------------
    # Comparison
    # ------------------------------------------------------------------

    def same(self, old_net, new_net):
        if self.old_signatures.of(old_net) == self.new_signatures.of(new_net):
            self.figures["same structure"] += 1
            return True
        if self.old_values.of(old_net) != self.new_values.of(new_net):
            self.figures["differ in simulation"] += 1
            return False
        if self.prover.equal(self.old, old_net, self.new, new_net):
            self.figures["proved equal"] += 1
            return True
        self.figures["differ in proof"] += 1
        return False

    def compare(self, kept_ports):
        old_data, old_clocks = endpoints(self.old, self.clock_ports, kept_ports)
        new_data, new_clocks = endpoints(self.new, self.clock_ports, kept_ports)
        self.old_data, self.new_data, self.new_clocks = old_data, new_data, new_clocks

        self.added = sorted(set(self.new_registers) - set(self.old_registers))
        self.removed = sorted(set(self.old_registers) - set(self.new_registers))
        for base in self.added + self.removed:
            netlist, table = (self.new, self.new_registers) if base in self.added else (self.old, self.old_registers)
            if netlist.cells[table[base]]["role"] != "register":
                raise EcoError("clock gate %s is added or removed, which needs a new clock tree" % base)

        for name, cell in self.new.cells.items():
            if cell["role"] == "macro" and name not in self.old.cells:
                raise EcoError("macro %s is not in the start netlist" % name)

        self.changed = []
        self.unchanged = 0
        for key, net in sorted(new_data.items()):
            if key[0] == "pin" and key[1] in self.added:
                continue
            if key in old_data and self.same(old_data[key], net):
                self.unchanged += 1
            else:
                self.changed.append(key)
        self.dropped = sorted(key for key in old_data if key not in new_data
                              and not (key[0] == "pin" and key[1] in self.removed))

        moved = []
        for key, net in new_clocks.items():
            if key[1] in self.added:
                continue
            if key not in old_clocks or clock_source(self.new, net) != clock_source(self.old, old_clocks[key]):
                moved.append("%s/%s" % key[1:])
        if moved:
            raise EcoError("clock pins change source, which the stage does not handle: %s" % ", ".join(moved))

    # ------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------

    # Old gates of the start layout by simulated value, so that a part of
    # a changed cone that the layout already has is read from there
    def index_old_gates(self):
        self.old_by_signature = {}
        self.old_by_value = defaultdict(list)
        for net, source in self.old.driver.items():
            if source[0] != "cell":
                continue
            kind, name, pin = source
            if self.old.cells[name]["role"] != "gate" or name not in self.layout_cells:
                continue
            self.old_by_signature.setdefault(self.old_signatures.of(net), (name, pin))
            self.old_by_value[digest(str(self.old_values.of(net)))].append(net)

    def define(self, net, kind, name, pin):
        plan_net = "%s_net_%d" % (self.prefix, len(self.nets) + 1)
        self.nets[plan_net] = (kind, name, pin)
        if net is not None:
            self.net_of[net] = plan_net
        return plan_net

    def constant_value(self, net):
        while True:
            kind, value = self.new.node(net)
            if kind == "leaf":
                return value[1] if value[0] == "const" else None
            if kind != "buffer":
                return None
            net = value

    # Every constant load gets its own tie cell, placed beside it.
    def tie(self, value):
        self.ties += 1
        name = "%s_tie_%d" % (self.prefix, self.ties)
        pin = "H" if value else "L"
        self.cells[name] = ("tie", "TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R", "-")
        plan_net = self.define(None, "new", name, pin)
        self.pin_lines.append((name, pin, plan_net))
        return plan_net

    def load_net(self, net):
        value = self.constant_value(net)
        if value is not None:
            return self.tie(value)
        if net not in self.net_of:
            for current in cone_order(self.new, [net], set(self.net_of)):
                self.expand(current)
        return self.net_of[net]

    def reused_gate(self, net):
        match = self.old_by_signature.get(self.new_signatures.of(net))
        if match:
            self.figures["gates matched by structure"] += 1
            return match
        for old_net in self.old_by_value.get(digest(str(self.new_values.of(net))), [])[:4]:
            if self.prover.equal(self.old, old_net, self.new, net):
                self.figures["gates matched by proof"] += 1
                return self.old.driver[old_net][1:]
        return None

    # Called on a cone in order, so that every input is defined
    def expand(self, net):
        if net in self.net_of:
            return
        kind, value = self.new.node(net)
        if kind == "leaf":
            if value[0] == "const":
                return
            if value[0] == "undriven":
                raise EcoError("net %s of the new netlist has no driver" % value[1])
            if value[0] == "port":
                self.define(net, "port", value[1], "-")
            elif value[0] == "register" and value[1] not in self.old_registers:
                name = self.new_registers[value[1]]
                self.add_register(name)
                self.define(net, "new", name, value[2])
            elif value[0] == "register":
                self.define(net, "pin", self.old_registers[value[1]], value[2])
            else:
                self.define(net, "pin", value[1], value[2])
            return
        if kind == "buffer":
            if value in self.net_of:
                self.net_of[net] = self.net_of[value]
            return
        if self.constant_value(net) is not None:
            return
        match = self.reused_gate(net)
        if match:
            self.define(net, "pin", match[0], match[1])
            self.reused[match[0]] += 1
            return
        name, pin = value
        cell = self.new.cells[name]
        cell_name = self.prefix + "_" + (name.strip("_") if re.match(r"^_[0-9]+_$", name) else name)
        if cell_name not in self.cells:
            self.cells[cell_name] = ("gate", cell["master"], "-")
            for input_pin in self.new.input_pins(name):
                self.pin_lines.append((cell_name, input_pin, self.load_net(cell["pins"][input_pin])))
        plan_net = self.define(net, "new", cell_name, pin)
        self.pin_lines.append((cell_name, pin, plan_net))

    def add_register(self, name):
        if name in self.cells:
            return
        clock_net = self.new_clocks.get(("pin", register_base(name), "CLK"))
        if clock_net is None:
            raise EcoError("new register %s has no clock" % name)
        self.cells[name] = ("register", self.new.cells[name]["master"], clock_source(self.new, clock_net))
        self.pending_registers.append(name)

    def build(self):
        self.index_old_gates()
        self.pending_registers = []
        for base in self.added:
            self.add_register(self.new_registers[base])

        for key in self.changed:
            plan_net = self.load_net(self.new_data[key])
            if key[0] == "port":
                self.endpoint_lines.append(("port", key[1], plan_net))
            else:
                self.endpoint_lines.append((self.old_registers.get(key[1], key[1]), key[2], plan_net))

        # New registers' own pins, also of those reached through a cone
        while self.pending_registers:
            name = self.pending_registers.pop(0)
            cell = self.new.cells[name]
            for pin in self.new.input_pins(name):
                if pin != "CLK":
                    self.pin_lines.append((name, pin, self.load_net(cell["pins"][pin])))
            for pin in self.new.output_pins(name):
                self.pin_lines.append((name, pin, self.load_net(cell["pins"][pin])))

    # Old gates that nothing reads once the plan is applied
    def old_unread_cells(self):
        changed = set(self.changed)
        roots = [net for key, net in self.old_data.items()
                 if key not in changed and not (key[0] == "pin" and key[1] in self.removed)]
        for name in self.reused:
            roots += [self.old.cells[name]["pins"][p] for p in self.old.output_pins(name)]
        live = set()
        for net in cone_order(self.old, roots, set()):
            source = self.old.driver.get(net)
            if source and source[0] == "cell":
                live.add(source[1])
        return sorted(name for name, cell in self.old.cells.items()
                      if cell["role"] in ("gate", "buffer", "tie") and name not in live)


# ======================================================================
# Output
# ======================================================================

def write_plan(plan, path):
    with open(path, "w") as stream:
        stream.write("# generated by scripts/eco_plan.py\n")
        for name, (role, master, clock) in plan.cells.items():
            stream.write("cell\t%s\t%s\t%s\t%s\n" % (role, name, master, clock))
        for plan_net, (kind, name, pin) in plan.nets.items():
            stream.write("net\t%s\t%s\t%s\t%s\n" % (plan_net, kind, name, pin))
        for name, pin, plan_net in plan.pin_lines:
            stream.write("pin\t%s\t%s\t%s\n" % (name, pin, plan_net))
        for name, pin, plan_net in plan.endpoint_lines:
            stream.write("endpoint\t%s\t%s\t%s\n" % (name, pin, plan_net))
        for base in plan.removed:
            stream.write("remove\t%s\n" % plan.old_registers[base])


def write_summary(plan, unread, path, arguments):
    roles = defaultdict(int)
    clocks = defaultdict(int)
    for role, master, clock in plan.cells.values():
        roles[role] += 1
        if role == "register":
            clocks[clock] += 1
    by_module = defaultdict(int)
    for key in plan.changed:
        by_module[key[1].split(".", 1)[0] if "." in key[1] else "(top)"] += 1

    rows = [
        ("registers, old netlist", len(plan.old_registers)),
        ("registers, new netlist", len(plan.new_registers)),
        ("registers added", len(plan.added)),
        ("registers removed", len(plan.removed)),
        ("endpoints, new netlist", len(plan.new_data)),
        ("endpoints unchanged", plan.unchanged),
        ("endpoints changed", len(plan.changed)),
        ("endpoints dropped", len(plan.dropped)),
        ("gates to create", roles["gate"]),
        ("tie cells to create", roles["tie"]),
        ("registers to create", roles["register"]),
        ("old gates reused", len(plan.reused)),
        ("old gates left unread", len(unread)),
        ("solver calls", plan.prover.calls),
        ("solver gave no answer", plan.prover.undecided),
    ]
    with open(path, "w") as stream:
        stream.write("# generated by scripts/eco_plan.py\n")
        stream.write("old netlist  %s\nnew netlist  %s\n\n" % (arguments.old, arguments.new))
        for label, value in rows:
            stream.write("%-28s %8d\n" % (label, value))
        stream.write("\nendpoint and gate comparisons\n")
        for label, value in sorted(plan.figures.items()):
            stream.write("  %-26s %8d\n" % (label, value))
        stream.write("\nchanged endpoints by module\n")
        for module, count in sorted(by_module.items()):
            stream.write("  %-26s %8d\n" % (module, count))
        stream.write("\nnew registers by clock\n")
        for clock, count in sorted(clocks.items()):
            stream.write("  %-48s %6d\n" % (clock, count))
        sections = [
            ("changed endpoints", ["/".join(key[1:]) for key in plan.changed]),
            ("dropped endpoints", ["/".join(key[1:]) for key in plan.dropped]),
            ("registers added", [plan.new_registers[base] for base in plan.added]),
            ("registers removed", [plan.old_registers[base] for base in plan.removed]),
            ("old gates left unread", ["%s %s" % (name, plan.old.cells[name]["master"]) for name in unread]),
        ]
        for title, lines in sections:
            stream.write("\n%s\n" % title)
            for line in lines:
                stream.write("  %s\n" % line)
    return rows


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare two synthesized netlists and plan the layout edit.")
    parser.add_argument("--old", required=True, help="netlist of the start layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--start-def", required=True, help="DEF of the start layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pin directions")
    parser.add_argument("--lib", action="append", required=True, help="Liberty with the cell functions")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--keep-port", action="append", default=[], help="output ports that the layout rewires")
    parser.add_argument("--solver", required=True,
                        help="SAT solver command, given a DIMACS file and a proof file, exit 10 or 20")
    parser.add_argument("--prefix", default="eco", help="first part of the names of new cells and nets")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    try:
        functions = read_liberty_functions(arguments.lib)
        lef_pins = read_lef_pins(arguments.lef)
        old = Netlist(arguments.old, lef_pins, functions)
        new = Netlist(arguments.new, lef_pins, functions)
        if old.port_bits != new.port_bits or old.ports != new.ports:
            raise EcoError("the ports differ between the netlists")
        layout_cells = read_def_components(arguments.start_def)
        missing = sorted(name for name, cell in old.cells.items()
                         if cell["role"] in ("register", "clock_gate", "macro") and name not in layout_cells)
        if missing:
            raise EcoError("%d registers or macros of the old netlist are not in the start layout, such as %s"
                           % (len(missing), missing[0]))

        with tempfile.TemporaryDirectory(prefix="eco_plan_") as work_dir:
            plan = Plan(old, new, layout_cells, arguments.clock, Prover(arguments.solver, work_dir),
                        arguments.prefix)
            plan.compare(arguments.keep_port)
            plan.build()
        unread = plan.old_unread_cells()
    except (EcoError, OSError) as error:
        print("eco plan: FAIL %s" % error, file=sys.stderr)
        return 1

    write_plan(plan, arguments.plan)
    for label, value in write_summary(plan, unread, arguments.summary, arguments):
        print("eco plan: %-28s %8d" % (label, value))
    return 0


if __name__ == "__main__":
    sys.exit(main())
