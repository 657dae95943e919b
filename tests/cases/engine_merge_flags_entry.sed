# ----------------------------------------------------------------------------
# engine_merge_flags_entry.sed  Merged TCP flags read from another entry
# ----------------------------------------------------------------------------

# Applied to rtl/ftu_engine.v, this ORs an arriving update's flags into the
# flags of the entry four places away instead of its own, so a merged update
# carries another flow's flags. The collisions run's merge chains, whose
# flows each send one flag bit of their own, must fail.
s/^\( *merged_flags\[k\] *= *entry_flags\[k\)\] | upd_flags;/\1 ^ 4] | upd_flags;/
