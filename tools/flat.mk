# ============================================================================
# flat.mk
# Flat timing of the top with its slices
# ============================================================================

FLAT_DIR     ?= $(BUILD)/flat
FLAT_CORES   ?= $(shell python3 scripts/cpu_set.py 4 4)
FLAT_INPUTS  := $(CHECK_TOP)/final/final.v $(CHECK_TOP)/final/final.spef $(SLICE)/final/final.v $(SLICE_SIGNOFF_SPEF) $(SRAM_LIB_POWER) \
                $(HANDOFF_SDCS)

.PHONY: flat-timing

# Each mode and corner in a session of its own; all four are run before the
# verdict. The port budgets count from the balance point that the hand-off
# constraints name.
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  CORNER=$$corner MODE=$$mode OUT_DIR=$(FLAT_DIR)/$${mode}_$$corner \
	  TOP_NETLIST=$(CHECK_TOP)/final/final.v TOP_SPEF=$(CHECK_TOP)/final/final.spef \
	  SLICE_NETLIST=$(SLICE)/final/final.v SLICE_SPEF=$(SLICE_SIGNOFF_SPEF) \
	  SRAM_LIB=$(SRAM_LIB_POWER) HANDOFF_SDC=$(HANDOFF)/argus_sf.$$mode.sdc \
	    taskset -c $(FLAT_CORES) $(PNR) -exit flow/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h '^FIGURE\|^FAIL' $(FLAT_DIR)/$${mode}_$$corner.log; \
	done; done; \
	[ $$status -eq 0 ] && echo "flat_timing: pass" || { echo "flat_timing: fail"; exit 1; }
