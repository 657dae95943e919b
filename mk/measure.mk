# ----------------------------------------------------------------------------
# measure.mk  Own measurements of a layout against the targets
# ----------------------------------------------------------------------------

BUILD ?= build

MEASURE_DEF      ?= $(BUILD)/flow/final/ftu.def
MEASURE_OPENROAD ?= openroad
MEASURE_THREADS  ?= 4
MEASURE_JOBS     ?= 4

# The work folder is named after the DEF unless MEASURE_NAME is given, as for
# an ECO's variant (eco-NAME), whose DEF has the base's file name.
MEASURE_NAME     ?= $(basename $(notdir $(MEASURE_DEF)))
MEASURE_WORK     := $(BUILD)/measure/$(MEASURE_NAME)
MEASURE_SCRIPTS  := scripts/measure

MEASURE_MODES    := fast slow shift
MEASURE_CORNERS  := slow fast
MEASURE_TABLES   := $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(mode)_$(corner)))

MEASURE_CLOCK    := insertion insertion_match skew clock_slew pulse_shift
MEASURE_LAYOUT   := vt_share utilization m7_reserve pins
MEASURE_TIMING   := capture_hold scan_en_hold_ss scan_en_hold_ff
MEASURE_SPARES   := spares

# An ECO's variant also times its change, from the stage's report
MEASURE_ECO_REPORT ?=
MEASURE_ECO      := $(if $(MEASURE_ECO_REPORT),$(addprefix eco_paths_,$(MEASURE_MODES)))
MEASURE_RESULTS  := $(MEASURE_CLOCK) $(MEASURE_LAYOUT) $(MEASURE_TIMING) $(MEASURE_SPARES) $(MEASURE_ECO)

# Every step leaves its log and exit code and lets the others run, so that
# the summary shows each result. A step that cannot read its input ends
# with exit code 2 and no result line, and the summary fails on it.
define measure_step
	@mkdir -p $(@D)
	@echo "measure: $(notdir $(basename $@))"
	@$(1) > $@ 2>&1; echo $$? > $(basename $@).rc
endef

MEASURE_RUN = $(MEASURE_OPENROAD) -threads $(MEASURE_THREADS) -exit -no_init

# ----------------------------------------------------------------------------
# Parasitics and clock tables
# ----------------------------------------------------------------------------

$(MEASURE_WORK)/parasitics.log:
	$(call measure_step,MEASURE_DEF=$(MEASURE_DEF) MEASURE_CORNERS=slow MEASURE_SPEF_DIR=$(MEASURE_WORK)/spef \
	    $(MEASURE_RUN) $(MEASURE_SCRIPTS)/parasitics.tcl)

$(MEASURE_WORK)/table_%.log: $(MEASURE_WORK)/parasitics.log
	$(call measure_step,MEASURE_DEF=$(MEASURE_DEF) MEASURE_MODE=$(word 1,$(subst _, ,$*)) \
	    MEASURE_CORNERS=$(word 2,$(subst _, ,$*)) MEASURE_SPEF_DIR=$(MEASURE_WORK)/spef \
	    CLOCK_TABLE=$(MEASURE_WORK)/clock/$*.tsv $(MEASURE_RUN) $(MEASURE_SCRIPTS)/clock_tree.tcl)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

$(addprefix $(MEASURE_WORK)/result_,$(addsuffix .log,$(MEASURE_CLOCK))): \
        $(MEASURE_WORK)/result_%.log: $(foreach table,$(MEASURE_TABLES),$(MEASURE_WORK)/table_$(table).log)
	$(call measure_step,CLOCK_DIR=$(MEASURE_WORK)/clock tclsh $(MEASURE_SCRIPTS)/$*.tcl)

$(addprefix $(MEASURE_WORK)/result_,$(addsuffix .log,$(MEASURE_LAYOUT))): \
        $(MEASURE_WORK)/result_%.log:
	$(call measure_step,MEASURE_DEF=$(MEASURE_DEF) MEASURE_CORNERS=slow $(MEASURE_RUN) $(MEASURE_SCRIPTS)/$*.tcl)

$(MEASURE_WORK)/result_capture_hold.log: $(MEASURE_WORK)/parasitics.log
	$(call measure_step,MEASURE_DEF=$(MEASURE_DEF) MEASURE_MODE=capture MEASURE_SPEF_DIR=$(MEASURE_WORK)/spef \
	    $(MEASURE_RUN) $(MEASURE_SCRIPTS)/capture_hold.tcl)

# scan_en's hold in shift at the scan flops and clock gates, one corner a
# session, since the tester budget counts from that corner's mean arrival
$(MEASURE_WORK)/result_scan_en_hold_%.log: $(MEASURE_WORK)/parasitics.log
	$(call measure_step,MEASURE_DEF=$(MEASURE_DEF) MEASURE_MODE=shift \
	    MEASURE_CORNERS=$(if $(filter ss,$*),slow,fast) MEASURE_SPEF_DIR=$(MEASURE_WORK)/spef \
	    $(MEASURE_RUN) $(MEASURE_SCRIPTS)/scan_enable_hold.tcl)

