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

# Every clock cell is SLVT, and skew is bounded with the tree builder's own
# option, else it spends skew on timing. In LVT the tree alone took about
# 300 ps at SS, and the pll_a insertion passed 380 ps. BUFx4 is left out:
# on routed wires one in the trunk drove 24 fF at a slew of 72 ps and
# spread the core tree to 85 ps.
# The leaves aim at 37.5 ps of slew at the registers, the libraries' own
# pace: taken from the constraints' 90 ps clock slew limit, the aim became
# 69 ps, and the tree took four more levels and 80 ps more insertion.
LAYOUT_CTS_ARGS := -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                   -root_buf BUFx16f_ASAP7_75t_SL -max_skew 50 -max_slew 37.5

# The netlist comes from synthesis, and -o keeps the flow from running it again.
# The flow's make runs one job at a time even under a parallel make, such as
# the landing checks: its stage .sdc files come from the .odb rules, and a
# parallel make stops at the floorplan for want of 2_1_floorplan.sdc.
LAYOUT_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
    WORK_HOME=$(LAYOUT_WORK) \
    OPENROAD_EXE=$(LAYOUT_PNR) \
    NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
    SDC_FILE=$(abspath $(LAYOUT_SDC)) \
    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
    CTS_ARGS='$(LAYOUT_CTS_ARGS)' \
    -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_FINAL    := $(LAYOUT_WORK)/final
LAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes: the netlist and
# constraints, config.mk, or its own scripts. Each marker below removes the
# results of its stage and of those after it, and the flow then rebuilds
# what is missing. Report scripts move no marker.
STAMP_layout_netlist   := $(LAYOUT_NETLIST) $(wildcard $(dir $(LAYOUT_SDC))*.sdc)
STAMP_layout_floorplan := flow/config.mk flow/floorplan_pre.tcl flow/outline.tcl flow/clock_cells.tcl \
                          flow/columns.tcl flow/pin_place.tcl flow/scan_swap.tcl flow/macro_place.tcl \
                          flow/tapcell.tcl flow/m7_reserve.tcl flow/pdn.tcl flow/supply_pins.tcl \
                          flow/layer_rc.tcl
STAMP_layout_place     := flow/clock_root.tcl flow/global_place_post.tcl flow/spare_cells.tcl flow/spare_sites.tsv \
                          flow/scan_stitch.tcl flow/test_nets.tcl
STAMP_layout_cts       := flow/cts_pre.tcl flow/cts_post.tcl flow/test_nets_hold.tcl $(LAYOUT_WORK)/cts_args.txt
STAMP_layout_route     := tools/route_post.tcl flow/sram_balance.tcl
STAMP_layout_final     := flow/final.tcl tools/pnr_procs.tcl
STAMP_layout_stream    := scripts/layout_stream.py
STAMP_layout_picture   := scripts/layout_picture.tcl

$(BUILD)/stamps/layout_netlist.sha: $(LAYOUT_NETLIST)
$(BUILD)/stamps/layout_cts.sha: $(LAYOUT_WORK)/cts_args.txt

# The tree's options, kept in a file whose content the tree stage follows
$(LAYOUT_WORK)/cts_args.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(LAYOUT_CTS_ARGS)' > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(LAYOUT_RESULTS)/1_2_yosys.v: $(BUILD)/stamps/layout_netlist.sha
	@mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/[1-6]_*
	cp $(LAYOUT_NETLIST) $@
	printf 'set constraints_dir %s\nsource $$constraints_dir/%s\n' \
	    $(abspath $(dir $(LAYOUT_SDC))) $(notdir $(LAYOUT_SDC)) > $(LAYOUT_RESULTS)/1_2_yosys.sdc

$(LAYOUT_WORK)/floorplan.inputs: $(BUILD)/stamps/layout_floorplan.sha $(LAYOUT_RESULTS)/1_2_yosys.v
	rm -f $(LAYOUT_RESULTS)/[2-6]_*
	touch $@

$(LAYOUT_WORK)/place.inputs: $(BUILD)/stamps/layout_place.sha $(LAYOUT_WORK)/floorplan.inputs
	rm -f $(LAYOUT_RESULTS)/[3-6]_*
	touch $@

