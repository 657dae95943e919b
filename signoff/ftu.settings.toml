# ----------------------------------------------------------------------------
# ftu.settings.toml  Settings of the flat level ftu, shared by its sign-off
#                    configurations
# ----------------------------------------------------------------------------

# Included by ftu.toml (the base layout) and ftu_eco.toml (a metal-only ECO
# of it), each of which sets its own design description and files, since an
# included file cannot override another. It is no configuration alone.
patience = 3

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
hold   = { scan_en = 0 }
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

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["desc_data[380]", "desc_data[381]", "desc_data[382]",
          "desc_data[764]", "desc_data[765]", "desc_data[766]"]
reason = "reserved bits 382 to 380 of each descriptor slot are ignored and not stored in the ingress FIFO"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr bits 7 to 2 select a 32-bit word, and the byte offset in bits 1 and 0 is ignored"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
          "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
          "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable field lies above bit 15 (SCAN_INTERVAL is the widest, bits 15 to 0), so the request holds only reg_wdata bits 15 to 0"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Resets

[[crossing]]
scheme = "reset"
modes  = ["fast", "slow"]
from   = ["rst_core_n", "rst_io_n", "rst_reg_n"]
to     = ["u_clocking.u_core_rst_sync.*", "u_clocking.u_xio_core_rst_sync.*",
          "u_clocking.u_xio_io_rst_sync.*", "u_clocking.u_xreg_core_rst_sync.*",
          "u_clocking.u_xreg_reg_rst_sync.*"]
reason = "each reset asserts through the clear and preset pins of its synchronizers and releases through their flops, whose first stage takes a constant 1"

# The mux flops are not plain synchronizer chains: each leg's sync and confirm
# flops also feed the other leg's request, so the reset scheme's structure
# does not apply, and the release is argued here and run in the bench's reset
# runs and the four-state reset simulation.
[[crossing]]
scheme = "other"
modes  = ["fast", "slow"]
from   = ["rst_core_n"]
to     = ["u_clocking.u_pll_mux.*", "u_clocking.u_scan_mux.*"]
reason = "rst_core_n clears the glitch-free mux flops while scan_mode is low; in the cleared state the confirm, enable and on flops of both legs already hold their inputs, and only the leg that the select names sees its request, so at release only that leg's sync flop can change, and the other leg's request stays off while any stage of this leg is set"

# The io and reg reset synchronizers end in a scan bypass mux built as one
# OA222 cell, and its redundant consensus term also takes the raw reset.
# With scan_mode at 0 the output equals the last stage whatever the pin does,
# so these paths carry no transition in functional mode.
[[crossing]]
scheme = "other"
modes  = ["fast", "slow"]
from   = ["rst_core_n", "rst_io_n", "rst_reg_n"]
to     = ["u_ingress.memory_slot0", "u_ingress.memory_slot1", "u_ingress.ready_reg",
          "u_ingress.write_bin", "u_ingress.write_gray", "u_ingress.u_core_ready_sync.*",
          "u_ingress.u_core_up_sync.*", "u_ingress.u_read_ptr_sync.*",
          "u_egress.read_bin", "u_egress.read_gray", "u_egress.valid_reg",
          "u_egress.u_core_up_sync.*", "u_egress.u_write_ptr_sync.*",
          "u_regs.ack_reg", "u_regs.busy", "u_regs.request_toggle", "u_regs.held_we",
          "u_regs.held_word", "u_regs.held_wdata", "u_regs.u_ack_sync.*",
          "u_regs.u_core_up_sync.*"]
reason = "raw reset reaches the io and reg side registers only through the scan bypass mux of the io and reg reset synchronizers, which passes the last stage alone while scan_mode is 0"

# The core-clock copies of the io and reg resets sample the crossing resets,
# whose assertion is asynchronous; each copy is a two-flop synchronizer, so
# its first stage may resolve late and the second gives the core logic one
# edge (Architecture, section 6).
[[crossing]]
scheme = "reset"
modes  = ["fast", "slow"]
from   = ["rst_core_n", "rst_io_n", "rst_reg_n"]
to     = ["u_clocking.u_xio_core_rst_late.stage1", "u_clocking.u_xreg_core_rst_late.stage1"]
reason = "the core-clock copies of the io and reg resets are two-flop synchronizers of the crossing resets, whose assertion is asynchronous; the first stage may resolve late, and the second gives every register of the core logic that takes the copy one edge"

