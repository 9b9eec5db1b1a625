# ============================================================================
# reset_levels.mk
# Reset levels used as same-cycle data in the final netlists
# ============================================================================

RESET_LEVELS_DIR  ?= $(BUILD)/reset_levels
RESET_LEVELS_KIT  := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
RESET_LEVELS_ARGS := $(addprefix --liberty ,$(RESET_LEVELS_KIT) $(SRAM_LIB_KIT)) --hold test_mode=0 --hold scan_en=0
RESET_LEVELS_TOP  := $(RESET_LEVELS_ARGS) --liberty $(SLICE_SIGNOFF_VIEWS)sf_slice_typical.lib \
                     --reset-port rst_core_n=0 --reset-port rst_cfg_n=0

# Function mode of the slice and of both tops. The release 1.1 top fails by
# its row in signoff/pending.
reset-levels: $(SLICE)/final/final.v $(TOP)/final/final.v $(ECO1)/final/final.v $(SLICE_SIGNOFF_VIEWS)sf_slice_typical.lib
	@mkdir -p $(RESET_LEVELS_DIR)
	@status=0; \
	python3 scripts/reset_levels.py $(SLICE)/final/final.v sf_slice $(RESET_LEVELS_ARGS) --reset-port rst_n=0 \
	  > $(RESET_LEVELS_DIR)/sf_slice.log 2>&1 || status=1; \
	bash scripts/pending_gate.sh reset_levels_argus_sf \
	  python3 scripts/reset_levels.py $(TOP)/final/final.v argus_sf $(RESET_LEVELS_TOP) \
	  > $(RESET_LEVELS_DIR)/argus_sf.log 2>&1 || status=1; \
	python3 scripts/reset_levels.py $(ECO1)/final/final.v argus_sf $(RESET_LEVELS_TOP) \
	  > $(RESET_LEVELS_DIR)/argus_sf_eco1.log 2>&1 || status=1; \
	for level in sf_slice argus_sf argus_sf_eco1; do \
	  echo "$$level:"; grep '^FIGURE\|^reset_levels\|^PENDING\|^FAIL' $(RESET_LEVELS_DIR)/$$level.log; \
	done; \
	exit $$status

.PHONY: reset-levels