$(LAYOUT_WORK)/cts.inputs: $(BUILD)/stamps/layout_cts.sha $(LAYOUT_WORK)/place.inputs
	rm -f $(LAYOUT_RESULTS)/[4-6]_*
	touch $@

$(LAYOUT_WORK)/route.inputs: $(BUILD)/stamps/layout_route.sha $(LAYOUT_WORK)/cts.inputs
	rm -f $(LAYOUT_RESULTS)/5_2_* $(LAYOUT_RESULTS)/5_3_* $(LAYOUT_RESULTS)/5_route.* $(LAYOUT_RESULTS)/6_*
	touch $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage leaves its database, and a DEF of it in build/flow/def, which
# the sign-off command and the open tools read.
$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_WORK)/floorplan.inputs
	$(LAYOUT_ORFS) floorplan

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_WORK)/place.inputs $(LAYOUT_RESULTS)/2_floorplan.odb
	$(LAYOUT_ORFS) place

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_WORK)/cts.inputs $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_ORFS) cts

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb
	$(LAYOUT_ORFS) grt

# Detailed routing runs on $(THREADS) threads; its log shows the markers
# left after each iteration.
$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_WORK)/route.inputs $(LAYOUT_RESULTS)/5_1_grt.odb
	$(LAYOUT_ORFS) route

$(LAYOUT_DEF)/%.def: $(LAYOUT_RESULTS)/%.odb
	@mkdir -p $(LAYOUT_DEF)
	STAGE=$* DEF=$@ $(LAYOUT_ORFS) run \
	    RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=$*_def > /dev/null

# Timing per clock at SS and FF, utilization, congestion or route of a stage
$(LAYOUT_REPORTS)/%_summary.rpt: $(LAYOUT_RESULTS)/%.odb flow/report_stage.tcl
	STAGE=$* $(LAYOUT_ORFS) run \
	    RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=$*_summary > /dev/null

# Insertion delay and spread of each tree, one mode at a time
LAYOUT_MODES := fast slow shift

