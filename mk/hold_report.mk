# ============================================================================
# hold_report.mk
# Hold cells of the routed top, counted, chained and timed
# ============================================================================

# Parasitics as sign-off extracted them, one file a corner. HOLD_SPEF names
# a single file for both corners instead, such as the flow's own
# $(CHECK_TOP)/final/final.spef.
HOLD_PARASITICS_DIR ?= $(CHECK_SIGNOFF)/parasitics
HOLD_SPEF           ?=
HOLD_SPEF_SLOW      := $(if $(HOLD_SPEF),$(HOLD_SPEF),$(HOLD_PARASITICS_DIR)/SS.spef)
HOLD_SPEF_FAST      := $(if $(HOLD_SPEF),$(HOLD_SPEF),$(HOLD_PARASITICS_DIR)/FF.spef)

HOLD_NETLIST        ?= $(CHECK_TOP)/final/final.v
HOLD_SLICE_VIEWS    ?= $(SLICE_SIGNOFF_VIEWS)
HOLD_SRAM_LIB       ?= $(SRAM_LIB_POWER)
HOLD_REPORT_DIR     ?= $(CHECK_TOP)/final/hold_report
HOLD_NAMES          ?= hold[0-9]+ hold_.+ shift_hold_.+

# The rule builds nothing. A missing input fails in the script, by name.
hold-report-argus_sf:
	@mkdir -p $(HOLD_REPORT_DIR)
	@python3 -u scripts/hold_report.py --netlist $(HOLD_NETLIST) \
	  --spef-slow $(HOLD_SPEF_SLOW) --spef-fast $(HOLD_SPEF_FAST) \
	  --slice-views $(HOLD_SLICE_VIEWS) --slice-lef $(SLICE_LEF) --sram-lib $(HOLD_SRAM_LIB) \
	  --hold-names $(foreach name,$(HOLD_NAMES),'$(name)') \
	  --sta "$(PIN) $(STA) -no_splash -threads 4 -exit" \
	  --out $(HOLD_REPORT_DIR) 2>&1 | tee $(HOLD_REPORT_DIR)/hold_report.log; \
	  exit $${PIPESTATUS[0]}

.PHONY: hold-report-argus_sf
