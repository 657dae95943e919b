#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spares.py  Spare cell clusters of a layout against their plan
# ----------------------------------------------------------------------------

# python3 scripts/measure/spares.py --sites flow/spare_sites.tsv [--base DEF]
#     [--json OUT] DEF LEF...
# python3 scripts/measure/spares.py --selftest --sites flow/spare_sites.tsv
#     [--work DIR] [--jobs N] DEF LEF...
#
# DEF is a placed or routed layout, LEF the kit's cell LEFs and the SRAM's.
# Each check prints a PASS or FAIL line, the tables follow, and the last line
# is the measurement summary's. The exit code is 0 only when every check
# passes. Whatever cannot be read or parsed, and a spare of no known kind,
# ends the run with "ERROR spares:" and exit code 1.
#
# A spare is in use when an ECO has connected it: a flop whose D is off its
# cluster's tie nets, a gate with an input off them or its output connected.
#
# With --selftest, DEF must be a layout with spares. Each bad case is built
# from it in a temporary folder and must fail its check, which must pass on
# DEF itself.

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

import numpy as np

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

PLAN_CLUSTERS = 62  # architecture, section 11.2: the cluster table holds 62 centres
VT = "_ASAP7_75t_R"
GATES = [
    ("inv", "INVx2", 4), ("buf", "BUFx4f", 2), ("nand2", "NAND2x1", 3), ("nor2", "NOR2x1", 3),
    ("nand3", "NAND3x1", 1), ("nor3", "NOR3x1", 1), ("and2", "AND2x2", 2), ("or2", "OR2x2", 2),
    ("aoi21", "AOI21x1", 2), ("oai21", "OAI21x1", 2), ("aoi22", "AOI22x1", 2), ("oai22", "OAI22x1", 1),
    ("ao22", "AO22x1", 2), ("xor2", "XOR2x2", 2), ("xnor2", "XNOR2x2", 2), ("maj", "MAJx2", 1),
]
FLOP_MASTER = "SDFHx1"
FLOPS = 4
# A cluster has its four flops where its 100 nearest registers lie within
# 20 um of its centre, and none where they do not (the clock strips)
FLOP_NEIGHBOURS = 100
FLOP_REACH_UM = 20.0
TIES = [("tielo", "TIELOx1", "L", "lo"), ("tiehi", "TIEHIx1", "H", "hi")]
TREES = ["core", "io", "reg"]
TREE_ROOTS = {
    "u_clocking.u_scan_mux.u_out": "core",
    "u_clocking.u_io_mux.u_mux": "io",
    "u_clocking.u_reg_mux.u_mux": "reg",
}
CLOCK_MUXES = ("u_clocking.u_pll_mux", "u_clocking.u_scan_mux", "u_clocking.u_io_mux", "u_clocking.u_reg_mux")
SERVED_UNITS = ["u_hash", "u_ingress", "u_export", "u_egress", "u_regs"]
ENGINE = re.compile(r"^g_bank\[\d+\]\.u_engine$")

DISTANCE_BOUND_UM = 30.0
MUX_BOUND_UM = 20.0
REGION_RADIUS_UM = 10.0
SAMPLE_STEP_UM = 0.5
TRACE_DEPTH = 64

CLUSTER_CELLS = sum(count for _, _, count in GATES) + FLOPS + len(TIES)
SPARE_NAME = re.compile(r"^spare_(\d\d)_(.+)$")
TIE_NET = re.compile(r"^spare_(\d\d)_(lo|hi)$")
FLOP_KIND = re.compile(r"^sdfh_(core|io|reg)_(\d+)$")
GATE_KIND = re.compile(r"^(" + "|".join(kind for kind, _, _ in GATES) + r")_(\d+)$")
MACRO_CLASSES = ("BLOCK", "PAD", "RING", "COVER")


class SpareError(Exception):
    pass


