# ----------------------------------------------------------------------------
# ftu.toml  Sign-off configuration of the flat level ftu
# ----------------------------------------------------------------------------

# The modes, ports, allowed structure, crossings and the rest are in
# ftu.settings.toml, which the ECO configuration ftu_eco.toml shares.
include = ["signoff/ftu.limits.toml", "signoff/ftu.settings.toml"]
design  = "design.json"

[files]
synth = "build/synth/ftu.v"
def   = "build/flow/final/ftu.def"
gds   = "build/flow/final/ftu.gds"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed LEF and timing abstracts against those that make handoff
# builds from the final database

[[rebuilt]]
committed = "views/ftu.lef"
built     = "build/handoff/ftu.lef"

[[rebuilt]]
committed = "views/ftu_fast_ss.lib"
built     = "build/handoff/ftu_fast_ss.lib"

[[rebuilt]]
committed = "views/ftu_fast_ff.lib"
built     = "build/handoff/ftu_fast_ff.lib"

[[rebuilt]]
committed = "views/ftu_slow_ss.lib"
built     = "build/handoff/ftu_slow_ss.lib"

[[rebuilt]]
committed = "views/ftu_slow_ff.lib"
built     = "build/handoff/ftu_slow_ff.lib"

[[rebuilt]]
committed = "views/ftu_shift_ss.lib"
built     = "build/handoff/ftu_shift_ss.lib"

[[rebuilt]]
committed = "views/ftu_shift_ff.lib"
built     = "build/handoff/ftu_shift_ff.lib"