$(LAYOUT_REPORTS)/%_clocks.rpt: $(LAYOUT_RESULTS)/%.odb flow/report_clocks.tcl $(wildcard constraints/*.sdc)
	for mode in $(LAYOUT_MODES); do \
	    STAGE=$* MODE=$$mode $(LAYOUT_ORFS) run \
	        RUN_SCRIPT=$(abspath flow/report_clocks.tcl) RUN_LOG_NAME_STEM=$*_clocks_$$mode > /dev/null || exit 1; \
	done
	cat $(foreach mode,$(LAYOUT_MODES),$(LAYOUT_REPORTS)/$*_clocks_$(mode).rpt) > $@

floorplan: $(LAYOUT_DEF)/2_floorplan.def

# The check runs last, so that a failing item leaves the report and picture.
place: $(LAYOUT_DEF)/2_floorplan.def $(LAYOUT_DEF)/3_place.def $(LAYOUT_REPORTS)/3_place_summary.rpt
	@cat $(LAYOUT_REPORTS)/3_place_summary.rpt
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory layout-picture layout-check

cts: $(LAYOUT_DEF)/4_cts.def $(LAYOUT_REPORTS)/4_cts_summary.rpt
	@cat $(LAYOUT_REPORTS)/4_cts_summary.rpt

route-global: $(LAYOUT_DEF)/5_1_grt.def $(LAYOUT_REPORTS)/5_1_grt_summary.rpt
	@cat $(LAYOUT_REPORTS)/5_1_grt_summary.rpt

route: $(LAYOUT_DEF)/5_route.def $(LAYOUT_REPORTS)/5_route_summary.rpt $(LAYOUT_REPORTS)/5_route_clocks.rpt
	@cat $(LAYOUT_REPORTS)/5_route_summary.rpt $(LAYOUT_REPORTS)/5_route_clocks.rpt

# ----------------------------------------------------------------------------
# Final database, DEF, GDS and picture
# ----------------------------------------------------------------------------

# Vt flavours of the clock root cells, picked on the routed layout so that
# the high phase keeps its width through both muxes. The four trial runs
# (pll_a in fast mode, pll_b in slow mode, each at SS and FF) read one SPEF
# and time every set of up to four swaps (2,850 sets a run, about five
# minutes on eight threads). The leg gates count with the fall arcs that run
# while the leg is on (scripts/measure/gate_arcs.tcl). On the layout of
# release 1.1 sets of two left 0.33 ps and sets of three 0.30 ps; on that of
# release 1.2 the best set has three swaps and leaves 0.28 ps, and a trial
# of every set of four found none better (run record r07). On the first
# layouts of release 1.3 the tree builder's root buffer stands beside the
# scan mux, whose output wire is then far shorter; the best set of three
# left 0.33 ps and the best of four 0.28 ps (run record r08).
LAYOUT_TRIM    := $(LAYOUT_WORK)/trim
LAYOUT_TRIMS   := fast_slow fast_fast slow_slow slow_fast
LAYOUT_TRIM_DEPTH := 4
STAMP_layout_trim := flow/root_trim.tcl flow/root_pick.tcl scripts/measure/load.tcl scripts/measure/parasitics.tcl \
                     scripts/measure/gate_arcs.tcl \
                     $(LAYOUT_WORK)/trim_args.txt

$(BUILD)/stamps/layout_trim.sha: $(LAYOUT_WORK)/trim_args.txt

# The trim's depth, kept in a file whose content the trim follows
$(LAYOUT_WORK)/trim_args.txt: FORCE
	@mkdir -p $(@D)
	@echo 'TRIM_DEPTH=$(LAYOUT_TRIM_DEPTH)' > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(LAYOUT_TRIM)/root_swaps.txt: $(LAYOUT_DEF)/5_route.def $(BUILD)/stamps/layout_trim.sha
	rm -rf $(LAYOUT_TRIM)
	mkdir -p $(LAYOUT_TRIM)
	MEASURE_DEF=$< MEASURE_CORNERS=slow MEASURE_SPEF_DIR=$(LAYOUT_TRIM)/spef \
	    $(LAYOUT_VIEWER) -threads $(THREADS) -exit -no_init scripts/measure/parasitics.tcl > $(LAYOUT_TRIM)/parasitics.log 2>&1
	for trial in $(LAYOUT_TRIMS); do \
	    MEASURE_DEF=$< MEASURE_MODE=$${trial%_*} MEASURE_CORNERS=$${trial#*_} MEASURE_SPEF_DIR=$(LAYOUT_TRIM)/spef \
	    TRIM_TABLE=$(LAYOUT_TRIM)/$$trial.tsv TRIM_DEPTH=$(LAYOUT_TRIM_DEPTH) \
	    $(LAYOUT_VIEWER) -threads 2 -exit -no_init flow/root_trim.tcl > $(LAYOUT_TRIM)/$$trial.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then grep -h 'MEASURE-ERROR\|ERROR' $(LAYOUT_TRIM)/*.log; exit 1; fi
	tclsh flow/root_pick.tcl $@ $(foreach trial,$(LAYOUT_TRIMS),$(LAYOUT_TRIM)/$(trial).tsv) | tee $(LAYOUT_TRIM)/pick.log

# The sign-off configuration reads ftu.def and ftu.gds from here.
$(LAYOUT_FINAL)/ftu.def: $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_TRIM)/root_swaps.txt $(BUILD)/stamps/layout_final.sha
	@mkdir -p $(LAYOUT_FINAL)
	FINAL_DIR=$(LAYOUT_FINAL) ROOT_SWAPS=$(LAYOUT_TRIM)/root_swaps.txt $(LAYOUT_ORFS) run \
	    RUN_SCRIPT=$(abspath flow/final.tcl) RUN_LOG_NAME_STEM=6_final > /dev/null

# GDS from KLayout with the platform's layer map, the kit's cells as
# instances. The SRAM has no layout in the kit and stays a black box.
$(LAYOUT_FINAL)/ftu.gds: $(LAYOUT_FINAL)/ftu.def $(BUILD)/stamps/layout_stream.sha
	$(LAYOUT_PYTHON) scripts/layout_stream.py \
	    --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	    --def  $< \
	    --lef  $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	           $(foreach vt,L R SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	           $(LAYOUT_PLATFORM)/lef/fakeram_256x128.lef \
	    --gds  $(foreach vt,L R SL,$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --top  ftu --black-box 'fakeram_.*' --out $(LAYOUT_FINAL)/partial.gds > $(LAYOUT_LOGS)/6_stream.log
	mv $(LAYOUT_FINAL)/partial.gds $@
	@tail -1 $(LAYOUT_LOGS)/6_stream.log

# The viewer exits with 0 whatever happens, so the picture itself is the verdict.
$(LAYOUT_FINAL)/ftu.png: $(LAYOUT_FINAL)/ftu.def $(BUILD)/stamps/layout_picture.sha
	rm -f $@
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ WIDTH=360 \
	    $(LAYOUT_VIEWER) -gui -no_splash scripts/layout_picture.tcl > $(LAYOUT_LOGS)/6_picture.log 2>&1
	@test -s $@ || { grep -h '^ERROR' $(LAYOUT_LOGS)/6_picture.log; echo "final: no picture $@"; exit 1; }
	@grep -h '^Picture:' $(LAYOUT_LOGS)/6_picture.log
	@ls -l $@

final: route $(LAYOUT_FINAL)/ftu.def $(LAYOUT_FINAL)/ftu.gds $(LAYOUT_FINAL)/ftu.png

# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------

# Fails on an unconstrained endpoint, a constraint that matches nothing, a
# misplaced macro, an unconnected supply pin, an unrouted net, a router
# marker, or negative setup or hold slack in any mode, unless signoff/pending
# lists the item. Every part runs even after a failure.
LAYOUT_GATE_DB ?= $(LAYOUT_FINAL)/ftu.odb

flow-gate: final
	@status=0; \
	 for part in layout $(LAYOUT_MODES); do \
	    GATE_DB=$(LAYOUT_GATE_DB) GATE_PART=$$part GATE_PENDING=$(abspath signoff/pending) GATE_CONFIG=$(abspath signoff/ftu.toml) \
	        $(LAYOUT_ORFS) run RUN_SCRIPT=$(abspath checks/flow_gate.tcl) \
	        RUN_LOG_NAME_STEM=gate_$$part > /dev/null 2>&1 || status=1; \
	    grep -E '^(PASS|OPEN|FAIL|GATE)' $(LAYOUT_LOGS)/gate_$$part.log; \
	 done; \
	 exit $$status

# ----------------------------------------------------------------------------
# Check and picture of the placement
# ----------------------------------------------------------------------------

LAYOUT_CHECK_DEF ?= $(LAYOUT_DEF)/3_place.def

layout-check:
	CHECK_DEF=$(LAYOUT_CHECK_DEF) $(LAYOUT_VIEWER) -exit -no_init checks/floorplan_check.tcl \
	    > $(LAYOUT_REPORTS)/floorplan_check.rpt 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|CHECK)' $(LAYOUT_REPORTS)/floorplan_check.rpt; exit $$status

layout-picture:
	QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_DEF)/3_place.def PNG=$(LAYOUT_WORK)/ftu_place.png WIDTH=480 \
	    $(LAYOUT_VIEWER) -gui -no_splash scripts/layout_picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1
	@test -s $(LAYOUT_WORK)/ftu_place.png || { grep -h '^ERROR' $(LAYOUT_LOGS)/picture.log; exit 1; }
	@ls -l $(LAYOUT_WORK)/ftu_place.png

layout-clean:
	rm -rf $(LAYOUT_WORK)/results $(LAYOUT_WORK)/logs $(LAYOUT_WORK)/reports \
	    $(LAYOUT_WORK)/objects $(LAYOUT_DEF) $(LAYOUT_FINAL) $(LAYOUT_WORK)/*.inputs $(LAYOUT_WORK)/flow.done

.PHONY: floorplan place cts route-global route final flow-gate layout-picture layout-check layout-clean
.PRECIOUS: $(LAYOUT_RESULTS)/%.odb $(LAYOUT_DEF)/%.def $(LAYOUT_REPORTS)/%_summary.rpt $(LAYOUT_REPORTS)/%_clocks.rpt
