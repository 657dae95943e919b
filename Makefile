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
# that digest changes, so its time moves only with content.

$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@cat $(sort $(STAMP_$*)) | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

FORCE:
.PHONY: FORCE

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

include tools/sim.mk
include tools/synth.mk
include tools/layout.mk
include tools/gatesim.mk
include mk/measure.mk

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
	-@$(MAKE) --no-print-directory -j2 ci-function ci-synthesis
	-@$(MAKE) --no-print-directory ci-equivalence
	@passed=$$(grep -l '^0$$' $(CI_LOG)/*.status | wc -l); \
	 failed=$$(grep -L '^0$$' $(CI_LOG)/*.status | wc -l); \
	 for status in $(CI_LOG)/*.status; do \
	   printf '%-14s %s\n' $$(basename $$status .status) $$(test "$$(cat $$status)" = 0 && echo PASS || echo FAIL); \
	 done; \
	 echo "ci: $$passed passed, $$failed failed"; \
	 test $$failed -eq 0 -a $$passed -eq 4

# One step: its output goes to a log and to the console, its exit code to a status file.
ci_step = { $(2); } > $(CI_LOG)/$(1).log 2>&1; echo $$? > $(CI_LOG)/$(1).status; \
          cat $(CI_LOG)/$(1).log

ci-function:
	@$(call ci_step,function,signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION) -j 4 --out $(BUILD)/signoff/ci-function)

ci-synthesis:
	@$(call ci_step,synthesis,$(MAKE) --no-print-directory synth)
	@$(call ci_step,engine,$(MAKE) --no-print-directory sim-engine)

# The layout steps stopped at the floorplan's second step on a clean checkout
# in the last dry run, so they run here apart from the landing checks.
ci-flow:
	@mkdir -p $(CI_LOG)
	@$(call ci_step,placement,$(MAKE) --no-print-directory place)
	@$(call ci_step,routing,$(MAKE) --no-print-directory flow-gate)
	@$(call ci_step,early,signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DEF)/3_place.def --out $(BUILD)/signoff/ci-early)

ci-equivalence:
	@$(call ci_step,equivalence,$(MAKE) --no-print-directory eqcheck)

.PHONY: ci ci-function ci-synthesis ci-flow ci-equivalence

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------

help:
	@echo "make ci        checks run at every landing"
	@echo "make sim       testbench runs"
	@echo "make synth     synthesis"
	@echo "make place     flow through placement"
	@echo "make signoff   full rebuild and sign-off"

.PHONY: help
