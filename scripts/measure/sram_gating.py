# ----------------------------------------------------------------------------
# sram_gating.py  SRAM enable counts and clock-gating estimate
# ----------------------------------------------------------------------------

# python3 scripts/measure/sram_gating.py RELEASE_DIR [BUILD_DIR]
#
# Generates the counts and estimate tables of the run record "Run record
# r08: SRAM clock gating", section 1, and prints them as reStructuredText.
# RELEASE_DIR is a sign-off run folder (build/signoff/ftu or a copy); its
# activity/activity.tcl, power/instances.tsv, power/macro0.lib and
# report.json give the release figures. BUILD_DIR (default
# build/sram_access) takes the bench build, the run log, the gate power
# netlists and tables.rst.
#
# The RTL and the testbench are built in Verilator with
# sim/ftu_sram_access_probe.sv bound into every engine, and the workload
# runs as the sign-off power check runs it. Any missing file, failed build,
# failed bench, unparsed line or count that does not add up stops the script
# with exit code 1.

import json
import os
import re
import subprocess
import sys

THREADS = 4
PLUSARGS = ["+verilator+seed+1", "+test=workload", "+period_ns=0.7407"]
NOMINAL_GHZ = 1.35
BANKS = 4
MACROS = 4
PAIRS = [(0, 1), (2, 3)]
KIT_LIB = "/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib"
GATE_CELLS = ["ICGx2_ASAP7_75t_SL", "ICGx3_ASAP7_75t_SL", "ICGx4_ASAP7_75t_SL"]
WIRE_PF = 0.005


