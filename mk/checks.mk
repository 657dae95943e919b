# ----------------------------------------------------------------------------
# checks.mk  Structural checks of the synthesized netlist
# ----------------------------------------------------------------------------

BUILD     ?= build
SYNTH_DIR ?= $(BUILD)/synth

# The kit's Liberty files that synthesis maps to, read where they are installed
CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBS    := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib \
                   INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz, \
                   $(CHECK_LIB_DIR)/asap7sc7p5t_$(group))) $(CHECK_LIB_DIR)/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Reset reach
# ----------------------------------------------------------------------------

# Fails where an asynchronously asserted reset reaches a sequential element
# outside that reset, unless checks/reset_reach.toml allows it with a reason.
RESET_REACH_OUT := $(BUILD)/checks/reset_reach

reset-reach: $(SYNTH_DIR)/ftu.v
	python3 checks/reset_reach.py check --netlist $(SYNTH_DIR)/ftu.v \
	    --settings checks/reset_reach.toml --design $(DESIGN_JSON) \
	    $(addprefix --liberty ,$(CHECK_LIBS)) --out $(RESET_REACH_OUT)

reset-reach-selftest:
	python3 checks/reset_reach.py selftest --cases tests/reset_reach \
	    $(addprefix --liberty ,$(CHECK_LIBS)) --out $(BUILD)/checks/reset_reach_selftest

.PHONY: reset-reach reset-reach-selftest
