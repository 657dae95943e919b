# ----------------------------------------------------------------------------
# Makefile  Boatbill-FTU build, checks and hand-off views
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
THREADS ?= 8
BUILD   := build

.DEFAULT_GOAL := help

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp holds a digest of the listed files and is rewritten only when
# that digest changes, so its time moves only with content. Two makes that
# run side by side (the landing checks do) may renew one stamp at once: each
# writes its own temporary file and renames it, so neither loses the other's.

$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D); new=$@.$$$$.new; \
	 cat $(sort $(STAMP_$*)) | sha256sum > $$new; \
	 if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

FORCE:
.PHONY: FORCE

# DESIGN_JSON names another design description, such as that of an ECO's
# patched copy, whose RTL the synthesis and reset targets then take.
DESIGN_JSON ?= design.json
RTL_FILES   := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

include mk/model.mk
include tools/sim.mk
include tools/synth.mk
include tools/layout.mk
include tools/eco.mk
include tools/gatesim.mk
include tools/handoff.mk
include mk/measure.mk
include mk/eco_variant.mk
include mk/checks.mk

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

# Every step runs even after a failure, so that one landing shows every miss.
# The last line counts the steps in the usual 'N passed, N failed' form.
SIGNOFF_CONFIG := signoff/ftu.toml
CI_FUNCTION    := lock,design,bench,mutants
CI_LOG         := $(BUILD)/ci

