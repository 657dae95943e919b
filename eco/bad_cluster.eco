# ----------------------------------------------------------------------------
# bad_cluster.eco  Repeater asked from a cluster that does not exist
# ----------------------------------------------------------------------------

# The base has clusters 00 to 61, so the stage must stop before any edit.
cell stray_repeater buf A=u_regs.rdata_reg[5]$_DFFE_PP_/D Y=eco_stray cluster=99
move u_regs.rdata_reg[5]$_DFFE_PP_/D eco_stray
