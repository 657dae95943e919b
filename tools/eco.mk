# ----------------------------------------------------------------------------
# eco.mk  Metal-only ECO variants of the final layout with laypnr
# ----------------------------------------------------------------------------

# make eco ECO=NAME applies eco/NAME.eco to the final database and leaves
# the variant in build/flow/eco/NAME: database, DEF, netlist, GDS, SPEF,
# the mapping report and the logs. The base layout is never a target here,
# so that no rule of the layout flow runs on it.
ECO         ?= trial
ECO_BASE    ?= $(LAYOUT_FINAL)/ftu.odb
ECO_CHANGES := eco/$(ECO).eco
ECO_DIR     := $(LAYOUT_WORK)/eco/$(ECO)
ECO_PNR     ?= $(LAYOUT_PNR)
ECO_VIEWER  ?= $(LAYOUT_VIEWER)

STAMP_eco_$(ECO)     := $(ECO_BASE) $(ECO_CHANGES) flow/eco.tcl tools/pnr_procs.tcl tools/eco_procs.tcl
STAMP_eco_parasitics := scripts/measure/parasitics.tcl scripts/measure/load.tcl

# ----------------------------------------------------------------------------
# Change on the routed database
# ----------------------------------------------------------------------------

# The stage checks the list against the free spares before its first edit,
# and writes nothing from a layout that fails its own checks.
$(ECO_DIR)/ftu.odb $(ECO_DIR)/ftu.def $(ECO_DIR)/ftu.v &: $(BUILD)/stamps/eco_$(ECO).sha
	@test -r $(ECO_BASE) || { echo "eco: cannot read the base layout $(ECO_BASE)"; exit 1; }
	@test -r $(ECO_CHANGES) || { echo "eco: cannot read the change list $(ECO_CHANGES)"; exit 1; }
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	ECO_BASE=$(ECO_BASE) ECO_CHANGES=$(ECO_CHANGES) ECO_DIR=$(ECO_DIR) ECO_THREADS=$(THREADS) \
	    $(ECO_PNR) -threads $(THREADS) -exit -no_init flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || \
	    { grep -h '^ECO-ERROR\|^Error' $(ECO_DIR)/eco.log; exit 1; }
	@grep '^ECO-TIME' $(ECO_DIR)/eco.log

# GDS as the base's is made, from the variant's DEF
$(ECO_DIR)/ftu.gds: $(ECO_DIR)/ftu.def $(BUILD)/stamps/layout_stream.sha
	$(LAYOUT_PYTHON) scripts/layout_stream.py \
	    --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	    --def  $< \
	    --lef  $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	           $(foreach vt,L R SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	           $(LAYOUT_PLATFORM)/lef/fakeram_256x128.lef \
	    --gds  $(foreach vt,L R SL,$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --top  ftu --black-box 'fakeram_.*' --out $(ECO_DIR)/partial.gds > $(ECO_DIR)/stream.log
	mv $(ECO_DIR)/partial.gds $@
	@tail -1 $(ECO_DIR)/stream.log

# ASAP7 has one set of extraction rules, so one SPEF serves the slow and the
# fast corner, as in the measurements, which read it with
# MEASURE_SPEF_DIR=$(ECO_DIR)/spef.
$(ECO_DIR)/spef/ftu.spef: $(ECO_DIR)/ftu.def $(BUILD)/stamps/eco_parasitics.sha
	MEASURE_DEF=$< MEASURE_CORNERS=slow MEASURE_SPEF_DIR=$(@D) \
	    $(ECO_VIEWER) -threads $(THREADS) -exit -no_init scripts/measure/parasitics.tcl \
	    > $(ECO_DIR)/parasitics.log 2>&1 || { grep -h 'MEASURE-ERROR\|ERROR' $(ECO_DIR)/parasitics.log; exit 1; }
	@grep '^Parasitics:' $(ECO_DIR)/parasitics.log

eco: $(ECO_DIR)/ftu.odb $(ECO_DIR)/ftu.gds $(ECO_DIR)/spef/ftu.spef
	@sed -n '/^Mapping/,/^ECO /p' $(ECO_DIR)/eco.rpt

# Picture of the variant as the base's is drawn, with its spares in use
# marked; make eco-picture ECO=NAME.
$(ECO_DIR)/ftu.png: $(ECO_DIR)/ftu.def $(BUILD)/stamps/layout_picture.sha
	rm -f $@
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ WIDTH=360 \
	    $(ECO_VIEWER) -gui -no_splash scripts/layout_picture.tcl > $(ECO_DIR)/picture.log 2>&1
	@test -s $@ || { grep -h '^ERROR' $(ECO_DIR)/picture.log; echo "eco: no picture $@"; exit 1; }
	@grep -h '^Picture:' $(ECO_DIR)/picture.log
	@ls -l $@

eco-picture: $(ECO_DIR)/ftu.png

.PHONY: eco eco-picture