# Timing, slew and load of the ECO's cells and nets, one mode a session
$(MEASURE_WORK)/result_eco_paths_%.log: $(MEASURE_WORK)/parasitics.log
	$(call measure_step,MEASURE_DEF=$(MEASURE_DEF) MEASURE_MODE=$* MEASURE_SPEF_DIR=$(MEASURE_WORK)/spef \
	    MEASURE_ECO_REPORT=$(MEASURE_ECO_REPORT) $(MEASURE_RUN) $(MEASURE_SCRIPTS)/eco_paths.tcl)

# Spare cells: count, area share, distance from the rows, regions, trees and
# ties, and their places and cells against the placed layout
MEASURE_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
MEASURE_SPARES_BASE ?= $(LAYOUT_DEF)/3_place.def

$(MEASURE_WORK)/result_spares.log: $(MEASURE_SPARES_BASE)
	$(call measure_step,python3 $(MEASURE_SCRIPTS)/spares.py --sites flow/spare_sites.tsv \
	    --base $(MEASURE_SPARES_BASE) --json $(MEASURE_WORK)/spares.json $(MEASURE_DEF) $(MEASURE_LEFS))

# The spare measurement's own bad inputs, each of which must fail it
measure-spares-selftest:
	python3 $(MEASURE_SCRIPTS)/spares.py --selftest --jobs 3 --work $(BUILD)/measure/spares_selftest \
	    --sites flow/spare_sites.tsv $(MEASURE_DEF) $(MEASURE_LEFS)

measure-run: $(foreach result,$(MEASURE_RESULTS),$(MEASURE_WORK)/result_$(result).log)

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Each run starts afresh, so no result outlives a changed layout.
measure:
	@test -r $(MEASURE_DEF) || { echo "measure: cannot read $(MEASURE_DEF)"; exit 2; }
	rm -rf $(MEASURE_WORK)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(MEASURE_JOBS) \
	    MEASURE_DEF=$(MEASURE_DEF) MEASURE_NAME=$(MEASURE_NAME) measure-run
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) MEASURE_DEF=$(MEASURE_DEF) \
	    MEASURE_NAME=$(MEASURE_NAME) measure-summary

measure-summary:
	@echo "Measurements of $(MEASURE_DEF)"
	@printf '  %-22s %10s %-6s %-12s %s\n' measurement value unit limit verdict
	@failed=0; \
	for step in $(MEASURE_WORK)/parasitics $(foreach table,$(MEASURE_TABLES),$(MEASURE_WORK)/table_$(table)); do \
	    if [ "$$(cat $$step.rc 2>/dev/null)" != 0 ]; then \
	        failed=1; \
	        printf '  %-22s %s\n' $$(basename $$step) "ERROR: $$(grep -h MEASURE-ERROR $$step.log 2>/dev/null | head -1)"; \
	    fi; \
	done; \
	for result in $(MEASURE_RESULTS); do \
	    log=$(MEASURE_WORK)/result_$$result.log; \
	    if ! grep -q '^MEASURE ' $$log 2>/dev/null; then \
	        failed=1; \
	        printf '  %-22s %s\n' $$result "ERROR: $$(grep -h MEASURE-ERROR $$log 2>/dev/null | head -1)"; \
	        continue; \
	    fi; \
	    while read -r line; do \
	        set -- $$line; \
	        printf '  %-22s %10s %-6s %-12s %s\n' $$2 $$3 $$4 $$5 $$6; \
	        if [ "$$6" != PASS ]; then failed=1; fi; \
	    done < <(grep -h '^MEASURE ' $$log); \
	    if [ "$$(cat $(MEASURE_WORK)/result_$$result.rc)" != 0 ]; then failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "MEASURE PASS"; else echo "MEASURE FAIL"; exit 1; fi

.PHONY: measure measure-run measure-summary measure-spares-selftest

# ----------------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------------

# make power-breakdown POWER_RUN=FOLDER POWER_NETLIST=FILE splits the power
# of a whole sign-off run (its power, activity and parasitics folders and
# report.json) by group and unit and estimates the gating of held registers
# (run record r11). By default it reads the ECO configuration's run of
# ECO_SIGNOFF's first change on that ECO's layout. The tables go to
# runs/power_breakdown_tables.inc, the gated flops to build/power_breakdown/.
POWER_ECO     ?= syn_only
POWER_RUN     ?= $(BUILD)/signoff/eco-$(POWER_ECO)
POWER_NETLIST ?= $(BUILD)/flow/eco/$(POWER_ECO)/ftu.v
POWER_WORK    := $(BUILD)/power_breakdown

power-breakdown:
	@rm -rf $(POWER_WORK)/inputs && mkdir -p $(POWER_WORK)/inputs
	@for file in power/instances.tsv power/macro0.lib activity/activity.tcl report.json parasitics/TT.spef; do \
	    test -f $(POWER_RUN)/$$file || { echo "power-breakdown: no $(POWER_RUN)/$$file"; exit 1; }; \
	    ln -s $(abspath $(POWER_RUN))/$$file $(POWER_WORK)/inputs/; \
	done
	@test -f $(POWER_NETLIST) || { echo "power-breakdown: no $(POWER_NETLIST)"; exit 1; }
	@ln -s $(abspath $(POWER_NETLIST)) $(POWER_WORK)/inputs/ftu.v
	python3 scripts/measure/power_breakdown.py $(POWER_WORK)/inputs runs/power_breakdown_tables.inc \
	    $(POWER_WORK)/gated_flops.tsv

.PHONY: power-breakdown