def error(message):
    raise SpareError(message)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        if not os.path.isfile(path):
            error(f"missing file {path}")
        macro = site = pin = None
        properties = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if properties or key == "PROPERTYDEFINITIONS":
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None and site is None:
                    if key == "MACRO" and len(words) == 2:
                        macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                        masters[words[1]] = macro
                    elif key == "SITE" and len(words) == 2:
                        site = {"name": words[1], "size": None}
                        sites[words[1]] = site
                    continue
                record = macro if macro is not None else site
                if key == "END" and len(words) == 2 and words[1] == record["name"]:
                    if record["size"] is None:
                        error(f"{path} line {number}: {record['name']} has no SIZE")
                    macro = site = pin = None
                elif key == "SIZE" and pin is None:
                    if len(words) < 4 or words[2] != "BY":
                        error(f"{path} line {number}: unparsed SIZE")
                    record["size"] = (float(words[1]), float(words[3]))
                elif macro is None:
                    continue
                elif key == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif key == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin is not None and key == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif pin is not None and key == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif pin is not None and key == "USE":
                    macro["pins"][pin]["use"] = words[1]
        if macro is not None or site is not None:
            error(f"{path}: {(macro or site)['name']} has no END")
    if not masters:
        error("the LEF files hold no MACRO")
    return masters, sites


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT"}
SKIPPED = {"VIAS", "NONDEFAULTRULES", "PINS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS",
           "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "FILLS", "STYLES", "SLOTS"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.pin_net = {}


def parse_component(text, where):
    words = text.split()
    if len(words) < 4 or words[0] != "-":
        error(f"{where}: unparsed component: {text[:120]}")
    status, x, y, orient = "UNPLACED", None, None, None
    i = 3
    while i < len(words):
        word = words[i]
        if word == ";":
            break
        if word != "+" or i + 1 >= len(words):
            error(f"{where}: unparsed component: {text[:120]}")
        keyword = words[i + 1]
        if keyword in PLACEMENTS:
            if i + 6 >= len(words) or words[i + 2] != "(" or words[i + 5] != ")":
                error(f"{where}: unparsed placement: {text[:120]}")
            status, x, y, orient = keyword, int(words[i + 3]), int(words[i + 4]), words[i + 6]
            i += 7
        else:
            if keyword == "UNPLACED":
                status = keyword
            i += 2
            while i < len(words) and words[i] not in ("+", ";"):
                i += 1
    return words[1], (words[2], status, x, y, orient)


def read_def(path, with_nets=True):
    if not os.path.isfile(path):
        error(f"missing file {path}")
    layout = Layout(path)
    seen, finished = set(), False
    with open(path) as handle:
        number = 0

        def statement(first):
            nonlocal number
            text = first
            while not text.rstrip().endswith(";"):
                line = handle.readline()
                if not line:
                    error(f"{path}: end of file inside a statement from line {number}")
                number += 1
                text += " " + line
            return text.split()

        while True:
            line = handle.readline()
            if not line:
                break
            number += 1
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            where = f"{path} line {number}"
            if key in STATEMENTS:
                words = statement(line)
                if key == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"]:
                        error(f"{where}: unparsed UNITS")
                    layout.units = int(words[3])
                elif key == "ROW":
                    layout.rows.append(parse_row(words, where))
            elif key == "COMPONENTS":
                number = read_components(handle, layout, int(words[1]), where, number)
                seen.add(key)
                if not with_nets:
                    finished = True
                    break
            elif key == "NETS" and with_nets:
                number = read_nets(handle, layout, int(words[1]), where, number)
                seen.add(key)
            elif key in SKIPPED or key == "NETS":
                end = ["END", key]
                while True:
                    line = handle.readline()
                    if not line:
                        error(f"{path}: no END {key} after line {number}")
                    number += 1
                    if line.split()[:2] == end:
                        break
            elif key == "END" and words[1:2] == ["DESIGN"]:
                finished = True
                break
            else:
                error(f"{where}: unparsed statement {key}")
    if not finished:
        error(f"{path}: no END DESIGN, the file is cut short")
    if layout.units is None:
        error(f"{path}: no UNITS")
    for section in ["COMPONENTS"] + (["NETS"] if with_nets else []):
        if section not in seen:
            error(f"{path}: no {section} section")
    if with_nets and not layout.rows:
        error(f"{path}: no ROW")
    return layout


def parse_row(words, where):
    if len(words) < 7:
        error(f"{where}: unparsed ROW")
    site, x, y = words[2], int(words[3]), int(words[4])
    columns, lines, step_x, step_y = 1, 1, 0, 0
    if "DO" in words:
        i = words.index("DO")
        if words[i + 2] != "BY":
            error(f"{where}: unparsed ROW")
        columns, lines = int(words[i + 1]), int(words[i + 3])
        if "STEP" in words:
            j = words.index("STEP")
            step_x, step_y = int(words[j + 1]), int(words[j + 2])
    if lines != 1 and columns != 1:
        error(f"{where}: a ROW of {columns} by {lines} sites")
    return (words[1], site, x, y, columns, lines, step_x, step_y)


def read_components(handle, layout, count, where, number):
    text = None
    for line in handle:
        number += 1
        stripped = line.strip()
        if text is None:
            if not stripped:
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            text = stripped
        else:
            text += " " + stripped
        if text.endswith(";"):
            name, record = parse_component(text, f"{layout.path} line {number}")
            if name in layout.components:
                error(f"{layout.path} line {number}: component {name} twice")
            layout.components[name] = record
            text = None
    else:
        error(f"{layout.path}: no END COMPONENTS")
    if len(layout.components) != count:
        error(f"{where}: COMPONENTS {count} announced, {len(layout.components)} read")
    return number


def read_nets(handle, layout, count, where, number):
    # Routed nets carry their wiring after the connections: from the first
    # "+" on, lines are skipped unread until the one that ends the net.
    nets, pin_net = layout.nets, layout.pin_net
    state, connections, name = 0, None, None
    for line in handle:
        number += 1
        if state == 2:
            if line.rstrip().endswith(";"):
                state = 0
            continue
        words = line.split()
        if not words:
            continue
        i = 0
        if state == 0:
            if words[0] == "END":
                if words[1:2] != ["NETS"]:
                    error(f"{layout.path} line {number}: unparsed END in NETS")
                break
            if words[0] != "-" or len(words) < 2 or words[1] == "MUSTJOIN":
                error(f"{layout.path} line {number}: unparsed net: {line.strip()[:120]}")
            name = words[1]
            if name in nets:
                error(f"{layout.path} line {number}: net {name} twice")
            connections = []
            nets[name] = connections
            state, i = 1, 2
        size = len(words)
        while i < size:
            word = words[i]
            if word == "(":
                if i + 3 >= size:
                    error(f"{layout.path} line {number}: unparsed connection in net {name}")
                pin = (words[i + 1], words[i + 2])
                j = i + 3
                while j < size and words[j] != ")":
                    j += 1
                if j == size:
                    error(f"{layout.path} line {number}: unparsed connection in net {name}")
                if pin in pin_net:
                    error(f"{layout.path} line {number}: pin {pin[0]} {pin[1]} on nets {pin_net[pin]} and {name}")
                pin_net[pin] = name
                connections.append(pin)
                i = j + 1
            elif word == ";":
                state = 0
                break
            elif word == "+":
                state = 0 if words[-1].endswith(";") else 2
                break
            else:
                error(f"{layout.path} line {number}: unparsed net line: {line.strip()[:120]}")
    else:
        error(f"{layout.path}: no END NETS")
    if state != 0:
        error(f"{layout.path}: NETS ends inside net {name}")
    if len(nets) != count:
        error(f"{where}: NETS {count} announced, {len(nets)} read")
    return number


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def cell_box(record, masters, units):
    master, status, x, y, orient = record
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = x / units, y / units
    return (x0, y0, x0 + width, y0 + height)


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def box_distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return float(np.hypot(dx, dy))


def row_points(layout, sites):
    points = []
    for name, site, x, y, columns, lines, step_x, step_y in layout.rows:
        if site not in sites:
            error(f"row {name}: site {site} is in no LEF")
        width, height = sites[site]["size"]
        for line in range(lines):
            y0 = (y + line * step_y) / layout.units + height / 2
            x0 = x / layout.units
            x1 = (x + (columns - 1) * step_x) / layout.units + width
            xs = np.append(np.arange(x0, x1, SAMPLE_STEP_UM), x1)
            points.append(np.column_stack([xs, np.full(len(xs), y0)]))
    return np.concatenate(points)


def nearest_distances(points, boxes):
    # Distance of each point to its nearest and second nearest box, in chunks
    # to keep the point-by-box arrays small
    boxes = np.asarray(boxes)
    first = np.empty(len(points))
    second = np.full(len(points), np.inf)
    nearest = np.empty(len(points), dtype=int)
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        dx = np.maximum(np.maximum(boxes[None, :, 0] - chunk[:, None, 0], chunk[:, None, 0] - boxes[None, :, 2]), 0)
        dy = np.maximum(np.maximum(boxes[None, :, 1] - chunk[:, None, 1], chunk[:, None, 1] - boxes[None, :, 3]), 0)
        distance = np.hypot(dx, dy)
        order = np.argsort(distance, axis=1)[:, :2]
        rows = np.arange(len(chunk))
        nearest[start:start + len(chunk)] = order[:, 0]
        first[start:start + len(chunk)] = distance[rows, order[:, 0]]
        if distance.shape[1] > 1:
            second[start:start + len(chunk)] = distance[rows, order[:, 1]]
    return first, second, nearest


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_sites(path):
    if not os.path.isfile(path):
        error(f"missing file {path}")
    sites = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = re.match(r"^(\d\d)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$", line)
            if not match:
                error(f"{path} line {number}: unparsed line: {line.strip()}")
            if match.group(1) in sites:
                error(f"{path} line {number}: cluster {match.group(1)} twice")
            sites[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not sites:
        error(f"{path} lists no cluster")
    return sites


def unescape(name):
    return name.replace("\\", "")


def unit_of(name):
    parts = unescape(name).split(".")
    if len(parts) < 2:
        return None
    if re.match(r"^g_\w+\[\d+\]$", parts[0]) and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def is_filler(master):
    return master.startswith(("FILLER", "DECAP"))


def is_tap(master):
    return master.startswith("TAPCELL")


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

def find_spares(layout):
    spares = {}
    for name, record in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            error(f"spare of unknown kind: {name}")
        cluster, rest = match.groups()
        if rest in ("tielo", "tiehi"):
            kind, tree, index = rest, None, None
        elif FLOP_KIND.match(rest):
            tree, index = FLOP_KIND.match(rest).groups()
            kind = "sdfh_" + tree
        elif GATE_KIND.match(rest):
            kind, index = GATE_KIND.match(rest).groups()
            tree = None
        else:
            error(f"spare of unknown kind: {name}")
        spares[name] = {"name": name, "cluster": cluster, "kind": kind, "tree": tree,
                        "index": None if index is None else int(index), "master": record[0],
                        "status": record[1], "place": record[2:5]}
    return spares


def planned_cells(cluster):
    cells = {}
    for kind, master, count in GATES:
        for index in range(count):
            cells[f"spare_{cluster}_{kind}_{index}"] = master + VT
    for kind, master, _, _ in TIES:
        cells[f"spare_{cluster}_{kind}"] = master + VT
    return cells


def tie_nets(cluster):
    return {f"spare_{cluster}_lo", f"spare_{cluster}_hi"}


def signal_pins(masters, spare, direction):
    return [pin for pin, info in masters[spare["master"]]["pins"].items()
            if info["use"] not in ("POWER", "GROUND") and info["direction"] == direction]


def spare_in_use(layout, masters, spare):
    ties = tie_nets(spare["cluster"])
    if spare["tree"]:
        return layout.pin_net.get((spare["name"], "D")) not in ties
    if spare["kind"] in ("tielo", "tiehi"):
        return False
    for pin in signal_pins(masters, spare, "INPUT"):
        if layout.pin_net.get((spare["name"], pin)) not in ties:
            return True
    for pin in signal_pins(masters, spare, "OUTPUT"):
        net = layout.pin_net.get((spare["name"], pin))
        if net is not None and len(layout.nets[net]) > 1:
            return True
    return False


def driver_of(layout, masters, net):
    drivers = []
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN":
            drivers.append((inst, pin))
            continue
        master = masters[layout.components[inst][0]]
        if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
            drivers.append((inst, pin))
    return drivers


def trace_tree(layout, masters, net, cache):
    # Back through buffers and inverters to a root; a clock gate, another
    # cell, a port or a missing driver ends the search without a tree.
    path, result = [], None
    while result is None:
        if net is None:
            result = (None, "an unconnected buffer input", 0)
            break
        if net in cache:
            result = cache[net]
            break
        if len(path) >= TRACE_DEPTH:
            result = (None, f"no root within {TRACE_DEPTH} buffers", 0)
            break
        drivers = driver_of(layout, masters, net)
        if not drivers:
            result = (None, f"net {net} without a driver", 0)
        elif len(drivers) > 1:
            result = (None, f"net {net} with {len(drivers)} drivers", 0)
        elif drivers[0][0] == "PIN":
            result = (None, f"the port {drivers[0][1]} on net {net}", 0)
        else:
            inst = drivers[0][0]
            master = layout.components[inst][0]
            if inst in TREE_ROOTS:
                result = (TREE_ROOTS[inst], None, 0)
            elif master.startswith("ICG"):
                result = (None, f"the clock gate {unescape(inst)} ({master})", 0)
            elif master.startswith(("BUF", "HB", "INV", "CKINV")):
                path.append(net)
                net = layout.pin_net.get((inst, "A"))
                continue
            else:
                result = (None, f"{unescape(inst)} ({master}), not a clock root", 0)
        cache[net] = result
    tree, problem, depth = result
    for passed, net in enumerate(reversed(path), 1):
        cache[net] = (tree, problem, depth + passed)
    return tree, problem, depth + len(path)


# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.results = []

    def add(self, name, ok, text):
        self.results.append((name, bool(ok), text))
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")

    def passed(self):
        return all(ok for _, ok, _ in self.results)


def listing(items, limit=6):
    items = list(items)
    text = ", ".join(items[:limit])
    if len(items) > limit:
        text += f" and {len(items) - limit} more"
    return text


def measure(args):
    sites = read_sites(args.sites)
    masters, lef_sites = read_lefs(args.lef)
    layout = read_def(args.def_file)
    base = read_def(args.base, with_nets=False) if args.base else None
    units = layout.units

    for name, record in layout.components.items():
        if record[0] not in masters:
            error(f"master {record[0]} of {unescape(name)} is in no LEF")
    for inst, pin in layout.pin_net:
        if inst != "PIN" and inst not in layout.components:
            error(f"net {layout.pin_net[(inst, pin)]} connects {unescape(inst)}, which is no component")
    spares = find_spares(layout)
    if not spares:
        error(f"no spares in {layout.path}: no instance is named spare_NN_KIND")

    print(f"Spare cells of {layout.path}: {len(layout.components)} components, {len(layout.nets)} nets, "
          f"{len(layout.rows)} rows; plan {args.sites}: {len(sites)} clusters")
    checks = Checks()
    figures = {"def": layout.path, "sites": args.sites}

    # Plan and presence
    expected = [f"{index:02d}" for index in range(PLAN_CLUSTERS)]
    extra = sorted(set(sites) - set(expected))
    absent = sorted(set(expected) - set(sites))
    checks.add("sites", not extra and not absent,
               f"{len(sites)} clusters in the table, plan {PLAN_CLUSTERS} (00 to {PLAN_CLUSTERS - 1})"
               + (f"; not in the table: {listing(absent)}" if absent else "")
               + (f"; beyond the plan: {listing(extra)}" if extra else ""))

    clusters = {cluster: [] for cluster in sites}
    problems = []
    for spare in spares.values():
        if spare["cluster"] not in clusters:
            problems.append(f"{spare['name']} of cluster {spare['cluster']}, which is not in the table")
        else:
            clusters[spare["cluster"]].append(spare)
    registers = np.array([(record[2] / units, record[3] / units) for name, record in layout.components.items()
                          if record[0].startswith("SDFH") and not name.startswith("spare_")])
    if len(registers) < FLOP_NEIGHBOURS:
        error(f"{len(registers)} scan flops outside the spares, fewer than {FLOP_NEIGHBOURS}")
    reach_of = {}
    for cluster, (x, y) in sites.items():
        distances = np.sort(np.hypot(registers[:, 0] - x, registers[:, 1] - y))
        reach_of[cluster] = float(distances[FLOP_NEIGHBOURS - 1])
    for cluster in sorted(clusters):
        for name, master in planned_cells(cluster).items():
            if name not in spares:
                problems.append(f"{name} missing")
            elif spares[name]["master"] != master:
                problems.append(f"{name} is {spares[name]['master']}, planned {master}")
        flops = [spare for spare in clusters[cluster] if spare["tree"]]
        want = FLOPS if reach_of[cluster] <= FLOP_REACH_UM else 0
        if len(flops) != want:
            problems.append(f"cluster {cluster} has {len(flops)} spare flops, planned {want} "
                            f"({FLOP_NEIGHBOURS} registers within {reach_of[cluster]:.1f} um)")
        for spare in flops:
            if spare["master"] != FLOP_MASTER + VT:
                problems.append(f"{spare['name']} is {spare['master']}, planned {FLOP_MASTER + VT}")
        planned = planned_cells(cluster)
        for spare in clusters[cluster]:
            if not spare["tree"] and spare["name"] not in planned:
                problems.append(f"{spare['name']} is not planned")
    flopless = sorted(c for c in sites if reach_of[c] > FLOP_REACH_UM)
    planned_total = CLUSTER_CELLS * len(sites) - FLOPS * len(flopless)
    checks.add("present", not problems,
               f"{len(spares)} spares, plan {CLUSTER_CELLS} in each of {len(sites)} clusters, "
               f"{CLUSTER_CELLS - FLOPS} in the {len(flopless)} without flops ({listing(flopless, 10)}), "
               f"{planned_total} in all" + (f"; {listing(problems)}" if problems else
                                                     ", every one with its planned master"))

    unfixed = [f"{name} {spare['status']}" for name, spare in sorted(spares.items()) if spare["status"] != "FIXED"]
    checks.add("fixed", not unfixed,
               f"{len(spares) - len(unfixed)} of {len(spares)} spares FIXED"
               + (f"; not FIXED: {listing(unfixed)}" if unfixed else ""))

    # Cluster boxes
    boxes = {}
    for cluster, members in clusters.items():
        placed = [layout.components[s["name"]] for s in members if s["status"] in PLACEMENTS]
        if placed:
            boxes[cluster] = union([cell_box(record, masters, units) for record in placed])
    served = sorted(boxes)

    # Row cover
    points = row_points(layout, lef_sites)
    if not served:
        checks.add("distance", False, "no cluster has a placed cell")
        cover = None
    else:
        first, _, nearest = nearest_distances(points, [boxes[c] for c in served])
        worst = int(first.argmax())
        centres = [(sites[c][0], sites[c][1], sites[c][0], sites[c][1]) for c in served]
        centre_first, _, centre_nearest = nearest_distances(points, centres)
        worst_centre = int(centre_first.argmax())
        cover = {
            "points": len(points), "bound_um": DISTANCE_BOUND_UM,
            "box_um": round(float(first[worst]), 3), "box_at": [round(float(v), 3) for v in points[worst]],
            "box_cluster": served[nearest[worst]],
            "centre_um": round(float(centre_first[worst_centre]), 3),
            "centre_at": [round(float(v), 3) for v in points[worst_centre]],
            "centre_cluster": served[centre_nearest[worst_centre]],
        }
        checks.add("distance", cover["box_um"] <= DISTANCE_BOUND_UM,
                   f"largest row distance to a cluster's cells {cover['box_um']:.2f} um at "
                   f"({cover['box_at'][0]:.2f}, {cover['box_at'][1]:.2f}), nearest cluster "
                   f"{cover['box_cluster']}, bound {DISTANCE_BOUND_UM:.0f} um; to a centre "
                   f"{cover['centre_um']:.2f} um at ({cover['centre_at'][0]:.2f}, {cover['centre_at'][1]:.2f}), "
                   f"cluster {cover['centre_cluster']}; {len(points)} row points")

    # Standard cells and regions
    cell_units, cell_x, cell_y = [], [], []
    cell_count, cell_area, unplaced = 0, 0.0, 0
    for name, record in layout.components.items():
        master = record[0]
        if masters[master]["class"].startswith(MACRO_CLASSES) or is_filler(master) or is_tap(master):
            continue
        if record[1] not in PLACEMENTS:
            unplaced += 1
            continue
        box = cell_box(record, masters, units)
        cell_count += 1
        cell_area += (box[2] - box[0]) * (box[3] - box[1])
        if name in spares:
            continue
        cell_units.append(unit_of(name))
        cell_x.append((box[0] + box[2]) / 2)
        cell_y.append((box[1] + box[3]) / 2)
    unit_names = sorted({unit for unit in cell_units if unit})
    unit_index = {unit: i for i, unit in enumerate(unit_names)}
    cell_unit = np.array([unit_index[u] if u else -1 for u in cell_units], dtype=int)
    cell_x, cell_y = np.array(cell_x), np.array(cell_y)

    regions = {}
    for cluster in sorted(sites):
        x, y = sites[cluster]
        near = (cell_x - x) ** 2 + (cell_y - y) ** 2 <= REGION_RADIUS_UM ** 2
        named = cell_unit[near & (cell_unit >= 0)]
        counts = np.bincount(named, minlength=len(unit_names))
        owner = unit_names[int(counts.argmax())] if len(named) else None
        regions[cluster] = {"unit": owner, "cells": int(counts.max()) if len(named) else 0,
                            "named": int(len(named)), "top_level": int(near.sum() - len(named))}
    engines = [unit for unit in unit_names if ENGINE.match(unit)]
    required = engines + SERVED_UNITS
    per_region = {}
    for cluster in served:
        per_region.setdefault(regions[cluster]["unit"] or "none", []).append(cluster)
    unserved = [unit for unit in required if unit not in per_region]
    absent_units = [unit for unit in required if unit not in unit_index]
    if not engines:
        text = "no engine cells in the layout"
    elif unserved:
        text = f"no cluster serves {listing(unserved)}"
        if absent_units:
            text += f" (no cells of {listing(absent_units)} in the layout)"
    else:
        text = f"every engine ({', '.join(engines)}) and {', '.join(SERVED_UNITS)} own the cells around a cluster"
    checks.add("regions", engines and not unserved, text)

    # Clock muxes
    mux_boxes = [cell_box(record, masters, units) for name, record in layout.components.items()
                 if unescape(name).startswith(CLOCK_MUXES) and record[1] in PLACEMENTS]
    mux = None
    if not mux_boxes or not served:
        checks.add("clock_muxes", False, "no placed clock mux cell" if not mux_boxes else "no placed cluster")
    else:
        mux_box = union(mux_boxes)
        distance, cluster = min((box_distance(boxes[c], mux_box), c) for c in served)
        mux = {"box": [round(v, 3) for v in mux_box], "cells": len(mux_boxes), "distance_um": round(distance, 3),
               "cluster": cluster, "bound_um": MUX_BOUND_UM}
        checks.add("clock_muxes", distance <= MUX_BOUND_UM,
                   f"cluster {cluster} is {distance:.2f} um from the clock muxes' {len(mux_boxes)} cells "
                   f"({mux_box[0]:.2f}, {mux_box[1]:.2f}) to ({mux_box[2]:.2f}, {mux_box[3]:.2f}), "
                   f"bound {MUX_BOUND_UM:.0f} um")

    # Clock trees
    cache, tree_count, tree_problems, depths = {}, dict.fromkeys(TREES, 0), [], []
    flops = sorted(name for name, spare in spares.items() if spare["tree"])
    for name in flops:
        spare = spares[name]
        net = layout.pin_net.get((name, "CLK"))
        if net is None:
            tree_problems.append(f"{name} CLK unconnected")
            continue
        tree, problem, depth = trace_tree(layout, masters, net, cache)
        if tree is None:
            tree_problems.append(f"{name} reaches {problem}")
        elif tree != spare["tree"]:
            tree_problems.append(f"{name} is on the {tree} tree")
        else:
            tree_count[tree] += 1
            depths.append(depth)
    checks.add("flop_trees", not tree_problems,
               f"{len(flops) - len(tree_problems)} of {len(flops)} spare flops reach the ungated root of the "
               f"tree in their name" + (f", at most {max(depths)} buffers and inverters on the way" if depths else "")
               + (f"; {listing(tree_problems, 4)}" if tree_problems else ""))
    missing_trees = [tree for tree in TREES if not tree_count[tree]]
    checks.add("tree_cover", not missing_trees,
               ", ".join(f"{tree} {tree_count[tree]}" for tree in TREES) + " spare flops"
               + (f"; none on {', '.join(missing_trees)}" if missing_trees else ""))

    # Free state, and the connections of the spares in use
    used = sorted(name for name, spare in spares.items() if spare_in_use(layout, masters, spare))
    used_set = set(used)

    def driven(net):
        return bool(driver_of(layout, masters, net))

    def foreign_tie(net, cluster):
        match = TIE_NET.match(net)
        return match is not None and match.group(1) != cluster

    # A gate in use takes every input from a driven net, the design's or its
    # own cluster's ties, and drives a load alone; one whose inputs are all
    # tied would drive a constant.
    gate_problems, free_gates, used_gates = [], 0, 0
    for name, spare in sorted(spares.items()):
        if spare["tree"] or spare["kind"] in ("tielo", "tiehi"):
            continue
        if name not in used_set:
            free_gates += 1
            continue
        used_gates += 1
        cluster = spare["cluster"]
        inputs = [(pin, layout.pin_net.get((name, pin))) for pin in signal_pins(masters, spare, "INPUT")]
        for pin, net in inputs:
            if net is None:
                gate_problems.append(f"{name} {pin} floating")
            elif foreign_tie(net, cluster):
                gate_problems.append(f"{name} {pin} on {net}, a tie net of another cluster")
            elif not driven(net):
                gate_problems.append(f"{name} {pin} on {net}, which nothing drives")
        if all(net in tie_nets(cluster) for _, net in inputs):
            gate_problems.append(f"{name} has every input tied and drives a constant")
        for pin in signal_pins(masters, spare, "OUTPUT"):
            net = layout.pin_net.get((name, pin))
            if net is None or len(layout.nets[net]) < 2:
                gate_problems.append(f"{name} {pin} open")
                continue
            others = [f"{unescape(i)} {p}" for i, p in driver_of(layout, masters, net) if (i, p) != (name, pin)]
            if others:
                gate_problems.append(f"{name} {pin} drives {net} with {listing(others, 2)}")
    checks.add("gate_ties", not gate_problems,
               f"{free_gates} free spare gates with every input on their cluster's tie nets and the output open"
               + (f", {used_gates} in use" if used_gates else "")
               + (" with every input driven and the output loaded" if used_gates and not gate_problems else "")
               + (f"; {listing(gate_problems, 4)}" if gate_problems else ""))

    tie_problems = []
    for cluster in sorted(clusters):
        for kind, _, pin, suffix in TIES:
            name, net = f"spare_{cluster}_{kind}", f"spare_{cluster}_{suffix}"
            if name not in spares:
                tie_problems.append(f"{name} missing")
                continue
            if layout.pin_net.get((name, pin)) != net:
                tie_problems.append(f"{name} {pin} on {layout.pin_net.get((name, pin)) or 'no net'}, not {net}")
            others = [f"{unescape(i)} {p}" for i, p in driver_of(layout, masters, net) if i != name]
            if others:
                tie_problems.append(f"{net} also driven by {listing(others, 2)}")
    checks.add("tie_cells", not tie_problems,
               f"{2 * len(clusters) - len(tie_problems)} of {2 * len(clusters)} tie cells drive their own tie net alone"
               if not tie_problems else listing(tie_problems, 4))

    # A flop in use takes its D from a driven net; its scan input and enable
    # may join a chain, which the floorplan check follows.
    flop_problems, used_problems, free_flops, used_flops = [], [], 0, 0
    for name in flops:
        cluster = spares[name]["cluster"]
        if name in used_set:
            used_flops += 1
            net = layout.pin_net.get((name, "D"))
            if net is None:
                used_problems.append(f"{name} D floating")
            elif foreign_tie(net, cluster):
                used_problems.append(f"{name} D on {net}, a tie net of another cluster")
            elif not driven(net):
                used_problems.append(f"{name} D on {net}, which nothing drives")
            continue
        free_flops += 1
        # Off the scan chains: D, SE and SI tied, QN open
        for pin in ("D", "SE", "SI"):
            net = layout.pin_net.get((name, pin))
            if net not in tie_nets(cluster):
                flop_problems.append(f"{name} {pin} on {net or 'no net'}")
        qn = layout.pin_net.get((name, "QN"))
        if qn and [p for p in layout.nets.get(qn, []) if p != (name, "QN")]:
            flop_problems.append(f"{name} QN drives {qn}")
    flop_problems += used_problems
    checks.add("flop_ties", not flop_problems,
               f"{free_flops} free spare flops with D, SE and SI on their cluster's tie net and QN open"
               + (f", {used_flops} in use" if used_flops else "")
               + (" with D on a driven net" if used_flops and not used_problems else "")
               + (f"; {listing(flop_problems, 4)}" if flop_problems else ""))

    # Base layout
    if base is not None:
        base_spares = {name: record for name, record in base.components.items() if name.startswith("spare_")}
        differences = []
        for name in sorted(set(base_spares) | set(spares)):
            if name not in base_spares:
                differences.append(f"{name} not in the base")
            elif name not in spares:
                differences.append(f"{name} only in the base")
            else:
                old, new = base_spares[name], layout.components[name]
                if old[0] != new[0]:
                    differences.append(f"{name} {old[0]} became {new[0]}")
                if base.units != units or old[2:5] != new[2:5]:
                    differences.append(f"{name} moved from {fmt_place(old, base.units)} to {fmt_place(new, units)}")
        checks.add("base", not differences,
                   f"{len(spares)} spares against {len(base_spares)} in {base.path}"
                   + (f"; {listing(differences, 4)}" if differences else ", same places and masters"))

    # ------------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------------

    spare_area = sum(size_of(masters, spare["master"]) for spare in spares.values())
    kinds = [(kind, master + VT, count, lambda s, kind=kind: s["kind"] == kind) for kind, master, count in GATES]
    kinds.append(("sdfh", FLOP_MASTER + VT, FLOPS, lambda s: s["tree"] is not None))
    kinds += [("sdfh_" + tree, FLOP_MASTER + VT, None, lambda s, tree=tree: s["tree"] == tree) for tree in TREES]
    kinds += [(kind, master + VT, 1, lambda s, kind=kind: s["kind"] == kind) for kind, master, _, _ in TIES]
    kinds.append(("total", "", CLUSTER_CELLS, lambda s: True))
    print()
    print(f"Spares by kind, plan {PLAN_CLUSTERS} clusters of {CLUSTER_CELLS} cells "
          f"({FLOPS} flops a cluster on the core, io and reg trees), {len(sites)} clusters in the table:")
    rows, kind_figures = [], {}
    for kind, master, count, member in kinds:
        chosen = [s for s in spares.values() if member(s)]
        per_cluster = [sum(1 for s in clusters[c] if member(s)) for c in sorted(clusters)]
        masters_found = sorted({s["master"] for s in chosen})
        area = sum(size_of(masters, s["master"]) for s in chosen)
        plan_total = None if count is None else count * PLAN_CLUSTERS
        shown = master if kind == "total" else ", ".join(masters_found) or master
        in_use_count = sum(1 for s in chosen if s["name"] in used_set)
        rows.append([kind, shown, "-" if count is None else count, "-" if plan_total is None else plan_total,
                     len(chosen), min(per_cluster, default=0), max(per_cluster, default=0), in_use_count,
                     f"{area:.3f}"])
        kind_figures[kind] = {"masters": masters_found, "plan_per_cluster": count, "plan": plan_total,
                              "found": len(chosen), "per_cluster": dict(zip(sorted(clusters), per_cluster)),
                              "used": in_use_count, "area_um2": round(area, 4)}
    print(table(["Kind", "Master", "Plan/cluster", "Plan", "Found", "Min/cluster", "Max/cluster", "Used",
                 "Area um2"], rows))

    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print()
    print(f"Spare area {spare_area:.3f} um2 of {cell_area:.3f} um2 in {cell_count} placed standard cells "
          f"(macros, fillers and taps aside): {share:.3f}%" + (f"; {unplaced} unplaced" if unplaced else ""))

    print()
    print(f"Clusters: place from the table, box of the placed cells (um), region by the "
          f"most cells of a unit within {REGION_RADIUS_UM:.0f} um of the place:")
    rows = []
    for cluster in sorted(clusters):
        x, y = sites[cluster]
        box = boxes.get(cluster)
        region = regions[cluster]
        trees = "/".join(str(sum(1 for s in clusters[cluster] if s["tree"] == tree)) for tree in TREES)
        in_use = sum(1 for s in clusters[cluster] if s["name"] in used_set)
        rows.append([cluster, f"{x:.2f}", f"{y:.2f}",
                     "-" if box is None else f"{box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}",
                     len(clusters[cluster]), trees, in_use, region["unit"] or "none",
                     f"{region['cells']}/{region['named']}", region["top_level"]])
    print(table(["Cluster", "x", "y", "Box x1 y1 x2 y2", "Cells", "Core/io/reg", "Used", "Region",
                 "Unit/named", "Top level"], rows))

    print()
    print("Clusters by region:")
    rows = [[unit, len(members), " ".join(members)] for unit, members in
            sorted(per_region.items(), key=lambda item: (-len(item[1]), item[0]))]
    rows += [[unit, 0, ""] for unit in required if unit not in per_region]
    print(table(["Region", "Clusters", "Clusters' indices"], rows))

    print()
    print("Spare flops by clock tree: " + ", ".join(f"{tree} {tree_count[tree]}" for tree in TREES))

    # Spares in use
    used_pins = {}
    for name in used:
        spare = spares[name]
        pins = [pin for pin, info in masters[spare["master"]]["pins"].items()
                if info["use"] not in ("POWER", "GROUND") and pin != "CLK"]
        used_pins[name] = {pin: layout.pin_net.get((name, pin)) for pin in pins}
    print()
    if used:
        print(f"Spares in use: {len(used)}")
        rows = [[name, spares[name]["kind"], spares[name]["cluster"],
                 " ".join(f"{pin}={unescape(net or '-')}" for pin, net in used_pins[name].items())]
                for name in used]
        print(table(["Spare", "Kind", "Cluster", "Pins"], rows))
    else:
        print("Spares in use: none")

    figures.update({
        "checks": {name: ok for name, ok, _ in checks.results},
        "plan": {"clusters": PLAN_CLUSTERS, "cells_per_cluster": CLUSTER_CELLS, "table_clusters": len(sites)},
        "spares": len(spares), "kinds": kind_figures,
        "area": {"spares_um2": round(spare_area, 4), "standard_cells_um2": round(cell_area, 4),
                 "standard_cells": cell_count, "share_pct": round(share, 4), "unplaced": unplaced},
        "cover": cover,
        "clock_muxes": mux,
        "clusters": {c: {"x": sites[c][0], "y": sites[c][1], "box": boxes.get(c), "cells": len(clusters[c]),
                         "region": regions[c]} for c in sorted(clusters)},
        "regions": per_region, "trees": tree_count, "used": used_pins,
    })
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1, sort_keys=True)
            handle.write("\n")

    verdict = "PASS" if checks.passed() else "FAIL"
    value = f"{cover['box_um']:.2f}" if cover else "none"
    print()
    print(f"MEASURE spares {value} um {DISTANCE_BOUND_UM:.0f} {verdict}")
    return checks.passed(), {"layout": layout, "spares": spares, "clusters": clusters, "boxes": boxes,
                             "served": served, "regions": regions, "required": required, "cover": cover,
                             "sites": sites, "masters": masters, "mux": mux}


def fmt_place(record, units):
    return f"({record[2] / units:.3f}, {record[3] / units:.3f}) {record[4]}" if record[2] is not None else "unplaced"


def size_of(masters, master):
    width, height = masters[master]["size"]
    return width * height


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        text.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

class Edit:
    def __init__(self):
        self.drop_components = set()
        self.replace_components = {}
        self.add_components = []
        self.drop_nets = set()
        self.drop_pins = set()
        self.drop_insts = set()
        self.rename = {}
        self.add_pins = {}
        self.add_nets = []
        self.insert_statements = []
        self.cut_in_nets = False


CONNECTION = re.compile(r"\( (\S+) (\S+) \) ?")


def rewrite(layout, source, target, edit):
    # Text edits of a DEF: components and nets dropped, changed or added, and
    # the section counts kept right
    components = len(layout.components) - len(edit.drop_components & set(layout.components))
    components += len(edit.add_components)
    nets = len(layout.nets) - len(edit.drop_nets & set(layout.nets)) + len(edit.add_nets)

    def connection(match):
        inst, pin = match.group(1), match.group(2)
        if inst in edit.drop_insts or (inst, pin) in edit.drop_pins:
            return ""
        if inst in edit.rename:
            return f"( {edit.rename[inst]} {pin} ) "
        return match.group(0)

    section, skipping = None, False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            stripped = line.lstrip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                    line = f"COMPONENTS {components} ;\n"
                elif stripped.startswith("NETS "):
                    section = "nets"
                    line = f"NETS {nets} ;\n"
                elif stripped.startswith("DIEAREA"):
                    line += "".join(edit.insert_statements)
            elif section == "components":
                if stripped.startswith("END COMPONENTS"):
                    section = None
                    line = "".join(edit.add_components) + line
                elif stripped.startswith("- "):
                    name = stripped.split(None, 2)[1]
                    if name in edit.drop_components:
                        continue
                    if name in edit.replace_components:
                        line = edit.replace_components[name](line)
                    if name in edit.rename:
                        line = line.replace(f"- {name} ", f"- {edit.rename[name]} ", 1)
            elif skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            elif stripped.startswith("END NETS"):
                section = None
                line = "".join(edit.add_nets) + line
            else:
                name = stripped.split(None, 2)[1] if stripped.startswith("- ") else None
                if name is not None and edit.cut_in_nets:
                    writer.write(line)
                    break
                if name in edit.drop_nets:
                    skipping = not line.rstrip().endswith(";")
                    continue
                if "spare_" in line:
                    line = CONNECTION.sub(connection, line)
                if name in edit.add_pins:
                    added = " ".join(f"( {inst} {pin} )" for inst, pin in edit.add_pins[name])
                    line = line.replace(f"- {name}", f"- {name} {added}", 1)
            writer.write(line)


def write_sites(path, sites, drop=(), add=None):
    with open(path, "w") as handle:
        handle.write("# cluster\tx\ty\n")
        for cluster in sorted(sites):
            if cluster not in drop:
                handle.write(f"{cluster}\t{sites[cluster][0]:.3f}\t{sites[cluster][1]:.3f}\n")
        for cluster, (x, y) in (add or {}).items():
            handle.write(f"{cluster}\t{x:.3f}\t{y:.3f}\n")


def drop_clusters(state, edit, drop):
    for cluster in drop:
        for spare in state["clusters"][cluster]:
            edit.drop_components.add(spare["name"])
            edit.drop_insts.add(spare["name"])
        edit.drop_nets |= {f"spare_{cluster}_lo", f"spare_{cluster}_hi"}


def set_field(field, value):
    def change(line):
        words = line.split()
        at = words.index("+", 3) if field != "master" else 2
        while field != "master" and words[at + 1] not in PLACEMENTS:
            at = words.index("+", at + 1)
        if field == "master":
            words[at] = value
        elif field == "status":
            words[at + 1] = value
        else:
            words[at + 3] = str(int(words[at + 3]) + value)
        return "    " + " ".join(words) + "\n"
    return change


def output_net(layout, masters, inst):
    for pin, info in masters[layout.components[inst][0]]["pins"].items():
        if info["direction"] == "OUTPUT" and layout.pin_net.get((inst, pin)):
            return layout.pin_net[(inst, pin)]
    return None


def selftest_cases(state, args, work):
    layout, masters, spares, clusters = state["layout"], state["masters"], state["spares"], state["clusters"]
    sites, served, units = state["sites"], state["served"], layout.units
    complete = [c for c in sorted(clusters) if len(clusters[c]) == CLUSTER_CELLS]
    if len(complete) < 2:
        error("the self-test needs two complete clusters in its layout")
    first, other = complete[0], complete[1]
    other_lo = f"spare_{other}_lo"
    flop = next(s["name"] for s in sorted(clusters[first], key=lambda s: s["name"]) if s["tree"])
    root_nets = {tree: output_net(layout, masters, inst) for inst, tree in TREE_ROOTS.items()
                 if inst in layout.components and output_net(layout, masters, inst)}
    gates = sorted(name for name, record in layout.components.items()
                   if record[0].startswith("ICG") and output_net(layout, masters, name))
    cases = []

    def case(name, check, edit=None, sites_drop=(), sites_add=None, extra=(), expect="FAIL", sites_file=None):
        cases.append({"name": name, "check": check, "edit": edit, "sites_drop": list(sites_drop),
                      "sites_add": sites_add, "extra": list(extra), "expect": expect, "sites": sites_file})

    # Checks of the plan
    edit = Edit()
    edit.drop_components.add(f"spare_{first}_nor2_1")
    edit.drop_insts.add(f"spare_{first}_nor2_1")
    case("missing_spare", "present", edit)

    edit = Edit()
    edit.replace_components[f"spare_{first}_inv_0"] = set_field("master", "INVx3" + VT)
    case("wrong_master", "present", edit)

    case("table_beyond_plan", "sites", sites_add={f"{PLAN_CLUSTERS:02d}": sites[first]})

    edit = Edit()
    edit.replace_components[f"spare_{first}_buf_0"] = set_field("status", "PLACED")
    case("not_fixed", "fixed", edit)

    edit = Edit()
    edit.replace_components[f"spare_{first}_xor2_0"] = set_field("x", 5 * units)
    case("moved", "base", edit, extra=["--base", args.def_file])

    # Free state
    edit = Edit()
    edit.drop_pins.add((f"spare_{first}_nand2_0", "B"))
    edit.add_pins[other_lo] = [(f"spare_{first}_nand2_0", "B")]
    case("gate_input_off_tie", "gate_ties", edit)

    edit = Edit()
    edit.drop_pins.add((f"spare_{first}_and2_1", "A"))
    edit.add_nets.append(f"    - spare_selftest_load ( spare_{first}_and2_0 Y ) ( spare_{first}_and2_1 A ) "
                         f"+ USE SIGNAL ;\n")
    case("gate_output_used", "gate_ties", edit)

    edit = Edit()
    edit.drop_pins.add((f"spare_{first}_tiehi", "H"))
    case("tie_output_off", "tie_cells", edit)

    edit = Edit()
    edit.drop_pins.add((flop, "D"))
    edit.add_pins[other_lo] = [(flop, "D")]
    case("flop_d_off_tie", "flop_ties", edit)

    edit = Edit()
    edit.drop_pins.add((flop, "SI"))
    edit.add_pins[other_lo] = [(flop, "SI")]
    case("free_flop_si_off_tie", "flop_ties", edit)

    nand = f"spare_{first}_nand2_0"
    edit = Edit()
    edit.drop_pins.add((nand, "A"))
    edit.add_nets.append(f"    - spare_selftest_q ( {flop} QN ) ( {nand} A ) + USE SIGNAL ;\n")
    case("free_flop_qn_loaded", "flop_ties", edit)

    # Spares in use: the flop's D on a register's output, its QN into a
    # NAND2 of the cluster, and the NAND2 into the cluster's second flop
    second_flop = sorted(s["name"] for s in clusters[first] if s["tree"])[1]
    register = next(name for name in sorted(layout.components) if layout.components[name][0].startswith("SDFH")
                    and not name.startswith("spare_") and layout.pin_net.get((name, "QN")))
    register_net = layout.pin_net[(register, "QN")]

    def used_edit(floating=False, undriven=False, open_output=False, second_driver=False, flop_field=None):
        edit = Edit()
        edit.drop_pins |= {(flop, "D"), (nand, "A")}
        edit.add_pins[register_net] = [(flop, "D")]
        edit.add_nets.append(f"    - spare_selftest_q ( {flop} QN ) ( {nand} A ) + USE SIGNAL ;\n")
        if floating or undriven:
            edit.drop_pins.add((nand, "B"))
        if undriven:
            edit.add_nets.append(f"    - spare_selftest_z ( {nand} B ) + USE SIGNAL ;\n")
        if second_driver:
            edit.add_pins[register_net].append((nand, "Y"))
        elif not open_output:
            edit.drop_pins.add((second_flop, "D"))
            edit.add_nets.append(f"    - spare_selftest_y ( {nand} Y ) ( {second_flop} D ) + USE SIGNAL ;\n")
        if flop_field:
            edit.replace_components[flop] = set_field(*flop_field)
        return edit

    case("used_accepted", "flop_ties", used_edit(), extra=["--base", args.def_file], expect="PASS")
    case("used_flop_moved", "base", used_edit(flop_field=("x", 5 * units)), extra=["--base", args.def_file])
    case("used_flop_resized", "present", used_edit(flop_field=("master", "SDFHx2" + VT)))
    edit = Edit()
    edit.drop_pins.add((flop, "D"))
    case("used_flop_d_floating", "flop_ties", edit)
    edit = Edit()
    edit.drop_pins.add((flop, "D"))
    edit.add_nets.append(f"    - spare_selftest_z ( {flop} D ) + USE SIGNAL ;\n")
    case("used_flop_d_undriven", "flop_ties", edit)
    case("used_gate_input_floating", "gate_ties", used_edit(floating=True))
    case("used_gate_input_undriven", "gate_ties", used_edit(undriven=True))
    case("used_gate_output_open", "gate_ties", used_edit(open_output=True))
    case("used_gate_second_driver", "gate_ties", used_edit(second_driver=True))

    # Clock trees
    wrong = [tree for tree in TREES if tree != spares[flop]["tree"] and tree in root_nets]
    if wrong:
        edit = Edit()
        edit.drop_pins.add((flop, "CLK"))
        edit.add_pins[root_nets[wrong[0]]] = [(flop, "CLK")]
        case("flop_wrong_tree", "flop_trees", edit)

    if gates:
        edit = Edit()
        edit.drop_pins.add((flop, "CLK"))
        edit.add_pins[output_net(layout, masters, gates[0])] = [(flop, "CLK")]
        case("flop_gated", "flop_trees", edit)

    # The tree with the fewest spare flops loses them to another tree
    on_tree = {tree: sorted(name for name, s in spares.items() if s["tree"] == tree) for tree in TREES}
    lone = min(TREES, key=lambda tree: len(on_tree[tree]))
    hosts = [tree for tree in TREES if tree != lone and tree in root_nets]
    if hosts:
        edit = Edit()
        for name in on_tree[lone]:
            spare = spares[name]
            new = f"spare_{spare['cluster']}_sdfh_{hosts[0]}_{spare['index'] + 100}"
            edit.rename[name] = new
            edit.drop_pins.add((name, "CLK"))
            edit.add_pins.setdefault(root_nets[hosts[0]], []).append((new, "CLK"))
        case("tree_without_spares", "tree_cover", edit)

    # Cover: the clusters whose loss most raises the largest row distance
    # are dropped one by one until the bound fails
    points = row_points(layout, state["lef_sites"])
    remaining, drop = list(served), []
    while len(remaining) > 1 and len(drop) < 8:
        first_d, second_d, nearest = nearest_distances(points, [state["boxes"][c] for c in remaining])
        if first_d.max() > DISTANCE_BOUND_UM:
            break
        worst = []
        for k, cluster in enumerate(remaining):
            mine = nearest == k
            worst.append((max(first_d[~mine].max(initial=0), second_d[mine].max(initial=0)), cluster))
        drop.append(max(worst)[1])
        remaining.remove(drop[-1])
    edit = Edit()
    drop_clusters(state, edit, drop)
    case(f"clusters_{'_'.join(drop)}_removed", "distance", edit, sites_drop=drop)

    per_region = {}
    for cluster in served:
        per_region.setdefault(state["regions"][cluster]["unit"], []).append(cluster)
    units_served = [unit for unit in state["required"] if unit in per_region]
    if units_served:
        unit = min(units_served, key=lambda u: len(per_region[u]))
        edit = Edit()
        drop_clusters(state, edit, per_region[unit])
        case(f"no_cluster_for_{re.sub(r'[^a-z0-9]+', '_', unit)}", "regions", edit, sites_drop=per_region[unit])

    if state["mux"]:
        near = [c for c in served if box_distance(state["boxes"][c], state["mux"]["box"]) <= MUX_BOUND_UM]
        edit = Edit()
        drop_clusters(state, edit, near)
        case("no_cluster_at_clock_muxes", "clock_muxes", edit, sites_drop=near)

    # Inputs that cannot be measured
    edit = Edit()
    x, y = spares[f"spare_{first}_inv_0"]["place"][:2]
    edit.add_components.append(f"    - spare_{first}_nand4_0 NAND4xp25{VT} + FIXED ( {x} {y} ) N ;\n")
    case("unknown_kind", "ERROR", edit, expect="unknown kind")

    edit = Edit()
    edit.insert_statements.append("SPARECELLS 1 ;\n")
    case("unparsed_statement", "ERROR", edit, expect="unparsed statement")

    edit = Edit()
    edit.cut_in_nets = True
    case("cut_short", "ERROR", edit, expect="no END NETS")

    case("missing_sites", "ERROR", expect="missing file", sites_file=os.path.join(work, "absent.tsv"))

    edit = Edit()
    drop_clusters(state, edit, sorted(clusters))
    case("no_spares", "ERROR", edit, expect="no spares")
    return cases


def verdicts_of(output):
    lines = output.splitlines()
    verdicts = {}
    for line in lines:
        match = re.match(r"^(PASS|FAIL) (\w+): (.*)$", line)
        if match:
            verdicts[match.group(2)] = (match.group(1), match.group(3))
    errors = [line for line in lines if line.startswith("ERROR spares:")]
    return verdicts, errors


def selftest(args):
    if args.work:
        os.makedirs(args.work, exist_ok=True)
    work = tempfile.mkdtemp(prefix="spares_selftest_", dir=args.work)
    command = [sys.executable, os.path.abspath(__file__)]
    try:
        print(f"Self-test of the spare checks on {args.def_file}, cases in {work}")
        good_run = subprocess.run(command + ["--sites", args.sites, "--base", args.def_file, args.def_file] + args.lef,
                                  stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        good, errors = verdicts_of(good_run.stdout)
        if errors or not good:
            error(f"the good layout does not measure: {errors[0] if errors else 'no check lines'}")
        print("Good layout, exit " + str(good_run.returncode) + ": "
              + ", ".join(f"{name} {verdict}" for name, (verdict, _) in good.items()))

        # The cases are derived from the good layout's own figures.
        quiet = open(os.devnull, "w")
        stdout, sys.stdout = sys.stdout, quiet
        try:
            _, state = measure(argparse.Namespace(sites=args.sites, base=None, json=None,
                                                  lef=args.lef, def_file=args.def_file))
        finally:
            sys.stdout = stdout
            quiet.close()
        state["lef_sites"] = read_lefs(args.lef)[1]
        cases = selftest_cases(state, args, work)

        failures, running = 0, []

        def finish(item):
            nonlocal failures
            process, spec, made = item
            verdicts, errors = verdicts_of(process.communicate()[0])
            check = spec["check"]
            if check == "ERROR":
                ok = process.returncode == 1 and bool(errors) and spec["expect"] in errors[0]
                seen = errors[0] if errors else "no ERROR line"
            else:
                verdict, text = verdicts.get(check, ("none", "no line"))
                seen = f"{verdict} {check}: {text}"
                if spec["expect"] == "PASS":
                    # Every other check must pass with it where the good layout passes them all.
                    ok = verdict == "PASS" and (good_run.returncode != 0 or process.returncode == 0)
                else:
                    ok = good.get(check, ("none",))[0] == "PASS" and verdict == "FAIL" and process.returncode == 1
                    if good.get(check, ("none",))[0] != "PASS":
                        seen += f" (the good layout gives {good.get(check, ('none',))[0]} {check})"
            failures += not ok
            print(f"{'PASS' if ok else 'FAIL'} selftest {spec['name']}: exit {process.returncode}, {seen[:240]}")
            for path in made:
                os.remove(path)

        for number, spec in enumerate(cases):
            made, def_path, sites_path = [], args.def_file, spec["sites"] or args.sites
            if spec["edit"] is not None:
                def_path = os.path.join(work, f"case{number:02d}.def")
                rewrite(state["layout"], args.def_file, def_path, spec["edit"])
                made.append(def_path)
            if spec["sites_drop"] or spec["sites_add"]:
                sites_path = os.path.join(work, f"case{number:02d}.tsv")
                write_sites(sites_path, state["sites"], spec["sites_drop"], spec["sites_add"])
                made.append(sites_path)
            process = subprocess.Popen(command + ["--sites", sites_path] + spec["extra"] + [def_path] + args.lef,
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            running.append((process, spec, made))
            if len(running) >= args.jobs:
                finish(running.pop(0))
        while running:
            finish(running.pop(0))
        print(f"SELFTEST {'PASS' if not failures else 'FAIL'}: {len(cases) - failures} of {len(cases)} cases "
              f"as expected")
        return failures == 0
    finally:
        if not args.keep:
            shutil.rmtree(work, ignore_errors=True)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"ERROR spares: {message}", file=sys.stderr)
        sys.exit(1)


def main():
    parser = Parser(description="Spare cell clusters of a layout against their plan")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lef", metavar="LEF", nargs="+")
    parser.add_argument("--sites", required=True)
    parser.add_argument("--base")
    parser.add_argument("--json")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--work")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--keep", action="store_true")
    args = parser.parse_args()
    try:
        ok = selftest(args) if args.selftest else measure(args)[0]
    except SpareError as message:
        sys.stdout.flush()
        print(f"ERROR spares: {message}", file=sys.stderr)
        sys.exit(1)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
