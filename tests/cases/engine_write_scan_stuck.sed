# ----------------------------------------------------------------------------
# engine_write_scan_stuck.sed  Engine write stage without its scan flag
# ----------------------------------------------------------------------------

# Applied to rtl/ftu_engine.v, this holds the write stage's scan flag at 0,
# so a scan operation there counts as an update and the engine's idle output
# falls for a cycle. The engine test's idle check and the aging run's reads
# of STATUS.IDLE under full-rate AGE sweeps must fail.
s/^\( *write_scan *<= *\)apply_scan;/\11'b0;/
