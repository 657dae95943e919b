# ----------------------------------------------------------------------------
# ftu_crossings.sdc  Bounds on crossings between the functional clocks
# ----------------------------------------------------------------------------

# The clocks are asynchronous to each other. Each path between them keeps a
# setup bound that ignores the clock latencies and has no hold check. A word
# that a pointer or toggle qualifies is bounded by one destination period; a
# bit that a synchronizer samples is bounded by 90% of its source period, so
# that the bits of a Gray pointer arrive less than one source cycle apart.

set io_period       1000.0
set reg_period      5000.0
set core_bit_bound  [expr {0.9 * $core_period}]
set io_bit_bound     900.0
set reg_bit_bound   4500.0

# ----------------------------------------------------------------------------
# Descriptor FIFO, clk_io to core
# ----------------------------------------------------------------------------

# FIFO words are read only after the write pointer has crossed
set_max_delay $core_period -ignore_clock_latency -from [get_pins u_ingress.memory*/CLK] -to [get_clocks $core_clock]
set_false_path -hold -from [get_pins u_ingress.memory*/CLK] -to [get_clocks $core_clock]

# Gray write pointer
set_max_delay $io_bit_bound -ignore_clock_latency -from [get_pins u_ingress.write_gray*/CLK] -to [get_pins u_ingress.u_write_ptr_sync.stage1*/D]
set_false_path -hold -from [get_pins u_ingress.write_gray*/CLK] -to [get_pins u_ingress.u_write_ptr_sync.stage1*/D]

# Gray read pointer
set_max_delay $core_bit_bound -ignore_clock_latency -from [get_pins u_ingress.read_gray*/CLK] -to [get_pins u_ingress.u_read_ptr_sync.stage1*/D]
set_false_path -hold -from [get_pins u_ingress.read_gray*/CLK] -to [get_pins u_ingress.u_read_ptr_sync.stage1*/D]

# Core reset done and scanner ready, levels from the core
set_max_delay $core_bit_bound -ignore_clock_latency -from [get_clocks $core_clock] -to [get_pins {u_ingress.u_core_up_sync.stage1*/D u_ingress.u_core_ready_sync.stage1*/D}]
set_false_path -hold -from [get_clocks $core_clock] -to [get_pins {u_ingress.u_core_up_sync.stage1*/D u_ingress.u_core_ready_sync.stage1*/D}]

# ----------------------------------------------------------------------------
# Export FIFO, core to clk_io
# ----------------------------------------------------------------------------

# FIFO words are read only after the write pointer has crossed
set_max_delay $io_period -ignore_clock_latency -from [get_pins u_egress.memory*/CLK] -to [get_clocks clk_io]
set_false_path -hold -from [get_pins u_egress.memory*/CLK] -to [get_clocks clk_io]

# Gray write pointer
set_max_delay $core_bit_bound -ignore_clock_latency -from [get_pins u_egress.write_gray*/CLK] -to [get_pins u_egress.u_write_ptr_sync.stage1*/D]
set_false_path -hold -from [get_pins u_egress.write_gray*/CLK] -to [get_pins u_egress.u_write_ptr_sync.stage1*/D]

# Gray read pointer
set_max_delay $io_bit_bound -ignore_clock_latency -from [get_pins u_egress.read_gray*/CLK] -to [get_pins u_egress.u_read_ptr_sync.stage1*/D]
set_false_path -hold -from [get_pins u_egress.read_gray*/CLK] -to [get_pins u_egress.u_read_ptr_sync.stage1*/D]

# Core reset done, a level from the core
set_max_delay $core_bit_bound -ignore_clock_latency -from [get_clocks $core_clock] -to [get_pins u_egress.u_core_up_sync.stage1*/D]
set_false_path -hold -from [get_clocks $core_clock] -to [get_pins u_egress.u_core_up_sync.stage1*/D]

# ----------------------------------------------------------------------------
# Register port, clk_reg to core and back
# ----------------------------------------------------------------------------

# Request fields are held from the request toggle until the acknowledge
set_max_delay $core_period -ignore_clock_latency -from [get_pins {u_regs.held_we*/CLK u_regs.held_word*/CLK u_regs.held_wdata*/CLK}] -to [get_clocks $core_clock]
set_false_path -hold -from [get_pins {u_regs.held_we*/CLK u_regs.held_word*/CLK u_regs.held_wdata*/CLK}] -to [get_clocks $core_clock]

# Read data is held from the acknowledge toggle until the next request
set_max_delay $reg_period -ignore_clock_latency -from [get_pins u_regs.read_hold*/CLK] -to [get_pins u_regs.rdata_reg*/D]
set_false_path -hold -from [get_pins u_regs.read_hold*/CLK] -to [get_pins u_regs.rdata_reg*/D]

# Request toggle into the core
set_max_delay $reg_bit_bound -ignore_clock_latency -from [get_pins u_regs.request_toggle*/CLK] -to [get_pins u_regs.u_request_sync.stage1*/D]
set_false_path -hold -from [get_pins u_regs.request_toggle*/CLK] -to [get_pins u_regs.u_request_sync.stage1*/D]

# Acknowledge toggle back to clk_reg
set_max_delay $core_bit_bound -ignore_clock_latency -from [get_pins u_regs.ack_toggle*/CLK] -to [get_pins u_regs.u_ack_sync.stage1*/D]
set_false_path -hold -from [get_pins u_regs.ack_toggle*/CLK] -to [get_pins u_regs.u_ack_sync.stage1*/D]

# Core reset done, a level from the core
set_max_delay $core_bit_bound -ignore_clock_latency -from [get_clocks $core_clock] -to [get_pins u_regs.u_core_up_sync.stage1*/D]
set_false_path -hold -from [get_clocks $core_clock] -to [get_pins u_regs.u_core_up_sync.stage1*/D]
