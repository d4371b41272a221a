#!/usr/bin/env python3
"""Functional ECO patch for a routed block, from the base and the new synthesized netlists."""

import argparse
import glob
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

SIGNATURE_SEGMENT = 512
# Each segment of a leaf's simulation word has its own density of ones, so that wide AND and OR
# terms, such as a range floor, are exercised as often as the rest.
SEGMENT_TERMS = [(1, "and"), (2, "and"), (2, "or"), (4, "and"), (4, "or"), (8, "and"), (8, "or"), (1, "and")]
SIGNATURE_WIDTH = SIGNATURE_SEGMENT * len(SEGMENT_TERMS)
FULL = (1 << SIGNATURE_WIDTH) - 1
SCAN_ENABLE_PINS = ("SE",)
# Synthesis ties the scan outputs low and the layout drives them from the chains.
SCAN_OUTPUTS = re.compile(r"scan_out(\[\d+\])?$")
# Yosys names a flop after its register and the type of cell it inferred, and that type changes
# when a changed function gives the register a new reset value, so registers match without it.
REGISTER_TYPE = re.compile(r"\$_[A-Z]+_[A-Za-z0-9]*_$")


class EcoError(Exception):
    pass


# LIBERTY FUNCTIONS
class Expression:
    TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")

    def __init__(self, text):
        self.tokens = []
        for name, constant, symbol in self.TOKEN.findall(text.strip()):
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("const", constant))
            elif symbol.strip():
                self.tokens.append(("op", symbol))
        self.position = 0
        self.names = []
        self.python = self.parse_or()
        if self.position != len(self.tokens):
            raise EcoError(f"cannot parse function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
            elif kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "(")):
                pass
            else:
                break
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == ("op", "^"):
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return f"({self.parse_unary()} ^ M)"
        kind, value = self.take()
        if kind == "name":
            if value not in self.names:
                self.names.append(value)
            text = f"v{self.names.index(value)}"
        elif kind == "const":
            text = "M" if value == "1" else "0"
        elif (kind, value) == ("op", "("):
            text = self.parse_or()
            if self.take() != ("op", ")"):
                raise EcoError("unbalanced parenthesis in a function")
        else:
            raise EcoError(f"unexpected '{value}' in a function")
        while self.peek() == ("op", "'"):
            self.take()
            text = f"({text} ^ M)"
        return text

    def compile(self, pins):
        unknown = [name for name in self.names if name not in pins]
        if unknown:
            raise EcoError(f"function refers to unknown pins {unknown}")
        body = self.python
        for index, name in enumerate(self.names):
            body = re.sub(rf"\bv{index}\b", f"p{pins.index(name)}", body)
        arguments = ", ".join(f"p{index}" for index in range(len(pins)))
        return eval(f"lambda {arguments}{', ' if pins else ''}M: ({body}) & M")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.kind = "logic"
        self.next_state = None
        self.state_names = ()
        self.inputs = []
        self.outputs = []
        self.compiled = {}
        self.data_pin = None
        self.data_inverted = {}

    def pin_base(self, pin):
        return pin.split("[")[0]

    def direction(self, pin):
        return self.directions.get(self.pin_base(pin))

    def finish(self):
        self.inputs = sorted(pin for pin, direction in self.directions.items() if direction == "input")
        self.outputs = sorted(pin for pin, direction in self.directions.items() if direction == "output")
        if self.kind == "logic" and any(pin not in self.functions for pin in self.outputs):
            self.kind = "macro"
        if self.kind == "logic":
            for pin in self.outputs:
                self.compiled[pin] = Expression(self.functions[pin]).compile(self.inputs)
        if self.kind == "flop":
            self.finish_flop()

    # A flop's data pin is what its next state depends on with scan enable low.
    def finish_flop(self):
        pins = self.inputs
        function = Expression(self.next_state).compile(pins)
        width = len(pins)
        mask = (1 << (1 << width)) - 1
        columns = [projection(index, width) for index in range(width)]
        for pin in SCAN_ENABLE_PINS:
            if pin in pins:
                columns[pins.index(pin)] = 0
        table = function(*columns, mask)
        for index, pin in enumerate(pins):
            if table == columns[index]:
                self.data_pin, inverted = pin, False
                break
            if table == columns[index] ^ mask:
                self.data_pin, inverted = pin, True
                break
        else:
            raise EcoError(f"{self.name}: next state is not a single pin with scan enable low")
        for pin in self.outputs:
            function = self.functions.get(pin, "")
            if function == self.state_names[0]:
                self.data_inverted[pin] = inverted
            elif function == self.state_names[1]:
                self.data_inverted[pin] = not inverted
            else:
                raise EcoError(f"{self.name}: output {pin} is not the flop state")


