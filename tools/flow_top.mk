# ============================================================================
# flow_top.mk
# Stage rules of the top level
# ============================================================================

TOP       := $(BUILD)/argus_sf
TOP_SDC   := constraints/argus_sf.func.sdc
TOP_FLOW  := $(sort $(wildcard flow/argus_sf/*.tcl))
SLICE_LEF ?= $(BUILD)/sf_slice/views/sf_slice.lef
SLICE_LIB ?= $(BUILD)/sf_slice/views/sf_slice_slow.lib

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(eval $(call stamp,$(TOP)/place.stamp,$(TOP)/synth/argus_sf.v $(TOP_SDC) $(TOP_FLOW) $(SLICE_LEF) $(SLICE_LIB),))

$(TOP)/place.stamp: $(TOP)/synth/argus_sf.v $(SLICE_LEF) $(SLICE_LIB)

$(TOP)/place/placed.odb: $(TOP)/place.stamp
	@mkdir -p $(@D)
	NETLIST=$(TOP)/synth/argus_sf.v SDC=$(TOP_SDC) SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) OUT_DIR=$(@D) \
	  $(PNR) -exit flow/argus_sf/layout.tcl > $(@D)/layout.log 2>&1 || (tail -30 $(@D)/layout.log; exit 1)

$(TOP)/place/placed.png: $(TOP)/place/placed.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/place/placed.def IMAGE=$@ \
	  $(VIEWER) -exit flow/sf_slice/picture.tcl > $(TOP)/place/picture.log 2>&1

place-argus_sf:   $(TOP)/place/placed.odb
picture-argus_sf: $(TOP)/place/placed.png

# The bump list follows the die; a changed file must be committed
bumps-argus_sf: $(TOP)/place/placed.odb
	$(TCLSH) flow/argus_sf/bumps.tcl $(TOP)/place/placed.def signoff/argus_sf.bumps.toml
	git diff --exit-code signoff/argus_sf.bumps.toml

check-floorplan-argus_sf: $(TOP)/place/placed.odb
	DEF=$(TOP)/place/placed.def SLICE_LEF=$(SLICE_LEF) $(VIEWER) -exit flow/check_floorplan_top.tcl

signoff-early-argus_sf: $(TOP)/place/placed.odb $(SRAM_LIB_POWER)
	$(SIGNOFF) run signoff/argus_sf.toml --early $(TOP)/place/placed.def --out $(BUILD)/signoff/argus_sf.early

.PHONY: place-argus_sf picture-argus_sf bumps-argus_sf check-floorplan-argus_sf signoff-early-argus_sf
