# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of the routed block and their checks
# ----------------------------------------------------------------------------

BUILD ?= build

# ----------------------------------------------------------------------------
# Tools and settings
# ----------------------------------------------------------------------------

# laypnr reads its own final database and writes the abstracts, netlists and
# constraints. OpenROAD reads the final DEF: it extracts the SPEF as the
# sign-off command does and times the flat block for the abstract check, in
# which the open timer times each abstract.
HANDOFF_TOOL      ?= /usr/local/bin/laypnr
HANDOFF_EXTRACTOR ?= openroad
HANDOFF_FLAT      ?= openroad
HANDOFF_WRAPPER   ?= sta
HANDOFF_PYTHON    ?= python3
HANDOFF_THREADS   ?= 4
HANDOFF_JOBS      ?= 2

HANDOFF_FINAL   ?= $(BUILD)/flow/final
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff-work
HANDOFF_MODES   := fast slow shift
HANDOFF_CORNERS := ss ff
HANDOFF_CONFIG  := signoff/ftu.toml

HANDOFF_SCRIPTS := scripts/handoff
HANDOFF_SETUP   := tools/handoff_timer.tcl
HANDOFF_PDK_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

HANDOFF_RUN = FLOW_HOME=$(FLOW_HOME) HANDOFF_LIBERTY=$(HANDOFF_WORK)/liberty \
              HANDOFF_CONSTRAINTS=$(HANDOFF_WORK)/constraints HANDOFF_TIMER_SETUP=$(HANDOFF_SETUP)

HANDOFF_LIBS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ftu_$(mode)_$(corner).lib))
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/ftu_$(mode).sdc)
HANDOFF_SPEFS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ftu_$(corner).spef)
HANDOFF_VIEWS   := $(HANDOFF_DIR)/ftu.odb $(HANDOFF_DIR)/ftu.gds $(HANDOFF_DIR)/ftu.lef \
                   $(HANDOFF_DIR)/ftu.v $(HANDOFF_DIR)/ftu_physical.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS)

# Sequential libraries whose clock gate arcs lose their when condition, as
# the sign-off command reads them: the timer otherwise passes no rising edge
# through a gate whose enable or test enable is held at 1, and the shift
# mode's gated registers would be left untimed.
HANDOFF_SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach tag,SS FF,$(HANDOFF_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(tag)_nldm_220123.lib))