def projection(index, width):
    return sum(1 << row for row in range(1 << width) if row >> index & 1)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths, wanted):
    cells = {}
    group_pattern = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*(?:,[^)]*)?\)\s*\{')
    attribute_pattern = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    for path in paths:
        bus_widths = {}
        stack = []
        cell = None
        type_name = None
        with open_text(path) as handle:
            for line in handle:
                opened = line.count("{")
                closed = line.count("}")
                if opened:
                    match = group_pattern.match(line)
                    group = (match.group(1), match.group(2)) if match else ("", "")
                    stack.append(group)
                    depth = len(stack)
                    if group[0] == "cell" and depth == 2:
                        cell = Cell(group[1]) if group[1] in wanted else None
                    elif group[0] == "type" and depth == 2:
                        type_name = group[1]
                        bus_widths[type_name] = {}
                    elif cell and depth == 3:
                        if group[0] == "ff":
                            cell.kind = "flop"
                            cell.state_names = tuple(part.strip() for part in
                                                     line.split("(", 1)[1].split(")")[0].replace('"', "").split(","))
                        elif group[0] == "latch":
                            cell.kind = "latch"
                        elif group[0] == "statetable" and cell.kind == "logic":
                            cell.kind = "state"
                        elif group[0] == "memory":
                            cell.kind = "macro"
                elif ":" in line and stack:
                    match = attribute_pattern.match(line)
                    if match:
                        key, value = match.groups()
                        depth = len(stack)
                        kind, name = stack[-1]
                        if depth == 2 and kind == "type" and key in ("bit_from", "bit_to"):
                            bus_widths[type_name][key] = int(value)
                        elif cell and depth == 2 and key == "clock_gating_integrated_cell":
                            cell.kind = "gate"
                        elif cell and depth == 3 and kind in ("pin", "bus"):
                            if key == "direction":
                                cell.directions[name] = value.strip()
                            elif key == "function":
                                cell.functions[name] = value
                            elif key in ("clock", "clock_gate_clock_pin") and value.strip() == "true":
                                cell.clock_pins.add(name)
                        elif cell and depth == 3 and kind == "ff":
                            if key == "next_state":
                                cell.next_state = value
                            elif key == "clocked_on":
                                cell.clock_pins.add(value.strip().lstrip("!"))
                        elif cell and depth == 3 and kind == "latch" and key == "enable":
                            cell.clock_pins.add(value.strip().lstrip("!"))
                for _ in range(closed):
                    if not stack:
                        break
                    kind, name = stack.pop()
                    if kind == "cell" and len(stack) == 1 and cell:
                        if name not in cells:
                            cell.finish()
                            cells[name] = cell
                        cell = None
    return cells


def default_liberty():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise EcoError("FLOW_HOME is not set and no --liberty was given")
    directory = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for vt in ("L", "R", "SL"):
        for group in ("AO", "OA", "SIMPLE", "INVBUF", "SEQ"):
            paths += glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_*.lib*"))
    paths += glob.glob(os.path.join(directory, "fakeregfile_128x64.lib"))
    return sorted(paths)


# VERILOG NETLISTS
class Netlist:
    TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.escaped = set()
        self.ranges = {}
        self.aliases = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = [(index, token) for match in self.TOKEN.finditer(text)
                       for index, token in enumerate(match.groups()) if token is not None]
        self.position = 0
        self.parse()
        del self.tokens

    def error(self, message):
        raise EcoError(f"{self.path}: {message} near token {self.position}")

    def take(self, expected=None):
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            self.error(f"expected '{expected}', found '{value}'")
        self.position += 1
        return kind, value

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def parse(self):
        while self.peek() != "module":
            self.take()
        self.take("module")
        self.module = self.take()[1]
        if self.peek() == "(":
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "reg"):
                self.declaration()
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self.instance()

    def declaration(self):
        kind = self.take()[1]
        if self.peek() == "signed":
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            bounds = (msb, lsb)
        while True:
            token_kind, name = self.take()
            if token_kind == 0:
                self.escaped.add(name)
            if bounds:
                self.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                for bit in self.bits(name):
                    if bit not in self.ports:
                        self.port_order.append(bit)
                    self.ports[bit] = kind
            if self.take()[1] == ";":
                break

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take()[1] == "}":
                    return bits
        kind, value = self.take()
        if kind == 2:
            width, digits = value.split("'")
            digits = digits.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()]
            number = int(digits[1:].replace("_", "").replace("x", "0").replace("z", "0"), base)
            return [f"<const{number >> bit & 1}>" for bit in range(int(width) - 1, -1, -1)]
        if kind == 3:
            self.error("unsized constants are not supported")
        if kind == 0:
            self.escaped.add(value)
        if self.peek() == "[" and kind != 0:
            self.take()
            high = int(self.take()[1])
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return self.bits(value)

    def instance(self):
        master = self.take()[1]
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                word = self.take()[1]
                depth += {"(": 1, ")": -1}.get(word, 0)
        kind, name = self.take()
        if kind == 0:
            self.escaped.add(name)
        connections = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        # Taps and fillers have no pins to connect and take no part in the function.
        if connections:
            self.instances[name] = (master, connections)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 1000:
            net = self.aliases[net]
            seen += 1
        return net

    # OpenROAD keeps an escaped name with its brackets escaped, and a bus bit as written.
    def db_name(self, name):
        if name in self.escaped:
            return name.replace("[", "\\[").replace("]", "\\]")
        return name


# SHARED FUNCTION SPACE
# A literal is twice a node number plus its polarity. Node 0 is the constant zero. A gate's node is
# found from its truth table over the distinct nodes that feed it, in node order, with the output
# polarity taken out, so that drive strength, threshold voltage, pin order, buffers, inverters and
# cloned gates all leave the node unchanged.
class Space:
    def __init__(self):
        self.values = [0]
        self.leaves = {}
        self.leaf_names = {0: "<const0>"}
        self.table = {}
        # node -> (truth table, input nodes), for the proofs
        self.definition = {}
        self.projections = {count: [projection(index, count) for index in range(count)] for count in range(9)}

    def value(self, literal):
        value = self.values[literal >> 1]
        return value ^ FULL if literal & 1 else value

    def leaf(self, name):
        node = self.leaves.get(name)
        if node is None:
            node = len(self.values)
            self.leaves[name] = node
            self.leaf_names[node] = name
            generator = random.Random(hashlib.sha256(name.encode()).digest())
            value = 0
            for index, (count, combine) in enumerate(SEGMENT_TERMS):
                segment = generator.getrandbits(SIGNATURE_SEGMENT)
                for _ in range(count - 1):
                    word = generator.getrandbits(SIGNATURE_SEGMENT)
                    segment = segment & word if combine == "and" else segment | word
                value |= segment << (index * SIGNATURE_SEGMENT)
            self.values.append(value)
        return node << 1

    def gate(self, function, literals):
        nodes = sorted({literal >> 1 for literal in literals if literal > 1})
        count = len(nodes)
        if count > 8:
            raise EcoError("a cell with more than eight inputs")
        mask = (1 << (1 << count)) - 1
        columns = self.projections[count]
        position = {node: index for index, node in enumerate(nodes)}
        arguments = []
        for literal in literals:
            if literal <= 1:
                arguments.append(mask if literal else 0)
            else:
                column = columns[position[literal >> 1]]
                arguments.append(column ^ mask if literal & 1 else column)
        table = function(*arguments, mask)
        polarity = table & 1
        if polarity:
            table ^= mask
        if table == 0:
            return polarity
        if count == 1 and table == columns[0]:
            return nodes[0] << 1 | polarity
        key = (table, tuple(nodes))
        node = self.table.get(key)
        if node is None:
            node = len(self.values)
            self.table[key] = node
            self.definition[node] = key
            value = function(*[self.value(literal) for literal in literals], FULL)
            self.values.append(value ^ FULL if polarity else value)
        return node << 1 | polarity


