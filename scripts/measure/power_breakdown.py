#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py  Power by group, unit and held register
# ----------------------------------------------------------------------------

# python3 scripts/measure/power_breakdown.py INPUT_DIR OUT.inc [FLOPS.tsv]
#
# INPUT_DIR holds what the sign-off power check used and wrote: its
# instances.tsv, activity.tcl, report.json and macro0.lib, with the layout's
# netlist ftu.v and typical parasitics TT.spef. The kit's Liberty comes from
# $FLOW_HOME. OUT.inc takes the tables, FLOPS.tsv the gated flops for
# scripts/measure/gating_timing.tcl. A missing file, an unparsed line, totals
# that miss the check's figures, or more unclassified flops than the stated
# tolerance stop the script with exit code 1.

import gzip
import itertools
import json
import os
import re
import sys


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{"
    r"|^\s*(area|direction|clock|clock_gating_integrated_cell|capacitance|function)\s*:\s*\"?([^;\"\n]+?)\"?\s*;?\s*$"
    r"|^\s*(ff|latch|statetable|memory)\s*[\(\{]",
    re.M)


def read_liberty(path, cells):
    text = read_text(path)
    cell, pin, found = None, None, 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1) == "cell":
            cell = cells.setdefault(match.group(2), {"area": None, "pins": {}, "sequential": False,
                                                       "gate": False, "clock_pins": set(), "library": path})
            pin = None
            found += 1
        elif cell is None:
            continue
        elif match.group(1) in ("pin", "bus"):
            pin = match.group(2)
            cell["pins"].setdefault(pin, {"direction": None, "capacitance": None, "function": None})
        elif match.group(3) == "area" and pin is None:
            cell["area"] = float(match.group(4))
        elif match.group(3) == "direction" and pin is not None:
            cell["pins"][pin]["direction"] = match.group(4).strip()
        elif match.group(3) == "capacitance" and pin is not None and cell["pins"][pin]["capacitance"] is None:
            cell["pins"][pin]["capacitance"] = float(match.group(4))
        elif match.group(3) == "function" and pin is not None:
            cell["pins"][pin]["function"] = match.group(4).strip()
        elif match.group(3) == "clock" and pin is not None and match.group(4).strip() == "true":
            cell["clock_pins"].add(pin)
        elif match.group(3) == "clock_gating_integrated_cell":
            cell["gate"] = True
            cell["sequential"] = True
        elif match.group(5):
            cell["sequential"] = True
    if not found:
        fail(f"{path}: no cell parsed")
    return found


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

PORT_DECL = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s+\((.*)\);$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)")


def read_netlist(path, cells):
    text = read_text(path)
    body = text.split(";\n", 1)
    if len(body) != 2 or not body[0].lstrip().startswith("module "):
        fail(f"{path}: no module header")
    ports, instances = {}, {}
    for statement in body[1].split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith("wire ") or statement == "endmodule":
            continue
        if match := PORT_DECL.match(statement + ";"):
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, pins_text = match.groups()
        name = name.lstrip("\\")
        if cell not in cells:
            fail(f"{path}: instance {name} of cell {cell}, which no Liberty read defines")
        pins = {}
        for pin, net in CONNECTION.findall(pins_text):
            if pin not in cells[cell]["pins"]:
                fail(f"{path}: pin {pin} of {name} is not a pin of {cell}")
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                width = len(bits)
                for index, bit in enumerate(bits):
                    if bit:
                        pins[f"{pin}[{width - 1 - index}]"] = bit.lstrip("\\")
            elif net:
                pins[pin] = net.lstrip("\\")
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path}: no instance parsed")
    return ports, instances


def pin_direction(cells, cell, pin):
    return cells[cell]["pins"][pin.split("[")[0]]["direction"]


def connectivity(cells, ports, instances):
    drivers, loads = {}, {}
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("", name)
        else:
            loads.setdefault(name, []).append(("", name))
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            direction = pin_direction(cells, cell, pin)
            if direction == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net]} and {name}/{pin}")
                drivers[net] = (name, pin)
            elif direction == "input":
                loads.setdefault(net, []).append((name, pin))
            else:
                fail(f"pin {pin} of {name} ({cell}) has direction {direction}")
    return drivers, loads


# ----------------------------------------------------------------------------
# Power and activity of the sign-off power check
# ----------------------------------------------------------------------------

def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    power = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: unparsed line: {line[:120]}")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}: unparsed line: {line[:120]}")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f"{path}: {fields[0]}: parts do not add up to its total")
        if fields[0] in power:
            fail(f"{path}: {fields[0]} listed twice")
        power[fields[0]] = (fields[1], values[0], values[1], values[2])
    return power


