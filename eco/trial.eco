# ----------------------------------------------------------------------------
# trial.eco  Function-neutral inverter pair on a register read-back bit
# ----------------------------------------------------------------------------

# The data input of rdata_reg[5], the clk_reg register behind reg_rdata[5],
# is broken at its one load and rejoined through two spare inverters. In
# release 1.3 its paths kept 4.39 ns of setup slack at SS (from
# request_toggle, and 4.78 ns of the 5 ns bound from read_hold) and 55 ps of
# hold slack at FF, so the two inverters and the wire to the cluster beside
# the register port fit in its budget many times over. The multiplexer ahead
# of them still takes read_hold under the acknowledge synchronizer, so the
# crossing stays qualified, and two inversions leave the function as it was.
cell rdata5_invert  inv A=u_regs.rdata_reg[5]$_DFFE_PP_/D Y=eco_rdata5_n
cell rdata5_restore inv A=eco_rdata5_n Y=eco_rdata5
move u_regs.rdata_reg[5]$_DFFE_PP_/D eco_rdata5
