# ============================================================================
# sim.mk
# Testbench builds and runs in Verilator and Poppy
# ============================================================================

SIM_DIR     ?= $(BUILD)/sim
SIM_TOP     ?= argus_sf_tb
SIM_PERIOD  ?= 0.714
SIM_THREADS ?= 4
SIM_RTL     ?= rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS  ?= tb/models/icg_cell_model.sv tb/models/ao21_cell_model.sv tb/models/fakeram7_64x256.sv
SIM_BENCH   ?= $(shell cat tb/files.f)
SIM_SOURCES  = $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)

# Runs and their seeds, as the sign-off bench entry lists them
SIM_RUNS ?= full_load:1 idle:1 quarter:1 latency:1 random_backpressure:1 hazards:3 \
            far_stream:1 isolated:2 reset_core:4 reset_cfg:5 reset_both:6 registers:7 \
            inflight_fill:8 response_stall:9 reset_cfg_after_snapshot:10

TEST ?= full_load
SEED ?= 1

SIM_VERILATOR = $(SIM_DIR)/verilator/$(SIM_TOP)

.PHONY: sim-build sim-run sim-all sim-poppy sim-poppy-all sim-four-state

# ----------------------------------------------------------------------------
# Verilator, two-state, as sign-off builds it
# ----------------------------------------------------------------------------

$(SIM_VERILATOR): $(SIM_SOURCES) tb/files.f
	mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(SIM_TOP) -j $(SIM_THREADS) -Mdir $(SIM_DIR)/verilator \
	  -o $(SIM_TOP) $(SIM_SOURCES) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || (tail -40 $(SIM_DIR)/verilator/build.log; exit 1)

sim-build: $(SIM_VERILATOR)

sim-run: $(SIM_VERILATOR)
	$(SIM_VERILATOR) +test=$(TEST) +seed=$(SEED) +period_ns=$(SIM_PERIOD)

sim-all: $(SIM_VERILATOR)
	mkdir -p $(SIM_DIR)/logs
	@status=0; for run in $(SIM_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  start=$$(date +%s.%N); \
	  $(SIM_VERILATOR) +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD) \
	    > $(SIM_DIR)/logs/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep '^BENCH' $(SIM_DIR)/logs/$$test.log | tail -1); \
	  printf '%-20s %-11s %6.2f s  %s\n' $$test "$$verdict" $$(echo "$$end - $$start" | bc) \
	    "$$(grep -h '^FIGURE' $(SIM_DIR)/logs/$$test.log | tr '\n' ' ')"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Poppy, four-state, from unknown flop and memory contents
# ----------------------------------------------------------------------------

sim-poppy: $(SIM_SOURCES)
	mkdir -p $(SIM_DIR)/poppy
	printf '$(CURDIR)/%s\n' $(SIM_SOURCES) > $(SIM_DIR)/poppy/files.f
	poppy sim -f $(SIM_DIR)/poppy/files.f --top $(SIM_TOP) --seed $(SEED) \
	  --timescale 1ns/1ps --threads $(SIM_THREADS) \
	  +test=$(TEST) +seed=$(SEED) +period_ns=$(SIM_PERIOD)

sim-poppy-all: $(SIM_SOURCES)
	mkdir -p $(SIM_DIR)/poppy/logs
	printf '$(CURDIR)/%s\n' $(SIM_SOURCES) > $(SIM_DIR)/poppy/files.f
	@status=0; for run in $(SIM_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  poppy sim -f $(SIM_DIR)/poppy/files.f --top $(SIM_TOP) --seed $$seed \
	    --timescale 1ns/1ps --threads $(SIM_THREADS) \
	    +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/poppy/logs/$$test.log 2>&1; \
	  verdict=$$(grep '^BENCH' $(SIM_DIR)/poppy/logs/$$test.log | tail -1); \
	  printf '%-20s %s\n' $$test "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# The slice's own bench, in both simulators
# ----------------------------------------------------------------------------
SLICE_SIM_BENCH ?= tb/sf_ref_model.sv tb/sf_slice_tb.sv
SLICE_SIM_RUNS  ?= full_load:1 lookup_stream:2 update_stream:3 same_set:4 random_backpressure:5 \
                   early_requests:6 reset_mid_traffic:7 init_timing:8 isolated:9 every_bucket:10 \
                   random_resets:11 response_stall:12
SLICE_SIM_ARGS   = SIM_TOP=sf_slice_tb SIM_BENCH="$(SLICE_SIM_BENCH)" SIM_DIR=$(BUILD)/sim_slice \
                   SIM_RUNS="$(SLICE_SIM_RUNS)"

.PHONY: sim-sf_slice sim-four-state-sf_slice

sim-sf_slice:
	$(MAKE) -s sim-all $(SLICE_SIM_ARGS)

sim-four-state-sf_slice:
	$(MAKE) -s sim-poppy-all $(SLICE_SIM_ARGS)

# Every run of both benches in four-state simulation, under the project's own name
sim-four-state: sim-poppy-all sim-four-state-sf_slice
