# ----------------------------------------------------------------------------
# sim.mk  Simulation targets for the testbench and engine test
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Sources and settings
# ----------------------------------------------------------------------------

# SIM_ROOT names another folder that holds rtl/, model/ and tb/, such as an
# ECO's patched copy; empty, the repository's own are used.
SIM_ROOT       ?=
SIM_FROM       := $(if $(SIM_ROOT),$(SIM_ROOT)/)

SIM_DIR        := build/sim
SIM_RTL        := $(sort $(wildcard $(SIM_FROM)rtl/*.v))
SIM_CELLS      := $(sort $(wildcard $(SIM_FROM)tb/models/*.v))
SIM_BENCH      := $(if $(SIM_ROOT),$(SIM_FROM)model/ftu_model.sv,$(MODEL_BUILT)) $(SIM_FROM)tb/ftu_tb.sv
SIM_ENGINE     := $(if $(SIM_ROOT),$(SIM_FROM)model/ftu_model.sv,$(MODEL_BUILT)) tests/ftu_engine_wrap_tb.sv
SIM_PROBES     := $(SIM_FROM)tb/ftu_mux_probe.sv
SIM_PERIOD_NS  := 0.7407
SIM_THREADS    := 8
SIM_SEED       := 1
SIM_RUNS       := workload hot slow_uniform slow_hot collisions aging flush_hold \
                  backpressure resets reset_min reset_min_slow clock_switch clock_bounce

VERILATOR      ?= verilator
POPPY          ?= poppy
SIM_VFLAGS     := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  --build-jobs $(SIM_THREADS)

# A run passes when the last line before the simulator's own report is
# BENCH PASS and no line says BENCH FAIL.
sim_passed      = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

.PHONY: sim sim-engine sim4

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# sim: every testbench run in Verilator, each with its time; fails if any run fails
sim: $(SIM_DIR)/bench/Vftu_tb
	@status=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  $< +test=$$run +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if $(call sim_passed,$$log); then result=PASS; else result=FAIL; status=1; fi; \
	  printf '%-4s  %-16s %6d ms  %s\n' $$result $$run $$ms "$$(grep -h '^FIGURE' $$log)"; \
	done; \
	exit $$status

# The mux probe binds into the RTL's clock muxes for clock_bounce; the
# sign-off command builds the bench without it.
$(SIM_DIR)/bench/Vftu_tb: $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH) $(SIM_PROBES)
	@mkdir -p $(SIM_DIR)/bench
	$(VERILATOR) $(SIM_VFLAGS) --top-module ftu_tb -Mdir $(SIM_DIR)/bench $^

# sim-engine: the engine test of the overflow records at the counter limits
sim-engine: $(SIM_DIR)/engine/Vftu_engine_wrap_tb
	@log=$(SIM_DIR)/engine.log; \
	$< > $$log 2>&1; \
	if $(call sim_passed,$$log); then echo "PASS  engine"; else echo "FAIL  engine ($$log)"; exit 1; fi

$(SIM_DIR)/engine/Vftu_engine_wrap_tb: $(SIM_RTL) $(SIM_CELLS) $(SIM_ENGINE)
	@mkdir -p $(SIM_DIR)/engine
	$(VERILATOR) $(SIM_VFLAGS) --top-module ftu_engine_wrap_tb -Mdir $(SIM_DIR)/engine $^

# sim4: the workload run in poppy, four-state from unknown register values
sim4:
	@mkdir -p $(SIM_DIR)/poppy
	@log=$(SIM_DIR)/poppy/workload.log; \
	$(POPPY) sim $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH) --top ftu_tb --timescale 1ns/1ps \
	  --threads 4 --cache $(SIM_DIR)/poppy/cache --seed $(SIM_SEED) \
	  +test=workload +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	code=$$?; \
	if [ $$code -eq 0 ] && $(call sim_passed,$$log); then echo "PASS  workload, four-state"; \
	else echo "FAIL  workload, four-state ($$log)"; exit 1; fi