# The mode files without their driving cells, which name the slow library
# and would enter every arc of the abstracts
HANDOFF_CONSTRAINTS := $(patsubst constraints/%,$(HANDOFF_WORK)/constraints/%,$(wildcard constraints/*.sdc))

# Each view records the commit that it was built from, for the manifest
handoff_commit = mkdir -p $(HANDOFF_WORK)/commits; \
                 { git rev-parse HEAD; git diff --quiet HEAD -- || echo with-changes; } | paste -sd' ' \
                 > $(HANDOFF_WORK)/commits/$(notdir $(1))

# A run's output goes to its log, whose error lines show when it fails
handoff_log = > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || { grep -E 'ERROR|Error' $(HANDOFF_WORK)/logs/$(1).log; exit 1; }

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The final files are never targets here, so that no rule of the layout flow
# runs: a stamp that cannot read one of them stops the build.
STAMP_handoff_odb     := $(HANDOFF_FINAL)/ftu.odb
STAMP_handoff_def     := $(HANDOFF_FINAL)/ftu.def
STAMP_handoff_gds     := $(HANDOFF_FINAL)/ftu.gds
STAMP_handoff_lef     := $(BUILD)/stamps/handoff_odb.sha $(HANDOFF_SCRIPTS)/lef.tcl $(HANDOFF_SCRIPTS)/libraries.tcl
STAMP_handoff_netlist := $(BUILD)/stamps/handoff_odb.sha $(HANDOFF_SCRIPTS)/netlist.tcl $(HANDOFF_SCRIPTS)/libraries.tcl
STAMP_handoff_spef    := $(BUILD)/stamps/handoff_def.sha $(HANDOFF_SCRIPTS)/spef.tcl $(HANDOFF_SCRIPTS)/libraries.tcl
STAMP_handoff_timing  := $(BUILD)/stamps/handoff_odb.sha $(BUILD)/stamps/handoff_spef.sha \
                         $(HANDOFF_SCRIPTS)/libraries.tcl $(HANDOFF_SETUP) $(HANDOFF_SEQ_LIBS) $(HANDOFF_CONSTRAINTS)
STAMP_handoff_sdc     := $(BUILD)/stamps/handoff_timing.sha $(HANDOFF_SCRIPTS)/sdc.tcl
STAMP_handoff_liberty := $(BUILD)/stamps/handoff_timing.sha $(HANDOFF_SCRIPTS)/liberty.tcl

$(BUILD)/stamps/handoff_lef.sha $(BUILD)/stamps/handoff_netlist.sha: $(BUILD)/stamps/handoff_odb.sha
$(BUILD)/stamps/handoff_spef.sha: $(BUILD)/stamps/handoff_def.sha
$(BUILD)/stamps/handoff_timing.sha: $(BUILD)/stamps/handoff_odb.sha $(BUILD)/stamps/handoff_spef.sha \
                                    $(HANDOFF_SEQ_LIBS) $(HANDOFF_CONSTRAINTS)
$(BUILD)/stamps/handoff_sdc.sha $(BUILD)/stamps/handoff_liberty.sha: $(BUILD)/stamps/handoff_timing.sha

$(HANDOFF_WORK)/liberty/%.lib: $(HANDOFF_PDK_LIB)/%.lib
	@mkdir -p $(@D)
	awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational_fall;/ \
	     { previous = $$0; next } { print; previous = $$0 }' $< > $@.new
	@test $$(($$(wc -l < $<) - $$(wc -l < $@.new))) -gt 0 || { echo "handoff: no clock gate arc changed in $<"; exit 1; }
	mv $@.new $@

$(HANDOFF_WORK)/constraints/%.sdc: FORCE
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' constraints/$*.sdc > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/ftu.odb: $(BUILD)/stamps/handoff_odb.sha
	@mkdir -p $(@D)
	cp $(HANDOFF_FINAL)/ftu.odb $@
	@$(call handoff_commit,$@)

$(HANDOFF_DIR)/ftu.gds: $(BUILD)/stamps/handoff_gds.sha
	@mkdir -p $(@D)
	cp $(HANDOFF_FINAL)/ftu.gds $@
	@$(call handoff_commit,$@)

$(HANDOFF_DIR)/ftu.lef: $(BUILD)/stamps/handoff_lef.sha
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(HANDOFF_RUN) HANDOFF_DATABASE=$(HANDOFF_FINAL)/ftu.odb HANDOFF_LEF=$@ \
	    $(HANDOFF_TOOL) -threads $(HANDOFF_THREADS) -exit -no_init $(HANDOFF_SCRIPTS)/lef.tcl $(call handoff_log,lef)
	@grep '^LEF:' $(HANDOFF_WORK)/logs/lef.log
	@$(call handoff_commit,$@)

$(HANDOFF_DIR)/ftu.v $(HANDOFF_DIR)/ftu_physical.v &: $(BUILD)/stamps/handoff_netlist.sha
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(HANDOFF_RUN) HANDOFF_DATABASE=$(HANDOFF_FINAL)/ftu.odb HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(HANDOFF_TOOL) -threads $(HANDOFF_THREADS) -exit -no_init $(HANDOFF_SCRIPTS)/netlist.tcl $(call handoff_log,netlist)
	@$(call handoff_commit,$(HANDOFF_DIR)/ftu.v)
	@$(call handoff_commit,$(HANDOFF_DIR)/ftu_physical.v)

$(HANDOFF_SPEFS) &: $(BUILD)/stamps/handoff_spef.sha
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(HANDOFF_RUN) HANDOFF_DEF=$(HANDOFF_FINAL)/ftu.def HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(HANDOFF_EXTRACTOR) -threads $(HANDOFF_THREADS) -exit -no_init $(HANDOFF_SCRIPTS)/spef.tcl $(call handoff_log,spef)
	@$(foreach spef,$(HANDOFF_SPEFS),$(call handoff_commit,$(spef));)

$(HANDOFF_DIR)/ftu_%.sdc: $(BUILD)/stamps/handoff_sdc.sha $(HANDOFF_DIR)/ftu_ss.spef
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(HANDOFF_RUN) HANDOFF_MODE=$* HANDOFF_DATABASE=$(HANDOFF_FINAL)/ftu.odb HANDOFF_SPEF=$(HANDOFF_DIR)/ftu_ss.spef \
	    HANDOFF_OUT=$@ $(HANDOFF_TOOL) -threads $(HANDOFF_THREADS) -exit -no_init $(HANDOFF_SCRIPTS)/sdc.tcl \
	    $(call handoff_log,sdc_$*)
	@$(call handoff_commit,$@)

# One session for each mode and corner
$(HANDOFF_LIBS): $(HANDOFF_DIR)/ftu_%.lib: $(BUILD)/stamps/handoff_liberty.sha $(HANDOFF_SPEFS)
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(HANDOFF_RUN) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	    HANDOFF_DATABASE=$(HANDOFF_FINAL)/ftu.odb HANDOFF_SPEF=$(HANDOFF_DIR)/ftu_$(word 2,$(subst _, ,$*)).spef \
	    HANDOFF_OUT=$@ $(HANDOFF_TOOL) -threads $(HANDOFF_THREADS) -exit -no_init $(HANDOFF_SCRIPTS)/liberty.tcl \
	    $(call handoff_log,liberty_$*)
	@grep '^Liberty:' $(HANDOFF_WORK)/logs/liberty_$*.log
	@$(call handoff_commit,$@)

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_SCRIPTS)/manifest.sh
	bash $(HANDOFF_SCRIPTS)/manifest.sh $(HANDOFF_DIR) $(HANDOFF_WORK)/commits $(notdir $(HANDOFF_VIEWS)) > $@.new
	mv $@.new $@

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/manifest.txt

# The views are built two sessions at a time
handoff:
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views
	@cat $(HANDOFF_DIR)/manifest.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The abstract check times the flat block in each mode and corner; every run
# leaves its report and exit code, and the summary fails on any that failed
# or could not run.
HANDOFF_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

handoff_check_abstract = $(HANDOFF_RUN) $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check_abstract.py \
    --mode $(1) --corner $(2) --abstract $(3) --sdc $(HANDOFF_DIR)/ftu_$(1).sdc \
    --def $(HANDOFF_FINAL)/ftu.def --spef $(HANDOFF_DIR)/ftu_$(2).spef --config $(HANDOFF_CONFIG) \
    --flat-timer $(HANDOFF_FLAT) --wrapper-timer $(HANDOFF_WRAPPER) --threads $(HANDOFF_THREADS) --out $(4)

$(HANDOFF_WORK)/check/%.log: FORCE
	@mkdir -p $(@D)
	@$(call handoff_check_abstract,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(HANDOFF_DIR)/ftu_$*.lib,$(HANDOFF_WORK)/check/$*) \
	    > $@ 2>&1; echo $$? > $(basename $@).rc
	@grep -E '^ABSTRACT' $@ || tail -5 $@

handoff-check-abstract: $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_SPEFS)
	@rm -f $(HANDOFF_WORK)/check/*.rc
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(foreach check,$(HANDOFF_CHECKS),$(HANDOFF_WORK)/check/$(check).log)
	@failed=0; \
	 for check in $(HANDOFF_CHECKS); do \
	     test "$$(cat $(HANDOFF_WORK)/check/$$check.rc 2>/dev/null)" = 0 || failed=1; \
	 done; \
	 test $$failed = 0 && echo "ABSTRACT CHECK PASS" || { echo "ABSTRACT CHECK FAIL"; exit 1; }

handoff-check-lef: $(HANDOFF_DIR)/ftu.lef
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check_lef.py --lef $< --def $(HANDOFF_FINAL)/ftu.def

handoff-check:
	@status=0; \
	 $(MAKE) --no-print-directory handoff-check-lef || status=1; \
	 $(MAKE) --no-print-directory handoff-check-abstract || status=1; \
	 exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each check must fail on its bad input from tests/cases: the fast abstract
# at SS without the setup arc of desc_valid, the shift abstract in place of
# the fast one, and a LEF with one pin moved. The target passes when all
# three checks fail and name what is wrong.
HANDOFF_CASES := $(HANDOFF_WORK)/cases

handoff-cases: $(HANDOFF_DIR)/ftu_fast_ss.lib $(HANDOFF_DIR)/ftu_shift_ss.lib $(HANDOFF_DIR)/ftu_fast.sdc $(HANDOFF_DIR)/ftu.lef
	@mkdir -p $(HANDOFF_CASES)
	@tclsh tests/cases/abstract_drop_arc.tcl desc_valid setup_rising $(HANDOFF_DIR)/ftu_fast_ss.lib $(HANDOFF_CASES)/drop_arc.lib
	@tclsh tests/cases/lef_moved_pin.tcl desc_data[5] $(HANDOFF_DIR)/ftu.lef $(HANDOFF_CASES)/moved_pin.lef
	@seen=0; \
	 $(call handoff_check_abstract,fast,ss,$(HANDOFF_CASES)/drop_arc.lib,$(HANDOFF_CASES)/drop_arc) \
	     > $(HANDOFF_CASES)/drop_arc.log 2>&1; \
	 test $$? = 1 && grep -q 'FAIL desc_valid setup' $(HANDOFF_CASES)/drop_arc.log && seen=$$((seen + 1)); \
	 grep -E '^(ABSTRACT|  FAIL desc_valid)' $(HANDOFF_CASES)/drop_arc.log; \
	 $(call handoff_check_abstract,fast,ss,$(HANDOFF_DIR)/ftu_shift_ss.lib,$(HANDOFF_CASES)/wrong_mode) \
	     > $(HANDOFF_CASES)/wrong_mode.log 2>&1; \
	 test $$? = 1 && seen=$$((seen + 1)); \
	 grep -E '^ABSTRACT' $(HANDOFF_CASES)/wrong_mode.log; \
	 $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check_lef.py --lef $(HANDOFF_CASES)/moved_pin.lef --def $(HANDOFF_FINAL)/ftu.def \
	     > $(HANDOFF_CASES)/moved_pin.log 2>&1; \
	 test $$? = 1 && grep -q 'desc_data\[5\]' $(HANDOFF_CASES)/moved_pin.log && seen=$$((seen + 1)); \
	 grep -E '^(LEF|  FAIL)' $(HANDOFF_CASES)/moved_pin.log; \
	 echo "handoff-cases: $$seen of 3 checks failed on their bad inputs"; \
	 test $$seen = 3

.PHONY: handoff handoff-views handoff-check handoff-check-abstract handoff-check-lef handoff-cases

# ----------------------------------------------------------------------------
# Port path of two layouts
# ----------------------------------------------------------------------------

# make handoff-port-path PORT=NAME [MODE=fast CORNER=ss] times the setup
# and hold paths of one port on the base's views and on an ECO's (ECO=NAME,
# built by make eco-checks), as the abstracts time them, and gives the
# parasitics of every net of both reports that moved (run record r10,
# section 5). The reports go to build/diagnose/port/.
PORT   ?=
MODE   ?= fast
CORNER ?= ss
PORT_WORK := $(BUILD)/diagnose/port
port_path_run = FLOW_HOME=$(FLOW_HOME) HANDOFF_LIBERTY=$(2)-work/liberty HANDOFF_CONSTRAINTS=$(2)-work/constraints \
                HANDOFF_TIMER_SETUP=$(HANDOFF_SETUP) HANDOFF_MODE=$(MODE) HANDOFF_CORNER=$(CORNER) \
                HANDOFF_DATABASE=$(2)/ftu.odb HANDOFF_SPEF=$(2)/ftu_$(CORNER).spef DIAGNOSE_PORT='$(PORT)' \
                DIAGNOSE_OUT=$(PORT_WORK)/$(1).rpt $(HANDOFF_TOOL) -threads $(HANDOFF_THREADS) -exit -no_init \
                scripts/diagnose/port_path.tcl > $(PORT_WORK)/$(1).log 2>&1 \
                || { tail -5 $(PORT_WORK)/$(1).log; exit 1; }

handoff-port-path:
	@test -n "$(PORT)" -a -n "$(ECO)" || { echo "handoff-port-path: give PORT=NAME and ECO=NAME"; exit 2; }
	@mkdir -p $(PORT_WORK)
	@$(call port_path_run,base,$(BUILD)/handoff)
	@$(call port_path_run,eco,$(BUILD)/eco/$(ECO)/views/handoff)
	@diff $(PORT_WORK)/base.rpt $(PORT_WORK)/eco.rpt | grep -E '^[<>] ' | grep -v 'clkbuf' || true
	@set -o pipefail; nets=$$(awk '/\(net\)$$/ {print $$1}' $(PORT_WORK)/eco.rpt | sort -u); \
	 for side in base:$(BUILD)/handoff eco:$(BUILD)/eco/$(ECO)/views/handoff; do \
	     echo "== $${side%%:*}"; \
	     $(HANDOFF_PYTHON) scripts/diagnose/spef_nets.py $${side#*:}/ftu_$(CORNER).spef $$nets \
	         | awk '/^NET/ {shown = 0; print; next} shown < 3 {print; shown++}' || exit 1; \
	 done

.PHONY: handoff-port-path