# The core-side synchronizer of the io crossing reset ends in the same scan
# bypass as the io and reg ones, built as one OA222 cell whose redundant
# consensus term also takes the raw reset. With scan_mode at 0 the output
# equals the last stage whatever the pin does, so these paths carry no
# transition in functional mode.
[[crossing]]
scheme = "other"
modes  = ["fast", "slow"]
from   = ["rst_core_n", "rst_io_n"]
to     = ["u_ingress.read_bin", "u_ingress.read_gray", "u_ingress.slot1_pending",
          "u_ingress.valid_reg", "u_ingress.u_write_ptr_sync.*",
          "u_egress.write_bin", "u_egress.write_gray", "u_egress.u_read_ptr_sync.*"]
reason = "raw reset reaches the core side of the io crossing only through the scan bypass of the core-side io reset synchronizer, one OA222 cell whose consensus term takes the pin, which passes the last stage alone while scan_mode is 0"

# FIFO pointers, toggles and levels

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.write_gray", "u_ingress.read_gray"]
reason = "descriptor FIFO Gray pointers, registered, one bit changing per write or read"

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress.write_gray", "u_egress.read_gray"]
reason = "export FIFO Gray pointers, registered, one bit changing per write or read"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_toggle", "u_regs.ack_toggle"]
reason = "register port request and acknowledge toggles, each flipping once per access"

[[crossing]]
scheme = "synchroniser"
from   = ["u_scanner.ready"]
to     = ["u_ingress.u_core_ready_sync.*"]
reason = "scanner READY level, set once the CLEAR sweep after a core reset is written, lets desc_ready rise"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clocking.u_xio_core_rst_sync.g_stage[15].g_odd.u_flop",
          "u_clocking.u_xreg_core_rst_sync.g_stage[15].g_odd.u_flop"]
to     = ["u_ingress.u_core_up_sync.*", "u_egress.u_core_up_sync.*", "u_regs.u_core_up_sync.*"]
reason = "core side of the io and reg crossings out of reset, a level that holds the io and reg sides in reset until it has crossed"

# Clock muxes

[[crossing]]
scheme   = "synchroniser"
modes    = ["fast", "slow"]
from     = ["u_clocking.u_pll_mux.u_leg0_sync", "u_clocking.u_pll_mux.u_leg0_confirm",
            "u_clocking.u_pll_mux.u_leg0_enable", "u_clocking.u_pll_mux.u_leg0_on",
            "u_clocking.u_pll_mux.u_leg1_sync", "u_clocking.u_pll_mux.u_leg1_confirm",
            "u_clocking.u_pll_mux.u_leg1_enable", "u_clocking.u_pll_mux.u_leg1_on"]
to       = ["u_clocking.u_pll_mux.u_leg0_sync", "u_clocking.u_pll_mux.u_leg0_confirm",
            "u_clocking.u_pll_mux.u_leg1_sync", "u_clocking.u_pll_mux.u_leg1_confirm"]
gated_by = ["clk_sel"]
reason   = "PLL mux leg state into the other leg's request samplers, so a leg opens only after every stage of the other is seen clear"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clocking.u_scan_mux.u_leg1_sync", "u_clocking.u_scan_mux.u_leg1_confirm",
            "u_clocking.u_scan_mux.u_leg1_enable", "u_clocking.u_scan_mux.u_leg1_on"]
to       = ["u_clocking.u_scan_mux.u_leg0_sync", "u_clocking.u_scan_mux.u_leg0_confirm"]
gated_by = ["scan_mode"]
reason   = "scan_clk leg state of the core mux into the PLL leg's request samplers; held off while scan_mode is 0"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clocking.u_pll_mux.u_leg1_on"]
to     = ["u_regs.u_clock_sync.*"]
reason = "pll_b leg state into the core for STATUS.CLOCK, a level that changes only in a switch"

# Held data

