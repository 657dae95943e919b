# ----------------------------------------------------------------------------
# synth.mk  Synthesis with gatesyn, equivalence with eqcheck
# ----------------------------------------------------------------------------

BUILD     ?= build
THREADS   ?= 8
BANKS     ?=
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

SYNTH_DIR ?= $(BUILD)/synth
SYNTH_SDC ?= constraints/ftu_fast.sdc
NLDM_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The netlist is rebuilt when the content of its inputs or the settings
# change, so that a checkout's fresh dates alone don't trigger it.
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc)

$(SYNTH_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "BANKS=$(BANKS) SDC=$(SYNTH_SDC)"; cat $(SYNTH_INPUTS); } | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(SYNTH_DIR)/ftu.v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/ftu.sdc
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	    $(SYNTH_DIR) $(or $(BANKS),default) $(THREADS) $(SYNTH_SDC) $(RTL_FILES) \
	    2> $(SYNTH_DIR)/synth.log || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|PROOF-001" $(SYNTH_DIR)/synth.log
	printf 'set constraints_dir %s\nsource $$constraints_dir/%s\n' \
	    $(abspath $(dir $(SYNTH_SDC))) $(notdir $(SYNTH_SDC)) > $(SYNTH_DIR)/ftu.sdc

synth: $(SYNTH_DIR)/ftu.v

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
EQ_NETLIST ?= $(SYNTH_DIR)/ftu.v
EQ_DIR     ?= $(SYNTH_DIR)/eqcheck
EQ_WALL    ?= 3600
EQ_LIBS    := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib \
                INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz, \
                $(NLDM_DIR)/asap7sc7p5t_$(group))) $(NLDM_DIR)/fakeram_256x128.lib

equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top ftu $(if $(BANKS),-G BANKS=$(BANKS)) --ignore-assertions --threads $(THREADS) \
	    $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	    2> $(EQ_DIR)/ref.log || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	tclsh tools/eqcheck/prepare.tcl $(EQ_NETLIST) $(EQ_DIR)/in/ftu.v scan_out
	if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages; fi
	tclsh tools/eqcheck/job.tcl $(EQ_DIR)/in $(EQ_WALL) $(THREADS) $(EQ_LIBS) > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -15 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: no proof (exit $$status)"; exit 1; fi

FORCE:

.PHONY: synth equivalence FORCE
