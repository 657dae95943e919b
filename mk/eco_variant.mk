# ----------------------------------------------------------------------------
# eco_variant.mk  Patched sources, synthesis, bench and checks of an ECO
# ----------------------------------------------------------------------------

BUILD ?= build

# ECO and ECO_DIR are set by tools/eco.mk.
ECO_WORK    := $(BUILD)/eco/$(ECO)
ECO_SOURCE  := $(ECO_WORK)/src
ECO_SYNTH   := $(ECO_WORK)/synth
ECO_PATCH   := $(wildcard eco/$(ECO).patch)
ECO_FOLDERS := rtl model tb

STAMP_eco_source_$(ECO) := $(shell find $(ECO_FOLDERS) -type f) design.json $(ECO_PATCH) scripts/eco_design.py

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The copy is built beside its place and moved there only when complete, so
# that a failed patch leaves none. The patch must apply without fuzz and
# touch only the copied files, since the rest of the repository is the base's.
$(ECO_SOURCE)/design.json: $(BUILD)/stamps/eco_source_$(ECO).sha
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r $(ECO_FOLDERS) design.json $(ECO_SOURCE).new
ifneq ($(ECO_PATCH),)
	patch -d $(ECO_SOURCE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    -i $(abspath $(ECO_PATCH)) > $(ECO_WORK)/patch.log 2>&1 \
	    || { cat $(ECO_WORK)/patch.log; echo "eco-src: $(ECO_PATCH) does not apply"; rm -rf $(ECO_SOURCE).new; exit 1; }
	@cat $(ECO_WORK)/patch.log
	@outside=$$(sed -n "s/^patching file '\{0,1\}\([^']*\)'\{0,1\}$$/\1/p" $(ECO_WORK)/patch.log \
	     | grep -v -E '^(rtl|model|tb)/|^design\.json$$'); \
	 if [ -n "$$outside" ]; then \
	     echo "eco-src: $(ECO_PATCH) touches files outside rtl/, model/, tb/ and design.json:" $$outside; \
	     rm -rf $(ECO_SOURCE).new; exit 1; \
	 fi
endif
	python3 scripts/eco_design.py $(ECO_SOURCE).new $(ECO_SOURCE) || { rm -rf $(ECO_SOURCE).new; exit 1; }
	mv $(ECO_SOURCE).new $(ECO_SOURCE)

eco-src: $(ECO_SOURCE)/design.json
	@echo "eco-src: $(ECO_SOURCE) from the repository$(if $(ECO_PATCH), with $(ECO_PATCH), without a patch)"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Without a patch the copy holds the base's sources, so the base's netlist
# is copied rather than synthesized again. The stamp of an earlier patch is
# removed, so that a patch added later is synthesized.
eco-synth: eco-src
ifneq ($(ECO_PATCH),)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) DESIGN_JSON=$(ECO_SOURCE)/design.json
else
	@$(MAKE) --no-print-directory synth
	@mkdir -p $(ECO_SYNTH)
	@rm -f $(ECO_SYNTH)/inputs.sha
	@cmp -s $(SYNTH_DIR)/ftu.v $(ECO_SYNTH)/ftu.v || cp $(SYNTH_DIR)/ftu.v $(ECO_SYNTH)/ftu.v
	@echo "eco-synth: no eco/$(ECO).patch, so $(ECO_SYNTH)/ftu.v is the base's $(SYNTH_DIR)/ftu.v"
endif

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The copy's bench, with the run list and pass rule of make sim
eco-sim: eco-src
	@$(MAKE) --no-print-directory sim SIM_ROOT=$(ECO_SOURCE) SIM_DIR=$(ECO_WORK)/sim

# Mutants of the changed logic, each of which the copy's bench must catch,
# and a null mutant that it must pass
ECO_MUTANTS := $(wildcard eco/$(ECO)_mutants)

eco-mutants: eco-src
	@test -n "$(ECO_MUTANTS)" || { echo "eco-mutants: no folder eco/$(ECO)_mutants"; exit 2; }
	scripts/eco_mutants.sh $(ECO_SOURCE) $(ECO_MUTANTS) $(ECO_WORK)/mutants

# ----------------------------------------------------------------------------
# Checks on the variant's layout
# ----------------------------------------------------------------------------

# The netlist runs take their testbenches from the repository's sim/, which
# the patch does not touch.
ECO_MEASURE := MEASURE_DEF=$(ECO_DIR)/ftu.def MEASURE_NAME=eco-$(ECO) \
               MEASURE_ECO_REPORT=$(ECO_DIR)/eco.rpt
ECO_GATESIM := GATESIM_DEF=$(ECO_DIR)/ftu.def GATESIM_NAME=eco-$(ECO) \
               GATESIM_SRAM=$(ECO_SOURCE)/tb/models/fakeram_256x128.v
ECO_RESET4  := $(ECO_GATESIM) DESIGN_JSON=$(ECO_SOURCE)/design.json RESET4_NETLIST=$(ECO_DIR)/ftu.v \
               RESET4_CELLS=$(ECO_SOURCE)/tb/models/asap7_cells.v

eco-measure:
	@$(MAKE) --no-print-directory measure $(ECO_MEASURE)

.PHONY: eco-src eco-synth eco-sim eco-mutants eco-measure
