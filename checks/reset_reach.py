#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_reach.py  Asynchronous reset assertion reaching logic outside it
# ----------------------------------------------------------------------------

# python3 checks/reset_reach.py check --netlist FTU.v --settings TOML
#         --liberty LIB [--liberty LIB ..] [--design design.json] --out DIR
# python3 checks/reset_reach.py selftest --cases DIR --liberty LIB [..] --out DIR
#
# A self-test case is a folder with netlist.v, settings.toml, expect.txt
# (pass or fail, then lines that the report must hold) and, optionally,
# liberty.txt with Liberty files to add.
#
# The asserted nets of a reset port are the port and the outputs of the
# flops whose set or clear pins it asserts, with their live combinational
# fan-out. A sequential element whose next state evaluates to a constant in
# three values (port asserted, scan controls at 0, all else unknown) is in
# the reset. An element outside it is a finding when an asserted net reaches
# its inputs, or when it combines two or more flops in the reset that take
# the assertion through their own inputs. Exit code 1 on a finding, a stale
# allow entry, an unknown cell, an unparsed netlist line or a missing input.

import argparse
import fnmatch
import gzip
import json
import os
import re
import sys
import time
import tomllib

X = 2


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")


def parse_function(text):
    """Liberty expression to a nested tuple, with the names it uses."""
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        name, constant, other = match.groups()
        if name is not None:
            tokens.append(("name", name))
        elif constant is not None:
            tokens.append(("const", int(constant)))
        elif other is not None and not other.isspace():
            tokens.append(("op", other))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def parse_or():
        node = parse_xor()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                node = ("and", node, parse_unary())
            elif token is not None and (token[0] in ("name", "const") or token in (("op", "("), ("op", "!"))):
                node = ("and", node, parse_unary())
            else:
                return node

    def parse_unary():
        token = take()
        if token is None:
            fail(f"cannot parse function '{text}'")
        if token == ("op", "!"):
            node = ("not", parse_unary())
        elif token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                fail(f"cannot parse function '{text}'")
        elif token[0] == "name":
            node = ("var", token[1])
        elif token[0] == "const":
            node = ("const", token[1])
        else:
            fail(f"cannot parse function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() is not None:
        fail(f"cannot parse function '{text}'")
    names = []

    def collect(node):
        if node[0] == "var":
            if node[1] not in names:
                names.append(node[1])
        elif node[0] != "const":
            for child in node[1:]:
                collect(child)

    collect(tree)
    return tree, names


def evaluate_tree(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate_tree(node[1], values)
    left = evaluate_tree(node[1], values)
    right = evaluate_tree(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Function:
    """Truth table over named inputs; entries of None are unknown."""

    def __init__(self, inputs, table):
        self.inputs = list(inputs)
        self.table = table
        self.memo = {}

    @staticmethod
    def from_text(text, rename=None):
        tree, names = parse_function(text)
        table = []
        for index in range(1 << len(names)):
            values = {name: (index >> bit) & 1 for bit, name in enumerate(names)}
            table.append(evaluate_tree(tree, values))
        return Function(names, table)

    def evaluate(self, values):
        """Exact three-valued value for a tuple of 0, 1 or X in input order."""
        result = self.memo.get(values)
        if result is not None:
            return result
        unknown = [bit for bit, value in enumerate(values) if value == X]
        base = 0
        for bit, value in enumerate(values):
            if value == 1:
                base |= 1 << bit
        seen = set()
        for combination in range(1 << len(unknown)):
            index = base
            for position, bit in enumerate(unknown):
                if (combination >> position) & 1:
                    index |= 1 << bit
            entry = self.table[index]
            seen.add(X if entry is None else entry)
            if len(seen) > 1 or X in seen:
                break
        result = seen.pop() if len(seen) == 1 else X
        self.memo[values] = result
        return result

    def live(self, values):
        """Inputs whose change can change the value, the others as given."""
        key = ("live", values)
        result = self.memo.get(key)
        if result is not None:
            return result
        live = []
        for bit in range(len(values)):
            unknown = [other for other, value in enumerate(values) if value == X and other != bit]
            base = 0
            for other, value in enumerate(values):
                if value == 1 and other != bit:
                    base |= 1 << other
            sensitive = False
            for combination in range(1 << len(unknown)):
                index = base
                for position, other in enumerate(unknown):
                    if (combination >> position) & 1:
                        index |= 1 << other
                a = self.table[index]
                b = self.table[index | (1 << bit)]
                if a is None or b is None or a != b:
                    sensitive = True
                    break
            live.append(sensitive)
        result = tuple(live)
        self.memo[key] = result
        return result


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

CELL_HEADER = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.MULTILINE)
TYPE_GROUP = re.compile(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}")
BRACE = re.compile(r"[{}]")
GROUP_HEADER = re.compile(r"(\w+)\s*\(([^()]*)\)\s*$", re.S)
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;{}]*?)\s*;", re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_groups(text, keep_depth):
    """Groups to keep_depth below the top group of text, attributes included."""
    root = Group("root", [])
    stack = [root]
    kept = [True]
    last = 0
    for match in BRACE.finditer(text):
        segment = text[last:match.start()]
        last = match.end()
        if match.group() == "{":
            depth = len(stack)
            if kept[-1]:
                cut = max(segment.rfind(";"), segment.rfind("}"))
                attributes = segment[:cut + 1] if cut >= 0 else ""
                header = segment[cut + 1:] if cut >= 0 else segment
                for attribute in ATTRIBUTE.finditer(attributes):
                    stack[-1].attributes[attribute.group(1)] = attribute.group(2).strip().strip('"')
                found = GROUP_HEADER.search(header.strip())
                if not found:
                    fail(f"cannot read Liberty group header '{header.strip()[:60]}'")
                args = [arg.strip().strip('"') for arg in found.group(2).split(",")] if found.group(2).strip() else []
                group = Group(found.group(1), args)
                keep = depth <= keep_depth
                if keep:
                    stack[-1].children.append(group)
                stack.append(group)
                kept.append(keep)
            else:
                stack.append(None)
                kept.append(False)
        else:
            if len(stack) == 1:
                break
            if kept[-1]:
                for attribute in ATTRIBUTE.finditer(segment):
                    stack[-1].attributes[attribute.group(1)] = attribute.group(2).strip().strip('"')
            stack.pop()
            kept.pop()
    return root