def fail(message):
    print(f"sram_gating: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode
    if status != 0:
        fail(f"{command[0]} exited {status}, see {log}")


# ----------------------------------------------------------------------------
# Bench build and workload run
# ----------------------------------------------------------------------------

def build_and_run(build):
    design = json.loads(read("design.json"))
    cells = sorted(os.path.join("tb/models", name) for name in os.listdir("tb/models") if name.endswith(".v"))
    sources = cells + design["files"] + ["build/model/ftu_model.sv", "tb/ftu_tb.sv", "sim/ftu_sram_access_probe.sv"]
    obj = os.path.join(build, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique",
               "--build-jobs", str(THREADS), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--top-module", "ftu_tb", "-Mdir", obj, "-o", "bench",
               "-Imodel", "-Itb", "-Irtl"] + sources
    run(command, os.path.join(build, "build.log"))
    log = os.path.join(build, "run.log")
    run([os.path.join(obj, "bench")] + PLUSARGS, log)
    text = read(log)
    # The probe reports from its final blocks, after the bench's verdict.
    lines = [line for line in text.splitlines() if not line.startswith(("- ", "PROBE "))]
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        fail(f"the workload run did not pass, see {log}")
    return text


WINDOW = re.compile(r"^PROBE window \S*g_bank\[(\d)\]\S* from_ns (\S+) to_ns (\S+) first_edge_ns (\S+) "
                    r"last_edge_ns (\S+) cycles (\d+) reset_cycles (\d+)$")
MACRO = re.compile(r"^PROBE macro \S*g_bank\[(\d)\]\S* (\d) enabled (\d+) update_reads (\d+) scan_reads (\d+) "
                   r"update_writes (\d+) scan_writes (\d+) clear_writes (\d+) reset_enabled (\d+) "
                   r"mismatches (\d+) high_ns (\S+)$")
PAIR = re.compile(r"^PROBE pair \S*g_bank\[(\d)\]\S* (\d) enabled (\d+) both (\d+)$")


def parse_probe(text):
    windows, macros, pairs = {}, {}, {}
    for line in text.splitlines():
        if not line.startswith("PROBE"):
            continue
        if match := WINDOW.match(line):
            values = match.groups()
            windows[int(values[0])] = tuple(float(value) for value in values[1:5]) + (int(values[5]), int(values[6]))
        elif match := MACRO.match(line):
            values = match.groups()
            macros[(int(values[0]), int(values[1]))] = dict(
                zip(["enabled", "update_reads", "scan_reads", "update_writes", "scan_writes",
                     "clear_writes", "reset_enabled", "mismatches"], map(int, values[2:10])),
                high_ns=float(values[10]))
        elif match := PAIR.match(line):
            values = match.groups()
            pairs[(int(values[0]), int(values[1]))] = (int(values[2]), int(values[3]))
        else:
            fail(f"unparsed probe line: {line}")
    if len(windows) != BANKS or len(macros) != BANKS * MACROS or len(pairs) != BANKS * len(PAIRS):
        fail(f"probe lines for {len(windows)} engines, {len(macros)} macros, {len(pairs)} pairs")
    if len(set(windows.values())) != 1:
        fail(f"the engines' windows differ: {windows}")
    for key, counts in macros.items():
        parts = sum(counts[name] for name in
                    ["update_reads", "scan_reads", "update_writes", "scan_writes", "clear_writes"])
        if counts["mismatches"] or parts != counts["enabled"]:
            fail(f"macro {key}: {counts['mismatches']} mismatches, kinds add up to {parts} of {counts['enabled']}")
    return windows[0], macros, pairs


# ----------------------------------------------------------------------------
# Release figures
# ----------------------------------------------------------------------------

def macro_key(name):
    match = re.search(r"g_bank\\?\[(\d)\\?\]\.u_engine\.g_macro\\?\[(\d)\\?\]", name)
    return (int(match.group(1)), int(match.group(2))) if match else None


def release_figures(release):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((\S+)\.u_sram\.u_macro\.(ce_in|clk)\)" \{(\S+) (\S+)\}$')
    for line in read(os.path.join(release, "activity/activity.tcl")).splitlines():
        if "u_macro.ce_in" in line or "u_macro.clk)" in line:
            match = pattern.match(line)
            if not match:
                fail(f"unparsed activity line: {line}")
            activity[(macro_key(match.group(1)), match.group(2))] = (float(match.group(3)), float(match.group(4)))
    internal = {}
    for line in read(os.path.join(release, "power/instances.tsv")).splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) == 6 and fields[1] == "fakeram_256x128":
            internal[macro_key(fields[0])] = float(fields[2])
    liberty = read(os.path.join(release, "power/macro0.lib"))
    clock_pin = re.search(r"pin\(clk\)\s*\{(.*?)\n    \}", liberty, re.S)
    energies = re.findall(r'values \("([\d.]+), ([\d.]+)"\)', clock_pin.group(1)) if clock_pin else []
    if len(energies) != 2 or len({value for pair in energies for value in pair}) != 1 or "when" in clock_pin.group(1):
        fail("the macro Liberty's clk pin does not hold one unconditional energy for both edges")
    capacitance = re.search(r"capacitance : ([\d.]+);", clock_pin.group(1))
    report = json.loads(read(os.path.join(release, "report.json")))
    figures = report["figures"]
    expected = BANKS * MACROS
    if len(internal) != expected or sum(1 for key in activity if key[1] == "ce_in") != expected:
        fail(f"release folder holds {len(internal)} macro powers and "
             f"{sum(1 for key in activity if key[1] == 'ce_in')} ce_in activities")
    return dict(activity=activity, internal=internal, energy_pj=float(energies[0][0]),
                clock_pf=float(capacitance.group(1)), power_mw=figures["power_mw"],
                macro_mw=figures["macro_power_mw"], workload_ns=figures["workload_ns"])


# ----------------------------------------------------------------------------
# Gate power from the kit's Liberty
# ----------------------------------------------------------------------------

