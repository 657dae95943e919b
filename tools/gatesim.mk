# ----------------------------------------------------------------------------
# gatesim.mk  Netlist simulations: clock switching, scan shift, reset
# ----------------------------------------------------------------------------

BUILD     ?= build
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# ----------------------------------------------------------------------------
# Tools and settings
# ----------------------------------------------------------------------------

# poppy simulates in four states with SDF, the open timer reads the SDF back
# for the probe arrivals, and OpenROAD writes the netlist and SDF of a layout.
GATESIM_SIM     ?= poppy
GATESIM_TIMER   ?= sta
GATESIM_WRITER  ?= openroad
GATESIM_THREADS ?= 4
GATESIM_TIMEOUT ?= 900
GATESIM_SEED    ?= 1
GATESIM_CORNER  ?= ss

GATESIM_DIR     := $(BUILD)/gatesim
GATESIM_MODELS  := $(GATESIM_DIR)/asap7_cells.v
GATESIM_SRAM    ?= tb/models/fakeram_256x128.v
GATESIM_POPPY   := $(GATESIM_SIM) sim --threads $(GATESIM_THREADS) --cache $(GATESIM_DIR)/cache \
                   --seed $(GATESIM_SEED)

ifeq ($(filter $(GATESIM_CORNER),ss ff),)
$(error GATESIM_CORNER is $(GATESIM_CORNER), not ss or ff)
endif

# A variant's runs and written netlists go to a folder of its own, named by
# GATESIM_NAME (eco-NAME for an ECO), beside those of the base.
GATESIM_NAME    ?=
GATESIM_WORK    := $(GATESIM_DIR)$(if $(GATESIM_NAME),/$(GATESIM_NAME))

# ----------------------------------------------------------------------------
# Netlist and delays
# ----------------------------------------------------------------------------

# Without GATESIM_NETLIST and GATESIM_SDF, both are written from the final
# DEF, which holds the root trim, else from the layout stage written last
# (from the clock tree on), with the final SPEF when there is one, else
# extracted from a routed layout or estimated from placement.
GATESIM_STAGES  := 6_final 5_3_fillcell 5_route 5_2_route 5_1_grt 4_cts
GATESIM_DEF     ?= $(firstword $(wildcard $(BUILD)/flow/final/ftu.def) $(shell ls -t $(wildcard $(foreach stage,$(GATESIM_STAGES),\
                   $(BUILD)/flow/def/$(stage).def)) 2>/dev/null) $(BUILD)/flow/def/4_cts.def)
GATESIM_STAGE   := $(basename $(notdir $(GATESIM_DEF)))
GATESIM_SPEF    ?= $(if $(filter 6_final,$(GATESIM_STAGE)),$(wildcard $(BUILD)/flow/results/asap7/ftu/base/6_final.spef))

ifneq ($(GATESIM_NETLIST)$(GATESIM_SDF),)
ifeq ($(GATESIM_NETLIST),)
$(error GATESIM_SDF is given without GATESIM_NETLIST)
endif
ifeq ($(GATESIM_SDF),)
$(error GATESIM_NETLIST is given without GATESIM_SDF)
endif
GATESIM_LABEL   := netlist $(GATESIM_NETLIST) with delays $(GATESIM_SDF) ($(GATESIM_CORNER))
else
GATESIM_WRITTEN := $(GATESIM_WORK)/$(GATESIM_STAGE)/$(GATESIM_CORNER)
GATESIM_NETLIST := $(GATESIM_WRITTEN)/ftu.v
GATESIM_SDF     := $(GATESIM_WRITTEN)/ftu_$(GATESIM_CORNER).sdf
GATESIM_LABEL    = $(shell cat $(GATESIM_WRITTEN)/ftu_$(GATESIM_CORNER).label 2>/dev/null)
endif

$(GATESIM_MODELS): sim/cell_models.tcl
	@mkdir -p $(@D)
	tclsh sim/cell_models.tcl $@

ifneq ($(GATESIM_WRITTEN),)
$(GATESIM_SDF): $(GATESIM_DEF) $(GATESIM_SPEF) sim/sdf_write.tcl flow/layer_rc.tcl
	@mkdir -p $(@D)
	GATESIM_DEF=$(GATESIM_DEF) GATESIM_SPEF=$(GATESIM_SPEF) GATESIM_CORNER=$(GATESIM_CORNER) \
	    GATESIM_OUT=$(@D) $(GATESIM_WRITER) -threads $(GATESIM_THREADS) -exit -no_init \
	    sim/sdf_write.tcl > $(@D)/sdf_write.log 2>&1 || { grep -E 'ERROR|Error' $(@D)/sdf_write.log; exit 1; }
	@cat $(@D)/ftu_$(GATESIM_CORNER).label

$(GATESIM_NETLIST): $(GATESIM_SDF)
	@test -f $@
endif

ifeq ($(wildcard $(GATESIM_DEF)),)
$(GATESIM_DEF):
	@echo "gatesim: no layout $@"
	@exit 1
endif