ACTIVITY = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    lines = read_text(path).splitlines()
    # The file ends with the loop that applies the array to the design
    end = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), len(lines))
    if any(line.startswith("set ") for line in lines[end:]):
        fail(f"{path}: activity lines after the loop that applies them")
    for line in lines[:end]:
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}: unparsed line: {line[:120]}")
        name = match.group(1).replace("\\", "")
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}: unparsed line: {line[:120]}")
    if not activity:
        fail(f"{path}: no activity line")
    return activity


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[()!*+^&|']|[01])")


def compile_function(text):
    tokens = []
    position = 0
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            fail(f"unparsed cell function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    # precedence: ! and postfix ' bind tightest, then ^, then * & and juxtaposition, then + |
    def primary():
        token = take()
        if token == "!":
            return f"(1^{primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                fail(f"unbalanced cell function {text!r}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = token
        elif token and re.match(r"[A-Za-z_]", token):
            value = f"v[{token!r}]"
        else:
            fail(f"unparsed cell function {text!r}")
        while peek() == "'":
            take()
            value = f"(1^{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value}^{primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{conjunction()})"
        return value

    expression = disjunction()
    if peek() is not None:
        fail(f"unparsed cell function {text!r}")
    return eval(f"lambda v: {expression}")


def output_function(cells, cell):
    entry = cells[cell]
    if "compiled" not in entry:
        outputs = [(pin, data) for pin, data in entry["pins"].items() if data["direction"] == "output"]
        if len(outputs) != 1 or not outputs[0][1]["function"]:
            entry["compiled"] = None
        else:
            entry["compiled"] = (outputs[0][0], compile_function(outputs[0][1]["function"]))
    return entry["compiled"]


# ----------------------------------------------------------------------------
# Hold multiplexers
# ----------------------------------------------------------------------------

CONE_DEPTH = 4
CONE_CELLS = 10
CONE_LEAVES = 10
CONDITION_SIZE = 3
REPEATER = re.compile(r"^(BUF|HB|INV)")


def output_net(cells, instances, name):
    cell, pins = instances[name]
    outputs = [net for pin, net in pins.items() if pin_direction(cells, cell, pin) == "output"]
    return outputs[0] if len(outputs) == 1 else None


def root_net(cells, instances, drivers, net):
    """Follows buffers and inverters back to the net that they repeat."""
    inverted = 0
    seen = set()
    while net in drivers and drivers[net][0] and net not in seen:
        seen.add(net)
        name = drivers[net][0]
        cell, pins = instances[name]
        if not REPEATER.match(cell) or len(pins) != 2 or "A" not in pins:
            break
        if cell.startswith("INV"):
            inverted ^= 1
        net = pins["A"]
    return net, inverted


def hold_cone(cells, instances, drivers, flop):
    """The cells between a flop's output and its D, with the cone's leaves."""
    cell, pins = instances[flop]
    feedback, start = pins.get("QN"), pins.get("D")
    if feedback is None or start is None:
        return None
    collected, frontier = {}, [(start, 0)]
    while frontier:
        net, depth = frontier.pop()
        driver = drivers.get(net)
        if not driver or not driver[0] or net == feedback or depth >= CONE_DEPTH:
            continue
        name = driver[0]
        if name in collected or cells[instances[name][0]]["sequential"]:
            continue
        if output_function(cells, instances[name][0]) is None:
            continue
        collected[name] = depth
        if len(collected) > 4 * CONE_CELLS:
            break
        for pin, load_net in instances[name][1].items():
            if pin_direction(cells, instances[name][0], pin) == "input":
                frontier.append((load_net, depth + 1))
    # keep the cells through which the output reaches D
    reaches = {}

    def reach(name):
        if name in reaches:
            return reaches[name]
        reaches[name] = False
        cell_name, cell_pins = instances[name]
        found = False
        for pin, net in cell_pins.items():
            if pin_direction(cells, cell_name, pin) != "input":
                continue
            if net == feedback:
                found = True
            elif net in drivers and drivers[net][0] in collected and reach(drivers[net][0]):
                found = True
        reaches[name] = found
        return found

    kept = [name for name in collected if reach(name)]
    if not kept or drivers.get(start, ("", ""))[0] not in kept or len(kept) > CONE_CELLS:
        return None
    outputs = {output_net(cells, instances, name): name for name in kept}
    leaves = []
    for name in kept:
        cell_name, cell_pins = instances[name]
        for pin, net in sorted(cell_pins.items()):
            if pin_direction(cells, cell_name, pin) == "input" and net not in outputs and net != feedback \
                    and net not in [leaf for leaf, _ in leaves]:
                leaves.append((net, f"{name}.{pin}"))
    if len(leaves) > CONE_LEAVES:
        return None
    return {"flop": flop, "feedback": feedback, "start": start, "cells": kept, "outputs": outputs, "leaves": leaves}


def cone_signature(cells, instances, cone):
    """A form of the cone that is the same for every flop wired the same way."""
    local = {cone["feedback"]: "q"}
    for index, (net, _) in enumerate(cone["leaves"]):
        local[net] = f"l{index}"
    order, placed = [], set()
    pending = list(cone["cells"])
    while pending:
        for name in list(pending):
            cell_name, cell_pins = instances[name]
            inputs = [net for pin, net in cell_pins.items() if pin_direction(cells, cell_name, pin) == "input"]
            if all(net in local or net not in cone["outputs"] or cone["outputs"][net] in placed for net in inputs):
                local[output_net(cells, instances, name)] = f"n{len(order)}"
                order.append(name)
                placed.add(name)
                pending.remove(name)
                break
        else:
            return None
    signature = []
    for name in order:
        cell_name, cell_pins = instances[name]
        signature.append((cell_name, tuple(sorted((pin, local[net]) for pin, net in cell_pins.items()
                                                  if pin_direction(cells, cell_name, pin) == "input"))))
    return tuple(signature), local[cone["start"]], len(cone["leaves"])


def hold_conditions(cells, signature):
    """Smallest sets of leaf values under which D equals the flop's own value."""
    steps, result, count = signature
    functions = [(output_function(cells, cell)[1], pins) for cell, pins in steps]

    def evaluate(leaves, q):
        values = {"q": 1 - q}
        for index, value in enumerate(leaves):
            values[f"l{index}"] = value
        for index, (function, pins) in enumerate(functions):
            values[f"n{index}"] = function({pin: values[net] for pin, net in pins})
        return values[result]

    depends = any(evaluate(list(bits), 0) != evaluate(list(bits), 1)
                  for bits in itertools.product((0, 1), repeat=count))
    if not depends:
        return []
    found = []
    for size in range(1, min(CONDITION_SIZE, count) + 1):
        for subset in itertools.combinations(range(count), size):
            if any(set(earlier) <= set(subset) for earlier, _ in found):
                continue
            free = [index for index in range(count) if index not in subset]
            for values in itertools.product((0, 1), repeat=size):
                holds = True
                for rest in itertools.product((0, 1), repeat=len(free)):
                    leaves = [0] * count
                    for index, value in zip(subset, values):
                        leaves[index] = value
                    for index, value in zip(free, rest):
                        leaves[index] = value
                    if evaluate(leaves, 0) != 0 or evaluate(leaves, 1) != 1:
                        holds = False
                        break
                if holds:
                    found.append((subset, values))
        if found:
            break
    return found


# ----------------------------------------------------------------------------
# Liberty timing tables
# ----------------------------------------------------------------------------

def cell_text(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"no cell {cell} in the Liberty")
    end = text.find("\n  cell (", start + 10)
    return text[start:end if end > 0 else len(text)]


def arc_table(text, cell, output, related, kind):
    body = cell_text(text, cell)
    pin = re.search(rf"pin \({output}\)\s*\{{(.*?)\n    \}}", body, re.S)
    if not pin:
        fail(f"no pin {output} in {cell}")
    for timing in re.finditer(r"timing \(\) \{(.*?)\n      \}", pin.group(1), re.S):
        block = timing.group(1)
        if f'related_pin : "{related}"' not in block or "timing_type" in block and "combinational" not in block \
                and "rising_edge" not in block:
            continue
        table = re.search(rf"{kind} \(\w+\) \{{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                          rf"\s*values \((.*?)\);", block, re.S)
        if table:
            slews = [float(value) for value in table.group(1).split(",")]
            loads = [float(value) for value in table.group(2).split(",")]
            rows = [[float(value) for value in row.split(",")]
                    for row in re.findall(r"\"([^\"]+)\"", table.group(3))]
            if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
                fail(f"{cell} {related}->{output} {kind}: table shape")
            return slews, loads, rows
    fail(f"no {kind} arc {related}->{output} in {cell}")


def constraint_table(text, cell, pin, timing_type):
    body = cell_text(text, cell)
    block = re.search(rf"pin \({pin}\)\s*\{{(.*?)\n    \}}", body, re.S)
    if not block:
        fail(f"no pin {pin} in {cell}")
    for timing in re.finditer(r"timing \(\) \{(.*?)\n      \}", block.group(1), re.S):
        if f"timing_type : {timing_type};" not in timing.group(1):
            continue
        table = re.search(r"rise_constraint \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                          r"\s*values \((.*?)\);", timing.group(1), re.S)
        if table:
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", table.group(3))]
            return ([float(value) for value in table.group(1).split(",")],
                    [float(value) for value in table.group(2).split(",")], rows)
    fail(f"no {timing_type} constraint on {pin} of {cell}")


def interpolate(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    i, j = bracket(slews, slew), bracket(loads, load)
    x = (slew - slews[i]) / (slews[i + 1] - slews[i])
    y = (load - loads[j]) / (loads[j + 1] - loads[j])
    return (rows[i][j] * (1 - x) * (1 - y) + rows[i + 1][j] * x * (1 - y)
            + rows[i][j + 1] * (1 - x) * y + rows[i + 1][j + 1] * x * y)


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

def read_wire_caps(path, wanted):
    """Total wire capacitance (pF) of the named nets from a SPEF."""
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    names, caps, section = {}, {}, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                section = "nets"
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}: unparsed line: {line.strip()}")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                if name in wanted:
                    caps[name] = float(fields[2])
                continue
            if section == "map":
                fields = line.split()
                if not fields:
                    section = None
                elif re.match(r"^\*\d+$", fields[0]) and len(fields) == 2:
                    names[fields[0]] = fields[1]
                else:
                    fail(f"{path}: unparsed line in the name map: {line.strip()}")
    missing = [name for name in wanted if name not in caps]
    if missing:
        fail(f"{path}: no parasitics for {len(missing)} nets, such as {missing[0]}")
    return caps


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

BANKS = 4
UNITS = ["ingress", "hash", "dispatch"]
for _bank in range(BANKS):
    UNITS += [f"engine{_bank}", f"engine{_bank}.queue", f"engine{_bank}.record"]
UNITS += ["scanner", "export", "egress", "regs", "clocking", "clock_tree", "scan", "spare",
          "macro_view", "macro_limit", "unassigned"]
UNIT_TITLES = {
    "ingress": "Ingress FIFO (``u_ingress``)",
    "hash": "Hash and sampler (``u_hash``)",
    "dispatch": "Dispatcher (``u_dispatch``)",
    "scanner": "Aging scanner (``u_scanner``)",
    "export": "Packer and sample queue (``u_export``)",
    "egress": "Egress FIFO (``u_egress``)",
    "regs": "Register block (``u_regs``)",
    "clocking": "Clock muxes and reset synchronizers (``u_clocking``)",
    "clock_tree": "Clock tree (buffers and clock gates)",
    "scan": "Scan enable tree and chain buffers",
    "spare": "Spare cells, free",
    "macro_view": "SRAM macros, Liberty view (estimate)",
    "macro_limit": "SRAM macros, limits' 2.5 mW each",
    "unassigned": "Unassigned",
}
for _bank in range(BANKS):
    UNIT_TITLES[f"engine{_bank}"] = f"Engine ``g_bank[{_bank}]``, pipeline and control"
    UNIT_TITLES[f"engine{_bank}.queue"] = f"Engine ``g_bank[{_bank}]``, coalescing queue"
    UNIT_TITLES[f"engine{_bank}.record"] = f"Engine ``g_bank[{_bank}]``, record queue"
PREFIXES = {"u_ingress": "ingress", "u_hash": "hash", "u_dispatch": "dispatch", "u_scanner": "scanner",
            "u_export": "export", "u_egress": "egress", "u_regs": "regs", "u_clocking": "clocking"}
ENGINE_NAME = re.compile(r"^g_bank\[(\d+)\]\.u_engine\.(.*)$")
PORT_UNITS = [(re.compile(r"^desc_"), "ingress"), (re.compile(r"^exp_"), "egress"), (re.compile(r"^reg_"), "regs"),
              (re.compile(r"^(clk_sel|rst_)"), "clocking"), (re.compile(r"^scan_"), "scan")]
SCAN_PINS = {"SE", "SI"}
TREE_ROOTS = {"u_clocking.u_scan_mux.u_out": "core", "u_clocking.u_io_mux.u_mux": "io",
              "u_clocking.u_reg_mux.u_mux": "reg"}
CLOCK_PORTS = ["pll_a", "pll_b", "clk_io", "clk_reg", "scan_clk"]


def name_unit(name):
    match = ENGINE_NAME.match(name)
    if match:
        bank, rest = match.groups()
        if int(bank) >= BANKS:
            fail(f"{name}: bank beyond {BANKS}")
        if rest.startswith(("entry_", "queue_")):
            return f"engine{bank}.queue"
        if rest.startswith("record_"):
            return f"engine{bank}.record"
        return f"engine{bank}"
    return PREFIXES.get(name.split(".")[0])


def port_unit(port):
    for pattern, unit in PORT_UNITS:
        if pattern.match(port):
            return unit
    fail(f"port {port} belongs to no unit")


def parent_unit(unit):
    return unit.split(".")[0]


def clock_network(cells, instances, loads):
    """Cells on the clock paths, each clock sink's tree, and each tree's root net."""
    clock_cells, sink_tree, stack = set(), {}, [(port, None) for port in CLOCK_PORTS]
    seen = set()
    while stack:
        net, tree = stack.pop()
        if (net, tree) in seen:
            continue
        seen.add((net, tree))
        for name, pin in loads.get(net, []):
            if not name:
                continue
            cell = instances[name][0]
            if cells[cell]["gate"] and pin in cells[cell]["clock_pins"]:
                clock_cells.add(name)
                stack.append((instances[name][1]["GCLK"], tree))
            elif cells[cell]["sequential"]:
                if pin in cells[cell]["clock_pins"] and tree:
                    sink_tree[name] = tree
            else:
                clock_cells.add(name)
                below = TREE_ROOTS.get(name, tree)
                for out_pin, out_net in instances[name][1].items():
                    if pin_direction(cells, cell, out_pin) == "output":
                        stack.append((out_net, below))
    return clock_cells, sink_tree


def assign_units(cells, instances, drivers, loads, clock_cells):
    unit, basis, role = {}, {}, {}
    for name, (cell, pins) in instances.items():
        if name in clock_cells:
            unit[name] = "clocking" if name.startswith("u_clocking.") else "clock_tree"
            basis[name] = "clock network"
        elif cells[cell]["area"] > 100:
            unit[name] = "macro_view"
            basis[name] = "name"
            # logic that feeds or reads a macro belongs to the macro's engine
            role[name] = name_unit(name)
        elif name.startswith("spare_"):
            outputs = [net for pin, net in pins.items() if pin_direction(cells, cell, pin) == "output"]
            if not any(loads.get(net) for net in outputs):
                unit[name] = "spare"
                basis[name] = "free spare"
        elif name_unit(name):
            unit[name] = name_unit(name)
            basis[name] = "name"

    # cells whose unit the name or the clock network gives; the rest are walked
    fixed = set(unit)

    def is_node(name):
        return name not in fixed and not cells[instances[name][0]]["sequential"]

    endpoint_memo, source_memo = {}, {}

    def endpoints(start):
        # iterative depth-first walk over the combinational cells, memoized
        stack, on_path = [(start, False)], set()
        while stack:
            name, done = stack.pop()
            if name in endpoint_memo:
                continue
            cell, pins = instances[name]
            outputs = [net for pin, net in pins.items() if pin_direction(cells, cell, pin) == "output"]
            children = []
            for net in outputs:
                for load, pin in loads.get(net, []):
                    if load and is_node(load):
                        children.append(load)
            if not done:
                on_path.add(name)
                stack.append((name, True))
                for child in children:
                    if child in on_path:
                        fail(f"combinational loop through {child}")
                    if child not in endpoint_memo:
                        stack.append((child, False))
                continue
            on_path.discard(name)
            found = set()
            for net in outputs:
                for load, pin in loads.get(net, []):
                    if not load:
                        found.add(port_unit(pin))
                    elif is_node(load):
                        found |= endpoint_memo[load]
                    elif load in fixed and unit[load] not in ("clock_tree", "clocking") or \
                            load in fixed and unit[load] == "clocking" and load not in clock_cells:
                        found.add("scan" if pin in SCAN_PINS or (cells[instances[load][0]]["gate"] and pin == "SE")
                                  else role.get(load, unit[load]))
            endpoint_memo[name] = frozenset(found)
        return endpoint_memo[start]

    def sources(start):
        stack, on_path = [(start, False)], set()
        while stack:
            name, done = stack.pop()
            if name in source_memo:
                continue
            cell, pins = instances[name]
            inputs = [net for pin, net in pins.items() if pin_direction(cells, cell, pin) == "input"]
            parents = [drivers[net][0] for net in inputs if net in drivers and drivers[net][0]
                       and is_node(drivers[net][0])]
            if not done:
                on_path.add(name)
                stack.append((name, True))
                for parent in parents:
                    if parent in on_path:
                        fail(f"combinational loop through {parent}")
                    if parent not in source_memo:
                        stack.append((parent, False))
                continue
            on_path.discard(name)
            found = set()
            for net in inputs:
                if net not in drivers:
                    continue
                driver, pin = drivers[net]
                if not driver:
                    found.add(port_unit(pin))
                elif is_node(driver):
                    found |= source_memo[driver]
                elif driver in fixed:
                    found.add(role.get(driver, unit[driver]))
            source_memo[name] = frozenset(found)
        return source_memo[start]

    # Scan pins, free spares and the reset synchronizers reach nearly every
    # unit, so they decide only where nothing else is reached
    def decide(found):
        found = set(found)
        for weak in ("scan", "spare", "clocking"):
            if len(found) > 1:
                found.discard(weak)
        if len(found) == 1:
            return next(iter(found))
        if found and len({parent_unit(item) for item in found}) == 1 and parent_unit(next(iter(found))).startswith("engine"):
            return parent_unit(next(iter(found)))
        return None

    for name in instances:
        if name in unit or cells[instances[name][0]]["sequential"]:
            continue
        by_fanout = decide(endpoints(name))
        if by_fanout:
            unit[name], basis[name] = by_fanout, "fan-out"
            continue
        by_fanin = decide(sources(name))
        if by_fanin:
            unit[name], basis[name] = by_fanin, "fan-in"
        else:
            unit[name], basis[name] = "unassigned", "none"

    # registers without a unit in their name (a spare flop that an ECO took into use)
    for name, (cell, pins) in instances.items():
        if name in unit:
            continue
        driver = drivers.get(pins.get("D"), ("", ""))[0]
        found = sources(driver) if driver and is_node(driver) else frozenset()
        chosen = decide(found) or (unit.get(driver) if driver else None)
        unit[name], basis[name] = (chosen, "fan-in") if chosen else ("unassigned", "none")
    return unit, basis


# ----------------------------------------------------------------------------
# Held registers
# ----------------------------------------------------------------------------

UNASSIGNED_SHARE = 0.001
MIN_GROUP = 8
MOST_CYCLES = 0.5
UNCLASSIFIED_SHARE = 0.01


def word_name(flop):
    return re.sub(r"\[\d+\]$", "", flop.split("$")[0])


def held_registers(cells, instances, drivers, activity, unit):
    """Flops with a hold path from their own output to D, with their select nets."""
    cache, cones, options, counts = {}, {}, {}, {}
    enables, unclassified = 0, []
    for name, (cell, pins) in instances.items():
        entry = cells[cell]
        if not entry["sequential"] or entry["gate"] or entry["area"] > 100 or unit[name] in ("clocking", "spare"):
            continue
        synthesized_enable = "$_DFFE_" in name
        enables += synthesized_enable
        cone = hold_cone(cells, instances, drivers, name)
        signature = cone and cone_signature(cells, instances, cone)
        if signature and signature not in cache:
            cache[signature] = hold_conditions(cells, signature)
        found = cache.get(signature) if signature else None
        if not found:
            if synthesized_enable:
                unclassified.append(name)
            continue
        choices = []
        for subset, values in found:
            terms = []
            for index, value in zip(subset, values):
                net, pin = cone["leaves"][index]
                root, inverted = root_net(cells, instances, drivers, net)
                terms.append((root, value ^ inverted, pin, value))
            choices.append(terms)
            for root in {term[0] for term in terms}:
                counts[root] = counts.get(root, 0) + 1
        cones[name], options[name] = cone, choices
    if enables == 0:
        fail("no flop built with an enable in the netlist")
    if len(unclassified) > UNCLASSIFIED_SHARE * enables:
        fail(f"{len(unclassified)} of {enables} flops built with an enable have no hold path found, "
             f"above the tolerance of {UNCLASSIFIED_SHARE:.0%}, such as {unclassified[0]}")
    held = {}
    for name, choices in options.items():
        # the select is the condition with the fewest distinct nets, then the most widely shared
        terms = max(choices, key=lambda terms: (-len({term[0] for term in terms}),
                                                 min(counts[term[0]] for term in terms)))
        write = 0.0
        for root, hold_value, pin, pin_value in terms:
            if pin not in activity:
                fail(f"no activity for {pin}, a select pin of {name}")
            duty = activity[pin][1]
            write = max(write, 1.0 - duty if pin_value == 1 else duty)
        select = tuple(sorted({(root, hold_value) for root, hold_value, _, _ in terms}))
        held[name] = {"select": select, "write": write, "cone": cones[name], "pins": [term[2] for term in terms]}
    return held, enables, unclassified


def solve(matrix, vector):
    size = len(vector)
    rows = [row[:] + [vector[index]] for index, row in enumerate(matrix)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if rows[pivot][column] == 0:
            fail("singular fit")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                for index in range(column, size + 1):
                    rows[row][index] -= factor * rows[column][index]
    return [rows[index][size] / rows[index][index] for index in range(size)]


FIT_FLOPS = 100


def clock_energies(cells, instances, activity, power):
    """Clock-pin energy a clock transition of each flop cell.

    A cell with enough flops takes the least-squares fit of the check's
    internal power to its clock and output transitions. The others take the
    median over their flops whose data never moved, scaled by the fit's ratio
    to that median for the block's main flop.
    """
    rows, still = {}, {}
    for name, (cell, pins) in instances.items():
        entry = cells[cell]
        if not entry["sequential"] or entry["gate"] or entry["area"] > 100:
            continue
        clock = activity.get(f"{name}.CLK", (0, 0))[0]
        output = activity.get(f"{name}.QN", (0, 0))[0]
        rows.setdefault(cell, []).append((clock, output, power[name][1]))
        if clock > 0 and output == 0 and activity.get(f"{name}.D", (None, None))[0] == 0:
            still.setdefault(cell, []).append(power[name][1] / clock)
    fitted, medians = {}, {}
    for cell, samples in rows.items():
        if len(samples) >= FIT_FLOPS:
            matrix = [[sum(a * b for a, b in ((row[i], row[j]) for row in samples)) for j in range(2)] for i in range(2)]
            vector = [sum(row[i] * row[2] for row in samples) for i in range(2)]
            fitted[cell] = solve(matrix, vector)
    for cell, values in still.items():
        values.sort()
        medians[cell] = values[len(values) // 2]
    main = max(rows, key=lambda cell: len(rows[cell]))
    if main not in fitted or main not in medians:
        fail(f"no clock-pin fit for {main}")
    scale = fitted[main][0] / medians[main]
    energies = {cell: values[0] for cell, values in fitted.items()}
    for cell, value in medians.items():
        energies.setdefault(cell, value * scale)
    return energies, {"main": main, "fit": fitted[main], "median": medians[main], "scale": scale,
                      "flops": len(rows[main]), "fitted": sorted(fitted)}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {value}")
    lines.append("")
    return lines


def mw(watts):
    return f"{watts * 1e3:.3f}"


def section(lines, label, body):
    lines.append(f".. {label} start")
    lines.append("")
    lines.extend(body)
    lines.append(f".. {label} end")
    lines.append("")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

LIBRARY_SETS = ["AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
                "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
FLAVOURS = ["RVT", "LVT", "SLVT"]
INPUTS = ["instances.tsv", "activity.tcl", "ftu.v", "report.json", "macro0.lib", "TT.spef"]
MACRO_LIMIT_W = 2.5e-3
TOLERANCE_MW = 0.002
CLOCK_SLEW_PS = 40.0
GATES = ["ICGx2_ASAP7_75t_L", "ICGx2_ASAP7_75t_SL", "ICGx4_ASAP7_75t_SL", "ICGx8DC_ASAP7_75t_SL"]
LEAF_BUFFERS = ["BUFx12f_ASAP7_75t_SL", "BUFx16f_ASAP7_75t_SL"]
GATE_CELL = "ICGx8DC_ASAP7_75t_SL"
LEAF_BUFFER = "BUFx12f_ASAP7_75t_SL"
SRAM_GATE = re.compile(r"^g_bank\[\d+\]\.u_engine\.g_macro\[\d+\]\.u_sram\.u_clock_gate\.u_icg$")


def kit_file(platform, pattern, vt, corner):
    return os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_" + pattern.format(vt=vt, corner=corner))


def main(argv):
    if len(argv) not in (3, 4):
        fail("usage: power_breakdown.py INPUT_DIR OUT.inc [FLOPS.tsv]")
    folder, out_path = argv[1], argv[2]
    flops_path = argv[3] if len(argv) == 4 else None
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    for name in INPUTS:
        if not os.path.isfile(os.path.join(folder, name)):
            fail(f"missing file {os.path.join(folder, name)}")

    # Inputs of the sign-off power check
    cells = {}
    for vt in FLAVOURS:
        for pattern in LIBRARY_SETS:
            read_liberty(kit_file(platform, pattern, vt, "TT"), cells)
    read_liberty(os.path.join(folder, "macro0.lib"), cells)
    voltage = re.search(r"voltage_map \(VDD, ([\d.]+)\)", read_text(kit_file(platform, LIBRARY_SETS[3], "RVT", "TT")))
    if not voltage:
        fail("no VDD voltage in the typical Liberty")
    vdd = float(voltage.group(1))
    ports, instances = read_netlist(os.path.join(folder, "ftu.v"), cells)
    drivers, loads = connectivity(cells, ports, instances)
    for port in ports:
        if port not in CLOCK_PORTS:
            port_unit(port)
    power = read_instances(os.path.join(folder, "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity.tcl"))
    report = json.loads(read_text(os.path.join(folder, "report.json")))
    try:
        figures = {key: value["value"] for key, value in report["checks"]["power"]["figures"].items()}
    except (KeyError, TypeError):
        fail("report.json holds no power figures")

    # Every instance of the power table is in the netlist or a cell without power
    for name, (cell, internal, switching, leakage) in power.items():
        if name in instances:
            if instances[name][0] != cell:
                fail(f"{name} is {cell} in the power table and {instances[name][0]} in the netlist")
        elif internal or switching or leakage or not cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            fail(f"{name} ({cell}) is in the power table but not in the netlist")
    for name in instances:
        if name not in power:
            fail(f"{name} is in the netlist but not in the power table")

    parts = [sum(values[index] for values in power.values()) for index in (1, 2, 3)]
    macros = [name for name in instances if cells[instances[name][0]]["area"] > 100]
    limit_w = figures["macro_power_mw"] * 1e-3 - sum(sum(power[name][1:]) for name in macros)
    if abs(limit_w - MACRO_LIMIT_W * len(macros)) > TOLERANCE_MW * 1e-3 or len(macros) != 16:
        fail(f"{len(macros)} macros and {limit_w * 1e3:.3f} mW beyond their Liberty view, "
             f"not 16 at {MACRO_LIMIT_W * 1e3} mW each")
    for key, value in (("internal_power_mw", parts[0]), ("switching_power_mw", parts[1]),
                       ("leakage_power_mw", parts[2]), ("power_mw", sum(parts) + limit_w)):
        if abs(figures[key] - value * 1e3) > TOLERANCE_MW:
            fail(f"{key}: the power table adds up to {value * 1e3:.4f} mW, the check gives {figures[key]:.4f}")

    # Groups
    clock_cells, sink_tree = clock_network(cells, instances, loads)
    group_of = {}
    for name, (cell, pins) in instances.items():
        entry = cells[cell]
        if entry["area"] > 100:
            group_of[name] = "macro"
        elif name in clock_cells:
            group_of[name] = "clock"
        elif entry["sequential"]:
            group_of[name] = "register"
        else:
            group_of[name] = "combinational"
    sums = {}
    for name, group in group_of.items():
        values = sums.setdefault(group, [0.0, 0.0, 0.0])
        for index in range(3):
            values[index] += power[name][index + 1]
    # The check counts a clock gate as combinational when the mode's constants stop its clock
    closed = [name for name in clock_cells if cells[instances[name][0]]["gate"]
              and activity.get(f"{name}.GCLK", (1, 0))[0] == 0]
    closed_w = sum(sum(power[name][1:]) for name in closed)
    for group, key, shift in (("clock", "clock_power_mw", -closed_w), ("register", "sequential_power_mw", 0.0),
                              ("combinational", "combinational_power_mw", closed_w)):
        if abs(sum(sums[group]) + shift - figures[key] * 1e-3) > TOLERANCE_MW * 1e-3:
            fail(f"{group} cells add up to {(sum(sums[group]) + shift) * 1e3:.4f} mW, "
                 f"the check gives {figures[key]:.4f} mW")

    # Clock-pin energies and each tree's frequency
    energies, fit = clock_energies(cells, instances, activity, power)
    frequency = {}
    for root, tree in TREE_ROOTS.items():
        pin = f"{root}.Y"
        if pin not in activity:
            fail(f"no activity for {pin}, the root of the {tree} tree")
        frequency[tree] = activity[pin][0] / 2

    fallbacks = set()

    def clock_energy(cell):
        if cell in energies:
            return energies[cell]
        # a cell without such flops takes the nearest: its x1 size, then another flavour
        base = cell.split("_ASAP7")[0]
        for other in [re.sub(r"x\d+(p\d+)?_", "x1_", cell)] + [f"{base}_ASAP7_75t_{vt}" for vt in ("R", "L", "SL")]:
            if other in energies:
                fallbacks.add(cell)
                return energies[other]
        fail(f"no clock-pin energy for {cell}")

    clock_pin_w = {}
    for name, group in group_of.items():
        if group == "register":
            clock_pin_w[name] = clock_energy(instances[name][0]) * activity.get(f"{name}.CLK", (0, 0))[0]

    # Units
    unit, basis = assign_units(cells, instances, drivers, loads, clock_cells)
    unit_sums = {item: [0, 0, 0.0, 0.0, 0.0] for item in UNITS}
    basis_w = {}
    for name in instances:
        row = unit_sums[unit[name]]
        row[0] += 1
        row[1] += group_of[name] == "register"
        for index in range(3):
            row[index + 2] += power[name][index + 1]
        basis_w[basis[name]] = basis_w.get(basis[name], 0.0) + sum(power[name][1:])
    unit_sums["macro_limit"][4] = limit_w
    unassigned_w = sum(unit_sums["unassigned"][2:])
    if unassigned_w > UNASSIGNED_SHARE * sum(parts):
        fail(f"{unit_sums['unassigned'][0]} cells with {unassigned_w * 1e3:.3f} mW reach no single unit, above the "
             f"tolerance of {UNASSIGNED_SHARE:.1%} of the cells' power")

    # Held registers
    held, enables, unclassified = held_registers(cells, instances, drivers, activity, unit)
    below = []
    for name, data in held.items():
        tree = sink_tree.get(name)
        if tree is None:
            fail(f"{name} is on no clock tree")
        data["tree"] = tree
        data["toggle"] = activity.get(f"{name}.QN", (0, 0))[0] / frequency[tree]
        if data["toggle"] > data["write"] + 0.005:
            below.append(name)
    if len(below) > UNCLASSIFIED_SHARE * len(held):
        fail(f"{len(below)} held flops toggle more often than their select allows, such as {below[0]}")

    # Enable groups and their saving
    # A gate's own power is that of the SRAM clock gates, the same cell at a
    # similar load and a low enable duty
    sram_gates = [name for name in instances if SRAM_GATE.match(name)]
    if len(sram_gates) != 16 or any(instances[name][0] != GATE_CELL for name in sram_gates):
        fail(f"{len(sram_gates)} SRAM clock gates of {GATE_CELL}, not 16")
    gate_energy = sorted(power[name][1] / activity[f"{name}.CLK"][0] for name in sram_gates)[8]
    gate_leakage = sorted(power[name][3] for name in sram_gates)[8]
    gate_clock_pf = cells[GATE_CELL]["pins"]["CLK"]["capacitance"] * 1e-3

    leaf_nets = {instances[name][1]["CLK"] for name in held}
    leaf_nets |= {instances[name][1]["Y"] for name in instances if name.startswith("clkbuf_leaf")}
    wire = read_wire_caps(os.path.join(folder, "TT.spef"), leaf_nets)

    def removable_cells(name):
        # the cell that drives D when it takes the flop's own output, directly
        # or through repeaters that serve nothing else
        cell, pins = instances[name]
        feedback = {pins["QN"]}
        repeaters = []
        for load, pin in loads.get(pins["QN"], []):
            if load and REPEATER.match(instances[load][0]):
                repeaters.append(load)
        mux = drivers.get(pins["D"], ("", ""))[0]
        if not mux or mux not in held[name]["cone"]["cells"]:
            return []
        mux_inputs = {net for pin, net in instances[mux][1].items()
                      if pin_direction(cells, instances[mux][0], pin) == "input"}
        own = [repeater for repeater in repeaters
               if all(load == mux for load, _ in loads.get(output_net(cells, instances, repeater), []))]
        feedback |= {output_net(cells, instances, repeater) for repeater in own}
        if not mux_inputs & feedback:
            return []
        return [mux] + [repeater for repeater in own if output_net(cells, instances, repeater) in mux_inputs]

    # Each gate stands in the place of a leaf buffer, so a group takes one
    # gate for each leaf's worth of its flops
    leaf_fanouts = sorted(len([load for load, _ in loads[instances[name][1]["Y"]] if load])
                          for name in instances if name.startswith("clkbuf_leaf"))
    leaf_size = leaf_fanouts[len(leaf_fanouts) // 2]

    groups = {}
    for name, data in held.items():
        groups.setdefault((word_name(name), data["select"]), []).append(name)
    gated, kept = [], []
    for key, members in groups.items():
        write = max(held[name]["write"] for name in members)
        tree = held[members[0]]["tree"]
        edges = 2 * frequency[tree]
        saving = {"clock_pin": 0.0, "clock_net": 0.0, "mux": 0.0, "mux_area": 0.0, "mux_cells": 0}
        for name in members:
            cell, pins = instances[name]
            clock = activity[f"{name}.CLK"][0]
            spared = max(0.0, clock - edges * write)
            net = pins["CLK"]
            pin_pf = cells[cell]["pins"]["CLK"]["capacitance"] * 1e-3
            share_pf = wire[net] / max(1, len(loads.get(net, [])))
            saving["clock_pin"] += clock_energy(cell) * spared
            saving["clock_net"] += 0.5 * (pin_pf + share_pf) * 1e-12 * vdd ** 2 * spared
            for mux in removable_cells(name):
                saving["mux"] += sum(power[mux][1:])
                saving["mux_area"] += cells[instances[mux][0]]["area"]
                saving["mux_cells"] += 1
        count = -(-len(members) // leaf_size)
        cost = count * (gate_energy * edges + 0.5 * gate_clock_pf * 1e-12 * vdd ** 2 * edges + gate_leakage)
        record = {"key": key, "members": members, "write": write, "tree": tree, "saving": saving, "cost": cost,
                  "unit": unit[members[0]], "gates": count}
        net = saving["clock_pin"] + saving["clock_net"] + saving["mux"] - cost
        if len(members) >= MIN_GROUP and write < MOST_CYCLES and net > 0:
            gated.append(record)
        else:
            kept.append(record)

    # Insertion delay and hold at the gate
    leaf_loads = []
    for name in instances:
        if name.startswith("clkbuf_leaf"):
            net = instances[name][1]["Y"]
            pins_ff = sum(cells[instances[load][0]]["pins"][pin]["capacitance"] for load, pin in loads[net] if load)
            leaf_loads.append(wire[net] * 1e3 + pins_ff)
    leaf_loads.sort()
    load_ff = leaf_loads[len(leaf_loads) // 2]
    delays = []
    for cell in GATES + LEAF_BUFFERS:
        flavour = "SLVT" if cell.endswith("_SL") else "LVT" if cell.endswith("_L") else "RVT"
        pattern = LIBRARY_SETS[3] if cell.startswith("ICG") else LIBRARY_SETS[1]
        row = [cell]
        for corner in ("SS", "FF"):
            text = read_text(kit_file(platform, pattern, flavour, corner))
            output, related = ("GCLK", "CLK") if cell.startswith("ICG") else ("Y", "A")
            rise = interpolate(arc_table(text, cell, output, related, "cell_rise"), CLOCK_SLEW_PS, load_ff)
            fall = interpolate(arc_table(text, cell, output, related, "cell_fall"), CLOCK_SLEW_PS, load_ff)
            row += [rise, fall]
        delays.append(row)
    delay = {row[0]: row for row in delays}
    enable_setup = interpolate(constraint_table(read_text(kit_file(platform, LIBRARY_SETS[3], "SLVT", "SS")),
                                                GATE_CELL, "ENA", "setup_rising"), CLOCK_SLEW_PS, CLOCK_SLEW_PS)

    # Short paths into the gated flops
    def shortest_source(flop, limit=3):
        frontier, depth, hold_cells = [instances[flop][1]["D"]], 0, 0
        seen = set()
        while frontier and depth <= limit:
            following = []
            for net in frontier:
                driver = drivers.get(net)
                if not driver or net in seen:
                    continue
                seen.add(net)
                name = driver[0]
                if not name:
                    return depth, hold_cells, port_unit(driver[1])
                entry = cells[instances[name][0]]
                if entry["sequential"] or entry["area"] > 100:
                    if name != flop:
                        return depth, hold_cells, unit[name]
                    continue
                hold_cells += name.startswith("hold")
                following += [n for pin, n in instances[name][1].items()
                              if pin_direction(cells, instances[name][0], pin) == "input"]
            frontier, depth = following, depth + 1
        return None, hold_cells, None

    short, buffered, near = {}, 0, {}
    for record in gated:
        for name in record["members"]:
            depth, hold_cells, source = shortest_source(name)
            short[depth] = short.get(depth, 0) + 1
            buffered += hold_cells > 0
            if depth is not None and depth <= 1:
                pair = (record["unit"], source)
                near[pair] = near.get(pair, 0) + 1

    # ------------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------------

    lines = ["..", "   Written by scripts/measure/power_breakdown.py from the inputs of the sign-off power check",
             "   of the ECO layout (instances.tsv, activity.tcl, ftu.v, TT.spef, macro0.lib, report.json).", ""]
    total_w = sum(parts) + limit_w
    register_clock_w = sum(clock_pin_w.values())

    titles = {"register": "Registers (flops, with their clock pins)",
              "clock": "Clock network (tree buffers, clock gates, mux cells)",
              "combinational": "Combinational cells, repeaters, ties"}
    rows = []
    for group in ("register", "clock", "combinational"):
        internal, switching, leakage = sums[group]
        rows.append([titles[group], mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage)])
    internal, switching, leakage = sums["macro"]
    rows.append(["SRAM macros' own, Liberty view (estimate)", mw(internal), mw(switching), mw(leakage),
                 mw(internal + switching + leakage)])
    rows.append(["SRAM macros, limits' 2.5 mW each", "", "", "", mw(limit_w)])
    rows.append(["Sum", mw(parts[0]), mw(parts[1]), mw(parts[2]), mw(total_w)])
    rows.append(["Sign-off power check", f"{figures['internal_power_mw']:.3f}", f"{figures['switching_power_mw']:.3f}",
                 f"{figures['leakage_power_mw']:.3f}", f"{figures['power_mw']:.3f}"])
    section(lines, "groups", list_table("Power by group (mW)", ["Group", "Internal", "Switching", "Leakage", "Total"],
                                        rows, [40, 15, 15, 15, 15]))
    section(lines, "group-notes", [
        f"Registers' clock pins: {register_clock_w * 1e3:.3f} mW of the registers' "
        f"{sums['register'][0] * 1e3:.3f} mW internal power (estimate). The fit of the check's internal power of "
        f"the {fit['flops']} {fit['main']} flops to their clock and output transitions gives "
        f"{fit['fit'][0] * 1e15:.4f} fJ a clock transition and {fit['fit'][1] * 1e15:.4f} fJ an output transition; "
        f"flops whose data never moved take {fit['median'] * 1e15:.4f} fJ a clock transition.",
        "",
        f"The check's own groups: clock {figures['clock_power_mw']:.3f}, sequential "
        f"{figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, macro "
        f"{figures['macro_power_mw']:.3f} mW. It counts the {len(closed)} mux leg gates whose clock the mode holds "
        f"closed ({closed_w * 1e6:.3f} uW) as combinational.",
        ""])

    rows = []
    for item in UNITS:
        count, registers, internal, switching, leakage = unit_sums[item]
        if item == "macro_limit":
            rows.append([UNIT_TITLES[item], "", "", "", "", "", mw(leakage)])
            continue
        rows.append([UNIT_TITLES[item], str(count), str(registers), mw(internal), mw(switching), mw(leakage),
                     mw(internal + switching + leakage)])
    rows.append(["Sum", str(len(instances)), str(sum(row[1] for row in unit_sums.values())), mw(parts[0]),
                 mw(parts[1]), mw(parts[2]), mw(total_w)])
    section(lines, "units", list_table("Power by unit (mW)", ["Unit", "Cells", "Registers", "Internal", "Switching",
                                                               "Leakage", "Total"], rows, [34, 10, 10, 11, 11, 11, 11]))
    rows = [[label, mw(value)] for label, value in sorted(basis_w.items(), key=lambda item: -item[1])]
    section(lines, "basis", list_table("Power by the rule that assigned each cell (mW)", ["Rule", "Total"], rows))

    # held registers by unit
    register_total = sum(sum(power[name][1:]) for name, group in group_of.items() if group == "register")
    rows = []
    totals = [0, 0, 0.0, 0.0, 0.0, 0.0]
    per_unit = {}
    for name, data in held.items():
        entry = per_unit.setdefault(unit[name], [0, 0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += data["write"] < MOST_CYCLES
        entry[2] += data["write"]
        entry[3] += data["toggle"]
        entry[4] += sum(power[name][1:])
        entry[5] += clock_pin_w[name]
    for item in UNITS:
        if item not in per_unit:
            continue
        count, most, write, toggle, total, clock = per_unit[item]
        rows.append([UNIT_TITLES[item], str(count), str(most), f"{write / count:.4f}", f"{toggle / count:.4f}",
                     mw(total), f"{100 * total / register_total:.1f}%", mw(clock)])
        for index, value in enumerate((count, most, write, toggle, total, clock)):
            totals[index] += value
    rows.append(["Sum", str(totals[0]), str(totals[1]), f"{totals[2] / totals[0]:.4f}", f"{totals[3] / totals[0]:.4f}",
                 mw(totals[4]), f"{100 * totals[4] / register_total:.1f}%", mw(totals[5])])
    section(lines, "held", list_table(
        "Registers with a hold path, by unit",
        ["Unit", "Flops", "Written in under half the cycles", "Write rate (mean, a cycle)",
         "Output toggle rate (mean, a cycle)", "Power (mW)", "Share of register power", "Clock pins (mW, estimate)"],
        rows, [28, 9, 11, 11, 11, 10, 10, 10]))
    section(lines, "held-notes", [
        f"Flops built with an enable: {enables}; with a hold path found: "
        f"{sum(1 for name in held if '$_DFFE_' in name)}; without: {len(unclassified)} "
        f"({', '.join(sorted(unclassified)[:4])}{', ...' if len(unclassified) > 4 else ''}). "
        f"Other flops with a hold path (counters and pointers): {sum(1 for name in held if '$_DFFE_' not in name)}. "
        f"Flops whose output toggles more often than their select allows: {len(below)}. Register power: "
        f"{register_total * 1e3:.3f} mW.",
        ""])

    # enable groups
    rows = []
    gated_units = {}
    for record in gated:
        entry = gated_units.setdefault(record["unit"], [0, 0, 0.0, 0.0, 0.0, 0.0, 0, 0.0, 0])
        entry[0] += 1
        entry[8] += record["gates"]
        entry[1] += len(record["members"])
        entry[2] += record["write"] * len(record["members"])
        entry[3] += record["saving"]["clock_pin"] + record["saving"]["clock_net"]
        entry[4] += record["saving"]["mux"]
        entry[5] += record["cost"]
        entry[6] += record["saving"]["mux_cells"]
        entry[7] += record["saving"]["mux_area"]
    sums_gated = [0, 0, 0.0, 0.0, 0.0, 0.0, 0, 0.0, 0]
    for item in UNITS:
        if item not in gated_units:
            continue
        entry = gated_units[item]
        rows.append([UNIT_TITLES[item], str(entry[0]), str(entry[8]), str(entry[1]), f"{entry[2] / entry[1]:.4f}",
                     mw(entry[3]), mw(entry[4]), mw(entry[5]), mw(entry[3] + entry[4] - entry[5])])
        for index in range(9):
            sums_gated[index] += entry[index]
    rows.append(["Sum", str(sums_gated[0]), str(sums_gated[8]), str(sums_gated[1]), f"{sums_gated[2] / sums_gated[1]:.4f}",
                 mw(sums_gated[3]), mw(sums_gated[4]), mw(sums_gated[5]),
                 mw(sums_gated[3] + sums_gated[4] - sums_gated[5])])
    section(lines, "gating", list_table(
        "Clock gating of the held registers, by unit (estimate)",
        ["Unit", "Enable groups", "Gates", "Flops", "Write rate (weighted)", "Clock pins and leaf wires saved (mW)",
         "Hold muxes saved (mW)", "Gates' own power (mW)", "Net saving (mW)"],
        rows, [24, 8, 8, 8, 10, 11, 10, 10, 11]))

    std_area = sum(cells[cell]["area"] for name, (cell, pins) in instances.items() if cells[cell]["area"] <= 100)
    gate_area = cells[GATE_CELL]["area"]
    kept_small = sum(len(record["members"]) for record in kept)
    ss = delay[GATE_CELL]
    by_tree = {}
    for record in gated:
        entry = by_tree.setdefault(record["tree"], [0.0, 0, 0])
        entry[0] += sum(record["saving"][key] for key in ("clock_pin", "clock_net", "mux")) - record["cost"]
        entry[1] += record["gates"]
        entry[2] += len(record["members"])
    gates = sums_gated[8]
    added_area = gates * gate_area
    net_area = added_area - sums_gated[7]
    ss, buffer = delay[GATE_CELL], delay[LEAF_BUFFER]
    rows = [["Enable groups (flops of one register word with the same select nets)", f"{len(groups)}"],
            [f"Groups gated (at least {MIN_GROUP} flops, written in under half the cycles, a net saving)",
             f"{len(gated)}"],
            ["Flops behind the gates", f"{sums_gated[1]}"],
            ["Flops with a hold path left on the free-running clock", f"{kept_small}"],
            [f"Gates, one for each leaf's worth ({leaf_size} flops, the median leaf) of a group",
             f"{gates} x {GATE_CELL}, {added_area:.2f} um2"],
            ["Hold mux cells removed (the cell that feeds D from the flop's own output, and its own repeaters)",
             f"{sums_gated[6]}, {sums_gated[7]:.2f} um2"],
            ["Cells", f"{len(instances)} + {gates} - {sums_gated[6]} = {len(instances) + gates - sums_gated[6]}"],
            ["Net cell area", f"{net_area:+.2f} um2 ({100 * net_area / std_area:+.2f}% of {std_area:.1f} um2 of "
                              f"standard cells)"],
            ["Net saving (estimate)", f"{(sums_gated[3] + sums_gated[4] - sums_gated[5]) * 1e3:.2f} mW of "
                                      f"{figures['power_mw']:.2f} mW"],
            ["Net saving and gates by clock tree (estimate)",
             "; ".join(f"{tree}: {by_tree[tree][0] * 1e3:.2f} mW, {by_tree[tree][1]} gates, {by_tree[tree][2]} flops"
                       for tree in sorted(by_tree))],
            [f"{GATE_CELL} against {LEAF_BUFFER} at SS ({CLOCK_SLEW_PS:.0f} ps, {load_ff:.1f} fF)",
             f"rise {ss[1]:.1f} against {buffer[1]:.1f} ps ({ss[1] - buffer[1]:+.1f}), fall {ss[2]:.1f} against "
             f"{buffer[2]:.1f} ps ({ss[2] - buffer[2]:+.1f})"],
            [f"The same at FF", f"rise {ss[3]:.1f} against {buffer[3]:.1f} ps ({ss[3] - buffer[3]:+.1f}), fall "
                                f"{ss[4]:.1f} against {buffer[4]:.1f} ps ({ss[4] - buffer[4]:+.1f})"],
            [f"Enable setup of {GATE_CELL} at SS, {CLOCK_SLEW_PS:.0f} ps slews", f"{enable_setup:.1f} ps"],
            ["Gated flops whose D is 0, 1, 2 or 3 cells from another register or a port",
             ", ".join(str(short.get(depth, 0)) for depth in range(4))],
            ["Gated flops one cell (the hold mux) from another register, by unit and the register's unit",
             "; ".join(f"{UNIT_TITLES[target]} from {UNIT_TITLES[source]}: {count}"
                       for (target, source), count in sorted(near.items(), key=lambda item: -item[1]))],
            ["Gated flops with a hold buffer within 3 cells of D", f"{buffered}"]]
    section(lines, "cost", list_table("Cost of the clock gates (estimate)", ["Item", "Figure"], rows, [55, 45]))

    rows = [[row[0], f"{row[1]:.1f}", f"{row[2]:.1f}", f"{row[3]:.1f}", f"{row[4]:.1f}",
             f"{cells[row[0]]['area']:.4f}"] for row in delays]
    section(lines, "delays", list_table(
        f"Clock-to-output delay at {CLOCK_SLEW_PS:.0f} ps input slew and {load_ff:.1f} fF, from the kit's Liberty (ps)",
        ["Cell", "SS rise", "SS fall", "FF rise", "FF fall", "Area (um2)"], rows, [34, 13, 13, 13, 13, 14]))

    section(lines, "assumptions", [
        f"Clock-pin energy a transition ({fit['main']}) {clock_energy(fit['main']) * 1e15:.4f} fJ; clock gate "
        f"{gate_energy * 1e15:.4f} fJ a clock transition and {gate_leakage * 1e6:.4f} uW leakage (median of the "
        f"SRAM clock gates); VDD {vdd} V; clocks " +
        ", ".join(f"{tree} {value / 1e9:.4f} GHz" for tree, value in frequency.items()) +
        f"; median leaf {leaf_size} flops and {load_ff:.1f} fF; cells whose clock-pin energy was taken from "
        f"another size or flavour: {', '.join(sorted(fallbacks)) or 'none'}.",
        ""])

    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))
    if flops_path:
        os.makedirs(os.path.dirname(flops_path) or ".", exist_ok=True)
        with open(flops_path, "w") as handle:
            handle.write("flop\tgroup\tunit\ttree\twrite\tmux\n")
            for index, record in enumerate(gated):
                for name in record["members"]:
                    mux = (removable_cells(name) or ["-"])[0]
                    handle.write(f"{name}\t{index}\t{record['unit']}\t{record['tree']}\t{record['write']:.6f}\t{mux}\n")
    print(f"power_breakdown: {len(instances)} cells, {total_w * 1e3:.3f} mW against the check's "
          f"{figures['power_mw']:.3f} mW; {len(held)} held flops, {len(gated)} enable groups and "
          f"{sums_gated[8]} gates over {sums_gated[1]} flops, "
          f"net saving {(sums_gated[3] + sums_gated[4] - sums_gated[5]) * 1e3:.2f} mW (estimate); {out_path}")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
