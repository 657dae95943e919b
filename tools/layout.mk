# ----------------------------------------------------------------------------
# layout.mk  Layout flow on OpenROAD-flow-scripts with laypnr
# ----------------------------------------------------------------------------

BUILD   ?= build
THREADS ?= 8

LAYOUT_PNR     ?= /usr/local/bin/laypnr
LAYOUT_VIEWER  ?= openroad
LAYOUT_NETLIST ?= $(BUILD)/synth/ftu.v
LAYOUT_SDC     ?= constraints/ftu_fast.sdc
LAYOUT_CONFIG  := flow/config.mk

LAYOUT_WORK    := $(abspath $(BUILD)/flow)
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/ftu/base
LAYOUT_REPORTS := $(LAYOUT_WORK)/reports/asap7/ftu/base
LAYOUT_LOGS    := $(LAYOUT_WORK)/logs/asap7/ftu/base
LAYOUT_DEF     := $(LAYOUT_WORK)/def

# The platform sets its own list, so this one goes on the command line. SDFH
# is allowed because the flow swaps DFFHQN for it, and DFFHQx4 has no scan twin.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*

# The netlist comes from synthesis, and -o keeps the flow from running it again.
LAYOUT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
    WORK_HOME=$(LAYOUT_WORK) \
    OPENROAD_EXE=$(LAYOUT_PNR) \
    NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
    SDC_FILE=$(abspath $(LAYOUT_SDC)) \
    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
    -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# A new netlist or constraint set starts the flow from the top. New flow
# scripts start it from the floorplan.
STAMP_layout_netlist := $(LAYOUT_NETLIST) $(wildcard $(dir $(LAYOUT_SDC))*.sdc)
STAMP_layout_flow    := $(filter-out flow/report_stage.tcl flow/write_def.tcl,$(wildcard flow/*.tcl flow/*.mk))

$(BUILD)/stamps/layout_netlist.sha: $(LAYOUT_NETLIST)

$(LAYOUT_RESULTS)/1_2_yosys.v: $(BUILD)/stamps/layout_netlist.sha
	@mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/[1-6]_*
	cp $(LAYOUT_NETLIST) $@
	printf 'set constraints_dir %s\nsource $$constraints_dir/%s\n' \
	    $(abspath $(dir $(LAYOUT_SDC))) $(notdir $(LAYOUT_SDC)) > $(LAYOUT_RESULTS)/1_2_yosys.sdc

$(LAYOUT_WORK)/flow.done: $(BUILD)/stamps/layout_flow.sha $(LAYOUT_RESULTS)/1_2_yosys.v
	rm -f $(LAYOUT_RESULTS)/[2-6]_*
	touch $@

LAYOUT_INPUTS := $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_WORK)/flow.done

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage leaves its database and a DEF of it in build/flow/def, which
# the sign-off command and the open tools read.
define layout_def
	@mkdir -p $(LAYOUT_DEF)
	STAGE=$(1) DEF=$(LAYOUT_DEF)/$(1).def $(LAYOUT_ORFS) run \
	    RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=$(1)_def > /dev/null
endef

floorplan: $(LAYOUT_INPUTS)
	$(LAYOUT_ORFS) floorplan
	$(call layout_def,2_floorplan)

# The check runs last, so that a failing item leaves the report and picture.
place: $(LAYOUT_INPUTS)
	$(LAYOUT_ORFS) place
	$(call layout_def,2_floorplan)
	$(call layout_def,3_place)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory layout-report layout-picture layout-check

cts: $(LAYOUT_INPUTS)
	$(LAYOUT_ORFS) cts
	$(call layout_def,4_cts)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory layout-report LAYOUT_STAGE=4_cts

route-global: $(LAYOUT_INPUTS)
	$(LAYOUT_ORFS) grt
	$(call layout_def,5_1_grt)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory layout-report LAYOUT_STAGE=5_1_grt

# ----------------------------------------------------------------------------
# Reports, check and picture
# ----------------------------------------------------------------------------

# Timing per clock at SS, utilization and congestion of one stage
LAYOUT_STAGE ?= 3_place

layout-report:
	STAGE=$(LAYOUT_STAGE) $(LAYOUT_ORFS) run \
	    RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=$(LAYOUT_STAGE)_summary > /dev/null
	@cat $(LAYOUT_REPORTS)/$(LAYOUT_STAGE)_summary.rpt

LAYOUT_CHECK_DEF ?= $(LAYOUT_DEF)/3_place.def

layout-check:
	CHECK_DEF=$(LAYOUT_CHECK_DEF) $(LAYOUT_VIEWER) -exit -no_init checks/floorplan_check.tcl \
	    > $(LAYOUT_REPORTS)/floorplan_check.rpt 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|CHECK)' $(LAYOUT_REPORTS)/floorplan_check.rpt; exit $$status

layout-picture:
	QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_DEF)/3_place.def PNG=$(LAYOUT_WORK)/ftu_place.png WIDTH=480 \
	    $(LAYOUT_VIEWER) -gui -no_splash scripts/layout_picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1
	@ls -l $(LAYOUT_WORK)/ftu_place.png

layout-clean:
	rm -rf $(LAYOUT_WORK)/results $(LAYOUT_WORK)/logs $(LAYOUT_WORK)/reports \
	    $(LAYOUT_WORK)/objects $(LAYOUT_DEF) $(LAYOUT_WORK)/flow.done

.PHONY: floorplan place cts route-global layout-report layout-picture layout-check layout-clean
