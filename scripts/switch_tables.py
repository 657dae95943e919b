# ----------------------------------------------------------------------------
# switch_tables.py  Tables of the switching simulation's switches
# ----------------------------------------------------------------------------

# python3 scripts/switch_tables.py OUT.rst SS_LOG FF_LOG RUN
# Reads the SWITCH lines of the two switching runs and writes one table a
# corner, a row a switch. A line that does not parse, or a log without
# switches, stops the script with an error and exit code 1.

import re
import sys

LINE = re.compile(
    r"^SWITCH (ss|ff) (\S+) GHz (\S+?)(?: back after (\d+) edges)?: "
    r"shortest pulse ([\d.]+) ps first mux, ([\d.]+) ps root; legs overlap (\d+); "
    r"first (\S+) pulse ([\d.]+) pll_b cycles after the last clk_sel change\s+(PASS|MISS)$")


def read_switches(path, corner):
    rows = []
    with open(path) as log:
        for line in log:
            if not line.startswith("SWITCH"):
                continue
            match = LINE.match(line.rstrip("\n"))
            if not match or match.group(1) != corner:
                sys.exit(f"switch_tables: {path}: unparsed line: {line.strip()}")
            rows.append(match.groups()[1:])
    if not rows:
        sys.exit(f"switch_tables: {path} holds no SWITCH line")
    return rows


def table(corner, rows):
    out = [
        f".. csv-table:: Switches at {corner.upper()}",
        "   :header: Ratio (GHz), Switch, Back after (edges), First mux (ps), Root (ps), "
        "Overlaps, New clock after (pll_b cycles), Verdict",
        "",
    ]
    for ratio, switch, back, first, root, overlap, clock, cycles, verdict in rows:
        switch = switch.replace(">", " to ")
        out.append(f"   {ratio}, {switch}, {back or '-'}, {first}, {root}, {overlap}, {cycles}, {verdict}")
    out.append("")
    return out


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: switch_tables.py OUT.rst SS_LOG FF_LOG RUN")
    out_path, ss_log, ff_log, run = sys.argv[1:]
    lines = [
        f".. Written by scripts/switch_tables.py from the switching runs of {run}.",
        "",
    ]
    for corner, path in (("ss", ss_log), ("ff", ff_log)):
        rows = read_switches(path, corner)
        misses = sum(1 for row in rows if row[-1] == "MISS")
        lines.append(f"At {corner.upper()} the run made {len(rows)} switches, "
                     f"{misses} of them with a miss. They are listed in the table below.")
        lines.append("")
        lines.extend(table(corner, rows))
    with open(out_path, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
