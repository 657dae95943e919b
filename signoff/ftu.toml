# ----------------------------------------------------------------------------
# ftu.toml  Sign-off configuration of the flat level ftu
# ----------------------------------------------------------------------------

include = "signoff/ftu.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/ftu.v"
def   = "build/flow/final/ftu.def"
gds   = "build/flow/final/ftu.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "fast"
sdc  = ["constraints/ftu_fast.sdc"]

[[mode]]
name = "slow"
sdc  = ["constraints/ftu_slow.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ftu_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
