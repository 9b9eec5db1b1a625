# ============================================================================
# flow.mk
# Tool commands and stage rules for both levels
# ============================================================================

SYNTH    ?= gatesyn
PNR      ?= laypnr
VIEWER   ?= openroad
SIGNOFF  ?= signoff
TCLSH    ?= tclsh

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_VT ?= LVT RVT
BUILD    ?= build
RTL      := $(sort $(wildcard rtl/*.sv))

.PHONY: FORCE

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
# A stamp holds the sha256 of a stage's inputs and its settings, and is
# rewritten only when they change, so a stage reruns on content and never on
# a touched file. $(call stamp,STAMP,INPUT FILES,SETTINGS)
define stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ----------------------------------------------------------------------------
# SRAM Liberty for power
# ----------------------------------------------------------------------------
SRAM_LIB_KIT   := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
SRAM_LIB_POWER := $(BUILD)/lib/fakeram7_64x256.lib

$(eval $(call stamp,$(BUILD)/lib/sram.stamp,$(SRAM_LIB_KIT) flow/sram_liberty.tcl,))

$(SRAM_LIB_POWER): $(BUILD)/lib/sram.stamp
	$(TCLSH) flow/sram_liberty.tcl $(SRAM_LIB_KIT) $@

# ----------------------------------------------------------------------------
# Synthesis, either level
# ----------------------------------------------------------------------------
# $(call synthesis,LEVEL)
define synthesis
$(eval $(call stamp,$(BUILD)/$(1)/synth.stamp,$(RTL) tools/synth.tcl constraints/$(1).func.sdc,$(SYNTH_VT)))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $$(@D)
	$(SYNTH) tools/synth.tcl $(1) $$(@D) $(SYNTH_VT) > $$(@D)/synth.log 2>&1

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
.PHONY: synth-$(1)
endef

$(eval $(call synthesis,sf_slice))
$(eval $(call synthesis,argus_sf))

# ----------------------------------------------------------------------------
# Slice layout
# ----------------------------------------------------------------------------
SLICE        := $(BUILD)/sf_slice
SLICE_COMMON := flow/sf_slice/settings.tcl flow/sf_slice/read_design.tcl constraints/sf_slice.func.sdc
SLICE_SDC    := constraints/sf_slice.func.sdc

$(eval $(call stamp,$(SLICE)/floorplan.stamp,$(SLICE)/synth/sf_slice.v flow/sf_slice/floorplan.tcl $(SLICE_COMMON),))
$(eval $(call stamp,$(SLICE)/place.stamp,$(SLICE)/floorplan/floorplan.odb flow/sf_slice/place.tcl $(SLICE_COMMON),))

$(SLICE)/floorplan.stamp: $(SLICE)/synth/sf_slice.v
$(SLICE)/place.stamp: $(SLICE)/floorplan/floorplan.odb

$(SLICE)/floorplan/floorplan.odb: $(SLICE)/floorplan.stamp
	@mkdir -p $(@D)
	NETLIST=$(SLICE)/synth/sf_slice.v SDC=$(SLICE_SDC) OUT_DIR=$(@D) \
	  $(PNR) -exit flow/sf_slice/floorplan.tcl > $(@D)/floorplan.log 2>&1

$(SLICE)/place/placed.odb: $(SLICE)/place.stamp
	@mkdir -p $(@D)
	DESIGN_DB=$(SLICE)/floorplan/floorplan.odb SDC=$(SLICE_SDC) OUT_DIR=$(@D) \
	  $(PNR) -exit flow/sf_slice/place.tcl > $(@D)/place.log 2>&1

$(SLICE)/place/placed.png: $(SLICE)/place/placed.odb
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE)/place/placed.def IMAGE=$@ \
	  $(VIEWER) -exit flow/sf_slice/picture.tcl > $(SLICE)/place/picture.log 2>&1

floorplan-sf_slice: $(SLICE)/floorplan/floorplan.odb
place-sf_slice:     $(SLICE)/place/placed.odb
picture-sf_slice:   $(SLICE)/place/placed.png

check-floorplan-sf_slice: $(SLICE)/place/placed.odb
	DEF=$(SLICE)/place/placed.def $(VIEWER) -exit flow/check_floorplan.tcl

.PHONY: floorplan-sf_slice place-sf_slice picture-sf_slice check-floorplan-sf_slice

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
signoff-design-sf_slice:
	$(SIGNOFF) run signoff/sf_slice.toml --only lock,design --out $(BUILD)/signoff/sf_slice.design

signoff-early-sf_slice: $(SLICE)/place/placed.odb $(SRAM_LIB_POWER)
	$(SIGNOFF) run signoff/sf_slice.toml --early $(SLICE)/place/placed.def --out $(BUILD)/signoff/sf_slice.early

.PHONY: signoff-design-sf_slice signoff-early-sf_slice
