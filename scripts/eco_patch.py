#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists"""

import argparse
import glob
import gzip
import os
import json
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict


class PatchError(Exception):
    pass


# Liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.widths = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.macro = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def read_liberty(paths, macro_paths):
    cells = {}
    group = re.compile(r'^\s*(\w+)\s*\(([^{]*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in list(paths) + list(macro_paths):
        types = {}
        stack = []
        cell = None
        pin = None
        bus_type = None
        with open_text(path) as handle:
            for line in handle:
                opened = group.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell":
                        cell = Cell(name)
                        cell.macro = path in macro_paths
                        cells[name] = cell
                    elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                        pin = name
                        bus_type = None
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                    elif kind == "type":
                        types[name] = {}
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                if "}" in line and "{" not in line:
                    for _ in range(line.count("}")):
                        if stack:
                            kind, name = stack.pop()
                            if kind in ("pin", "bus") and len(stack) == 2:
                                if kind == "bus" and bus_type in types:
                                    low = min(types[bus_type].get("bit_from", 0), types[bus_type].get("bit_to", 0))
                                    high = max(types[bus_type].get("bit_from", 0), types[bus_type].get("bit_to", 0))
                                    cell.widths[pin] = (high, low)
                                pin = None
                            elif kind == "cell":
                                cell = None
                    continue
                found = attribute.match(line)
                if not found or not stack:
                    continue
                key, value = found.group(1), found.group(2).strip()
                kind, name = stack[-1]
                if kind == "type" and key in ("bit_from", "bit_to"):
                    types[name][key] = int(value)
                elif cell is None:
                    continue
                elif kind == "cell" and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif kind in ("pin", "bus") and pin is not None and len(stack) == 3:
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key == "bus_type":
                        bus_type = value
                    elif key == "clock" and value == "true":
                        cell.clock_pins.add(pin)
                    elif key == "clock_gate_clock_pin" and value == "true":
                        cell.clock_pins.add(pin)
                elif kind in ("ff", "latch") and key in ("clocked_on", "enable"):
                    cell.clock_pins.update(re.findall(r"\w+", value))
    if not cells:
        raise PatchError("no cells read from the libraries")
    for cell in cells.values():
        if cell.clock_gate:
            cell.sequential = False
    return cells


# Boolean functions of the library, evaluated on bit-parallel words

def compile_function(text, mask):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            operand = primary()
            node = lambda values, operand=operand: operand(values) ^ mask
        elif token == "(":
            node = expression()
            if take() != ")":
                raise PatchError(f"unbalanced function {text}")
        elif token == "0":
            node = lambda values: 0
        elif token == "1":
            node = lambda values: mask
        else:
            node = lambda values, token=token: values[token]
        while peek() == "'":
            take()
            node = lambda values, operand=node: operand(values) ^ mask
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            right = primary()
            node = lambda values, left=node, right=right: left(values) & right(values)
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            right = product()
            node = lambda values, left=node, right=right: left(values) ^ right(values)
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            node = lambda values, left=node, right=right: left(values) | right(values)
        return node

    result = expression()
    if position != len(tokens):
        raise PatchError(f"cannot read function {text}")
    return result


# Flat netlists

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.canonical = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.parse(open(path).read())
        self.connect()

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def parse(self, text):
        tokens = list(tokenize(text))
        position = 0
        top = None

        def expect(value):
            nonlocal position
            if tokens[position][1] != value:
                raise PatchError(f"{self.path}: expected '{value}' near token {position}, found '{tokens[position][1]}'")
            position += 1

        def signal():
            nonlocal position
            kind, value = tokens[position]
            position += 1
            if kind == "const":
                digits = value.split("'")[1][1:].replace("_", "")
                width = int(value.split("'")[0])
                number = int(digits, 2 if value.split("'")[1][0] in "bB" else 16 if value.split("'")[1][0] in "hH" else 10)
                return [f"const{(number >> bit) & 1}" for bit in reversed(range(width))]
            if value == "{":
                parts = []
                while True:
                    parts.extend(signal())
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect("}")
                    return parts
            if kind != "id":
                raise PatchError(f"{self.path}: unexpected '{value}' in a connection")
            if tokens[position][1] == "[":
                position += 1
                first = int(tokens[position][1])
                position += 1
                if tokens[position][1] == ":":
                    position += 1
                    second = int(tokens[position][1])
                    position += 1
                    expect("]")
                    step = -1 if first >= second else 1
                    return [f"{value}[{index}]" for index in range(first, second + step, step)]
                expect("]")
                return [f"{value}[{first}]"]
            return self.bits(value)

        while position < len(tokens):
            kind, value = tokens[position]
            if value == "module":
                if top is not None:
                    raise PatchError(f"{self.path}: more than one module; the netlist must be flat")
                top = tokens[position + 1][1]
                while tokens[position][1] != ";":
                    position += 1
                position += 1
            elif value in ("input", "output", "inout", "wire"):
                position += 1
                bounds = None
                if tokens[position][1] == "[":
                    high = int(tokens[position + 1][1])
                    low = int(tokens[position + 3][1])
                    bounds = (high, low)
                    position += 5
                while True:
                    name = tokens[position][1]
                    position += 1
                    if bounds:
                        self.ranges[name] = bounds
                    if value != "wire":
                        self.ports[name] = value
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif value == "assign":
                position += 1
                left = signal()
                expect("=")
                right = signal()
                expect(";")
                if len(left) != len(right):
                    raise PatchError(f"{self.path}: assign of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif value == "endmodule":
                position += 1
            elif kind == "id":
                cell_name = value
                name = tokens[position + 1][1]
                position += 2
                if cell_name not in self.cells:
                    raise PatchError(f"{self.path}: cell {cell_name} of {name} is in no library")
                cell = self.cells[cell_name]
                instance = Instance(name, cell)
                expect("(")
                while tokens[position][1] != ")":
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    expect("(")
                    nets = [] if tokens[position][1] == ")" else signal()
                    expect(")")
                    if nets:
                        if pin in cell.widths:
                            high, low = cell.widths[pin]
                            if len(nets) != high - low + 1:
                                raise PatchError(f"{self.path}: {name}.{pin} has {len(nets)} bits, not {high - low + 1}")
                            for offset, net in enumerate(nets):
                                instance.pins[f"{pin}[{high - offset}]"] = net
                        elif len(nets) == 1:
                            instance.pins[pin] = nets[0]
                        else:
                            raise PatchError(f"{self.path}: {name}.{pin} takes {len(nets)} bits")
                    if tokens[position][1] == ",":
                        position += 1
                expect(")")
                expect(";")
                if name in self.instances:
                    raise PatchError(f"{self.path}: instance {name} appears twice")
                self.instances[name] = instance
            else:
                raise PatchError(f"{self.path}: unexpected '{value}'")
        if top is None:
            raise PatchError(f"{self.path}: no module")
        self.top = top

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 1000:
                raise PatchError(f"{self.path}: loop of assigns at {net}")
        return net

    def connect(self):
        for instance in self.instances.values():
            for pin, net in list(instance.pins.items()):
                net = self.resolve(net)
                instance.pins[pin] = net
                base = pin.split("[")[0]
                direction = instance.cell.directions.get(base)
                if direction is None:
                    raise PatchError(f"{self.path}: {instance.name} has no pin {pin} in {instance.cell.name}")
                if direction == "output":
                    if net in self.driver:
                        raise PatchError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))
        self.input_bits = set()
        self.output_bits = {}
        for port, direction in self.ports.items():
            for bit in self.bits(port):
                if direction == "input":
                    self.input_bits.add(bit)
                else:
                    self.output_bits[bit] = self.resolve(bit)

    def registers(self):
        return {name for name, instance in self.instances.items() if instance.cell.sequential}