ci:
	@mkdir -p $(CI_LOG)
	@rm -f $(CI_LOG)/*.status
	-@$(MAKE) --no-print-directory model
	-@$(MAKE) --no-print-directory -j4 ci-function ci-implementation ci-runs
	@passed=$$(grep -l '^0$$' $(CI_LOG)/*.status | wc -l); \
	 failed=$$(grep -L '^0$$' $(CI_LOG)/*.status | wc -l); \
	 for status in $(CI_LOG)/*.status; do \
	   printf '%-20s %s\n' $$(basename $$status .status) $$(test "$$(cat $$status)" = 0 && echo PASS || echo FAIL); \
	 done; \
	 echo "ci: $$passed passed, $$failed failed"; \
	 test $$failed -eq 0 -a $$passed -eq $(CI_STEPS)

# One step: its output goes to a log and to the console, its exit code to a status file.
ci_step = { $(2); } > $(CI_LOG)/$(1).log 2>&1; echo $$? > $(CI_LOG)/$(1).status; \
          cat $(CI_LOG)/$(1).log

CI_STEPS := 10

ci-function:
	@$(call ci_step,function,$(MAKE) --no-print-directory model && signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION) -j 4 --out $(BUILD)/signoff/ci-function)

# Every run of the testbench, with the clock mux probe that the sign-off
# command's bench may not use (the changed-back select of clock_bounce)
ci-runs:
	@$(call ci_step,bench-runs,$(MAKE) --no-print-directory sim)

# Synthesis, the reset reach check of its netlist with the check's own
# self-test, the layout through detailed routing with the placement and flow
# gates, the early sign-off on the placed DEF, and the proofs of the
# synthesized and the routed netlist against the RTL. A step that fails
# leaves the later ones to fail on their missing inputs. The early sign-off
# and the routing both start from the placed layout and run side by side:
# since shift mode times the capture, the early sign-off's timing audit of
# that mode takes about 13 minutes.
ci-implementation:
	@$(call ci_step,synthesis,$(MAKE) --no-print-directory synth)
	@$(call ci_step,reset-reach,$(MAKE) --no-print-directory reset-reach-selftest && \
	    $(MAKE) --no-print-directory reset-reach)
	@$(call ci_step,engine,$(MAKE) --no-print-directory sim-engine)
	@$(call ci_step,equivalence,$(MAKE) --no-print-directory equivalence)
	@$(call ci_step,placement,$(MAKE) --no-print-directory place)
	-@$(MAKE) --no-print-directory -j2 ci-early ci-routing

ci-early:
	@$(call ci_step,early,signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DEF)/3_place.def --out $(BUILD)/signoff/ci-early)

ci-routing:
	@$(call ci_step,routing,$(MAKE) --no-print-directory flow-gate)
	@$(call ci_step,equivalence-final,$(MAKE) --no-print-directory equivalence \
	    EQ_NETLIST=$(LAYOUT_FINAL)/ftu.v EQ_DIR=$(BUILD)/eqfinal)

.PHONY: ci ci-function ci-implementation ci-runs ci-early ci-routing

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Rebuilds what has changed, from synthesis to the GDS, then runs the flow
# gate, the own measurements and netlist simulations, builds and checks the
# hand-off views, and runs the sign-off command, whose rebuilt check holds
# the committed views to the ones just built. Each ECO of ECO_SIGNOFF then
# gets its own sign-off on that base (make eco-signoff). Every step runs
# after a failure too, and the last lines name each. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv from the base's run alone.
SIGNOFF_STEPS := $(BUILD)/signoff-steps
SIGNOFF_OUT   := $(BUILD)/signoff/ftu
SIGNOFF_FLAGS ?=
ECO_SIGNOFF   ?=

# One step in the folder given: its output goes to a log and the console,
# its exit code to a status file.
run_step     = { $(3); } > $(1)/$(2).log 2>&1; echo $$? > $(1)/$(2).status; tail -25 $(1)/$(2).log
step_verdicts = for status in $(1)/*.status; do \
                  printf '%-14s %s\n' $$(basename $$status .status) $$(test "$$(cat $$status)" = 0 && echo PASS || echo FAIL); \
                done
signoff_step = $(call run_step,$(SIGNOFF_STEPS),$(1),$(2))

signoff:
	@mkdir -p $(SIGNOFF_STEPS)
	@rm -f $(SIGNOFF_STEPS)/*.status
	@$(call signoff_step,model,$(MAKE) --no-print-directory model)
	@$(call signoff_step,synthesis,$(MAKE) --no-print-directory synth)
	@$(call signoff_step,reset-reach,$(MAKE) --no-print-directory reset-reach)
	@$(call signoff_step,layout,$(MAKE) --no-print-directory flow-gate)
	@$(call signoff_step,measurement,$(MAKE) --no-print-directory measure)
	@$(call signoff_step,switch-ss,$(MAKE) --no-print-directory gatesim-switch GATESIM_CORNER=ss)
	@$(call signoff_step,switch-ff,$(MAKE) --no-print-directory gatesim-switch GATESIM_CORNER=ff)
	@$(call signoff_step,scan-shift,$(MAKE) --no-print-directory gatesim-scan GATESIM_CORNER=ss)
	@$(call signoff_step,reset4,$(MAKE) --no-print-directory reset4)
	@$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff)
	@$(call signoff_step,handoff-check,$(MAKE) --no-print-directory handoff-check)
	@$(call signoff_step,signoff,signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT))
	@$(foreach eco,$(ECO_SIGNOFF),$(call signoff_step,eco-$(eco),$(MAKE) --no-print-directory eco-signoff ECO=$(eco));)
	@$(call step_verdicts,$(SIGNOFF_STEPS))
	@tail -1 $(SIGNOFF_STEPS)/signoff.log
	@$(foreach eco,$(ECO_SIGNOFF),printf 'eco-%s: ' $(eco); tail -1 $(BUILD)/eco/$(eco)/steps/signoff.log 2>/dev/null || echo "no verdict";)
	@! grep -L '^0$$' $(SIGNOFF_STEPS)/*.status | grep -q .

# ----------------------------------------------------------------------------
# Sign-off of an ECO
# ----------------------------------------------------------------------------

# make eco-checks ECO=NAME builds the patched copy, its netlist and the
# variant's layout, then runs on the variant the own measurements and
# netlist simulations that make signoff runs on the base, and builds the
# hand-off views from the variant in a build folder of their own, which the
# ECO's rebuilt check holds its committed views (views/NAME/) to. make eco-signoff
# ECO=NAME adds the sign-off command on signoff/ftu_eco.toml.
ECO_STEPS         := $(ECO_WORK)/steps
ECO_CONFIG        := signoff/ftu_eco.toml
ECO_OUT           := $(BUILD)/signoff/eco-$(ECO)
ECO_SIGNOFF_FLAGS ?=

eco_step = $(call run_step,$(ECO_STEPS),$(1),$(2))

define eco_check_steps
@mkdir -p $(ECO_STEPS)
@rm -f $(ECO_STEPS)/*.status
@$(call eco_step,source,$(MAKE) --no-print-directory eco-src)
@$(call eco_step,synthesis,$(MAKE) --no-print-directory eco-synth)
@$(call eco_step,layout,$(MAKE) --no-print-directory eco)
$(if $(ECO_MUTANTS),@$(call eco_step,mutants,$(MAKE) --no-print-directory eco-mutants))
@$(call eco_step,views,$(MAKE) --no-print-directory handoff BUILD=$(ECO_WORK)/views HANDOFF_FINAL=$(ECO_DIR))
@$(call eco_step,views-check,$(MAKE) --no-print-directory handoff-check BUILD=$(ECO_WORK)/views HANDOFF_FINAL=$(ECO_DIR))
@$(call eco_step,measurement,$(MAKE) --no-print-directory eco-measure)
@$(call eco_step,switch-ss,$(MAKE) --no-print-directory gatesim-switch GATESIM_CORNER=ss $(ECO_GATESIM))
@$(call eco_step,switch-ff,$(MAKE) --no-print-directory gatesim-switch GATESIM_CORNER=ff $(ECO_GATESIM))
@$(call eco_step,scan-shift,$(MAKE) --no-print-directory gatesim-scan GATESIM_CORNER=ss $(ECO_GATESIM))
@$(call eco_step,reset4,$(MAKE) --no-print-directory reset4 $(ECO_RESET4))
endef

eco-checks:
	$(eco_check_steps)
	@$(call step_verdicts,$(ECO_STEPS))
	@! grep -L '^0$$' $(ECO_STEPS)/*.status | grep -q .

eco-signoff:
	$(eco_check_steps)
	@$(call eco_step,signoff,signoff run $(ECO_CONFIG) -D eco=$(ECO) $(ECO_SIGNOFF_FLAGS) --out $(ECO_OUT))
	@$(call step_verdicts,$(ECO_STEPS))
	@tail -1 $(ECO_STEPS)/signoff.log
	@! grep -L '^0$$' $(ECO_STEPS)/*.status | grep -q .

.PHONY: signoff eco-checks eco-signoff

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------

help:
	@echo "make ci        checks run at every landing"
	@echo "make sim       testbench runs"
	@echo "make synth     synthesis"
	@echo "make place     flow through placement"
	@echo "make signoff   full rebuild and sign-off"
	@echo "make handoff   hand-off views from the final layout"
	@echo "make handoff-check  abstract and LEF checks of the views"
	@echo "make eco ECO=NAME   metal-only ECO of eco/NAME.eco on the final layout"
	@echo "make eco-picture ECO=NAME  layout picture of the ECO variant"
	@echo "make eco-src ECO=NAME      copy of the sources with eco/NAME.patch applied"
	@echo "make eco-synth ECO=NAME    synthesis of that copy"
	@echo "make eco-sim ECO=NAME      testbench runs of that copy"
	@echo "make eco-checks ECO=NAME   own measurements and netlist runs of the ECO"
	@echo "make eco-signoff ECO=NAME  those and the ECO's sign-off"

.PHONY: help
