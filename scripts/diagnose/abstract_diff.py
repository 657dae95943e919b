#!/usr/bin/env python3
"""Entries of two timing abstracts that differ at equal indices.

usage: abstract_diff.py OLD.lib NEW.lib [LIMIT_PS]

Both files are abstracts of the block as the hand-off writes them: one
cell, lookup tables that name a template of the library or carry their own
indices. For each pin, related pin, timing type and table that both files
hold, the values are compared at every pair of index points that both
tables share; points that only one table has are not compared. Prints
each table whose largest difference exceeds LIMIT_PS (default 2.5), the
largest first, and the number of tables compared. A table without values,
a template that is not defined, or values that do not match their indices
stop it with status 1. Used for release 1.5's abstracts against release
1.4's (run record r10, section 5.1).
"""

import re
import sys


def numbers(text):
    return [float(x) for x in text.replace("\\", "").replace('"', "").replace("\n", " ").split(",") if x.strip()]


def parse(path):
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        indices = [numbers(i) for i in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"\s*\)", body)]
        templates[match.group(1)] = indices
    tables = {}
    for pin in re.finditer(r"\n    pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{(.*?)\n    \}", text, re.S):
        name = pin.group(1)
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n      \}", pin.group(2), re.S):
            body = timing.group(1)
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            key_base = (name, related.group(1) if related else "", kind.group(1) if kind else "combinational")
            for table in re.finditer(r"(\w+)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S):
                table_kind, template, table_body = table.groups()
                values = re.findall(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                if not values:
                    raise SystemExit(f"abstract_diff: {path}: {key_base} {table_kind} has no values")
                rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values[0])]
                own = [numbers(i) for i in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"\s*\)", table_body)]
                if own:
                    indices = own
                elif template == "scalar":
                    indices = []
                elif template in templates:
                    indices = templates[template]
                else:
                    raise SystemExit(f"abstract_diff: {path}: template {template} is not defined")
                grid = {}
                if len(indices) <= 1:
                    first = indices[0] if indices else [0.0]
                    flat = [v for row in rows for v in row]
                    if len(flat) != len(first):
                        raise SystemExit(f"abstract_diff: {path}: {key_base} {table_kind}: "
                                         f"{len(flat)} values for {len(first)} indices")
                    for i, value in enumerate(flat):
                        grid[(first[i], None)] = value
                else:
                    if len(rows) != len(indices[0]) or any(len(r) != len(indices[1]) for r in rows):
                        raise SystemExit(f"abstract_diff: {path}: {key_base} {table_kind}: "
                                         "values do not match their indices")
                    for i, row in enumerate(rows):
                        for j, value in enumerate(row):
                            grid[(indices[0][i], indices[1][j])] = value
                tables[key_base + (table_kind,)] = grid
    if not tables:
        raise SystemExit(f"abstract_diff: {path} holds no timing table")
    return tables


def main(argv):
    if len(argv) not in (3, 4):
        print("usage: abstract_diff.py OLD.lib NEW.lib [LIMIT_PS]", file=sys.stderr)
        return 2
    limit = float(argv[3]) if len(argv) == 4 else 2.5
    old, new = parse(argv[1]), parse(argv[2])
    compared = 0
    points = 0
    found = []
    for key in sorted(set(old) & set(new)):
        shared = set(old[key]) & set(new[key])
        if not shared:
            continue
        compared += 1
        points += len(shared)
        worst = max(abs(old[key][p] - new[key][p]) for p in shared)
        if worst > limit:
            found.append((worst, key))
    only = len(set(old) ^ set(new))
    for worst, key in sorted(found, reverse=True):
        print(f"DIFF {worst:8.2f} ps  {' '.join(key)}")
    print(f"abstract_diff: {compared} tables compared at {points} shared points, "
          f"{only} held by one file only, {len(found)} over {limit} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
