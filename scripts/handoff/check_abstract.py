# ----------------------------------------------------------------------------
# check_abstract.py  Timing abstract against the flat routed block
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
import tomllib

# Largest difference of a port's slack or a clock's insertion delay between
# the abstract and the flat block, in ps, derived in the
# Boatbill-FTU Integration Notes, section 9.3.
TOLERANCE_PS = 2.5

HERE = os.path.dirname(os.path.abspath(__file__))

parser = argparse.ArgumentParser()
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", required=True, choices=["ss", "ff"])
parser.add_argument("--abstract", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--config", default="signoff/ftu.toml")
parser.add_argument("--out", required=True)
parser.add_argument("--flat-timer", default="openroad")
parser.add_argument("--wrapper-timer", default="sta")
parser.add_argument("--threads", default="4")
parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
args = parser.parse_args()

label = f"{args.mode} {args.corner.upper()}"


def fail(message):
    print(f"ABSTRACT ERROR {label}: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# The included file comes first, so that for each key the first entry that
# matches binds, as in the sign-off configuration.
def load_config(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    included = data.get("include", [])
    merged = {"clock": [], "port": []}
    for name in [included] if isinstance(included, str) else included:
        for key, entries in load_config(name).items():
            merged[key] += entries
    for key in merged:
        merged[key] += data.get("timing", {}).get(key, [])
    return merged


def in_mode(entry):
    return "modes" not in entry or args.mode in entry["modes"]


def port_value(port, key):
    for entry in limits["port"]:
        if in_mode(entry) and key in entry and fnmatch.fnmatchcase(port, entry["name"]):
            return entry[key]
    return None


for path in (args.abstract, args.sdc, args.def_file, args.spef, args.config):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
limits = load_config(args.config)
clocks = [clock for clock in limits["clock"] if in_mode(clock)]
if not clocks:
    fail(f"{args.config} gives no clock in mode {args.mode}")

# ----------------------------------------------------------------------------
# Ports of the block
# ----------------------------------------------------------------------------

ports = {}
with open(args.def_file) as handle:
    inside = False
    for line in handle:
        if line.startswith("PINS "):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside:
            found = re.match(r"\s*- (\S+) \+ NET \S+(.*)", line)
            if found and "+ SPECIAL" not in found.group(2):
                direction = re.search(r"\+ DIRECTION (\w+)", found.group(2))
                ports[found.group(1)] = direction.group(1).lower() if direction else "?"
if not ports:
    fail(f"{args.def_file} has no signal pins")

# ----------------------------------------------------------------------------
# Boundary and inner constraints
# ----------------------------------------------------------------------------

# Both sides read the same boundary: the clocks and port budgets of the
# limits, each budget on the clock that the mode gives the port, the
# derates, and the mode's constraints that name only ports and clocks. Those
# on asynchronous ports lose -ignore_clock_latency, since an abstract holds
# every time from its own clock pins. The flat side also reads the rest,
# which names inner pins.
def sdc_commands(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def names_in(command, kind):
    found = []
    for group in re.findall(r"\[get_%s \{([^}]*)\}\]" % kind, command):
        found += group.split()
    return found


boundary = []
internal = []
budgets = {}
for command in sdc_commands(args.sdc):
    word = command.split()[0]
    if word in ("current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_load", "set_driving_cell"):
        continue
    if word in ("set_input_delay", "set_output_delay"):
        clock = names_in(command, "clocks")
        if len(clock) != 1:
            fail(f"no single clock in: {command[:100]}")
        for port in names_in(command, "ports"):
            budgets[(port, word[4:-6])] = clock[0]
        continue
    if re.search(r"\[(get_pins|get_cells|get_nets|get_lib_cells|get_lib_pins)\b", command):
        internal.append(command)
        continue
    boundary.append(re.sub(r"\s-ignore_clock_latency\b", "", command))

lines = []
for clock in clocks:
    name = clock["name"]
    hold, setup = clock["uncertainty_ns"]
    lines.append(f"create_clock -name {name} -period {clock['period_ns'] * 1000:.4f} [get_ports {{{name}}}]")
    lines.append(f"set_clock_uncertainty -setup {setup * 1000:.4f} [get_clocks {{{name}}}]")
    lines.append(f"set_clock_uncertainty -hold {hold * 1000:.4f} [get_clocks {{{name}}}]")
lines.append("set_propagated_clock [all_clocks]")

for (port, kind), clock in sorted(budgets.items()):
    budget = port_value(port, kind + "_ns")
    if budget is None:
        fail(f"the limits give {port} no {kind} budget in mode {args.mode}")
    lines.append(f"set_{kind}_delay {budget[0] * 1000:.4f} -min -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]")
    lines.append(f"set_{kind}_delay {budget[1] * 1000:.4f} -max -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]")

for port, direction in sorted(ports.items()):
    if direction == "output":
        load = port_value(port, "load_ff")
        if load is None:
            fail(f"the limits give {port} no load")
        lines.append(f"set_load {load:.4f} [get_ports {{{port}}}]")

os.makedirs(args.out, exist_ok=True)
boundary_file = os.path.join(args.out, "boundary.sdc")
internal_file = os.path.join(args.out, "internal.sdc")
with open(boundary_file, "w") as handle:
    handle.write("\n".join(lines + boundary) + "\n")
with open(internal_file, "w") as handle:
    handle.write("\n".join(internal) + "\n")

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

def run(name, command, environment):
    log = os.path.join(args.out, name + ".log")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                 env=dict(os.environ, **environment)).returncode
    if status != 0:
        fail(f"{name} timing ended with exit code {status}, see {log}")


run("flat", [args.flat_timer, "-threads", args.threads, "-exit", "-no_init",
             os.path.join(HERE, "abstract_flat.tcl")],
    {"HANDOFF_CORNER": args.corner, "HANDOFF_DEF": args.def_file, "HANDOFF_SPEF": args.spef,
     "CHECK_BOUNDARY": boundary_file, "CHECK_INTERNAL": internal_file, "CHECK_OUT": args.out})
run("wrapper", [args.wrapper_timer, "-no_splash", "-exit", os.path.join(HERE, "abstract_wrapper.tcl")],
    {"CHECK_ABSTRACT": args.abstract, "CHECK_BOUNDARY": boundary_file, "CHECK_OUT": args.out})


def slacks(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            name, direction, setup, hold = line.rstrip("\n").split("\t")
            found[name] = (float(setup), float(hold))
    return found


flat = slacks(os.path.join(args.out, "flat_ports.tsv"))
abstract = slacks(os.path.join(args.out, "abstract_ports.tsv"))

# ----------------------------------------------------------------------------
# Insertion delays
# ----------------------------------------------------------------------------

# Flat: earliest and latest arrival at register clock pins of each clock, by
# edge. Abstract: the first entry, at zero slew, of its clock tree paths.
flat_insertion = {}
clock = edge = None
with open(os.path.join(args.out, "flat_latency.rpt")) as handle:
    for line in handle:
        found = re.match(r"Clock (\S+)", line)
        if found:
            clock = found.group(1)
        found = re.match(r"(rise|fall) -> (rise|fall)", line)
        if found:
            edge = found.group(1)
        found = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$", line)
        if found:
            flat_insertion[(clock, edge)] = (float(found.group(1)), float(found.group(2)))

with open(args.abstract) as handle:
    liberty = handle.read()
abstract_insertion = {}
for clock in clocks:
    name = clock["name"]
    group = re.search(r'pin\("?%s"?\)\s*\{(.*?)\n    \}' % re.escape(name), liberty, re.S)
    if not group:
        continue
    for timing in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", group.group(1), re.S):
        kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", timing)
        if not kind:
            continue
        for edge in ("rise", "fall"):
            value = re.search(r"cell_%s\([^)]*\)\s*\{\s*values\(\s*\"([-\d.]+)" % edge, timing)
            if value:
                entry = abstract_insertion.setdefault((name, edge), [None, None])
                entry[0 if kind.group(1) == "min" else 1] = float(value.group(1))

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

failures = []
compared = 0
untimed = 0
worst = (0.0, "none")


def compare(item, flat_value, abstract_value):
    global compared, untimed, worst
    if math.isinf(flat_value) and math.isinf(abstract_value):
        untimed += 1
        return
    if math.isinf(abstract_value):
        failures.append(f"{item}: {flat_value:.2f} ps flat, missing from the abstract")
        return
    if math.isinf(flat_value):
        failures.append(f"{item}: {abstract_value:.2f} ps in the abstract, missing from the flat block")
        return
    compared += 1
    difference = abstract_value - flat_value
    if abs(difference) > abs(worst[0]):
        worst = (difference, item)
    if abs(difference) > args.tolerance:
        failures.append(f"{item}: {abstract_value:.2f} ps in the abstract, {flat_value:.2f} ps flat, "
                        f"{difference:+.2f} ps")


clock_ports = {clock["name"] for clock in clocks}
for port in sorted(ports):
    if port not in abstract:
        failures.append(f"{port}: no pin of the abstract")
        continue
    if port not in flat:
        failures.append(f"{port}: no port of the flat block")
        continue
    if port in clock_ports:
        for edge in ("rise", "fall"):
            flat_pair = flat_insertion.get((port, edge), (math.inf, math.inf))
            abstract_pair = abstract_insertion.get((port, edge), [None, None])
            for index, side in enumerate(("min", "max")):
                value = abstract_pair[index]
                compare(f"{port} {side} insertion {edge}", flat_pair[index],
                        math.inf if value is None else value)
        continue
    compare(f"{port} setup", flat[port][0], abstract[port][0])
    compare(f"{port} hold", flat[port][1], abstract[port][1])
for port in sorted(set(abstract) - set(ports)):
    failures.append(f"{port}: no port of the flat block")

with open(os.path.join(args.out, "report.txt"), "w") as handle:
    for failure in failures:
        handle.write(f"FAIL {failure}\n")
for failure in failures[:20]:
    print(f"  FAIL {failure}")
if len(failures) > 20:
    print(f"  ... {len(failures) - 20} more in {os.path.join(args.out, 'report.txt')}")
verdict = "FAIL" if failures else "PASS"
print(f"ABSTRACT {verdict} {label}: {len(ports)} ports, {compared} slacks and insertions compared, "
      f"{untimed} untimed on both sides, worst {worst[0]:+.2f} ps ({worst[1]}), "
      f"tolerance {args.tolerance:.2f} ps, {len(failures)} failures")
sys.exit(1 if failures else 0)
