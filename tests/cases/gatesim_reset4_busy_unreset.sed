# ----------------------------------------------------------------------------
# gatesim_reset4_busy_unreset.sed  Register port busy flag without reset
# ----------------------------------------------------------------------------

# Applied to rtl/ftu_regs.v, this leaves the busy flag unknown after every
# reset, so reg_ack stays unknown and the four-state reset check must fail.
/^ *busy *<= 1'b0;$/d
