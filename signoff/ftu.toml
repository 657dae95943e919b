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

# ----------------------------------------------------------------------------
# Ports outside the specification's budgets
# ----------------------------------------------------------------------------

# Scan ports are timed in shift mode only, against a tester budget of a fifth
# of the scan_clk period.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Clocks, resets and static selects get the same driver and load as the buses.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4