# PROOFS
# Equal simulation words are only a hint. Two literals of the space count as equal only when a SAT
# solver finds no input, over the shared leaves (register outputs and ports), on which they differ.
# The miter goes to z3 in DIMACS form. An undecided or failed solver run proves nothing.
class Prover:
    def __init__(self, space, solver="z3", seconds=120):
        self.space = space
        self.solver = solver
        self.seconds = seconds
        self.cache = {}
        self.counts = defaultdict(int)
        self.log = []

    def cone(self, literals):
        definition = self.space.definition
        order = []
        seen = set()
        for literal in literals:
            stack = [(literal >> 1, False)]
            while stack:
                node, expanded = stack.pop()
                if expanded:
                    order.append(node)
                    continue
                if node in seen:
                    continue
                seen.add(node)
                stack.append((node, True))
                if node in definition:
                    stack.extend((child, False) for child in definition[node][1] if child not in seen)
        return order

    def clauses(self, first, second):
        definition = self.space.definition
        nodes = self.cone((first, second))
        variable = {node: index + 1 for index, node in enumerate(nodes)}

        def literal(value):
            return -variable[value >> 1] if value & 1 else variable[value >> 1]

        clauses = []
        if 0 in variable:
            clauses.append([-variable[0]])
        for node in nodes:
            if node not in definition:
                continue
            table, inputs = definition[node]
            output = variable[node]
            for row in range(1 << len(inputs)):
                clause = [-variable[child] if row >> index & 1 else variable[child] for index, child in enumerate(inputs)]
                clause.append(output if table >> row & 1 else -output)
                clauses.append(clause)
        clauses.append([literal(first), literal(second)])
        clauses.append([-literal(first), -literal(second)])
        return len(variable), clauses

    # True when proved equal, False when a difference exists, None when undecided.
    def decide(self, first, second):
        if first == second:
            return True
        if first == second ^ 1 or self.space.value(first) != self.space.value(second):
            return False
        key = (min(first, second), max(first, second))
        if key in self.cache:
            return self.cache[key]
        count, clauses = self.clauses(first, second)
        text = [f"p cnf {count} {len(clauses)}"] + [" ".join(map(str, clause)) + " 0" for clause in clauses]
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
            handle.write("\n".join(text) + "\n")
            path = handle.name
        try:
            result = subprocess.run([self.solver, "-dimacs", f"-T:{self.seconds}", path], capture_output=True,
                                    text=True, timeout=self.seconds + 30)
            words = result.stdout.split()
        except (OSError, subprocess.TimeoutExpired) as error:
            words = [f"error: {error}"]
        finally:
            os.unlink(path)
        status = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("s ")] \
            if words and not words[0].startswith("error") else []
        answer = status[0] if len(status) == 1 else (" ".join(words[:3]) or "no output")
        verdict = {"UNSATISFIABLE": True, "SATISFIABLE": False}.get(answer)
        self.counts[{True: "proved", False: "refuted", None: "undecided"}[verdict]] += 1
        if verdict is None:
            self.log.append(f"undecided ({answer}) over {count} variables")
        self.cache[key] = verdict
        return verdict

    def equal(self, first, second):
        return self.decide(first, second) is True


def canonical(value):
    return (value ^ FULL, 1) if value & 1 else (value, 0)