class CellModel:
    """What the check needs of one Liberty cell."""

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.bit_range = {}
        self.functions = {}
        self.clock_pins = set()
        self.data_function = None
        self.clear = None
        self.preset = None
        self.clear_preset = None
        self.state_names = None


def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path).replace("\\\n", " ")
        heads = list(CELL_HEADER.finditer(text))
        prologue = text[:heads[0].start()] if heads else text
        types = {}
        for match in TYPE_GROUP.finditer(prologue):
            fields = dict((key, value) for key, value in re.findall(r"(\w+)\s*:\s*([^;]+?)\s*;", match.group(2)))
            types[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
        for index, head in enumerate(heads):
            name = head.group(1)
            if name not in wanted or name in cells:
                continue
            end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
            root = parse_groups(text[head.start():end], 3)
            if not root.children:
                fail(f"cannot read Liberty cell {name} in {path}")
            cells[name] = build_cell(root.children[0], types, path)
    return cells


def build_cell(group, types, path):
    cell = CellModel(group.args[0])
    pins = []
    for child in group.children:
        if child.kind == "pin":
            for pin in child.args:
                pins.append((pin, child, None))
        elif child.kind == "bus":
            bus_type = child.attributes.get("bus_type")
            if bus_type not in types:
                fail(f"bus type {bus_type} of {cell.name} not in {path}")
            pins.append((child.args[0], child, types[bus_type]))
    for name, pin, bit_range in pins:
        direction = pin.attributes.get("direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output"):
            fail(f"pin {name} of {cell.name} has direction {direction}")
        if bit_range is not None:
            cell.bit_range[name] = bit_range
            cell.widths[name] = abs(bit_range[0] - bit_range[1]) + 1
        else:
            cell.widths[name] = 1
        if direction == "input":
            cell.inputs.append(name)
            if pin.attributes.get("clock") == "true":
                cell.clock_pins.add(name)
        else:
            cell.outputs.append(name)
            if "function" in pin.attributes:
                cell.functions[name] = pin.attributes["function"]
    flops = group.find("ff")
    latches = group.find("latch")
    tables = group.find("statetable")
    memories = group.find("memory")
    if flops:
        flop = flops[0]
        cell.kind = "flop"
        cell.state_names = flop.args
        cell.clock_pins |= set(parse_function(flop.attributes["clocked_on"])[1])
        cell.data_function = Function.from_text(flop.attributes["next_state"])
        if "clear" in flop.attributes:
            cell.clear = Function.from_text(flop.attributes["clear"])
        if "preset" in flop.attributes:
            cell.preset = Function.from_text(flop.attributes["preset"])
        cell.clear_preset = flop.attributes.get("clear_preset_var1")
    elif latches:
        latch = latches[0]
        cell.kind = "flop"
        cell.state_names = latch.args
        cell.clock_pins |= set(parse_function(latch.attributes["enable"])[1])
        cell.data_function = Function.from_text(latch.attributes["data_in"])
    elif tables and "clock_gating_integrated_cell" in group.attributes:
        cell.kind = "gate"
        cell.data_function = gate_enable(cell, tables[0])
    elif memories or (cell.clock_pins and not cell.functions):
        cell.kind = "macro"
    else:
        cell.kind = "logic"
        for output in cell.outputs:
            if output not in cell.functions:
                fail(f"output {output} of {cell.name} has no function")
    if cell.kind != "logic" and not cell.clock_pins:
        fail(f"sequential cell {cell.name} has no clock pin")
    return cell


def gate_enable(cell, table):
    """Latch input of an integrated clock gate, from its table at clock low."""
    inputs = table.args[0].split()
    rows = [row.split(":") for row in table.attributes["table"].split(",")]
    clock = [name for name in inputs if name in cell.clock_pins]
    if len(clock) != 1:
        fail(f"clock gate {cell.name}: no single clock input in its table")
    data = [name for name in inputs if name != clock[0]]
    truth = []
    for index in range(1 << len(data)):
        values = {name: (index >> bit) & 1 for bit, name in enumerate(data)}
        values[clock[0]] = 0
        value = None
        for row in rows:
            levels = row[0].split()
            if len(levels) != len(inputs):
                fail(f"clock gate {cell.name}: table row '{row}'")
            if all(level == "-" or (level == "H") == bool(values[name]) for level, name in zip(levels, inputs)):
                result = row[-1].strip()
                value = {"H": 1, "L": 0}.get(result)
                break
        truth.append(value)
    return Function(data, truth)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def read_netlist(path):
    text = read_text(path)
    text = COMMENT.sub(lambda match: "\n" * match.group().count("\n"), text)
    netlist = Netlist()
    line = 1
    position = 0
    modules = 0
    for statement in text.split(";"):
        start_line = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        body = statement.strip()
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            start_line = line - body.count("\n")
        if not body:
            continue
        tokens = TOKEN.findall(body)
        try:
            modules += read_statement(netlist, tokens, modules)
        except CheckError as error:
            fail(f"{path}:{start_line}: unparsed netlist statement ({error}): {body[:80]}")
    if modules != 1:
        fail(f"{path}: {modules} modules, a flat netlist has one")
    return netlist


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_statement(netlist, tokens, modules):
    keyword = tokens[0]
    if keyword == "module":
        if modules:
            fail("second module")
        return 1
    if not modules:
        fail("statement outside a module")
    if keyword in ("input", "output", "inout", "wire"):
        rest = tokens[1:]
        bits = None
        if rest and rest[0] == "[":
            if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                fail("range")
            bits = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            if not (token[0].isalpha() or token[0] in "_\\"):
                fail(f"name {token}")
            name = name_of(token)
            if bits is not None:
                netlist.ranges[name] = bits
            if keyword != "wire":
                netlist.ports[name] = keyword
        return 0
    if keyword == "assign":
        if "=" not in tokens:
            fail("assign")
        split = tokens.index("=")
        netlist.aliases.append((net_bits(netlist, tokens[1:split]), net_bits(netlist, tokens[split + 1:])))
        return 0
    if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
        fail("instance")
    cell = tokens[0]
    name = name_of(tokens[1])
    pins = {}
    inner = tokens[3:-1]
    index = 0
    while index < len(inner):
        if inner[index] == ",":
            index += 1
            continue
        if inner[index] != "." or index + 2 >= len(inner) or inner[index + 2] != "(":
            fail("named pin connection")
        pin = inner[index + 1]
        depth = 0
        end = index + 2
        while True:
            if inner[end] == "(":
                depth += 1
            elif inner[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
            if end >= len(inner):
                fail("pin connection")
        pins[pin] = inner[index + 3:end]
        index = end + 1
    netlist.instances.append(Instance(name, cell, pins))
    return 0


def net_bits(netlist, tokens):
    """Bit names of a connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            fail("concatenation")
        bits = []
        part = []
        depth = 0
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += net_bits(netlist, part)
                part = []
                continue
            if token in "{[":
                depth += 1
            elif token in "}]":
                depth -= 1
            part.append(token)
        return bits + net_bits(netlist, part)
    token = tokens[0]
    constant = re.fullmatch(r"(\d+)'([bB])([01xXzZ_]+)", token)
    if constant and len(tokens) == 1:
        digits = constant.group(3).replace("_", "")
        width = int(constant.group(1))
        digits = digits.rjust(width, "0")[-width:]
        return ["1'b" + digit.lower() for digit in digits]
    constant = re.fullmatch(r"(\d+)'([hHdD])([0-9a-fA-F_]+)", token)
    if constant and len(tokens) == 1:
        width = int(constant.group(1))
        value = int(constant.group(3).replace("_", ""), 16 if constant.group(2) in "hH" else 10)
        return ["1'b" + str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    if not (token[0].isalpha() or token[0] in "_\\"):
        fail(f"net {token}")
    name = name_of(token)
    if len(tokens) == 1:
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{int(tokens[2])}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    fail(f"net expression {' '.join(tokens)}")


# ----------------------------------------------------------------------------
# Design graph
# ----------------------------------------------------------------------------

REGISTER_SUFFIX = re.compile(r"(\[\d+\])+$")


def register_name(instance_name):
    """RTL register of a flop: the name without its mapping suffix and bit."""
    name = instance_name.split("$", 1)[0]
    return REGISTER_SUFFIX.sub("", name)


class Element:
    """One sequential element: a flop, a clock gate, or one macro input pin."""
    __slots__ = ("instance", "group", "kind", "function", "data", "asynchronous",
                 "outputs", "states", "sink_exempt", "source_exempt")

    def __init__(self, instance, group, kind):
        self.instance = instance
        self.group = group
        self.kind = kind
        self.function = None
        self.data = []
        self.asynchronous = []
        self.outputs = []
        self.states = None
        self.sink_exempt = False
        self.source_exempt = False


class Design:
    def __init__(self, netlist, cells):
        self.net_index = {}
        self.net_names = []
        self.driver = []
        self.fanout = []
        self.logic = []
        self.elements = []
        self.constants = {}

        def net(name):
            index = self.net_index.get(name)
            if index is None:
                index = len(self.net_names)
                self.net_index[name] = index
                self.net_names.append(name)
                self.fanout.append([])
                self.driver.append(None)
                if name in ("1'b0", "1'b1"):
                    self.constants[index] = int(name[-1])
                elif name in ("1'bx", "1'bz"):
                    self.constants[index] = X
            return index

        for name, direction in netlist.ports.items():
            for bit in net_bits(netlist, [name]):
                net(bit)
        self.port_bits = {name: [self.net_index[bit] for bit in net_bits(netlist, [name])] for name in netlist.ports}
        buffer = Function(["A"], [0, 1])
        for left, right in netlist.aliases:
            if len(left) != len(right):
                fail("assign of unequal widths")
            for target, source in zip(left, right):
                gate = len(self.logic)
                self.logic.append(("assign", buffer, [net(source)], net(target)))
                self.fanout[net(source)].append((gate, 0))
                self.set_driver(net(target), ("logic", gate))
        unknown = sorted({instance.cell for instance in netlist.instances if instance.cell not in cells})
        if unknown:
            fail(f"unknown cell {', '.join(unknown)} (not in the Liberty files given)")
        for instance in netlist.instances:
            cell = cells[instance.cell]
            connected = {}
            for pin, tokens in instance.pins.items():
                if pin not in cell.widths:
                    fail(f"{instance.name}: cell {cell.name} has no pin {pin}")
                bits = net_bits(netlist, tokens)
                if bits and len(bits) != cell.widths[pin]:
                    fail(f"{instance.name}: pin {pin} takes {cell.widths[pin]} bits, {len(bits)} given")
                connected[pin] = [net(bit) for bit in bits]
            for pin in cell.inputs:
                if pin not in connected or not connected[pin]:
                    fail(f"{instance.name}: input {pin} of {cell.name} is unconnected")
            if cell.kind == "logic":
                for output in cell.outputs:
                    if output not in connected or not connected[output]:
                        continue
                    function = cells_function(cell, output)
                    gate = len(self.logic)
                    function, inputs = merge_inputs(function, [connected[pin][0] for pin in function.inputs])
                    self.logic.append((instance.name, function, inputs, connected[output][0]))
                    for position, source in enumerate(inputs):
                        self.fanout[source].append((gate, position))
                    self.set_driver(connected[output][0], ("logic", gate))
            elif cell.kind in ("flop", "gate"):
                element = Element(instance.name, register_name(instance.name), cell.kind)
                element.states = cell.state_names
                element.function, element.data = merge_inputs(cell.data_function,
                                                               [connected[pin][0] for pin in cell.data_function.inputs])
                if cell.clear is not None or cell.preset is not None:
                    element.asynchronous = [(cell.clear, [connected[pin][0] for pin in cell.clear.inputs]) if cell.clear else None,
                                            (cell.preset, [connected[pin][0] for pin in cell.preset.inputs]) if cell.preset else None,
                                            cell.clear_preset]
                for output in cell.outputs:
                    if output in connected and connected[output]:
                        text = cell.functions.get(output)
                        element.outputs.append((connected[output][0], text))
                        self.set_driver(connected[output][0], ("element", len(self.elements)))
                self.add_element(element)
            else:
                for output in cell.outputs:
                    for bit in connected.get(output, []):
                        self.set_driver(bit, ("element", len(self.elements)))
                macro_outputs = [bit for output in cell.outputs for bit in connected.get(output, [])]
                for pin in cell.inputs:
                    if pin in cell.clock_pins:
                        continue
                    for bit, source in enumerate(reversed(connected[pin])):
                        element = Element(instance.name, f"{instance.name}/{pin}", "macro")
                        element.function = buffer
                        element.data = [source]
                        element.outputs = [(output, None) for output in macro_outputs]
                        self.add_element(element)
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in self.port_bits[port]:
                    self.set_driver(bit, ("port", port))

    def set_driver(self, index, driver):
        if self.driver[index] is not None:
            fail(f"net {self.net_names[index]} has two drivers")
        self.driver[index] = driver

    def add_element(self, element):
        index = len(self.elements)
        self.elements.append(element)
        for position, source in enumerate(element.data):
            self.fanout[source].append((-1 - index, position))
        if element.asynchronous:
            for function in element.asynchronous[:2]:
                if function is not None:
                    for source in function[1]:
                        self.fanout[source].append((-1 - index, -1))

    def topological_order(self):
        """Logic in order of its inputs; gates on a loop come last, in any order."""
        pending = [0] * len(self.logic)
        for gate, (_, _, inputs, _) in enumerate(self.logic):
            pending[gate] = sum(1 for source in inputs if self.driver_is_logic(source))
        ready = [gate for gate, count in enumerate(pending) if count == 0]
        order = []
        while ready:
            gate = ready.pop()
            order.append(gate)
            for sink, _ in self.fanout[self.logic[gate][3]]:
                if sink >= 0:
                    pending[sink] -= 1
                    if pending[sink] == 0:
                        ready.append(sink)
        self.looped = [gate for gate, count in enumerate(pending) if count > 0]
        return order

    def driver_is_logic(self, index):
        driver = self.driver[index]
        return driver is not None and driver[0] == "logic"


_function_cache = {}
_merged_cache = {}


def merge_inputs(function, nets):
    """The function over distinct nets, where one net drives several pins."""
    unique = list(dict.fromkeys(nets))
    if len(unique) == len(nets):
        return function, nets
    mapping = tuple(unique.index(net) for net in nets)
    key = (id(function), mapping)
    merged = _merged_cache.get(key)
    if merged is None:
        table = []
        for index in range(1 << len(unique)):
            full = 0
            for bit, source in enumerate(mapping):
                if (index >> source) & 1:
                    full |= 1 << bit
            table.append(function.table[full])
        merged = Function([function.inputs[mapping.index(position)] for position in range(len(unique))], table)
        _merged_cache[key] = (merged, function)
    else:
        merged = merged[0]
    return merged, unique


def cells_function(cell, output):
    key = (cell.name, output)
    if key not in _function_cache:
        _function_cache[key] = Function.from_text(cell.functions[output])
    return _function_cache[key]


# ----------------------------------------------------------------------------
# Evaluation
# ----------------------------------------------------------------------------

def propagate(design, order, values):
    """Three-valued values of all logic outputs, loops iterated to rest."""
    for gate in order:
        _, function, inputs, output = design.logic[gate]
        values[output] = function.evaluate(tuple(values[source] for source in inputs))
    if design.looped:
        changed = True
        rounds = 0
        while changed:
            changed = False
            rounds += 1
            if rounds > len(design.looped) + 2:
                fail("logic loop does not settle")
            for gate in design.looped:
                _, function, inputs, output = design.logic[gate]
                value = function.evaluate(tuple(values[source] for source in inputs))
                if value != values[output]:
                    values[output] = value
                    changed = True
            if changed:
                for gate in order:
                    _, function, inputs, output = design.logic[gate]
                    values[output] = function.evaluate(tuple(values[source] for source in inputs))


def state_outputs(element, state):
    """Output values of a flop whose state variable is 0, 1 or X."""
    results = []
    for net, text in element.outputs:
        if text is None:
            results.append((net, X))
            continue
        function = _state_functions.get(text)
        if function is None:
            function = Function.from_text(text)
            _state_functions[text] = function
        names = element.states
        values = []
        for name in function.inputs:
            if name == names[0]:
                values.append(state)
            elif len(names) > 1 and name == names[1]:
                values.append(X if state == X else 1 - state)
            else:
                fail(f"{element.instance}: output function uses {name}")
        results.append((net, function.evaluate(tuple(values))))
    return results


_state_functions = {}


def asynchronous_state(element, values):
    """State forced by set or clear pins: 0, 1, X (unknown) or None (not asserted)."""
    clear, preset, both = element.asynchronous
    clear_value = clear[0].evaluate(tuple(values[net] for net in clear[1])) if clear else 0
    preset_value = preset[0].evaluate(tuple(values[net] for net in preset[1])) if preset else 0
    if clear_value == 0 and preset_value == 0:
        return None
    outcomes = set()
    if clear_value != 0:
        outcomes.add(0 if preset_value == 0 else {"L": 0, "H": 1}.get(both, X))
    if preset_value != 0:
        outcomes.add(1 if clear_value == 0 else {"L": 0, "H": 1}.get(both, X))
    if clear_value == X and preset_value == X:
        outcomes.add(X)
    if clear_value == 1 or preset_value == 1:
        return outcomes.pop() if len(outcomes) == 1 else X
    return "maybe"


# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

def synchronizer_instances(design_json, modules):
    """Instance names of the given modules in the RTL of the design description."""
    description = json.loads(read_text(design_json))
    base = os.path.dirname(os.path.abspath(design_json))
    found = []
    pattern = re.compile(r"^\s*(%s)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(" % "|".join(map(re.escape, modules)), re.M)
    for path in description["files"]:
        text = COMMENT.sub("", read_text(os.path.join(base, path)))
        for match in pattern.finditer(text):
            found.append((match.group(1), match.group(2)))
    return found


def instance_pattern(name):
    return re.compile(r"(^|\.)" + re.escape(name) + r"(\[\d+\])?\.")


def analyse(design, settings, synchronizers, log):
    order = design.topological_order()
    log(f"netlist: {len(design.logic)} logic outputs, {len(design.elements)} sequential elements"
        f"{f', {len(design.looped)} on loops' if design.looped else ''}")

    # Exempt synchronizers
    for element in design.elements:
        for pattern, as_source in synchronizers:
            if pattern.search(element.instance):
                element.sink_exempt = True
                if not as_source:
                    element.source_exempt = True

    # Baseline: scan controls at their functional values, all else unknown
    baseline = [X] * len(design.net_names)
    for index, value in design.constants.items():
        baseline[index] = value
    for port, value in settings["constants"].items():
        if port not in design.port_bits:
            fail(f"constant port {port} is not in the netlist")
        for bit in design.port_bits[port]:
            baseline[bit] = value
    propagate(design, order, baseline)

    live_logic = []
    for gate, (_, function, inputs, _) in enumerate(design.logic):
        live_logic.append(function.live(tuple(baseline[source] for source in inputs)))
    live_data = []
    for element in design.elements:
        live_data.append(element.function.live(tuple(baseline[source] for source in element.data)))

    results = []
    for reset in settings["reset"]:
        port = reset["port"]
        if port not in design.port_bits:
            fail(f"reset port {port} is not in the netlist")
        started = time.time()
        values = list(baseline)
        for bit in design.port_bits[port]:
            values[bit] = reset["asserted"]

        # Asserted values, with the flops that the port sets or clears
        forced = {}
        while True:
            propagate(design, order, values)
            changed = False
            for index, element in enumerate(design.elements):
                if not element.asynchronous or index in forced:
                    continue
                state = asynchronous_state(element, values)
                if state is None or state == "maybe":
                    continue
                forced[index] = state
                for net, value in state_outputs(element, state):
                    values[net] = value
                changed = True
            if not changed:
                break

        # Asserted nets: the port, the forced flops' outputs and their live fan-out
        origin_names = [f"port {port}"]
        origin_index = {}
        origin = [0] * len(design.net_names)
        for bit in design.port_bits[port]:
            origin[bit] |= 1
        for index in forced:
            element = design.elements[index]
            if element.group not in origin_index:
                origin_index[element.group] = len(origin_names)
                origin_names.append(element.group)
            for net, _ in element.outputs:
                origin[net] |= 1 << origin_index[element.group]
        propagate_sets(design, order, live_logic, origin)
        asserted_nets = sum(1 for bits in origin if bits)

        # In or out of the reset
        inside = []
        for index, element in enumerate(design.elements):
            if index in forced:
                inside.append(True)
                continue
            value = element.function.evaluate(tuple(values[source] for source in element.data))
            inside.append(value != X)

        def reached(index):
            element = design.elements[index]
            bits = 0
            for position, source in enumerate(element.data):
                if live_data[index][position]:
                    bits |= origin[source]
            if element.asynchronous:
                for function in element.asynchronous[:2]:
                    if function is not None:
                        for source in function[1]:
                            bits |= origin[source]
            return bits

        # Sources of the second kind: flops in the reset that take it through their inputs
        source_names = []
        source_index = {}
        sources = [None] * len(design.net_names)
        for index, element in enumerate(design.elements):
            if not inside[index] or index in forced or element.source_exempt:
                continue
            if not reached(index):
                continue
            if element.group not in source_index:
                source_index[element.group] = len(source_names)
                source_names.append(element.group)
            identity = (1 << source_index[element.group], index, False)
            for net, _ in element.outputs:
                sources[net] = merge_source(sources[net], identity)
        propagate_sources(design, order, live_logic, sources)

        direct = {}
        between = {}
        counts = {"in": 0, "out": 0, "exempt": 0}
        for index, element in enumerate(design.elements):
            if element.sink_exempt:
                counts["exempt"] += 1
                continue
            if inside[index]:
                counts["in"] += 1
                continue
            counts["out"] += 1
            bits = reached(index)
            if bits:
                entry = direct.setdefault(element.group, [set(), 0])
                entry[0].update(name for position, name in enumerate(origin_names) if (bits >> position) & 1)
                entry[1] += 1
            combined = None
            for position, source in enumerate(element.data):
                if live_data[index][position] and sources[source] is not None:
                    combined = merge_source(combined, sources[source])
            if combined is not None and combined[2]:
                entry = between.setdefault(element.group, [set(), 0])
                entry[0].update(name for position, name in enumerate(source_names) if (combined[0] >> position) & 1)
                entry[1] += 1
        results.append({
            "port": port,
            "asserted_nets": asserted_nets,
            "forced": sorted({design.elements[index].group for index in forced}),
            "counts": counts,
            "direct": direct,
            "between": between,
            "seconds": time.time() - started,
        })
        log(f"{port}: {asserted_nets} asserted nets, {len(forced)} flops set or cleared, "
            f"{counts['in']} elements in, {counts['out']} out, {counts['exempt']} synchronizer; "
            f"{len(direct)} direct and {len(between)} two-edge groups ({time.time() - started:.1f} s)")
    return results


def merge_source(old, new):
    """Union of (register bits, one flop, two or more flops)."""
    if old is None:
        return new
    if new is None:
        return old
    bits = old[0] | new[0]
    several = old[2] or new[2] or old[1] != new[1]
    if bits == old[0] and several == old[2]:
        return old
    return (bits, old[1], several)


def propagate_sets(design, order, live, marks):
    """Origin bits of every net from its live inputs."""

    def merge(old, new):
        return old | new

    spread(design, order, live, marks, merge, 0)


def propagate_sources(design, order, live, sources):
    spread(design, order, live, sources, merge_source, None)


def spread(design, order, live, marks, merge, empty):
    """One pass in input order; gates on loops are swept again until nothing changes."""
    gates = order + design.looped
    rounds = 0
    while True:
        changed = False
        for gate in gates:
            _, _, inputs, output = design.logic[gate]
            merged = marks[output]
            flags = live[gate]
            for position, source in enumerate(inputs):
                if flags[position] and marks[source] != empty:
                    merged = merge(merged, marks[source])
            if merged != marks[output]:
                marks[output] = merged
                changed = True
        rounds += 1
        if not design.looped or not changed:
            return
        if rounds > len(design.looped) + 2:
            fail("logic loop does not settle")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def findings_of(results):
    """Finding groups: port, kind, source groups, sink group, sink instances."""
    findings = []
    for result in results:
        for kind, table in (("direct", result["direct"]), ("between", result["between"])):
            for sink, (names, count) in sorted(table.items()):
                findings.append({"port": result["port"], "kind": kind, "sources": sorted(names),
                                 "sink": sink, "count": count})
    return findings


def allowed_by(entry, finding):
    if entry.get("port", finding["port"]) != finding["port"]:
        return False
    if entry.get("kind", finding["kind"]) != finding["kind"]:
        return False
    if not fnmatch.fnmatchcase(finding["sink"], entry["sink"]):
        return False
    return all(fnmatch.fnmatchcase(source, entry["source"]) for source in finding["sources"])


KIND_TEXT = {
    "direct": "the assertion reaches it directly",
    "between": "it may see a state between two edges",
}


def collapse(names):
    """Names with their indices starred, each with its count."""
    counts = {}
    for name in names:
        key = re.sub(r"\[\d+\]", "[*]", name)
        counts[key] = counts.get(key, 0) + 1
    return [f"{key} ({count})" if count > 1 else key for key, count in sorted(counts.items())]


def write_report(path, results, settings, log_lines):
    allows = settings.get("allow", [])
    used = [0] * len(allows)
    findings = findings_of(results)
    open_count = 0
    lines = []
    for result in results:
        port = result["port"]
        counts = result["counts"]
        lines.append(f"port {port}")
        lines.append(f"  asserted nets {result['asserted_nets']}, flops set or cleared by it: "
                     f"{', '.join(collapse(result['forced'])) or 'none'}")
        lines.append(f"  elements in its reset {counts['in']}, outside {counts['out']}, "
                     f"synchronizer stages {counts['exempt']}")
        for kind in ("direct", "between"):
            group = [finding for finding in findings if finding["port"] == port and finding["kind"] == kind]
            lines.append(f"  {kind}: {KIND_TEXT[kind]} ({len(group)} groups, "
                         f"{sum(finding['count'] for finding in group)} elements)")
            for finding in group:
                reasons = []
                for position, entry in enumerate(allows):
                    if allowed_by(entry, finding):
                        used[position] += 1
                        reasons.append(entry["reason"])
                status = "allowed" if reasons else "FINDING"
                if not reasons:
                    open_count += 1
                lines.append(f"    {status:8s} {finding['sink']}  ({finding['count']} elements)")
                for source in finding["sources"]:
                    lines.append(f"               from {source}")
                for reason in reasons:
                    lines.append(f"               reason: {reason}")
    stale = [entry for position, entry in enumerate(allows) if not used[position]]
    for entry in stale:
        lines.append(f"STALE allow entry matches no finding: source {entry['source']}, sink {entry['sink']}")
    total = open_count + len(stale)
    verdict = "reset-reach: PASS" if total == 0 else f"reset-reach: FAIL ({total} findings)"
    text = "\n".join(log_lines + [""] + lines + [verdict]) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return text, total


def read_settings(path):
    try:
        settings = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    for key in ("reset", "constants"):
        if key not in settings:
            fail(f"{path}: no {key}")
    for reset in settings["reset"]:
        if reset.get("asserted") not in (0, 1) or "port" not in reset:
            fail(f"{path}: reset entry needs port and asserted (0 or 1)")
    for entry in settings.get("allow", []):
        for key in ("source", "sink", "reason"):
            if not str(entry.get(key, "")).strip():
                fail(f"{path}: allow entry without {key}")
        if entry.get("kind") not in (None, "direct", "between"):
            fail(f"{path}: allow kind must be direct or between")
    return settings


def run_check(netlist_path, settings_path, liberty, design_json, out_dir, quiet=False):
    log_lines = []

    def log(message):
        log_lines.append(message)
        if not quiet:
            print(message, flush=True)

    report = os.path.join(out_dir, "report.txt")
    started = time.time()
    try:
        settings = read_settings(settings_path)
        if not liberty:
            fail("no Liberty files given")
        netlist = read_netlist(netlist_path)
        wanted = {instance.cell for instance in netlist.instances}
        cells = liberty_cells(liberty, wanted)
        log(f"read {len(netlist.instances)} instances of {len(wanted)} cells, "
            f"{len(liberty)} Liberty files ({time.time() - started:.1f} s)")
        design = Design(netlist, cells)

        synchronizers = []
        options = settings.get("synchronizers", {})
        if options.get("modules"):
            if not design_json:
                fail("synchronizer modules are named but no design description is given")
            for module, instance in synchronizer_instances(design_json, options["modules"]):
                as_source = module in options.get("source_modules", [])
                synchronizers.append((f"{module} {instance}", instance_pattern(instance), as_source))
        for pattern in options.get("patterns", []):
            synchronizers.append((f"pattern {pattern}", re.compile(fnmatch.translate(pattern)), False))
        for label, pattern, _ in synchronizers:
            if not any(pattern.search(element.instance) for element in design.elements if element.kind == "flop"):
                fail(f"synchronizer {label} matches no flop of the netlist")
        log(f"synchronizers: {len(synchronizers)} instances and patterns")

        results = analyse(design, settings, [(pattern, as_source) for _, pattern, as_source in synchronizers], log)
        log(f"run time {time.time() - started:.1f} s")
        text, total = write_report(report, results, settings, log_lines)
    except CheckError as error:
        text = "\n".join(log_lines + [f"error: {error}", "reset-reach: FAIL (cannot run)"]) + "\n"
        os.makedirs(out_dir, exist_ok=True)
        with open(report, "w") as handle:
            handle.write(text)
        if not quiet:
            print(f"error: {error}")
            print("reset-reach: FAIL (cannot run)")
        return 1, text
    if not quiet:
        print(text.split("\n", len(log_lines))[-1], end="")
        print(f"report: {report}")
    return (0 if total == 0 else 1), text


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def run_selftest(cases_dir, liberty, out_dir):
    if not os.path.isdir(cases_dir):
        print(f"error: missing folder {cases_dir}")
        return 1
    cases = sorted(name for name in os.listdir(cases_dir) if os.path.isdir(os.path.join(cases_dir, name)))
    if not cases:
        print(f"error: no cases in {cases_dir}")
        return 1
    passed = 0
    failed = 0
    for case in cases:
        folder = os.path.join(cases_dir, case)
        expect_path = os.path.join(folder, "expect.txt")
        expect = read_text(expect_path).splitlines() if os.path.isfile(expect_path) else []
        if not expect or expect[0].strip() not in ("pass", "fail"):
            print(f"FAIL {case}: expect.txt must start with pass or fail")
            failed += 1
            continue
        extra_path = os.path.join(folder, "liberty.txt")
        extra = read_text(extra_path).split() if os.path.isfile(extra_path) else []
        code, text = run_check(os.path.join(folder, "netlist.v"), os.path.join(folder, "settings.toml"),
                               liberty + extra, None, os.path.join(out_dir, case), quiet=True)
        wanted = 0 if expect[0].strip() == "pass" else 1
        missing = [line.strip() for line in expect[1:] if line.strip() and line.strip() not in text]
        if code == wanted and not missing:
            passed += 1
            print(f"PASS {case}: exit {code}, {text.strip().splitlines()[-1]}")
        else:
            failed += 1
            print(f"FAIL {case}: exit {code}, expected {wanted}")
            for line in missing:
                print(f"     missing in report: {line}")
            print("     " + "\n     ".join(text.strip().splitlines()[-12:]))
    print(f"reset-reach-selftest: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Reset assertion reach check")
    sub = parser.add_subparsers(dest="command", required=True)
    check = sub.add_parser("check")
    check.add_argument("--netlist", required=True)
    check.add_argument("--settings", required=True)
    check.add_argument("--liberty", action="append", default=[])
    check.add_argument("--design")
    check.add_argument("--out", required=True)
    selftest = sub.add_parser("selftest")
    selftest.add_argument("--cases", required=True)
    selftest.add_argument("--liberty", action="append", default=[])
    selftest.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "check":
        code, _ = run_check(args.netlist, args.settings, args.liberty, args.design, args.out)
        return code
    return run_selftest(args.cases, args.liberty, args.out)


if __name__ == "__main__":
    sys.exit(main())
