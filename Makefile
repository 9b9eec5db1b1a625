# ============================================================================
# Makefile
# Build, test and sign-off targets of Argus-SF
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
export TMPDIR ?= /tmp

# The top that the own checks and the hand-off measure: the released one,
# after ECO 1. CHECK_TOP=build/argus_sf measures release 1.1.
ECO1          := $(BUILD)/argus_sf_eco1
CHECK_TOP     ?= $(ECO1)
CHECK_SIGNOFF  = $(BUILD)/signoff/$(notdir $(CHECK_TOP))
CHECK_SRC     ?= $(if $(filter $(ECO1),$(CHECK_TOP)),$(ECO1)/src,.)

include tools/flow.mk
include tools/flow_top.mk
include tools/equivalence_top.mk
include tools/sim.mk
include tools/scan.mk
include tools/power.mk
include tools/handoff.mk
include tools/flat.mk
include mk/model.mk
include mk/hold_report.mk
include tools/eco1.mk
include mk/reset_levels.mk

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------
.PHONY: help ci sim signoff

help:
	@echo "make ci          what continuous integration runs"
	@echo "make sim         every run of both testbenches in two-state simulation"
	@echo "make sim-four-state  the same runs in four-state simulation"
	@echo "make signoff     whole sign-off of the slice, the release 1.1 top and the top after ECO 1"
	@echo "make model       the protocol models (outside CI)"
	@echo "make scan-shift-sf_slice   scan chains of the slice netlist shift as traced"
	@echo "make power-ratios  idle and quarter-rate power over full load, routed slice"
	@echo "make power-ratios-block  the same over the routed top and its eight slices"
	@echo "make activity    gate-level activity of the three power workloads"
	@echo "make ir-budget   static IR of both levels at 1.25 times full load"
	@echo "make ir-maps     drop maps of both levels' rails from their sign-off runs"
	@echo "make handoff     the top's views for chip integration, each read back"
	@echo "make margin-sf_slice  setup slack of the routed slice by path class"
	@echo "make margin-argus_sf  setup and hold slack of the routed top by path group"
	@echo "make hold-report-argus_sf  hold cells of the routed top, chained, grouped and timed"
	@echo "make reset-levels  asynchronous reset levels used as register data or gate enables"

sim: sim-all sim-sf_slice

# ----------------------------------------------------------------------------
# Function at both levels
# ----------------------------------------------------------------------------
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/$*.function

# ----------------------------------------------------------------------------
# Slice layout, through routing, GDS, views and equivalence
# ----------------------------------------------------------------------------
# Routing, slack and the constraints are judged by sign-off, so a router DRC
# marker, negative slack or an unconstrained endpoint fails unless pending
# lists it.
SLICE_LAYOUT_CHECKS ?= placement,macros,grid,structure,routing,slack,electrical,clocks,constrained,sdc,exceptions

ci-slice: gds-sf_slice views-sf_slice equivalence-sf_slice check-floorplan-sf_slice signoff-early-sf_slice $(SRAM_LIB_POWER)
	$(SIGNOFF) run signoff/sf_slice.toml --only $(SLICE_LAYOUT_CHECKS) --out $(BUILD)/signoff/sf_slice.layout

# ----------------------------------------------------------------------------
# Top layout, as far as it reaches
# ----------------------------------------------------------------------------
# The top's layout checks, own scripts included, pass only where the pending
# list holds their misses
TOP_LAYOUT_CHECKS ?= placement,macros,grid,structure,routing,slack,electrical,clocks,constrained,sdc,exceptions

ci-top: place-argus_sf check-floorplan-argus_sf signoff-early-argus_sf bumps-argus_sf gds-argus_sf equivalence-argus_sf $(SRAM_LIB_POWER)
	$(SIGNOFF) run signoff/argus_sf.toml --only $(TOP_LAYOUT_CHECKS) --out $(BUILD)/signoff/argus_sf.layout
	bash scripts/pending_gate.sh scan_shift_argus_sf $(MAKE) -s scan-shift-argus_sf
	bash scripts/pending_gate.sh flat_timing $(MAKE) -s flat-timing

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Gated flops and SLVT cells over the routed block: the top once, the slice
# eight times, clock tree and hold buffers included
SHARE_NETLISTS = $(CHECK_TOP)/final/final.v $(SLICE)/final/final.v:8

ci-share: $(CHECK_TOP)/final/final.v $(SLICE)/final/final.v
	python3 scripts/netlist_share.py --min-gated 92 --max-slvt 25 $(SHARE_NETLISTS)

# Static IR of both levels from their sign-off runs, at 1.25 times full-load
# power, against 3 % a rail
IR_LEVELS ?= $(BUILD)/signoff/sf_slice $(CHECK_SIGNOFF)
IR_MAPS   ?= $(BUILD)/ir_maps