def gate_power(build, cell, duties, load_pf):
    name = f"gates_{cell}_{len(duties)}"
    ports = ", ".join(["clk", "se"] + [f"enable{i}" for i in range(len(duties))] +
                      [f"gated{i}" for i in range(len(duties))])
    lines = [f"module gates ({ports});", "  input clk;", "  input se;"]
    lines += [f"  input enable{i};" for i in range(len(duties))]
    lines += [f"  output gated{i};" for i in range(len(duties))]
    lines += [f"  {cell} u_gate{i} (.CLK(clk), .ENA(enable{i}), .SE(se), .GCLK(gated{i}));"
              for i in range(len(duties))]
    lines.append("endmodule")
    with open(os.path.join(build, name + ".v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    script = [f"read_liberty {KIT_LIB}", f"read_verilog {name}.v", "link_design gates",
              "set_cmd_units -time ns -capacitance pF",
              "create_clock -name core -period 0.7407 [get_ports clk]",
              "set_input_transition 0.020 [all_inputs]",
              f"set_load {load_pf:.4f} [get_ports gated*]",
              "set_power_activity -input_ports se -activity 0 -duty 0"]
    for i, duty in enumerate(duties):
        script.append(f"set_power_activity -input_ports enable{i} -activity {2 * duty:.6f} -duty {duty:.6f}")
        script.append(f"set_power_activity -pins u_gate{i}/GCLK -activity {2 * duty:.6f} -duty {duty / 2:.6f}")
    script.append("puts \"GATES [sta::design_power [sta::cmd_scene]]\"")
    with open(os.path.join(build, name + ".tcl"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    log = os.path.join(build, name + ".log")
    run(["sta", "-no_init", "-exit", name + ".tcl"], log, cwd=build)
    # The first four values are the design's internal, switching, leakage
    # and total power, in watts.
    match = re.search(r"^GATES (\S+) (\S+) (\S+) (\S+)", read(log), re.M)
    if not match:
        fail(f"no gate power in {log}")
    return [float(value) * 1e3 for value in match.groups()]


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        text.append("  ".join(value.rjust(width) if i else value.ljust(width)
                              for i, (value, width) in enumerate(zip(row, widths))).rstrip())
    text.append(rule)
    return "\n".join(text)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: python3 scripts/measure/sram_gating.py RELEASE_DIR [BUILD_DIR]")
    release = release_figures(sys.argv[1])
    build = sys.argv[2] if len(sys.argv) == 3 else "build/sram_access"
    os.makedirs(build, exist_ok=True)
    (from_ns, to_ns, first_ns, last_ns, cycles, reset_cycles), macros, pairs = parse_probe(build_and_run(build))
    window_ns = to_ns - from_ns
    if abs(window_ns - release["workload_ns"]) > 0.01:
        fail(f"window {window_ns} ns against the release workload's {release['workload_ns']} ns")
    energy = release["energy_pj"]
    ungated_mw = 2 * energy * cycles / window_ns
    nominal_mw = 2 * energy * NOMINAL_GHZ
    out = []

    out.append(f"Window: {from_ns:.2f} to {to_ns:.2f} ns, {cycles} core cycles "
               f"(first edge {first_ns:.3f} ns, last {last_ns:.3f} ns, {reset_cycles} in core reset).")
    out.append(f"Clock-pin energy {energy} pJ an edge, {ungated_mw:.4f} mW a macro ungated in the window, "
               f"{nominal_mw:.4f} mW at {NOMINAL_GHZ} GHz.\n")

    rows, totals = [], dict.fromkeys(["enabled", "update_reads", "scan_reads", "update_writes",
                                      "scan_writes", "clear_writes"], 0)
    after_mw, after_nominal_mw, before_tsv_mw = 0.0, 0.0, 0.0
    for key in sorted(macros):
        counts = macros[key]
        for name in totals:
            totals[name] += counts[name]
        duty = counts["enabled"] / cycles
        time_share = counts["high_ns"] / window_ns
        probability = release["activity"][(key, "ce_in")][1]
        clock_rate = release["activity"][(key, "clk")][0]
        before_tsv_mw += energy * clock_rate * 1e-9
        gated = 2 * energy * counts["enabled"] / window_ns
        after_mw += gated
        after_nominal_mw += nominal_mw * duty
        rows.append([f"g_bank[{key[0]}].g_macro[{key[1]}]", counts["update_reads"], counts["scan_reads"],
                     counts["update_writes"], counts["scan_writes"], counts["clear_writes"], counts["enabled"],
                     f"{duty:.4f}", f"{time_share:.4f}", f"{probability:.4f}", f"{gated:.3f}"])
    rows.append(["total", totals["update_reads"], totals["scan_reads"], totals["update_writes"],
                 totals["scan_writes"], totals["clear_writes"], totals["enabled"],
                 f"{totals['enabled'] / cycles / (BANKS * MACROS):.4f}", "", "", f"{after_mw:.3f}"])
    out.append(table(["Macro", "Upd. reads", "Scan reads", "Upd. writes", "Scan writes", "Clear writes",
                      "Enabled", "Duty", "RTL high", "Netlist ce_in", "Gated mW"], rows))

    before_mw = ungated_mw * BANKS * MACROS
    saving_mw = before_mw - after_mw
    out.append("")
    out.append(f"SRAM clock pins before: {before_mw:.2f} mW in the window "
               f"({before_tsv_mw:.2f} mW from the netlist clk toggle rates, "
               f"{nominal_mw * BANKS * MACROS:.2f} mW at {NOMINAL_GHZ} GHz); "
               f"macro internal power in instances.tsv {sum(release['internal'].values()) * 1e3:.2f} mW.")
    out.append(f"SRAM clock pins after, one gate a macro: {after_mw:.2f} mW "
               f"({after_nominal_mw:.2f} mW as {nominal_mw:.2f} mW x duty).")
    out.append(f"Saving {saving_mw:.2f} mW; block {release['power_mw']:.2f} - {saving_mw:.2f} = "
               f"{release['power_mw'] - saving_mw:.2f} mW before the gates' own power; "
               f"macros {release['macro_mw']:.2f} - {saving_mw:.2f} = {release['macro_mw'] - saving_mw:.2f} mW.\n")

    pair_rows, pair_after_mw, pair_duties = [], 0.0, []
    for key in sorted(pairs):
        enabled, both = pairs[key]
        first, second = PAIRS[key[1]]
        duty = enabled / cycles
        pair_duties.append(duty)
        gated = 2 * 2 * energy * enabled / window_ns
        pair_after_mw += gated
        pair_rows.append([f"g_bank[{key[0]}].g_macro[{first},{second}]", enabled, both, f"{duty:.4f}",
                          f"{gated:.3f}"])
    pair_rows.append(["total", sum(value[0] for value in pairs.values()),
                      sum(value[1] for value in pairs.values()), "", f"{pair_after_mw:.3f}"])
    out.append(table(["Pair", "Enabled", "Both", "Duty", "Gated mW"], pair_rows))
    out.append("")
    out.append(f"SRAM clock pins after, one gate a pair: {pair_after_mw:.2f} mW, saving "
               f"{before_mw - pair_after_mw:.2f} mW, block {release['power_mw'] - before_mw + pair_after_mw:.2f} mW.\n")

    macro_duties = [macros[key]["enabled"] / cycles for key in sorted(macros)]
    gate_rows = []
    for cell in GATE_CELLS:
        single = gate_power(build, cell, macro_duties, release["clock_pf"] + WIRE_PF)
        double = gate_power(build, cell, pair_duties, 2 * release["clock_pf"] + WIRE_PF)
        gate_rows.append([cell, f"{single[0]:.4f}", f"{single[1]:.4f}", f"{single[2]:.4f}",
                          f"{double[0]:.4f}", f"{double[1]:.4f}", f"{double[2]:.4f}"])
    out.append(table(["Cell", "16 internal mW", "16 switching mW", "16 leakage mW",
                      "8 internal mW", "8 switching mW", "8 leakage mW"], gate_rows))

    text = "\n".join(out) + "\n"
    with open(os.path.join(build, "tables.rst"), "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
