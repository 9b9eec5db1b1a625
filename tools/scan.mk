# ============================================================================
# scan.mk
# Scan shift simulation of the final netlists
# ============================================================================

SCAN_DIR       ?= $(BUILD)/scan_shift
SCAN_SIMULATOR ?= poppy
SCAN_RAM_MODEL := tb/models/fakeram7_64x256.sv

# Simulator choice
SCAN_WITH_poppy     = --command "poppy sim -nospecify --top scan_shift_tb --threads 4 -f {sources}"
SCAN_WITH_icarus    = --simulator icarus
SCAN_WITH_verilator = --simulator verilator
SCAN_SHIFT          = python3 scripts/scan_shift.py $(SCAN_WITH_$(SCAN_SIMULATOR))

# Shift mode
SCAN_SLICE_HOLD = --hold test_mode=1 --hold scan_en=1 --hold rst_n=1
SCAN_TOP_HOLD   = --hold test_mode=1 --hold scan_en=1 --hold rst_core_n=1 --hold rst_cfg_n=1 \
                  --clock clk_core --clock clk_cfg

.PHONY: scan-shift-sf_slice scan-shift-argus_sf

scan-shift-sf_slice: $(SLICE)/final/final.v
	$(SCAN_SHIFT) $(SCAN_SLICE_HOLD) --model $(SCAN_RAM_MODEL) --work $(SCAN_DIR)/sf_slice $< sf_slice
	$(SCAN_SHIFT) $(SCAN_SLICE_HOLD) --model $(SCAN_RAM_MODEL) --work $(SCAN_DIR)/sf_slice_self_test --self-test $< sf_slice

scan-shift-argus_sf: $(CHECK_TOP)/final/final.v $(SLICE)/final/final.v
	$(SCAN_SHIFT) $(SCAN_TOP_HOLD) --model $(SCAN_RAM_MODEL) --macro $(SLICE)/final/final.v \
	  --work $(SCAN_DIR)/argus_sf $< argus_sf
