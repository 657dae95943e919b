# ----------------------------------------------------------------------------
# ftu_eco.toml  Sign-off configuration of the metal-only ECO of ftu
# ----------------------------------------------------------------------------

# The trial change of eco/trial.eco on the final layout, with the locked
# limits and the settings of the base (ftu.settings.toml). The synthesized
# netlist stays the reference, as the trial leaves the function as it was;
# an ECO that changes the function names the netlist synthesized from the
# changed RTL instead.
# The hand-off views are those of the base, so no view is rebuilt here.
include = ["signoff/ftu.limits.toml", "signoff/ftu.settings.toml"]

# The change list's name: signoff run signoff/ftu_eco.toml -D eco=NAME
# judges the variant that make eco ECO=NAME wrote.
[vars]
eco = "trial"

[files]
synth = "build/synth/ftu.v"
def   = "build/flow/eco/$eco/ftu.def"
gds   = "build/flow/eco/$eco/ftu.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# A metal-only change: the spare cells that it takes into use were placed
# and fixed in the base, so every cell, fill included, keeps its master and
# place, and the ports, their pin shapes and order and the outline are the
# base's. Only wires and vias differ.
[frozen]
start = "build/flow/final/ftu.def"     # the base's routed layout
keep  = ["base_layers", "ports", "pins", "pin_order", "outline"]

# No cell is added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