# Structural signatures, shared between netlists so that equal structures get equal numbers

class Signatures:
    def __init__(self):
        self.table = {}
        self.keys = []

    def number(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
            self.keys.append(key)
        return self.table[key]


def is_buffer(cell):
    outputs = cell.outputs()
    return len(outputs) == 1 and len(cell.inputs()) == 1 and cell.functions.get(outputs[0], "").strip("() ") == cell.inputs()[0]


def is_inverter(cell):
    outputs = cell.outputs()
    if len(outputs) != 1 or len(cell.inputs()) != 1:
        return False
    text = cell.functions.get(outputs[0], "").replace(" ", "")
    return text.strip("()") in (f"!{cell.inputs()[0]}", f"{cell.inputs()[0]}'")


def leaf_of(netlist, net):
    if net.startswith("const"):
        return ("const", net[-1])
    if net in netlist.input_bits:
        return ("port", net)
    if net not in netlist.driver:
        return ("open", net)
    name, pin = netlist.driver[net]
    cell = netlist.instances[name].cell
    if cell.sequential:
        return ("register", netlist.canonical.get(name, name), pin)
    if cell.macro:
        return ("macro", name, pin)
    if cell.clock_gate:
        return ("gate", name, pin)
    if not cell.inputs():
        text = cell.functions.get(pin, "").strip("() ")
        return ("const", "1" if text == "1" else "0")
    return None


def signatures_of(netlist, signatures):
    memo = {}

    def visit(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            leaf = leaf_of(netlist, net)
            if leaf is not None:
                memo[net] = signatures.number(leaf)
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            instance = netlist.instances[name]
            cell = instance.cell
            inputs = sorted(cell.inputs())
            pending = [instance.pins[each] for each in inputs if each in instance.pins and instance.pins[each] not in memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if is_buffer(cell):
                memo[net] = memo[instance.pins[inputs[0]]]
                continue
            if is_inverter(cell):
                source = instance.pins[inputs[0]]
                if source in netlist.driver:
                    before = netlist.instances[netlist.driver[source][0]]
                    if is_inverter(before.cell) and leaf_of(netlist, source) is None:
                        memo[net] = memo[before.pins[sorted(before.cell.inputs())[0]]]
                        continue
            function = cell.functions.get(pin)
            if function is None:
                raise PatchError(f"{netlist.path}: {cell.name}.{pin} has no function")
            key = ("gate", function.replace(" ", ""),
                   tuple((each, memo[instance.pins[each]]) for each in inputs if each in instance.pins))
            memo[net] = signatures.number(key)
        return memo[start]

    return memo, visit


# Logic depth of a net in gates from its leaves, buffers aside

def depths_of(netlist):
    memo = {}

    def visit(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if leaf_of(netlist, net) is not None:
                memo[net] = 0
                stack.pop()
                continue
            instance = netlist.instances[netlist.driver[net][0]]
            inputs = [instance.pins[pin] for pin in instance.cell.inputs() if pin in instance.pins]
            pending = [each for each in inputs if each not in memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            memo[net] = max((memo[each] for each in inputs), default=0) + (0 if is_buffer(instance.cell) else 1)
        return memo[start]

    return visit


# Endpoints: register, macro and clock gate inputs and output ports

def endpoints_of(netlist):
    points = {}
    for name, instance in netlist.instances.items():
        cell = instance.cell
        if not (cell.sequential or cell.macro or cell.clock_gate):
            continue
        kind = "register" if cell.sequential else "macro" if cell.macro else "gate"
        for pin, net in instance.pins.items():
            base = pin.split("[")[0]
            if cell.directions.get(base) != "input" or base in cell.clock_pins:
                continue
            points[(kind, netlist.canonical.get(name, name), pin)] = net
    for bit, net in netlist.output_bits.items():
        points[("port", bit)] = net
    return points


def clock_root(netlist, net):
    for _ in range(1000):
        if net in netlist.input_bits:
            return ("port", net)
        if net not in netlist.driver:
            return ("open", net)
        name, pin = netlist.driver[net]
        instance = netlist.instances[name]
        if instance.cell.clock_gate:
            return ("gate", name, pin)
        if is_buffer(instance.cell) or is_inverter(instance.cell):
            net = instance.pins[instance.cell.inputs()[0]]
            continue
        return ("logic", name, pin)
    raise PatchError(f"{netlist.path}: clock path too deep at {net}")


def clock_pin(instance):
    pins = [pin for pin in instance.pins if pin.split("[")[0] in instance.cell.clock_pins]
    return pins[0] if pins else None


def support(netlist, net, limit=200000):
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = leaf_of(netlist, net)
        if leaf is not None:
            leaves.add(leaf)
            continue
        instance = netlist.instances[netlist.driver[net][0]]
        for pin in instance.cell.inputs():
            if pin in instance.pins:
                stack.append(instance.pins[pin])
        if len(seen) > limit:
            break
    return leaves, seen


# Random simulation of cones, to tell restructured logic from changed logic

class Simulator:
    def __init__(self, netlist, width, seed):
        self.netlist = netlist
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.values = {}
        self.compiled = {}

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] == "1" else 0
        return random.Random(f"{self.seed}:{leaf}").getrandbits(self.width)

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(cell.functions[pin], self.mask)
        return self.compiled[key]

    def value(self, start):
        stack = [start]
        values = self.values
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            leaf = leaf_of(self.netlist, net)
            if leaf is not None:
                values[net] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[net]
            instance = self.netlist.instances[name]
            pending = [instance.pins[each] for each in instance.cell.inputs()
                       if each in instance.pins and instance.pins[each] not in values]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            inputs = {each: values[instance.pins[each]] for each in instance.cell.inputs() if each in instance.pins}
            values[net] = self.function(instance.cell, pin)(inputs)
        return values[start]


# Proofs of equal cones by a SAT solver that reads SMT-LIB
# Each miter first takes the nodes that both netlists hold as free inputs, which is quick and exact when it
# finds no difference. A difference found so may lie in those inputs alone, so it is tried again on whole cones.

def smt_function(text, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = f"(not {primary()})"
        elif token == "(":
            node = expression()
            take()
        elif token == "0":
            node = "false"
        elif token == "1":
            node = "true"
        else:
            node = pins[token]
        while peek() == "'":
            take()
            node = f"(not {node})"
        return node

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = f"(xor {node} {product()})"
        return node

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return expression()


def miter(signatures, first, second, cuts):
    lines = []
    definitions = []
    defined = set()
    stack = [first, second]
    while stack:
        number = stack.pop()
        if number in defined:
            continue
        defined.add(number)
        lines.append(f"(declare-const v{number} Bool)")
        key = signatures.keys[number]
        if key[0] != "gate" or (number in cuts and number not in (first, second)):
            continue
        function, inputs = key[1], key[2]
        pins = {pin: f"v{child}" for pin, child in inputs}
        definitions.append(f"(assert (= v{number} {smt_function(function, pins)}))")
        stack.extend(child for _, child in inputs)
    return lines + definitions + [f"(assert (not (= v{first} v{second})))"]


def prove(solver, signatures, pairs, cuts, timeout):
    if not pairs:
        return []
    script = ["(set-option :print-success false)", f"(set-option :timeout {timeout})"]
    for first, second in pairs:
        script.append("(push 1)")
        script.extend(miter(signatures, first, second, cuts))
        script.append("(check-sat)")
        script.append("(pop 1)")
    try:
        run = subprocess.run(solver.split(), input="\n".join(script) + "\n", capture_output=True, text=True)
    except FileNotFoundError as error:
        raise PatchError(f"the solver cannot be run: {error}")
    answers = [line.strip() for line in run.stdout.splitlines() if line.strip()]
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        raise PatchError(f"the solver gave {len(answers)} answers for {len(pairs)} miters:\n"
                         f"{run.stdout[-2000:]}{run.stderr[-2000:]}")
    return answers


# Modules that the patch changes, and the module of each register by its instance path

def strip_comments(text):
    return re.sub(r"//[^\n]*", " ", re.sub(r"/\*.*?\*/", " ", text, flags=re.S))


def rtl_scope(before, after):
    sources = {}
    for folder in (before, after):
        for path in sorted(glob.glob(os.path.join(folder, "**", "*"), recursive=True)):
            if os.path.isfile(path):
                sources.setdefault(os.path.relpath(path, folder), []).append(open(path, errors="replace").read())
    changed = [name for name, texts in sources.items() if len(texts) != 2 or texts[0] != texts[1]]
    patched = set()
    for name in changed:
        for text in sources[name]:
            patched.update(re.findall(r"^\s*module\s+(\w+)", strip_comments(text), flags=re.M))
    texts = [strip_comments(texts[-1]) for texts in sources.values()]
    modules = set()
    for text in texts:
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
    instances = defaultdict(set)
    pattern = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*(?:\[[^\]]*\])?\s*\(")
    for text in texts:
        for module, name in pattern.findall(text):
            if module in modules:
                instances[name].add(module)
    return changed, patched, instances


def modules_of(path, instances, top):
    found = {top}
    for part in path.split(".")[:-1]:
        base = part.split("[")[0]
        if base in instances:
            found = instances[base]
    return found


def in_scope(point, patched, instances, top):
    if point[0] == "port":
        return top in patched
    if point[0] == "register":
        return bool(modules_of(point[1], instances, top) & patched)
    parent = point[1].rsplit(".", 1)[0]
    return bool((modules_of(point[1], instances, top) | modules_of(parent, instances, top)) & patched)


# Patch

def register_base(name):
    return re.sub(r"\$_\w+_$", "", name)


def master_function(cell, pin):
    return (cell.functions.get(pin) or "").replace(" ", "")


def describe(leaf):
    return ".".join(str(part) for part in leaf[1:])


def build_patch(old, new, routed, scope, prefix, rounds, seed, solver, timeout):
    signatures = Signatures()
    old_memo, old_visit = signatures_of(old, signatures)
    new_memo, new_visit = signatures_of(new, signatures)

    # Register names
    old_registers = old.registers()
    new_registers = new.registers()
    # Synthesis names a register by its kind too ($_DFF_P_, $_DFFE_PP_), which a change of its logic can alter.
    # A register found under another kind keeps its place and takes the new name.
    same = old_registers & new_registers
    renames = {}
    spare_new = defaultdict(list)
    for name in new_registers - same:
        spare_new[register_base(name)].append(name)
    spare_old = defaultdict(list)
    for name in old_registers - same:
        spare_old[register_base(name)].append(name)
    for base, names in spare_old.items():
        if len(names) == 1 and len(spare_new.get(base, [])) == 1:
            renames[names[0]] = spare_new[base][0]
    old.canonical = renames
    routed.canonical = renames
    kept = same | set(renames.values())
    added_registers = sorted(new_registers - kept)
    removed_registers = sorted(old_registers - same - set(renames))
    print(f"patch: {len(old_registers)} registers before, {len(new_registers)} after, {len(same)} by the same name, "
          f"{len(renames)} renamed for a new kind")
    if len(kept) < 0.9 * len(old_registers):
        raise PatchError(f"register names do not match: only {len(kept)} of the {len(old_registers)} registers of "
                         f"{old.path} are found in {new.path}")
    missing = sorted(name for name in old_registers if name not in routed.instances)
    if missing:
        raise PatchError(f"{len(missing)} registers of {old.path} are not in the routed netlist {routed.path}, "
                         f"such as {missing[0]}")
    if old.ports != new.ports or any(old.ranges.get(port) != new.ranges.get(port) for port in old.ports):
        raise PatchError("the ports differ between the netlists, and a change on the routed database keeps them")
    old_macros = {name for name, instance in old.instances.items() if instance.cell.macro}
    new_macros = {name for name, instance in new.instances.items() if instance.cell.macro}
    old_gates = {name for name, instance in old.instances.items() if instance.cell.clock_gate}
    new_gates = {name for name, instance in new.instances.items() if instance.cell.clock_gate}
    if old_macros != new_macros or old_gates != new_gates:
        raise PatchError("the memories or clock gates differ between the netlists")
    for name in added_registers:
        if name in routed.instances:
            raise PatchError(f"new register {name} already names a cell of the routed netlist")

    # Endpoints compared by structure
    old_points = endpoints_of(old)
    new_points = endpoints_of(new)
    reasons = {}
    differing = []
    for point, net in new_points.items():
        if point not in old_points:
            if point[0] == "register" and point[1] in added_registers:
                reasons[point] = "new register"
                continue
            raise PatchError(f"endpoint {describe(point)} is new but belongs to no new register")
        if old_visit(old_points[point]) != new_visit(net):
            differing.append(point)
    for point in old_points:
        if point not in new_points and not (point[0] == "register" and point[1] in removed_registers):
            raise PatchError(f"endpoint {describe(point)} is gone but belongs to no removed register")

    # Clocks of the registers kept
    clock_changes = []
    original = {new_name: old_name for old_name, new_name in renames.items()}
    for name in sorted(kept):
        old_name = original.get(name, name)
        old_clock = clock_pin(old.instances[old_name])
        new_clock = clock_pin(new.instances[name])
        if old_clock is None or new_clock is None:
            raise PatchError(f"register {name} has no clock pin")
        if clock_root(old, old.instances[old_name].pins[old_clock]) != clock_root(new, new.instances[name].pins[new_clock]):
            clock_changes.append(name)
    print(f"patch: {len(differing)} endpoints differ in structure, {len(clock_changes)} registers change clock")

    # Differing endpoints: new or removed leaves settle it, else random simulation of both cones
    new_leaf_kinds = {("register", name) for name in added_registers}
    removed_leaf_kinds = {("register", name) for name in removed_registers}
    old_simulation = Simulator(old, 64 * rounds, seed)
    new_simulation = Simulator(new, 64 * rounds, seed)
    candidates = []
    for point in differing:
        new_leaves, _ = support(new, new_points[point])
        old_leaves, _ = support(old, old_points[point])
        if any(leaf[:2] in new_leaf_kinds for leaf in new_leaves):
            reasons[point] = "reads a new register"
        elif any(leaf[:2] in removed_leaf_kinds for leaf in old_leaves):
            reasons[point] = "read a removed register"
        elif old_simulation.value(old_points[point]) != new_simulation.value(new_points[point]):
            reasons[point] = "logic differs on random patterns"
        else:
            candidates.append(point)

    # Cones that agree on every pattern
    # Inside the modules that the patch changes, each must be proved equal or it is taken as changed. Elsewhere
    # synthesis has rebuilt logic that the patch does not touch, and those cones keep their 1.0 logic. The
    # equivalence check of the finished netlist against the patched one proves them.
    changed_files, patched, instances = scope
    print(f"patch: the patch changes {', '.join(changed_files)}, which define {', '.join(sorted(patched))}")
    inside = [point for point in candidates if in_scope(point, patched, instances, new.top)]
    outside = [point for point in candidates if not in_scope(point, patched, instances, new.top)]
    shared = set(old_memo.values()) & set(new_memo.values())
    pairs = [(old_visit(old_points[point]), new_visit(new_points[point])) for point in inside]
    answers = prove(solver, signatures, pairs, shared, timeout)
    again = [index for index, answer in enumerate(answers) if answer != "unsat"]
    final = prove(solver, signatures, [pairs[index] for index in again], set(), timeout)
    for index, answer in zip(again, final):
        answers[index] = answer
    print(f"patch: {len(candidates)} endpoints agree on {64 * rounds} random patterns, {len(inside)} of them in "
          f"the changed modules: {answers.count('unsat')} proved equal, {answers.count('sat')} differ, "
          f"{answers.count('unknown')} undecided")
    restructured = list(outside)
    for point, answer in zip(inside, answers):
        if answer == "unsat":
            restructured.append(point)
        elif answer == "sat":
            reasons[point] = "logic differs, by proof"
        else:
            reasons[point] = "undecided by the solver, taken as changed"
    for name in clock_changes:
        reasons.setdefault(("clock", name), "clock differs")

    changed = sorted(reasons, key=lambda point: tuple(str(part) for part in point))
    print(f"patch: {len(changed)} endpoints changed, {len(removed_registers)} registers removed")
    for reason, count in sorted(Counter(reasons.values()).items()):
        print(f"  {count:6d}  {reason}")
    if restructured:
        print(f"patch: {len(restructured)} endpoints differ in structure only and keep their 1.0 logic, "
              f"{len(outside)} of them outside the changed modules and left to the equivalence check")
        for scope, count in Counter(".".join(point[1].split(".")[:2]) for point in restructured).most_common(8):
            print(f"  {count:6d}  under {scope}")
    scopes = Counter(".".join(point[1].split(".")[:2]) for point in changed)
    for scope, count in scopes.most_common(8):
        print(f"  {count:6d}  changed under {scope}")
    for point in changed[:20]:
        print(f"  {describe(point)}: {reasons[point]}")

    # Nets of the 1.0 netlist by signature, where the routed netlist still has their driver with the same value
    # The layout's repairs rebuild logic and reuse names, so a driver of the same name and master can compute
    # another function there, such as the complement. Each one is simulated in the routed netlist as well.
    routed_simulation = Simulator(routed, 64 * rounds, seed)
    reusable = {}
    unlike = 0
    for net, number in old_memo.items():
        if number in reusable or net not in old.driver or leaf_of(old, net) is not None:
            continue
        name, pin = old.driver[net]
        cell = old.instances[name].cell
        if is_buffer(cell):
            continue
        placed = routed.instances.get(name)
        if placed is None or master_function(placed.cell, pin) != master_function(cell, pin):
            continue
        if pin not in placed.pins:
            continue
        if routed_simulation.value(placed.pins[pin]) != old_simulation.value(net):
            unlike += 1
            continue
        reusable[number] = {"inst": name, "pin": pin}
    print(f"patch: {len(reusable)} nets of 1.0 can be reused, {unlike} left out for another value in the layout")

    # Nets of 1.0 by value on the random patterns, for cones that synthesis built anew in another structure
    by_value = {}
    for number, reference in reusable.items():
        net = old.instances[reference["inst"]].pins[reference["pin"]]
        value = old_simulation.value(net)
        if value not in (0, old_simulation.mask):
            by_value.setdefault(value, (number, reference))

    # Nets of the changed cones that match a net of 1.0 in value, proved equal in rounds: a net whose proof
    # fails is opened, and its inputs are tried in the next round. A net of 1.0 that lies deeper in its logic
    # than the new one would lengthen the new paths, so it is not taken.
    old_depth = depths_of(old)
    new_depth = depths_of(new)
    too_deep = 0
    roots = [new_points[point] for point in changed if point[0] not in ("clock",) and point in new_points]
    roots += [instance.pins[pin] for name in added_registers for pin, instance in [(pin, new.instances[name])
              for pin in new.instances[name].pins] if instance.cell.directions[pin.split("[")[0]] == "input"]
    matched = {}
    refused = set()
    for round_number in range(1, 50):
        candidates = {}
        seen = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if leaf_of(new, net) is not None or net in matched or new_visit(net) in reusable:
                continue
            if net not in refused:
                value = new_simulation.value(net)
                if value in by_value:
                    old_net = old.instances[by_value[value][1]["inst"]].pins[by_value[value][1]["pin"]]
                    if old_depth(old_net) <= new_depth(net):
                        candidates[net] = by_value[value]
                        continue
                    refused.add(net)
                    too_deep += 1
            instance = new.instances[new.driver[net][0]]
            stack.extend(instance.pins[pin] for pin in instance.cell.inputs() if pin in instance.pins)
        if not candidates:
            break
        nets = list(candidates)
        pairs = [(candidates[net][0], new_visit(net)) for net in nets]
        answers = prove(solver, signatures, pairs, shared, timeout)
        again = [index for index, answer in enumerate(answers) if answer != "unsat"]
        for index, answer in zip(again, prove(solver, signatures, [pairs[index] for index in again], set(), timeout)):
            answers[index] = answer
        for net, answer in zip(nets, answers):
            if answer == "unsat":
                matched[net] = candidates[net][1]
            else:
                refused.add(net)
        print(f"patch: round {round_number} of matching by value: {answers.count('unsat')} of {len(nets)} "
              f"nets proved equal to nets of 1.0")

    print(f"patch: {len(matched)} nets matched by value, {too_deep} left out for lying deeper in 1.0")

    # Cones of the new netlist, copied back to registers, ports, memories, clock gates and reusable nets
    added_set = set(added_registers)
    references = {}
    new_cells = []
    new_nets = []
    reused = 0

    def net_name(net):
        return f"{prefix}_{re.sub(r'[^A-Za-z0-9_]', '_', net)}"

    def reference(start):
        nonlocal reused
        stack = [start]
        while stack:
            net = stack[-1]
            if net in references:
                stack.pop()
                continue
            leaf = leaf_of(new, net)
            if leaf is not None and leaf[0] != "const":
                stack.pop()
                if leaf[0] == "port":
                    references[net] = {"port": leaf[1]}
                elif leaf[0] == "register" and leaf[1] in added_set:
                    references[net] = {"net": net_name(net)}
                elif leaf[0] == "open":
                    raise PatchError(f"{new.path}: net {net} has no driver")
                else:
                    references[net] = {"inst": leaf[1], "pin": leaf[2]}
                continue
            number = new_visit(net)
            if leaf is None and (number in reusable or net in matched):
                stack.pop()
                references[net] = dict(reusable[number] if number in reusable else matched[net])
                reused += 1
                continue
            if net.startswith("const"):
                raise PatchError(f"{new.path}: a constant reaches a cone without a tie cell")
            name, pin = new.driver[net]
            instance = new.instances[name]
            inputs = [each for each in instance.cell.inputs() if each in instance.pins]
            if is_buffer(instance.cell):
                source = instance.pins[inputs[0]]
                if source not in references:
                    stack.append(source)
                    continue
                stack.pop()
                references[net] = references[source]
                continue
            pending = [instance.pins[each] for each in inputs if instance.pins[each] not in references]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            pins = {each: references[instance.pins[each]] for each in inputs}
            for output in instance.cell.outputs():
                if output in instance.pins:
                    out_net = instance.pins[output]
                    pins[output] = {"net": net_name(out_net)}
                    references[out_net] = {"net": net_name(out_net)}
                    new_nets.append(net_name(out_net))
            new_cells.append({"name": f"{prefix}_{re.sub(r'[^A-Za-z0-9_]', '_', name)}",
                              "master": instance.cell.name, "pins": pins})
        return references[start]

    # New registers first, so that cones reading them find their outputs
    flops = []
    for name in added_registers:
        instance = new.instances[name]
        for output in instance.cell.outputs():
            if output in instance.pins:
                references[instance.pins[output]] = {"net": net_name(instance.pins[output])}
                new_nets.append(net_name(instance.pins[output]))
    for name in added_registers:
        instance = new.instances[name]
        clock = clock_pin(instance)
        root = clock_root(new, instance.pins[clock])
        if root[0] not in ("port", "gate"):
            raise PatchError(f"new register {name} is clocked by logic at {describe(root)}")
        pins = {}
        for pin, net in instance.pins.items():
            if pin == clock:
                continue
            if instance.cell.directions[pin.split("[")[0]] == "output":
                pins[pin] = references[net]
            else:
                pins[pin] = reference(net)
        domain = root
        while domain[0] == "gate":
            gate = new.instances[domain[1]]
            domain = clock_root(new, gate.pins[clock_pin(gate)])
        if domain[0] != "port":
            raise PatchError(f"new register {name} takes its clock from no port")
        flops.append({"name": name, "master": instance.cell.name, "clock_pin": clock,
                      "clock": {"port": root[1]} if root[0] == "port" else {"inst": root[1], "pin": root[2]},
                      "domain": domain[1], "pins": pins})

    reconnect = []
    for point in changed:
        if point[0] == "clock" or (point[0] == "register" and point[1] in added_set):
            continue
        target = reference(new_points[point])
        if point[0] == "port":
            reconnect.append({"port": point[1], "to": target})
        else:
            reconnect.append({"inst": point[1], "pin": point[2], "to": target})
    clocks = []
    for name in clock_changes:
        instance = new.instances[name]
        root = clock_root(new, instance.pins[clock_pin(instance)])
        if root[0] not in ("port", "gate"):
            raise PatchError(f"register {name} is clocked by logic at {describe(root)}")
        clocks.append({"inst": name, "pin": clock_pin(instance),
                       "clock": {"port": root[1]} if root[0] == "port" else {"inst": root[1], "pin": root[2]}})

    print(f"patch: {len(new_cells)} cells and {len(flops)} flops to add, {len(reconnect)} endpoints to reconnect, "
          f"{len(clocks)} clock pins to move, {len(removed_registers)} flops to remove, {reused} nets of 1.0 reused")
    masters = Counter(cell["master"] for cell in new_cells)
    print("patch: cells to add by master: " + ", ".join(f"{name} {count}" for name, count in masters.most_common(12)))
    return {
        "prefix": prefix,
        "summary": {
            "registers_before": len(old_registers), "registers_after": len(new_registers),
            "endpoints_changed": len(changed), "reasons": dict(Counter(reasons.values())),
            "endpoints_restructured": len(restructured), "cells_added": len(new_cells),
            "flops_added": len(flops), "flops_removed": len(removed_registers), "nets_reused": reused,
        },
        "nets": sorted(set(new_nets)),
        "cells": new_cells,
        "flops": flops,
        "reconnect": reconnect,
        "clocks": clocks,
        "remove": removed_registers,
        "rename": [{"from": old_name, "to": new_name} for old_name, new_name in sorted(renames.items())],
    }


# Tcl rendering, for layout scripts without a JSON reader

def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if any(character in text for character in "{}\\\n"):
        raise PatchError(f"name {text!r} cannot be written for Tcl")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--after", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--rtl-before", required=True, help="folder of the released RTL")
    parser.add_argument("--rtl-after", required=True, help="folder of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--macro-lib", nargs="*", default=[], help="memory libraries")
    parser.add_argument("--prefix", default="eco", help="start of the names of new cells and nets")
    parser.add_argument("--rounds", type=int, default=64, help="random simulation words of 64 patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--solver", required=True, help="SAT solver command that reads SMT-LIB on its input")
    parser.add_argument("--timeout", type=int, default=2000, help="time limit of one proof in ms")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    sys.setrecursionlimit(10000)
    try:
        cells = read_liberty(arguments.lib, arguments.macro_lib)
        print(f"patch: {len(cells)} library cells read")
        old = Netlist(arguments.before, cells)
        new = Netlist(arguments.after, cells)
        routed = Netlist(arguments.routed, cells)
        print(f"patch: {len(old.instances)} cells before, {len(new.instances)} after, {len(routed.instances)} routed")
        scope = rtl_scope(arguments.rtl_before, arguments.rtl_after)
        patch = build_patch(old, new, routed, scope, arguments.prefix, arguments.rounds, arguments.seed,
                            arguments.solver, arguments.timeout)
    except PatchError as error:
        print(f"patch: FAIL: {error}")
        return 1
    with open(arguments.json, "w") as handle:
        json.dump(patch, handle, indent=1)
    with open(arguments.tcl, "w") as handle:
        handle.write(f"# Patch description, written by scripts/eco_patch.py from {arguments.after}\n")
        for key in ("prefix", "nets", "cells", "flops", "reconnect", "clocks", "remove", "rename"):
            handle.write(f"set patch_{key} {tcl(patch[key])}\n")
    print(f"patch: wrote {arguments.json} and {arguments.tcl}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
