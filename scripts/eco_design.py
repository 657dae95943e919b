# ----------------------------------------------------------------------------
# eco_design.py  Design description of an ECO's patched copy
# ----------------------------------------------------------------------------

# python3 scripts/eco_design.py COPY FOLDER
#
# Rewrites COPY/design.json for the copy's final place FOLDER, relative to
# the repository root, from which the sign-off command reads every path. A
# path under a folder of the copy is named in FOLDER, and any other, such as
# the specification and the flow's settings, stays the repository's own.

import json
import os
import sys

if len(sys.argv) != 3:
    sys.exit("usage: eco_design.py COPY FOLDER")
copy, folder = sys.argv[1], sys.argv[2]
path = os.path.join(copy, "design.json")
try:
    with open(path) as handle:
        design = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"eco_design: cannot read {path}: {error}")

moved = []
kept = []
missing = []


# A path under a folder that the copy holds must be in the copy, so that a
# file that the patch removed is not taken from the repository instead.
def place(name):
    top = name.split("/")[0]
    if "/" in name and os.path.isdir(os.path.join(copy, top)):
        if os.path.exists(os.path.join(copy, name)):
            moved.append(name)
            return f"{folder}/{name}"
        missing.append(f"{name} (not in the copy)")
    elif os.path.exists(name):
        kept.append(name)
        return name
    else:
        missing.append(name)
    return name


def place_all(table, key):
    value = table.get(key)
    if isinstance(value, list):
        table[key] = [place(name) for name in value]
    elif isinstance(value, str):
        table[key] = place(value)


# Paths
for key in ("files", "inc", "verilog", "model", "spec"):
    place_all(design, key)
for key in ("files", "inc", "data"):
    place_all(design.get("bench") or {}, key)
for key in ("config", "sdc"):
    place_all(design.get("flow") or {}, key)

if missing:
    sys.exit(f"eco_design: {path} names missing files: " + ", ".join(missing))

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_design: {len(moved)} paths in {folder}, {len(kept)} from the repository ({' '.join(kept)})")
