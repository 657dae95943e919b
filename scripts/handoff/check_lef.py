# ----------------------------------------------------------------------------
# check_lef.py  LEF abstract against the final DEF
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
args = parser.parse_args()

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
RESERVED_LAYER = "M7"


def error(message):
    print(f"LEF ERROR: {message}")
    sys.exit(2)


for path in (args.lef, args.def_file):
    if not os.path.isfile(path):
        error(f"cannot read {path}")

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

# Lengths in database units of 1 nm throughout
def units(value, scale=1000):
    return round(float(value) * scale)


lef = {"pins": {}, "obs": {}}
with open(args.lef) as handle:
    pin = None
    layer = None
    in_obs = False
    for line in handle:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            lef["size"] = (units(words[1]), units(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": set()}
            lef["pins"][words[1]] = pin
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(units(word) for word in words[1:5])
            if in_obs:
                lef["obs"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].add((layer,) + box)
            else:
                error(f"a RECT outside a pin or the obstructions: {line.strip()}")
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in lef["pins"]:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
if "size" not in lef or not lef["pins"]:
    error(f"{args.lef} has no SIZE or no pins")

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

# A pin box in the DEF is placed by its location and orientation
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


def placed(box, x, y, orient):
    a, b, c, d = ORIENT[orient]
    corners = [(a * px + b * py + x, c * px + d * py + y) for px, py in ((box[0], box[1]), (box[2], box[3]))]
    return (min(p[0] for p in corners), min(p[1] for p in corners),
            max(p[0] for p in corners), max(p[1] for p in corners))


design = {"pins": {}, "stripes": [], "straps": {}}
with open(args.def_file) as handle:
    text = handle.read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
if scale != 1000:
    die = [units(value / scale) for value in die]

pins_section = re.search(r"\nPINS \d+ ;\n(.*?)\nEND PINS", text, re.S)
if not pins_section:
    error(f"{args.def_file} has no PINS section")
for entry in pins_section.group(1).split(";\n"):
    head = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
    if not head:
        continue
    direction = re.search(r"\+ DIRECTION (\w+)", entry)
    use = re.search(r"\+ USE (\w+)", entry)
    shapes = set()
    for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
        location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not location:
            error(f"pin {head.group(1)} has a port without a place")
        x, y, orient = int(location.group(1)), int(location.group(2)), location.group(3)
        for layer, *box in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            shape = placed([int(value) for value in box], x, y, orient)
            shapes.add((layer,) + tuple(units(value / scale) for value in shape))
    design["pins"][head.group(1)] = {"net": head.group(2), "direction": direction.group(1) if direction else None,
                                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

for box in re.findall(r"- LAYER %s RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % RESERVED_LAYER, text):
    design["stripes"].append(tuple(units(int(value) / scale) for value in box))

# Supply straps on M8 and M9, cut to the die
special = re.search(r"\nSPECIALNETS \d+ ;\n(.*?)\nEND SPECIALNETS", text, re.S)
if not special:
    error(f"{args.def_file} has no SPECIALNETS section")
for entry in special.group(1).split(";\n"):
    head = re.match(r"\s*- (\S+)", entry)
    if not head:
        continue
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", entry):
        width = int(width)
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        half = width // 2
        if x1 == x2:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        box = (max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))
        if box[0] < box[2] and box[1] < box[3]:
            design["straps"].setdefault(head.group(1), set()).add(
                (layer,) + tuple(units(value / scale) for value in box))
del text

# ----------------------------------------------------------------------------
# Size and pins
# ----------------------------------------------------------------------------

failures = []
width, height = die[2] - die[0], die[3] - die[1]
if lef["size"] != (width, height):
    failures.append(f"SIZE {lef['size'][0] / 1000} by {lef['size'][1] / 1000} um, the die is "
                    f"{width / 1000} by {height / 1000} um")


def shifted(shapes):
    return {(shape[0], shape[1] - die[0], shape[2] - die[1], shape[3] - die[0], shape[4] - die[1]) for shape in shapes}


for name in sorted(set(design["pins"]) - set(lef["pins"])):
    failures.append(f"{name}: pin of the DEF missing from the LEF")
for name in sorted(set(lef["pins"]) - set(design["pins"])):
    failures.append(f"{name}: pin of the LEF missing from the DEF")

for name in sorted(set(design["pins"]) & set(lef["pins"])):
    expected = design["pins"][name]
    found = lef["pins"][name]
    if found["direction"] != expected["direction"]:
        failures.append(f"{name}: direction {found['direction']}, the DEF gives {expected['direction']}")
    if expected["use"] in ("POWER", "GROUND"):
        if found["use"] != expected["use"]:
            failures.append(f"{name}: use {found['use']}, the DEF gives {expected['use']}")
        shapes = shifted(expected["shapes"] | design["straps"].get(expected["net"], set()))
        if {shape[0] for shape in found["shapes"]} != set(SUPPLY_LAYERS):
            failures.append(f"{name}: supply pin on {sorted({shape[0] for shape in found['shapes']})}, not on M8 and M9")
    else:
        shapes = shifted(expected["shapes"])
        for shape in found["shapes"]:
            layer, x1, y1, x2, y2 = shape
            if x1 != 0 and y1 != 0 and x2 != width and y2 != height:
                failures.append(f"{name}: {layer} box at {x1 / 1000} {y1 / 1000} is not on an edge of the die")
    for shape in sorted(found["shapes"] - shapes):
        failures.append(f"{name}: LEF shape {shape[0]} {' '.join(str(v / 1000) for v in shape[1:])} not in the DEF")
    for shape in sorted(shapes - found["shapes"]):
        failures.append(f"{name}: DEF shape {shape[0]} {' '.join(str(v / 1000) for v in shape[1:])} not in the LEF")

# ----------------------------------------------------------------------------
# Obstructions and the reserved stripes
# ----------------------------------------------------------------------------

# On M1 to M6 the obstructions and pins cover the die; on M7 they leave open
# exactly the reserved stripes of the DEF. The block's own shapes, read from
# the DEF with the kit's LEF, lie under an obstruction or a pin of their
# layer, none in a stripe, and on M8 and M9 only in the supply pins.
def region(boxes):
    result = db.Region()
    for box in boxes:
        result.insert(db.Box(*box))
    result.merge()
    return result


die_region = region([(0, 0, width, height)])
stripes = region([(x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]) for x1, y1, x2, y2 in design["stripes"]])
if stripes.is_empty():
    failures.append("the DEF has no reserved M7 stripe")

pin_regions = {}
for name, pin in lef["pins"].items():
    for layer, *box in pin["shapes"]:
        pin_regions.setdefault(layer, []).append(tuple(box))
pin_regions = {layer: region(boxes) for layer, boxes in pin_regions.items()}

for layer in SIGNAL_LAYERS:
    obstruction = region(lef["obs"].get(layer, []))
    pins = pin_regions.get(layer, db.Region())
    open_area = die_region - obstruction - pins
    expected_open = stripes if layer == RESERVED_LAYER else db.Region()
    if not (open_area ^ expected_open).is_empty():
        failures.append(f"{layer}: the open area differs from the reserved stripes by "
                        f"{(open_area ^ expected_open).area() / 1e6:.3f} um2")
    if not (obstruction & pins).is_empty():
        failures.append(f"{layer}: obstructions cover {(obstruction & pins).count()} pin shapes")
    if not (obstruction - die_region).is_empty():
        failures.append(f"{layer}: obstructions reach outside the die")
for layer in SUPPLY_LAYERS:
    if layer in lef["obs"]:
        failures.append(f"{layer}: obstructions on a supply layer")

kit = os.path.join(args.platform, "lef")
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(kit, "asap7_tech_1x_201209.lef")] + \
    [os.path.join(kit, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")] + \
    [os.path.join(kit, "fakeram_256x128.lef")]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_cell_outlines = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
shift = db.Trans(-die[0] * scale // 1000, -die[1] * scale // 1000)


def block_shapes(layer):
    found = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name.split(".")[0] == layer and not info.name.endswith((".LABEL", ".BLK")):
            found += db.Region(top.begin_shapes_rec(index))
    return found.transformed(shift) & die_region


reserved_shapes = block_shapes(RESERVED_LAYER)
if reserved_shapes.is_empty():
    error(f"no {RESERVED_LAYER} shape of the block read from {args.def_file}")
in_stripes = reserved_shapes & stripes
if not in_stripes.is_empty():
    first = in_stripes.bbox()
    failures.append(f"M7: {in_stripes.count()} block shapes in the reserved stripes, the first near "
                    f"{first.left / 1000} {first.bottom / 1000}")
for layer in ["M4", "M5", "M6"] + SUPPLY_LAYERS:
    obstruction = region(lef["obs"].get(layer, []))
    shapes = block_shapes(layer)
    if shapes.is_empty():
        error(f"no {layer} shape of the block read from {args.def_file}")
    exposed = (shapes - obstruction) - pin_regions.get(layer, db.Region())
    if not exposed.is_empty():
        first = exposed.bbox()
        failures.append(f"{layer}: {exposed.count()} block shapes outside the obstructions and pins, "
                        f"the first near {first.left / 1000} {first.bottom / 1000}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

for failure in failures[:30]:
    print(f"  FAIL {failure}")
if len(failures) > 30:
    print(f"  ... {len(failures) - 30} more")
verdict = "FAIL" if failures else "PASS"
print(f"LEF {verdict}: {len(lef['pins'])} pins, size {width / 1000} by {height / 1000} um, "
      f"{len(design['stripes'])} reserved M7 stripes, {len(failures)} failures")
sys.exit(1 if failures else 0)