# A run passes when the simulator exits 0, no line says BENCH FAIL and its
# last verdict says BENCH PASS. The switching run's line for each switch is
# shown with the measurements.
gatesim_verdict = grep -E '^(SWITCH|MEASURE|INFO (netlist|design|scan_clk|capture))' $(1); \
    if [ $$code -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -q 'BENCH FAIL' $(1); then echo "PASS  $(2)"; \
    else echo "FAIL  $(2) ($(1), exit $$code)"; exit 1; fi

.PHONY: gatesim-switch gatesim-scan reset4

# ----------------------------------------------------------------------------
# Clock switching
# ----------------------------------------------------------------------------

# The pulse widths need femtoseconds, which the generated cell models carry.
SWITCH_RUN := $(GATESIM_WORK)/switch_$(GATESIM_CORNER)

gatesim-switch: $(GATESIM_MODELS) $(GATESIM_NETLIST) $(GATESIM_SDF)
	@mkdir -p $(SWITCH_RUN)
	@echo "gatesim-switch: $(GATESIM_LABEL)"
	@GATESIM_NETLIST=$(GATESIM_NETLIST) GATESIM_SDF=$(GATESIM_SDF) GATESIM_CORNER=$(GATESIM_CORNER) \
	    GATESIM_PROBES=$(SWITCH_RUN)/gatesim_probes.svh $(GATESIM_TIMER) -exit -no_init sim/probes.tcl \
	    > $(SWITCH_RUN)/probes.log 2>&1 || { grep -E 'ERROR|Error' $(SWITCH_RUN)/probes.log; exit 1; }
	@timeout $(GATESIM_TIMEOUT) $(GATESIM_POPPY) $(GATESIM_MODELS) $(GATESIM_SRAM) $(GATESIM_NETLIST) \
	    sim/ftu_switch_tb.sv +incdir+$(SWITCH_RUN) --top ftu_switch_tb -notimingchecks \
	    +sdf=$(abspath $(GATESIM_SDF)) +corner=$(GATESIM_CORNER) +label="$(GATESIM_LABEL)" \
	    +seed=$(GATESIM_SEED) > $(SWITCH_RUN)/switch.log 2>&1; \
	code=$$?; $(call gatesim_verdict,$(SWITCH_RUN)/switch.log,clock switching at $(GATESIM_CORNER))

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Shift runs at picosecond precision, which keeps it within minutes.
SCAN_RUN := $(GATESIM_WORK)/scan_$(GATESIM_CORNER)

gatesim-scan: $(GATESIM_MODELS) $(GATESIM_NETLIST) $(GATESIM_SDF)
	@mkdir -p $(SCAN_RUN)
	@echo "gatesim-scan: $(GATESIM_LABEL)"
	@GATESIM_NETLIST=$(GATESIM_NETLIST) GATESIM_CHAINS=$(SCAN_RUN)/gatesim_chains.svh \
	    $(GATESIM_TIMER) -exit -no_init sim/chains.tcl > $(SCAN_RUN)/chains.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(SCAN_RUN)/chains.log; echo "FAIL  scan shift: chains not traced"; exit 1; }
	@grep '^chains:' $(SCAN_RUN)/chains.log
	@timeout $(GATESIM_TIMEOUT) $(GATESIM_POPPY) $(GATESIM_MODELS) $(GATESIM_SRAM) $(GATESIM_NETLIST) \
	    sim/ftu_scan_tb.sv +incdir+$(SCAN_RUN) --top ftu_scan_tb -notimingchecks \
	    --timescale-override 1ns/1ps \
	    +sdf=$(abspath $(GATESIM_SDF)) +corner=$(GATESIM_CORNER) +label="$(GATESIM_LABEL)" \
	    +seed=$(GATESIM_SEED) > $(SCAN_RUN)/scan.log 2>&1; \
	code=$$?; $(call gatesim_verdict,$(SCAN_RUN)/scan.log,scan shift at $(GATESIM_CORNER))

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# The RTL with the wrappers' cell models, then the synthesized netlist with
# the kit's models and no delays, each from unknown register values.
RESET4_RUN     := $(GATESIM_WORK)/reset4
RESET4_RTL     ?= $(RTL_FILES)
RESET4_CELLS   ?= tb/models/asap7_cells.v
RESET4_NETLIST ?= $(BUILD)/synth/ftu.v

reset4: $(GATESIM_MODELS) $(RESET4_NETLIST)
	@mkdir -p $(RESET4_RUN)
	@timeout $(GATESIM_TIMEOUT) $(GATESIM_POPPY) $(RESET4_RTL) $(RESET4_CELLS) $(GATESIM_SRAM) \
	    sim/ftu_reset4_tb.sv --top ftu_reset4_tb --timescale 1ns/1ps +label="RTL" \
	    +seed=$(GATESIM_SEED) > $(RESET4_RUN)/rtl.log 2>&1; \
	code=$$?; $(call gatesim_verdict,$(RESET4_RUN)/rtl.log,four-state reset on the RTL)
	@timeout $(GATESIM_TIMEOUT) $(GATESIM_POPPY) $(GATESIM_MODELS) $(GATESIM_SRAM) $(RESET4_NETLIST) \
	    sim/ftu_reset4_tb.sv --top ftu_reset4_tb -nospecify +label="netlist $(RESET4_NETLIST)" \
	    +seed=$(GATESIM_SEED) > $(RESET4_RUN)/netlist.log 2>&1; \
	code=$$?; $(call gatesim_verdict,$(RESET4_RUN)/netlist.log,four-state reset on $(RESET4_NETLIST))
