# ----------------------------------------------------------------------------
# ftu_eco.toml  Sign-off configuration of the metal-only ECO of ftu
# ----------------------------------------------------------------------------

# A change of eco/NAME.eco on the final layout, with the locked limits and
# the settings of the base (ftu.settings.toml). The design description, RTL,
# bench and reference netlist are those of the ECO's own copy of the sources
# (make eco-src and make eco-synth), with eco/NAME.patch applied where the
# change alters the function. Without a patch the copy is the base's
# sources and its netlist the base's.
include = ["signoff/ftu.limits.toml", "signoff/ftu.settings.toml"]
design  = "build/eco/$eco/src/design.json"

# The change's name: signoff run signoff/ftu_eco.toml -D eco=NAME judges
# the variant that make eco-signoff ECO=NAME builds. The default, syn_only,
# is release 1.5's ECO, which runs at commit 4d0f0ea (eco/README.rst).
[vars]
eco = "syn_only"

[files]
synth = "build/eco/$eco/synth/ftu.v"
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

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# A metal-only change moves no pin, so the LEF stays the base's, but its
# new wires couple into port paths and move the timing abstracts: each ECO
# commits its own in views/NAME/, built by make eco-checks from the variant.
[[rebuilt]]
committed = "views/ftu.lef"
built     = "build/eco/$eco/views/handoff/ftu.lef"

[[rebuilt]]
committed = "views/$eco/ftu_fast_ss.lib"
built     = "build/eco/$eco/views/handoff/ftu_fast_ss.lib"

[[rebuilt]]
committed = "views/$eco/ftu_fast_ff.lib"
built     = "build/eco/$eco/views/handoff/ftu_fast_ff.lib"

[[rebuilt]]
committed = "views/$eco/ftu_slow_ss.lib"
built     = "build/eco/$eco/views/handoff/ftu_slow_ss.lib"

[[rebuilt]]
committed = "views/$eco/ftu_slow_ff.lib"
built     = "build/eco/$eco/views/handoff/ftu_slow_ff.lib"

[[rebuilt]]
committed = "views/$eco/ftu_shift_ss.lib"
built     = "build/eco/$eco/views/handoff/ftu_shift_ss.lib"

[[rebuilt]]
committed = "views/$eco/ftu_shift_ff.lib"
built     = "build/eco/$eco/views/handoff/ftu_shift_ff.lib"