# ONE NETLIST IN THE SPACE
class Design:
    def __init__(self, label, netlist, library, space, renames=None):
        self.label = label
        self.netlist = netlist
        self.library = library
        self.space = space
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_loads = defaultdict(list)
        self.literal = {}
        self.tie_nets = set()
        self.names = {}
        self.instance_of = {}
        missing = sorted({master for master, _ in netlist.instances.values() if master not in library})
        if missing:
            raise EcoError(f"{label}: no Liberty function for {', '.join(missing[:10])}")
        for name, (master, _) in netlist.instances.items():
            key = REGISTER_TYPE.sub("", name) if library[master].kind == "flop" else name
            key = (renames or {}).get(name, key)
            if key in self.instance_of:
                raise EcoError(f"{label}: registers {self.instance_of[key]} and {name} share a name")
            self.names[name] = key
            self.instance_of[key] = name
        self.connect()
        self.evaluate()
        self.find_endpoints()

    def cell(self, name):
        return self.library[self.netlist.instances[name][0]]

    def connect(self):
        resolve = self.netlist.resolve
        for name, (master, connections) in self.netlist.instances.items():
            cell = self.library[master]
            for pin, net in list(connections.items()):
                net = resolve(net)
                connections[pin] = net
                direction = cell.direction(pin)
                if direction == "output":
                    if net in self.driver:
                        raise EcoError(f"{self.label}: net {net} has several drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for port, direction in self.netlist.ports.items():
            net = resolve(port)
            if direction == "input":
                self.driver[net] = (None, port)
            else:
                self.port_loads[net].append(port)

    def evaluate(self):
        space = self.space
        literal = self.literal
        literal["<const0>"] = 0
        literal["<const1>"] = 1
        order = []
        pending = {}
        waiting = defaultdict(list)
        for name, (master, connections) in self.netlist.instances.items():
            cell = self.library[master]
            if cell.kind != "logic":
                for pin, net in connections.items():
                    if cell.direction(pin) == "output":
                        literal[net] = space.leaf(f"q:{self.names[name]}:{pin}")
                continue
            count = 0
            for pin in cell.inputs:
                net = connections.get(pin)
                if net is not None and net in self.driver and self.driver[net][0] is not None:
                    if self.library[self.netlist.instances[self.driver[net][0]][0]].kind == "logic":
                        count += 1
                        waiting[net].append(name)
            pending[name] = count
            if not cell.inputs:
                self.tie_nets.update(connections[pin] for pin in cell.outputs if pin in connections)
        for net, (name, pin) in self.driver.items():
            if name is None:
                literal[net] = space.leaf(f"in:{pin}")
        ready = [name for name, count in pending.items() if count == 0]
        while ready:
            name = ready.pop()
            order.append(name)
            master, connections = self.netlist.instances[name]
            cell = self.library[master]
            inputs = [literal.get(connections.get(pin), 0) for pin in cell.inputs]
            for pin in cell.outputs:
                net = connections.get(pin)
                if net is None:
                    continue
                literal[net] = space.gate(cell.compiled[pin], inputs)
                for successor in waiting.get(net, ()):
                    pending[successor] -= 1
                    if pending[successor] == 0:
                        ready.append(successor)
        if len(order) != len(pending):
            raise EcoError(f"{self.label}: combinational loop through {len(pending) - len(order)} cells")
        self.order = order
        for net in list(self.loads) + list(self.port_loads):
            literal.setdefault(net, 0)

    # Register data pins, clock gate enables, macro inputs and output ports, with the next value
    # that each one takes.
    def find_endpoints(self):
        self.endpoints = {}
        self.clocks = {}
        for name, (master, connections) in self.netlist.instances.items():
            cell = self.library[master]
            if cell.kind == "logic":
                continue
            for pin in cell.clock_pins:
                if pin in connections:
                    self.clocks[(self.names[name], pin)] = self.literal.get(connections[pin], 0)
            if cell.kind == "flop":
                output = cell.outputs[0]
                net = connections.get(cell.data_pin)
                value = self.literal.get(net, 0) ^ cell.data_inverted[output]
                self.endpoints[("register", self.names[name])] = (cell.data_pin, net, value)
            elif cell.kind == "gate":
                for pin in cell.inputs:
                    if pin not in cell.clock_pins and pin not in SCAN_ENABLE_PINS and pin in connections:
                        self.endpoints[("gate", name, pin)] = (pin, connections[pin],
                                                                 self.literal.get(connections[pin], 0))
            else:
                for pin, net in connections.items():
                    if cell.direction(pin) == "input" and cell.pin_base(pin) not in cell.clock_pins:
                        self.endpoints[("input", name, pin)] = (pin, net, self.literal.get(net, 0))
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not SCAN_OUTPUTS.match(port):
                net = self.netlist.resolve(port)
                self.endpoints[("port", port)] = (None, net, self.literal.get(net, 0))


def endpoint_name(key):
    return key[1] if len(key) == 2 else f"{key[1]}/{key[2]}"


# ROUTED NETS THAT CAN BE REUSED
class Routed:
    def __init__(self, design):
        self.design = design
        literal = design.literal
        library = design.library
        instances = design.netlist.instances
        clock_nets = set()
        frontier = [connections[pin] for name, (master, connections) in instances.items()
                    for pin in library[master].clock_pins if pin in connections]
        while frontier:
            net = frontier.pop()
            if net in clock_nets:
                continue
            clock_nets.add(net)
            driver = design.driver.get(net)
            if driver and driver[0] is not None:
                cell = library[instances[driver[0]][0]]
                if cell.kind == "logic" and len(cell.inputs) == 1:
                    frontier.append(instances[driver[0]][1].get(cell.inputs[0]))
        self.clock_nets = clock_nets
        self.depth = {}
        self.nets = defaultdict(list)
        for net, value in literal.items():
            if net.startswith("<") or net in clock_nets:
                continue
            if value <= 1 and net not in design.tie_nets:
                continue
            self.nets[value].append(net)
        for value in self.nets:
            self.nets[value].sort(key=lambda net: (self.buffer_depth(net), net))
        self.by_value = defaultdict(lambda: defaultdict(list))
        for value in sorted(self.nets):
            signature, polarity = canonical(design.space.value(value))
            self.by_value[signature][polarity].append(value)

    def buffer_depth(self, net):
        depth = 0
        while depth < 64:
            driver = self.design.driver.get(net)
            if not driver or driver[0] is None:
                break
            master, connections = self.design.netlist.instances[driver[0]]
            cell = self.design.library[master]
            if cell.kind != "logic" or len(cell.inputs) != 1:
                break
            net = connections.get(cell.inputs[0])
            depth += 1
        return depth

    def best(self, value):
        nets = self.nets.get(value)
        return nets[0] if nets else None


# PATCH PLANNING
class Planner:
    def __init__(self, routed, new, options):
        self.routed = routed
        self.new = new
        self.options = options
        self.space = new.space
        self.available = {}
        self.reuse = {}
        self.cells = []
        self.created = {}
        self.net_count = 0
        self.cell_count = 0
        self.new_by_literal = {}
        self.prover = options.prover
        # A literal is built from the cell that makes it, never from a buffer, an inverter or a
        # gate that passes one of its inputs.
        for net, value in new.literal.items():
            driver = new.driver.get(net)
            if not driver or driver[0] is None or value <= 1:
                continue
            master, connections = new.netlist.instances[driver[0]]
            cell = new.library[master]
            if cell.kind != "logic":
                continue
            inputs = {new.literal.get(connections.get(pin), 0) >> 1 for pin in cell.inputs}
            if value >> 1 not in inputs:
                self.new_by_literal.setdefault(value, net)

    def new_net(self):
        self.net_count += 1
        return f"{self.options.prefix}net_{self.net_count}"

    def new_cell_name(self):
        self.cell_count += 1
        return f"{self.options.prefix}{self.cell_count}"

    # An existing net for a literal, or None. A net of another structure with the same simulation
    # words serves only once the prover shows it equal (never with --exact).
    def existing(self, value):
        if value in self.available:
            return ("built", value)
        net = self.routed.best(value)
        if net is not None:
            return ("structural", value)
        if not self.options.exact:
            signature, polarity = canonical(self.space.value(value))
            for match in self.routed.by_value.get(signature, {}).get(polarity, [])[:MATCH_TRIES]:
                if self.prover.equal(value, match):
                    return ("proved", match)
        return None

    # The items needed to build a literal, in build order: ("cell", S1 net) or ("invert", literal).
    def plan(self, value, items, seen):
        if value in seen:
            return
        found = self.existing(value)
        if found:
            return
        inverse = self.existing(value ^ 1)
        if inverse or (value ^ 1) in seen:
            seen.add(value)
            if not inverse:
                self.plan(value ^ 1, items, seen)
            items.append(("invert", value))
            return
        net = self.new_by_literal.get(value)
        if net is None:
            net = self.new_by_literal.get(value ^ 1)
            if net is None:
                raise EcoError(f"no cell of the new netlist drives literal {value}")
            self.plan(value ^ 1, items, seen)
            seen.add(value)
            items.append(("invert", value))
            return
        seen.add(value)
        name, pin = self.new.driver[net]
        master, connections = self.new.netlist.instances[name]
        for input_pin in self.new.library[master].inputs:
            self.plan(self.new.literal.get(connections.get(input_pin), 0), items, seen)
        items.append(("cell", net))

    def cost(self, value, extra=()):
        items = []
        seen = set(extra)
        self.plan(value, items, seen)
        return len(items), items

    def realize(self, value):
        if value in self.available:
            return self.available[value]
        kind, match = self.existing(value)
        net = self.routed.best(match)
        if net is None:
            raise EcoError(f"literal {value} has no net")
        self.available[value] = net
        self.reuse[net] = kind
        return net

    def build(self, items):
        for kind, subject in items:
            if kind == "invert":
                value = subject
                if value in self.available:
                    continue
                source = self.realize(value ^ 1)
                output = self.new_net()
                self.cells.append((self.new_cell_name(), self.options.inverter, {"A": source, "Y": output}, None))
                self.available[value] = output
            else:
                net = subject
                value = self.new.literal[net]
                if value in self.available:
                    continue
                name, pin = self.new.driver[net]
                master, connections = self.new.netlist.instances[name]
                cell = self.new.library[master]
                pins = {}
                for input_pin in cell.inputs:
                    input_value = self.new.literal.get(connections.get(input_pin), 0)
                    pins[input_pin] = self.realize(input_value)
                output = self.new_net()
                pins[pin] = output
                self.cells.append((self.new_cell_name(), master, pins, name))
                self.available[value] = output

    def commit(self, value):
        items = self.cost(value)[1]
        self.build(items)
        return self.realize(value)

    # RESUBSTITUTION
    # The new value as one two-input gate of the old value and some other signal, where that
    # signal is taken from the new and the old fan-in cones and only its care set must match.
    def resubstitute(self, target, old, cone):
        space = self.space
        target_word = space.value(target)
        old_word = space.value(old)
        options = []
        for gate_name, function in TWO_INPUT_GATES:
            for old_inverted in (0, 1):
                old_value = old_word ^ (FULL if old_inverted else 0)
                must_one = must_zero = 0
                feasible = True
                for old_bit in (0, 1):
                    region = old_value if old_bit else old_value ^ FULL
                    with_zero = function(old_bit, 0)
                    with_one = function(old_bit, 1)
                    for wanted in (0, 1):
                        area = region & (target_word if wanted else target_word ^ FULL)
                        if not area:
                            continue
                        allowed_zero = with_zero == wanted
                        allowed_one = with_one == wanted
                        if not allowed_zero and not allowed_one:
                            feasible = False
                        elif not allowed_zero:
                            must_one |= area
                        elif not allowed_one:
                            must_zero |= area
                if not feasible or not (must_one or must_zero):
                    continue
                for candidate in cone:
                    word = space.value(candidate)
                    for polarity in (0, 1):
                        if polarity:
                            word ^= FULL
                        if word & must_zero or word & must_one != must_one:
                            continue
                        value = candidate ^ polarity
                        extra_cost, items = self.cost_pair(old ^ old_inverted, value)
                        options.append((1 + extra_cost, gate_name, old ^ old_inverted, value, items))
        # The care sets come from the simulation words, so each choice, cheapest first, must be proved.
        options.sort(key=lambda option: option[:4])
        for option in options[:RESUBSTITUTION_TRIES]:
            _, gate_name, first, second, _ = option
            if self.prover.equal(space.gate(TWO_INPUT_MASKED[gate_name], [first, second]), target):
                return option
        return None

    def cost_pair(self, first, second):
        items = []
        seen = set()
        self.plan(first, items, seen)
        self.plan(second, items, seen)
        return len(items), items

    def build_gate(self, gate_name, first, second):
        master = self.options.gates[gate_name]
        inputs = [self.realize(value) for value in (first, second)]
        output = self.new_net()
        self.cells.append((self.new_cell_name(), master, {"A": inputs[0], "B": inputs[1], "Y": output}, None))
        return output


TWO_INPUT_GATES = [
    ("AND2", lambda a, b: a & b),
    ("OR2", lambda a, b: a | b),
    ("NAND2", lambda a, b: 1 ^ (a & b)),
    ("NOR2", lambda a, b: 1 ^ (a | b)),
    ("XOR2", lambda a, b: a ^ b),
    ("XNOR2", lambda a, b: 1 ^ a ^ b),
]


# The same gates on whole truth tables, for the function space.
TWO_INPUT_MASKED = {
    "AND2": lambda a, b, M: a & b,
    "OR2": lambda a, b, M: a | b,
    "NAND2": lambda a, b, M: (a & b) ^ M,
    "NOR2": lambda a, b, M: (a | b) ^ M,
    "XOR2": lambda a, b, M: a ^ b,
    "XNOR2": lambda a, b, M: a ^ b ^ M,
}
# Candidates that the prover is asked about before a literal is built or a cone copied instead.
MATCH_TRIES = 4
RESUBSTITUTION_TRIES = 16


def fanin_cone(design, net, limit):
    values = set()
    frontier = [net]
    seen = set()
    while frontier and len(seen) < limit:
        net = frontier.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        value = design.literal.get(net)
        if value is not None and value > 1:
            values.add(value & ~1)
        driver = design.driver.get(net)
        if driver and driver[0] is not None:
            master, connections = design.netlist.instances[driver[0]]
            if design.library[master].kind == "logic":
                frontier.extend(connections.get(pin) for pin in design.library[master].inputs)
    return values


# The buffers that serve one endpoint alone are kept, and the new net joins at the first of them.
def attachment(design, key):
    pin, net, _ = design.endpoints[key]
    if key[0] == "port":
        holder = ("port", key[1])
    else:
        holder = (design.instance_of[key[1]], pin)
    instances = design.netlist.instances
    while True:
        driver = design.driver.get(net)
        if not driver or driver[0] is None:
            break
        master, connections = instances[driver[0]]
        cell = design.library[master]
        only_load = len(design.loads.get(net, ())) + len(design.port_loads.get(net, ())) == 1
        if cell.kind != "logic" or len(cell.inputs) != 1 or not only_load:
            break
        if design.literal.get(connections.get(cell.inputs[0])) != design.literal.get(net):
            break
        holder = (driver[0], cell.inputs[0])
        net = connections.get(cell.inputs[0])
    return holder, net


# DEAD CELLS
def dead_cells(design, removed_loads, added_loads, removed_instances, clock_nets):
    loads = {net: len(design.loads.get(net, ())) + len(design.port_loads.get(net, ()))
             for net in set(design.loads) | set(design.port_loads)}
    for net in removed_loads:
        loads[net] -= 1
    for net in added_loads:
        loads[net] = loads.get(net, 0) + 1
    dead = []
    frontier = list(removed_loads)
    for name in removed_instances:
        master, connections = design.netlist.instances[name]
        for pin, net in connections.items():
            if design.library[master].direction(pin) == "input" and net in loads:
                loads[net] -= 1
                frontier.append(net)
    dead_set = set(removed_instances)
    while frontier:
        net = frontier.pop()
        if loads.get(net, 0) > 0 or net in clock_nets:
            continue
        driver = design.driver.get(net)
        if not driver or driver[0] is None or driver[0] in dead_set:
            continue
        name = driver[0]
        master, connections = design.netlist.instances[name]
        cell = design.library[master]
        if cell.kind != "logic":
            continue
        if any(loads.get(connections[pin], 0) > 0 for pin in cell.outputs if pin in connections):
            continue
        dead_set.add(name)
        dead.append(name)
        for pin in cell.inputs:
            input_net = connections.get(pin)
            if input_net in loads:
                loads[input_net] -= 1
                frontier.append(input_net)
    return dead


# TCL
def tcl_word(name):
    if re.fullmatch(r"[A-Za-z0-9_.\[\]\\$/:]+", name) and "{" not in name and "}" not in name:
        return "{" + name + "}"
    raise EcoError(f"name {name} cannot be quoted for Tcl")


TCL_PROCEDURES = r"""set ::block [ord::get_db_block]
set ::db [ord::get_db]

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}


proc eco_cell {name master pins} {
  set library_cell [$::db findMaster $master]
  if {$library_cell eq "NULL"} {
    error "eco: no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $library_cell $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend ::eco_new_cells $name
  return $inst
}

# A pin is moved only from the net that the patch was computed on.
proc eco_reconnect {inst pin old new} {
  set iterm [[eco_inst $inst] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $old} {
    error "eco: $inst/$pin is not on $old"
  }
  $iterm disconnect
  $iterm connect [eco_net $new]
}

proc eco_port {port old new} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] ne $old} {
    error "eco: port $port is not on $old"
  }
  $bterm disconnect
  $bterm connect [eco_net $new]
}

# A new cell starts at the mean of the placed cells that share its nets, so that the legalizer
# moves it only a short way. Nets with more than 16 pins are spread too wide to say.
proc eco_place {names} {
  for {set round 0} {$round < 4} {incr round} {
    foreach name $names {
      set inst [eco_inst $name]
      if {[$inst getPlacementStatus] ne "NONE" && $round == 0} continue
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
        foreach bterm [$net getBTerms] {
          foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
          }
        }
      }
      if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach name $names {
    if {[[eco_inst $name] getPlacementStatus] eq "NONE"} {
      error "eco: $name has no placed neighbour"
    }
  }
}

proc eco_distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# A new flop takes the leaf of its clock whose nearest scan flop is nearest to it, and the scan
# enable net of that flop.
proc eco_clock {name leaves} {
  set inst [eco_inst $name]
  set best ""
  foreach leaf $leaves {
    foreach iterm [[eco_net $leaf] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {$sink eq $inst || [$sink getPlacementStatus] eq "NONE" || [$sink findITerm SE] eq "NULL"} continue
      set distance [eco_distance $inst $sink]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set chosen $leaf
        set neighbour $sink
      }
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf for $name"
  }
  [$inst findITerm CLK] connect [eco_net $chosen]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  return $chosen
}

# A new flop joins the chain that has an element nearest to it.
proc eco_scan {name} {
  set inst [eco_inst $name]
  set best ""
  foreach bterm [$::block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    foreach flop [trace_scan_chain $chain] {
      set distance [eco_distance $inst $flop]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set chosen $chain
      }
    }
  }
  if {$best eq ""} {
    error "eco: no scan chain for $name"
  }
  scan_chain_add $chosen $inst
  return $chosen
}

# A removed flop leaves its chain. The next element takes its scan input.
proc eco_unchain {name} {
  set inst [eco_inst $name]
  set input [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $input
    }
  }
}
"""


def write_tcl(path, plan):
    lines = ["# Generated by scripts/eco_patch.py from the base and new netlists named in its report.",
             "# Rerun the generator rather than editing this file.", ""]
    lines.append(TCL_PROCEDURES)
    lines.append("set ::eco_new_cells {}")
    if plan["new_registers"]:
        lines.append("source flow/scan_chains.tcl")
    lines.append("")
    lines.append("# NETS")
    for net in plan["new_nets"]:
        lines.append(f"odb::dbNet_create $::block {tcl_word(net)}")
    lines.append("")
    lines.append("# CELLS")
    for name, master, pins, _ in plan["cells"]:
        pin_words = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins.items())
        lines.append(f"eco_cell {tcl_word(name)} {master} {{{pin_words}}}")
    lines.append("")
    if plan["new_registers"]:
        lines.append("# NEW REGISTERS")
        for name, master, pins, leaves in plan["new_registers"]:
            pin_words = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins.items())
            lines.append(f"eco_cell {tcl_word(name)} {master} {{{pin_words}}}")
        lines.append("")
    lines.append("# REGISTER NAMES")
    lines.append("# Kept registers whose name in the new synthesis differs by the type of cell inferred; the")
    lines.append("# ECO stage renames them once the layout is routed (flow/eco_slice.tcl).")
    lines.append("set ::eco_register_names {")
    for old_name, new_name in plan.get("register_names", []):
        lines.append(f"  {{{tcl_word(old_name)} {tcl_word(new_name)}}}")
    lines.append("}")
    lines.append("")
    lines.append("# CONNECTIONS")
    for holder, old, new in plan["reconnect"]:
        if holder[0] == "port":
            lines.append(f"eco_port {tcl_word(holder[1])} {tcl_word(old)} {tcl_word(new)}")
        else:
            lines.append(f"eco_reconnect {tcl_word(holder[0])} {holder[1]} {tcl_word(old)} {tcl_word(new)}")
    lines.append("")
    lines.append("# PLACEMENT")
    lines.append("eco_place $::eco_new_cells")
    if plan["new_registers"]:
        lines.append("")
        lines.append("# CLOCK AND SCAN")
        for name, master, pins, leaves in plan["new_registers"]:
            leaf_words = " ".join(tcl_word(leaf) for leaf in leaves)
            lines.append(f"set register {tcl_word(name)}")
            lines.append(f"set leaf [eco_clock $register {{{leaf_words}}}]")
            lines.append("puts \"eco: $register on clock leaf $leaf, scan chain [eco_scan $register]\"")
    if plan["removed_registers"]:
        lines.append("")
        lines.append("# REMOVED REGISTERS")
        for name in plan["removed_registers"]:
            lines.append(f"eco_unchain {tcl_word(name)}")
    lines.append("")
    lines.append("# DEAD CELLS")
    lines.append("# The next stage removes these, once nothing reads their outputs.")
    lines.append("set ::eco_dead_cells {")
    for name in plan["dead"]:
        lines.append(f"  {tcl_word(name)}")
    lines.append("}")
    lines.append(f"puts \"eco: [llength $::eco_new_cells] cells added, [llength $::eco_dead_cells] cells dead\"")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# REPORT
