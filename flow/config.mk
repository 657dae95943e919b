# ----------------------------------------------------------------------------
# config.mk  Flow settings of the flat level ftu
# ----------------------------------------------------------------------------

FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM    = asap7
export DESIGN_NAME = ftu

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/ftu.v
export VERILOG_FILES       ?= $(SYNTH_NETLIST_FILES)
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/ftu_fast.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export MACRO_NAME      = fakeram_256x128
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_NAME).lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# M8 and M9 get resistance here, else the grid analysis stops.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Recorded from the synthesized netlist by outline.tcl at RTL freeze, for cells
# and macros filling 63% of a 3:2 core; the outline is fixed since. The
# floorplan stops when the netlist's cells leave the band around that area.
export CELL_AREA_RECORDED   = 13221.4
export CELL_AREA_BAND       = 0.9 1.1
export CORE_UTILIZATION_PCT = 63
export CORE_ASPECT          = 1.5
export DIE_AREA             = 0 0 194.346 290.520
export CORE_AREA            = 0 0 194.346 290.520

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export BANK_CHANNEL      = 2.5
export CORRIDOR_MIN      = 16
export M7_RESERVED       = 0.3333
export MACRO_PLACE_HALO  = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
# Strip between each macro row and its core edge: four rows beyond the halo
# for the SRAM clock buffers beside the clock pins. Row cutting keeps no
# rows beside a macro in a band of two rows or less.
export MACRO_EDGE_STRIP  = 2.16
export TAP_DISTANCE      = 25
export ROW_MIN_WIDTH     = 14

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan_pre.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pin_place.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PRE_PDN_TCL         = $(FLOW_DIR)/m7_reserve.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/supply_pins.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN                  = 1
export GPL_ROUTABILITY_DRIVEN             = 1
export PLACE_DENSITY                      = 0.62
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export SKIP_REPORT_METRICS                = 1

# The clock muxes are fixed at their pins before the placer runs. Once the
# cells have places, the spare cell clusters are placed and fixed at the
# centres of spare_sites.tsv, and the scan chains are stitched by
# location, the spare flops left off them.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/clock_root.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# The test pins' trees are repaired with the fast mode's constants on
# scan_en and scan_mode lifted, at placement and on global-route wires; the
# clock root hook above lifts them for the placer too.
export PRE_RESIZE_TCL        = $(FLOW_DIR)/test_nets.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree's cells and its skew bound are set with the layout tool's
# options in the tools' make include. Repair runs in the hook once the
# constraints see the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 5
# The SRAM clocks arrive this much ahead of the mean of their engines'
# registers at SS, in ps (architecture, clock tree, SRAM clock lead): the
# SRAM sub-tree, whose leaves are the SRAM clock gates, is built after the
# tree, and its root cells' Vt flavours are set on the routed wires. The
# flavours can only delay the SRAMs, so a sub-tree slower than the aim ends
# as near to it as it can.
export SRAM_CLOCK_LEAD        = 30
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals route on M2 to M7, M1 serves pin access, and the reserved M7
# stripes stay obstructions. Timing is repaired once more on the routed wires.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/test_nets.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/test_nets_hold.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_post.tcl