[[crossing]]
scheme   = "qualified"
from     = ["u_ingress.memory_slot0", "u_ingress.memory_slot1"]
gated_by = ["u_ingress.u_write_ptr_sync"]
reason   = "descriptor FIFO words, read and their present bits used only while the synchronized write pointer shows the entry written"

[[crossing]]
scheme   = "qualified"
from     = ["u_egress.memory"]
gated_by = ["u_egress.u_write_ptr_sync"]
reason   = "export FIFO words, loaded into the output register only while the synchronized write pointer shows the entry written"

[[crossing]]
scheme   = "qualified"
from     = ["u_regs.held_we", "u_regs.held_word", "u_regs.held_wdata"]
gated_by = ["u_regs.u_request_sync"]
reason   = "register request fields, held from the request toggle until the acknowledge and used only in the serving cycle"

[[crossing]]
scheme   = "qualified"
from     = ["u_regs.read_hold"]
gated_by = ["u_regs.u_ack_sync"]
reason   = "read data, loaded with the acknowledge toggle and held until the next request, taken when the synchronized toggle is seen"

# Shift mode leaves scan_en free, so it holds the capture as well, in which
# every register takes its functional input on scan_clk.

[[crossing]]
scheme = "reset"
modes  = ["shift"]
from   = ["rst_core_n", "rst_io_n", "rst_reg_n"]
to     = ["u_clocking.u_core_rst_sync.*", "u_clocking.u_xio_core_rst_sync.*",
          "u_clocking.u_xio_io_rst_sync.*", "u_clocking.u_xreg_core_rst_sync.*",
          "u_clocking.u_xreg_reg_rst_sync.*"]
reason = "as in the functional modes, each reset asserts through the clear and preset pins of its synchronizers and releases through their flops, whose first stage takes a constant 1; in scan mode their output is bypassed"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "rst_io_n", "rst_reg_n", "desc_valid", "desc_data", "exp_ready",
          "reg_req", "reg_we", "reg_addr", "reg_wdata"]
reason = "in scan mode the tester drives the functional inputs, and the resets straight through the synchronizers' scan bypass, and holds each steady from before the capture edge of scan_clk until after it (Boatbill-FTU Interface Specification, section 13); each keeps a bound of one scan_clk period"

# In the functional modes clk_sel is a constant of the constraints, and the
# PLL mux's legs are checked as synchronizers above. In shift mode clk_sel is
# free, so its request logic joins the asynchronous select with the other
# leg's stages.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["clk_sel", "u_clocking.u_pll_mux.u_leg0_sync", "u_clocking.u_pll_mux.u_leg0_confirm",
          "u_clocking.u_pll_mux.u_leg0_enable", "u_clocking.u_pll_mux.u_leg0_on",
          "u_clocking.u_pll_mux.u_leg1_sync", "u_clocking.u_pll_mux.u_leg1_confirm",
          "u_clocking.u_pll_mux.u_leg1_enable", "u_clocking.u_pll_mux.u_leg1_on"]
to     = ["u_clocking.u_pll_mux.u_leg0_sync", "u_clocking.u_pll_mux.u_leg0_confirm",
          "u_clocking.u_pll_mux.u_leg1_sync", "u_clocking.u_pll_mux.u_leg1_confirm"]
reason = "clk_sel is static through a test (Boatbill-FTU Interface Specification, section 13, clock switching and scan entry), so in shift mode the PLL mux's request logic does not switch; while it changes, in the functional modes, the legs are the synchronizers checked there, each request sampled by a sync and a confirm flop"

[[crossing]]
scheme   = "synchroniser"
modes    = ["shift"]
from     = ["u_clocking.u_scan_mux.u_leg0_sync", "u_clocking.u_scan_mux.u_leg0_confirm",
            "u_clocking.u_scan_mux.u_leg0_enable", "u_clocking.u_scan_mux.u_leg0_on"]
to       = ["u_clocking.u_scan_mux.u_leg1_sync", "u_clocking.u_scan_mux.u_leg1_confirm"]
gated_by = ["scan_mode"]
reason   = "PLL leg state of the core mux into the scan_clk leg's request samplers, so that the scan_clk leg opens only after every stage of the PLL leg is seen clear"