def write_report(path, plan, arguments):
    lines = ["ECO patch", "", f"base synthesis   {arguments.base}", f"routed netlist   {arguments.routed}",
             f"new synthesis    {arguments.new}", ""]
    lines.append("Check of the routed netlist against the base synthesis")
    for text in plan["base_check"]:
        lines.append(f"  {text}")
    lines.append("")
    lines.append(f"Endpoints changed: {len(plan['changed'])}")
    for name, method, cells in plan["changed"]:
        lines.append(f"  {name:<60} {method:<24} {cells:>4} cells")
    lines.append(f"Registers added: {len(plan['new_registers'])}")
    for name, master, pins, leaves in plan["new_registers"]:
        lines.append(f"  {name} {master}")
    lines.append(f"Registers that synthesis named differently: {len(plan['renamed'])}")
    for new_name, routed_name in plan["renamed"]:
        lines.append(f"  {new_name} is {routed_name}")
    lines.append(f"Registers renamed for a new type of cell: {len(plan.get('register_names', []))}")
    for old_name, new_name in plan.get("register_names", []):
        lines.append(f"  {old_name} becomes {new_name}")
    lines.append(f"Registers removed: {len(plan['removed_registers'])}")
    for name in plan["removed_registers"]:
        lines.append(f"  {name}")
    lines.append("")
    counts = defaultdict(int)
    for _, master, _, _ in plan["cells"]:
        counts[master] += 1
    for _, master, _, _ in plan["new_registers"]:
        counts[master] += 1
    total = sum(counts.values())
    lines.append(f"Cells added: {total}")
    for master in sorted(counts):
        lines.append(f"  {counts[master]:>4} {master}")
    lines.append("")
    lines.append(f"Nets reused: {len(plan['reused'])}")
    kinds = defaultdict(int)
    for net, kind in plan["reused"].items():
        kinds[kind] += 1
    for kind in sorted(kinds):
        lines.append(f"  {kinds[kind]:>4} {kind}")
    for net, kind in sorted(plan["reused"].items()):
        lines.append(f"  {kind:<11} {net}")
    lines.append("")
    lines.append(f"Cells dead after the patch: {len(plan['dead'])}")
    for name in plan["dead"]:
        lines.append(f"  {name}")
    lines.append("")
    lines.append("Proofs (z3 on each miter whose literals differ in structure but not in simulation):")
    for kind in ("proved", "refuted", "undecided"):
        lines.append(f"  {plan['proofs'].get(kind, 0):>6} {kind}")
    for text in plan["proof_notes"][:20]:
        lines.append(f"  {text}")
    lines.append("Nets marked proved have another structure than the new synthesis and were proved equal to it.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return total


# MAIN
def compare_base(base, routed, prover):
    structural = simulated = 0
    failures = []
    for key, (_, _, value) in base.endpoints.items():
        if key not in routed.endpoints:
            failures.append(f"{endpoint_name(key)} missing")
            continue
        routed_value = routed.endpoints[key][2]
        if routed_value == value:
            structural += 1
        elif prover.equal(routed_value, value):
            simulated += 1
        else:
            failures.append(f"{endpoint_name(key)} differs")
    for key, literal in base.clocks.items():
        if routed.clocks.get(key) != literal:
            failures.append(f"clock of {key[0]}/{key[1]} differs")
    return structural, simulated, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base synthesized netlist")
    parser.add_argument("--routed", required=True, help="base routed netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--tcl", required=True, help="patch to write, odb commands for OpenROAD")
    parser.add_argument("--report", required=True)
    parser.add_argument("--register-map", help="file for the pairs of differently named registers, new then routed")
    parser.add_argument("--liberty", action="append", help="Liberty file (default: the ASAP7 SS views)")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--vt", default="R", help="threshold voltage of added gates that synthesis did not give")
    parser.add_argument("--exact", action="store_true", help="reuse only nets that match structurally")
    parser.add_argument("--budget", type=int, default=300, help="cells that may be added")
    parser.add_argument("--proof-seconds", type=int, default=120, help="time limit of each proof")
    arguments = parser.parse_args()
    arguments.inverter = f"INVx1_ASAP7_75t_{arguments.vt}"
    arguments.gates = {"AND2": f"AND2x2_ASAP7_75t_{arguments.vt}", "OR2": f"OR2x2_ASAP7_75t_{arguments.vt}",
                       "NAND2": f"NAND2x1_ASAP7_75t_{arguments.vt}", "NOR2": f"NOR2x1_ASAP7_75t_{arguments.vt}",
                       "XOR2": f"XOR2x2_ASAP7_75t_{arguments.vt}", "XNOR2": f"XNOR2x2_ASAP7_75t_{arguments.vt}"}

    netlists = {label: Netlist(path) for label, path in
                (("base", arguments.base), ("routed", arguments.routed), ("new", arguments.new))}
    wanted = {master for netlist in netlists.values() for master, _ in netlist.instances.values()}
    wanted |= {arguments.inverter, *arguments.gates.values()}
    wanted |= {f"SDFHx{drive}_ASAP7_75t_{vt}" for drive in range(1, 5) for vt in ("L", "R", "SL")}
    library = read_liberty(arguments.liberty or default_liberty(), wanted)
    space = Space()
    prover = Prover(space, seconds=arguments.proof_seconds)
    arguments.prover = prover
    routed = Design("routed", netlists["routed"], library, space)
    base = Design("base", netlists["base"], library, space)
    new = Design("new", netlists["new"], library, space)

    # Synthesis keeps one of several equal registers, and not always the same one. A new register
    # takes the name of a base register that has the same next state and clock, and the new
    # netlist is evaluated again until no more pairs are found.
    renames = {}
    for _ in range(10):
        added = [key for key in new.endpoints if key[0] == "register" and key not in base.endpoints]
        gone = [key for key in base.endpoints if key[0] == "register" and key not in new.endpoints]
        by_state = defaultdict(list)
        for key in gone:
            by_state[(space.value(base.endpoints[key][2]), base.clocks.get((key[1], "CLK")))].append(key)
        found = 0
        for key in added:
            candidates = by_state.get((space.value(new.endpoints[key][2]), new.clocks.get((key[1], "CLK"))), [])
            if len(candidates) == 1 and prover.equal(new.endpoints[key][2], base.endpoints[candidates[0]][2]):
                renames[new.instance_of[key[1]]] = candidates[0][1]
                by_state[(space.value(new.endpoints[key][2]), new.clocks.get((key[1], "CLK")))] = []
                found += 1
        if not found:
            break
        new = Design("new", netlists["new"], library, space, renames)

    structural, proved, failures = compare_base(base, routed, prover)
    if failures:
        raise EcoError("the routed netlist does not implement the base synthesis: " + "; ".join(failures[:10]))
    plan = {"base_check": [f"{structural} endpoints equal in structure, {proved} proved equal by the solver, none differ"]}
    plan["renamed"] = sorted((REGISTER_TYPE.sub("", name), key) for name, key in renames.items())

    reusable = Routed(routed)
    planner = Planner(reusable, new, arguments)

    # REGISTERS ADDED AND REMOVED
    plan["new_registers"] = []
    plan["removed_registers"] = []
    plan["changed"] = []
    plan["reconnect"] = []
    removed_loads = []
    added_registers = [key for key in new.endpoints if key[0] == "register" and key not in routed.endpoints]
    for key in sorted(added_registers):
        name = new.instance_of[key[1]]
        master = new.netlist.instances[name][0]
        scan_master = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)
        if scan_master == master or scan_master not in library:
            raise EcoError(f"new register {name} of {master} has no scan equivalent")
        output = library[master].outputs[0]
        output_net = planner.new_net()
        planner.available[new.literal[new.netlist.instances[name][1][output]]] = output_net
        clock = new.clocks[(key[1], "CLK")]
        leaves = sorted({routed.netlist.db_name(routed.netlist.instances[routed.instance_of[sink]][1][pin])
                         for (sink, pin), value in routed.clocks.items() if value == clock
                         and library[routed.netlist.instances[routed.instance_of[sink]][0]].kind == "flop"})
        if not leaves:
            raise EcoError(f"new register {name}: no clock leaf of its clock in the routed netlist")
        plan["new_registers"].append([new.netlist.db_name(name), scan_master, {output: output_net}, leaves])
    for key in sorted(routed.endpoints):
        if key[0] == "register" and key not in new.endpoints:
            plan["removed_registers"].append(routed.instance_of[key[1]])
    # A kept register whose inferred type changed with its function (a new reset value) takes the
    # new synthesis's name, so that equivalence pairs it: u_datapath.exponent_s7[2] of the clamp
    # is $_SDFF_PP0_ in the base and $_SDFF_PP1_ in the ECO synthesis, and sign-off's equivalence
    # on run 14's ECO slice left it without a partner and 144 registers behind it unproved.
    plan["register_names"] = []
    for key in sorted(routed.endpoints):
        if key[0] != "register" or key not in new.endpoints or key[1] in renames.values():
            continue
        old_name = routed.instance_of[key[1]]
        new_name = new.instance_of[key[1]]
        if REGISTER_TYPE.search(old_name) and REGISTER_TYPE.search(new_name) and \
                REGISTER_TYPE.search(old_name).group(0) != REGISTER_TYPE.search(new_name).group(0):
            plan["register_names"].append((routed.netlist.db_name(old_name), new.netlist.db_name(new_name)))
    for key in new.endpoints:
        if key[0] != "register" and key not in routed.endpoints:
            raise EcoError(f"new endpoint {endpoint_name(key)} is not a register and has no place in the layout")
    for key, literal in new.clocks.items():
        if key in base.clocks and base.clocks[key] != literal:
            raise EcoError(f"the clock of {key[0]}/{key[1]} changed, which needs a new clock tree")

    # CHANGED ENDPOINTS
    changed = []
    for key, (_, _, value) in new.endpoints.items():
        if key[0] == "register" and key in added_registers:
            changed.append(key)
            continue
        base_value = base.endpoints[key][2]
        if not prover.equal(value, base_value):
            changed.append(key)
    # An endpoint's value is what the register shows at its output, and every flop of this library
    # has only QN, so the D pin must carry the complement. The patch builds the literal of the D pin
    # itself: built as the output's value, every changed register of run 14's ECO slice stored its
    # complement (the new flag read 1 after reset, and sign-off's equivalence failed on all 20).
    def data_literal(design, key, value):
        if key[0] != "register" or value is None:
            return value
        cell = library[design.netlist.instances[design.instance_of[key[1]]][0]]
        return value ^ cell.data_inverted[cell.outputs[0]]

    built = []
    for key in sorted(changed, key=endpoint_name):
        target = data_literal(new, key, new.endpoints[key][2])
        net = new.endpoints[key][1]
        old = data_literal(routed, key, routed.endpoints[key][2]) if key in routed.endpoints else None
        copy_cost, copy_items = planner.cost(target)
        method, cells = "cone", copy_cost
        choice = None
        if old is not None and copy_cost > 1:
            cone = sorted(fanin_cone(new, net, 4000) | fanin_cone(routed, routed.endpoints[key][1], 4000))
            choice = planner.resubstitute(target, old, cone)
            if choice and choice[0] < copy_cost:
                method, cells = f"resubstitution {choice[1]}", choice[0]
            else:
                choice = None
        if choice:
            planner.build(choice[4])
            driver_net = planner.build_gate(choice[1], choice[2], choice[3])
            planner.available[target] = driver_net
        else:
            driver_net = planner.commit(target)
        plan["changed"].append((endpoint_name(key), method, cells))
        built.append((key, target, driver_net))
        if key in added_registers:
            registers = {entry[0]: entry for entry in plan["new_registers"]}
            entry = registers[new.netlist.db_name(new.instance_of[key[1]])]
            data_pin = library[new.netlist.instances[new.instance_of[key[1]]][0]].data_pin
            entry[2][data_pin] = driver_net
            continue
        holder, old_net = attachment(routed, key)
        removed_loads.append(old_net)
        database = routed.netlist.db_name
        holder_name = holder if holder[0] == "port" else (database(holder[0]), holder[1])
        plan["reconnect"].append((holder_name, database(old_net), driver_net if driver_net.startswith(arguments.prefix)
                                  else database(driver_net)))

    # CHECK OF THE PATCH
    # The patched functions, from the routed netlist's nets and the added cells, must equal the new
    # synthesis at every changed endpoint, by structure or by proof.
    # The outputs of new registers are leaves of the new synthesis; every other new net is driven
    # by an added cell.
    patched = dict(routed.literal)
    cell_outputs = {pins[pin] for _, master, pins, _ in planner.cells for pin in library[master].outputs if pin in pins}
    for value, net in planner.available.items():
        if net.startswith(arguments.prefix) and net not in cell_outputs:
            patched[net] = value
    for _, master, pins, _ in planner.cells:
        cell = library[master]
        inputs = [patched[pins[pin]] for pin in cell.inputs]
        for pin in cell.outputs:
            if pin in pins:
                patched[pins[pin]] = space.gate(cell.compiled[pin], inputs)
    # The check asks the solver itself (decide), whatever rule the planning used to accept a match.
    unproved = [endpoint_name(key) for key, target, net in built if prover.decide(patched[net], target) is not True]
    if unproved:
        raise EcoError(f"the patch is not proved at {len(unproved)} endpoints: {', '.join(unproved[:10])}")
    plan["proofs"] = dict(prover.counts)
    plan["proof_notes"] = list(prover.log)

    # The new cells read existing nets by their routed names.
    database = routed.netlist.db_name
    cells = []
    added_loads = []
    for name, master, pins, source in planner.cells:
        cell = library[master]
        renamed = {}
        for pin, net in pins.items():
            if not net.startswith(arguments.prefix):
                if cell.direction(pin) == "input":
                    added_loads.append(net)
                net = database(net)
            renamed[pin] = net
        cells.append((name, master, renamed, source))
    plan["cells"] = cells
    for entry in plan["new_registers"]:
        for pin, net in entry[2].items():
            if not net.startswith(arguments.prefix):
                added_loads.append(net)
                entry[2][pin] = database(net)
    new_nets = [f"{arguments.prefix}net_{index}" for index in range(1, planner.net_count + 1)]
    plan["new_nets"] = new_nets
    plan["reused"] = {database(net): kind for net, kind in planner.reuse.items()}
    dead = dead_cells(routed, removed_loads, added_loads, plan["removed_registers"], reusable.clock_nets)
    plan["dead"] = [database(name) for name in dead]
    plan["removed_registers"] = [database(name) for name in plan["removed_registers"]]

    write_tcl(arguments.tcl, plan)
    if arguments.register_map:
        with open(arguments.register_map, "w") as handle:
            for new_name, routed_name in plan["renamed"]:
                handle.write(f"{new_name} {routed_name}\n")
    total = write_report(arguments.report, plan, arguments)
    print(f"eco_patch: {len(plan['changed'])} endpoints changed, {total} cells added, "
          f"{len(plan['reused'])} nets reused, {len(plan['dead'])} cells dead")
    if total > arguments.budget:
        print(f"FAIL eco_patch: {total} cells added, above the budget of {arguments.budget}")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EcoError as error:
        print(f"FAIL eco_patch: {error}")
        sys.exit(1)