ir-budget:
	python3 scripts/ir_budget.py --scale 1.25 --limit 3.0 $(IR_LEVELS)

ir-maps:
	@mkdir -p $(IR_MAPS)
	@for level in $(IR_LEVELS); do for rail in VDD VSS; do \
	  python3 scripts/ir_map.py $$level/ir/$$rail.voltage.csv --rail $$rail \
	    --out $(IR_MAPS)/$$(basename $$level)_ir_$$rail.png || exit 1; \
	done; done

# Scan chains of the final slice netlist shift as traced, and a broken copy fails
ci-scan: scan-shift-sf_slice

# Idle and quarter-rate standard-cell power over full load, the routed top
# and its eight slices
ci-power: power-ratios-block

# Every run of the top's and the slice's testbenches in four-state
# simulation, the three directed top runs that the sign-off bench has no room
# for among them, with no unknown control output or register read after reset
ci-sim: sim-four-state

# Setup slack of the routed slice on the paths that no lockup latch touches
STA ?= sta

# On the slow parasitics of the slice's sign-off run, which the router's
# extraction reads differently on long wires
SLICE_MARGIN_SPEF ?= $(BUILD)/signoff/sf_slice/parasitics/SS.spef

margin-sf_slice: $(SLICE)/final/final.odb
	@NETLIST=$(SLICE)/final/final.v SPEF=$(SLICE_MARGIN_SPEF) \
	  $(PIN) $(STA) -no_splash -exit scripts/slice_margin.tcl > $(SLICE)/final/margin.log 2>&1; \
	  status=$$?; grep -h '^FIGURE\|^  from\|^FAIL\|^slice_margin' $(SLICE)/final/margin.log; exit $$status

# Setup at SS and hold at FF of the routed top by path group, on the
# parasitics that the top's sign-off run extracted, so that the figures are
# sign-off's. Each mode and corner runs in a session of its own, and all four
# run before the verdict.
MARGIN_PARASITICS ?= $(CHECK_SIGNOFF)/parasitics
TOP_MARGIN_INPUTS := $(CHECK_TOP)/final/final.v \
                     $(SLICE_SIGNOFF_VIEWS)sf_slice_slow.lib $(SLICE_SIGNOFF_VIEWS)sf_slice_fast.lib $(SRAM_LIB_POWER)

margin-argus_sf: $(TOP_MARGIN_INPUTS)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  spef=$(MARGIN_PARASITICS)/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
	  MODE=$$mode CORNER=$$corner NETLIST=$(CHECK_TOP)/final/final.v SPEF=$$spef \
	  SLICE_VIEWS=$(SLICE_SIGNOFF_VIEWS) SRAM_LIB=$(SRAM_LIB_POWER) \
	    $(PIN) $(STA) -no_splash -threads 4 -exit scripts/top_margin.tcl \
	    > $(CHECK_TOP)/final/margin_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h '^FIGURE\|^  from\|^  none\|^FAIL\|^top_margin' $(CHECK_TOP)/final/margin_$${mode}_$$corner.log; \
	done; done; \
	[ $$status -eq 0 ] && echo "top_margin: pass" || { echo "top_margin: fail"; exit 1; }

# Each own check must fail on a bad input
ci-own-checks: $(SLICE)/final/final.odb $(TOP)/place/placed.odb $(TOP)/final/final.v $(CHECK_TOP)/final/final.v $(HANDOFF)/manifest.txt $(ACTIVITY_FILES)
	CHECK_TOP=$(CHECK_TOP) bash tests/run_bad_inputs.sh

.PHONY: ci-slice ci-top ci-share ci-scan ci-power ci-sim ci-own-checks margin-sf_slice margin-argus_sf ir-budget ir-maps

# ----------------------------------------------------------------------------
# ECO 1, through its routing
# ----------------------------------------------------------------------------
# The patched design's function checks and bench on the patched RTL, and the
# layout ECO on the routed 1.1 top through its last repair and reroute
ci-eco1: $(ECO1)/repair/repair.odb $(ECO1_SRC)/design.json
	$(SIGNOFF) run signoff/argus_sf_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/argus_sf_eco1.function

.PHONY: ci-eco1

ci: ci-function-sf_slice ci-function-argus_sf ci-sim ci-slice ci-top ci-share ci-scan ci-power ci-own-checks ci-eco1 reset-levels

# ----------------------------------------------------------------------------
# Whole sign-off, outside CI
# ----------------------------------------------------------------------------
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff: gds-sf_slice views-sf_slice gds-argus_sf $(ECO1)/final/argus_sf.gds $(ECO1_SRC)/design.json $(SRAM_LIB_POWER)
	$(SIGNOFF) run signoff/sf_slice.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sf_slice
	$(SIGNOFF) run signoff/argus_sf.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/argus_sf
	$(SIGNOFF) run signoff/argus_sf_eco1.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/argus_sf_eco1
