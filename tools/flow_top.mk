# ============================================================================
# flow_top.mk
# Stage rules of the top level
# ============================================================================

TOP       := $(BUILD)/argus_sf
TOP_SDC   := constraints/argus_sf.func.sdc
TOP_FLOW  := $(addprefix flow/argus_sf/,setup.tcl layout.tcl floorplan.tcl scan_swap.tcl pdn.tcl place.tcl)
SLICE_LEF ?= $(BUILD)/sf_slice/views/sf_slice.lef
SLICE_LIB ?= $(BUILD)/sf_slice/views/sf_slice_slow.lib
SLICE_VIEWS := $(dir $(SLICE_LEF))

# The top's layout runs keep to four threads on cores of their own, taken
# from the CPUs that make may use
TOP_CORES ?= $(shell python3 scripts/cpu_set.py 8 4)
TOP_PIN   := taskset -c $(TOP_CORES)

# The router's repairs buffer nets over and into the slices against
# neighbours' noise, for which sign-off sets no limit; those buffers filled
# the channels. Its setup repair also removes lone port buffers, which
# sign-off wants on every port. Placement draws the registers of a clock
# together, for a shorter register tree that draws less power at idle
# (runs/clock_recovery_1.rst). The settings are kept in the database from
# placement on.
TOP_PNR_SETTINGS ?= set_signoff_parts -noise_cures 0 -clock_power 1; set_opt_config -keep_port_buffers 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(eval $(call stamp,$(TOP)/place.stamp,$(TOP)/synth/argus_sf.v $(TOP_SDC) $(TOP_FLOW) $(SLICE_LEF) $(SLICE_LIB),$(TOP_PNR_SETTINGS)))

$(TOP)/place.stamp: $(TOP)/synth/argus_sf.v $(SLICE_LEF) $(SLICE_LIB)

$(TOP)/place/placed.odb: $(TOP)/place.stamp
	@mkdir -p $(@D)
	NETLIST=$(TOP)/synth/argus_sf.v SDC=$(TOP_SDC) SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) OUT_DIR=$(@D) \
	  PNR_SETTINGS="$(TOP_PNR_SETTINGS)" $(TOP_PIN) $(PNR) -exit flow/argus_sf/layout.tcl > $(@D)/layout.log 2>&1 || (tail -30 $(@D)/layout.log; exit 1)

$(TOP)/place/placed.png: $(TOP)/place/placed.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/place/placed.def SLICE_LEF=$(SLICE_LEF) IMAGE=$@ \
	  $(VIEWER) -exit flow/argus_sf/picture.tcl > $(TOP)/place/picture.log 2>&1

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

# ----------------------------------------------------------------------------
# Scan, clock tree, routing and finishing
# ----------------------------------------------------------------------------
TOP_CTS_ARGS ?= -max_skew 25
TOP_SHIFT_SDC := constraints/argus_sf.shift.sdc

# Routed-database repair: the router's own command, which re-extracts and
# reroutes the nets that it changed, pads only the ends that miss hold, and
# times on the router's extraction. That reads long wires faster than
# sign-off's, so flow/argus_sf/eco_extracted.tcl then mends what is left on
# OpenROAD's extraction, the one that sign-off uses.
TOP_ECO_REPAIR ?= repair_routed_timing -setup_margin 10 -hold_margin 5 -more_rounds -hold_args "-hold_missed_only" \
                  -extract_args "-ext_model_file $$platform_dir/rcx_patterns.rules"
TOP_CORNERS  := flow/argus_sf/settings.tcl flow/argus_sf/read_corners.tcl $(TOP_SDC) \
                $(SLICE_LEF) $(SLICE_VIEWS)sf_slice_slow.lib $(SLICE_VIEWS)sf_slice_fast.lib
TOP_ENV       = SDC=$(TOP_SDC) SLICE_LEF=$(SLICE_LEF) SLICE_VIEWS=$(SLICE_VIEWS) OUT_DIR=$(@D) \
                PNR_SETTINGS="$(TOP_PNR_SETTINGS)"

$(eval $(call stamp,$(TOP)/scan.stamp,$(TOP)/place/placed.odb flow/argus_sf/scan_stitch.tcl $(TOP_CORNERS),))
$(eval $(call stamp,$(TOP)/cts.stamp,$(TOP)/scan/scan.odb flow/argus_sf/cts.tcl flow/argus_sf/shift_hold.tcl $(TOP_SHIFT_SDC) $(SLICE_VIEWS)sf_slice_slow.insertion $(TOP_CORNERS),$(TOP_CTS_ARGS)))
$(eval $(call stamp,$(TOP)/route.stamp,$(TOP)/cts/cts.odb flow/argus_sf/route.tcl $(TOP_CORNERS),))
$(eval $(call stamp,$(TOP)/eco.stamp,$(TOP)/route/route.odb flow/argus_sf/eco.tcl flow/argus_sf/extract.tcl flow/argus_sf/eco_extracted.tcl $(TOP_CORNERS),$(TOP_ECO_REPAIR)))
$(eval $(call stamp,$(TOP)/finish.stamp,$(TOP)/eco/eco.odb flow/argus_sf/finish.tcl flow/argus_sf/extract.tcl flow/argus_sf/final_report.tcl $(TOP_CORNERS),))
$(eval $(call stamp,$(TOP)/gds.stamp,$(TOP)/final/final.def $(BUILD)/sf_slice/final/sf_slice.gds flow/argus_sf/gds_merge.py,))

$(TOP)/scan.stamp:   $(TOP)/place/placed.odb
$(TOP)/cts.stamp:    $(TOP)/scan/scan.odb $(SLICE_VIEWS)sf_slice_slow.insertion
$(TOP)/route.stamp:  $(TOP)/cts/cts.odb
$(TOP)/eco.stamp:    $(TOP)/route/route.odb
$(TOP)/finish.stamp: $(TOP)/eco/eco.odb
$(TOP)/gds.stamp:    $(TOP)/final/final.def $(BUILD)/sf_slice/final/sf_slice.gds

# Every stage after placement reads the slice's abstract and both corners'
# views, so that make -j builds them first
$(TOP)/scan.stamp $(TOP)/cts.stamp $(TOP)/route.stamp $(TOP)/eco.stamp $(TOP)/finish.stamp: \
  $(SLICE_LEF) $(SLICE_VIEWS)sf_slice_slow.lib $(SLICE_VIEWS)sf_slice_fast.lib

$(TOP)/scan/scan.odb: $(TOP)/scan.stamp
	@mkdir -p $(@D)
	DESIGN_DB=$(TOP)/place/placed.odb $(TOP_ENV) \
	  $(TOP_PIN) $(PNR) -exit flow/argus_sf/scan_stitch.tcl > $(@D)/scan.log 2>&1

$(TOP)/cts/cts.odb: $(TOP)/cts.stamp
	@mkdir -p $(@D)
	DESIGN_DB=$(TOP)/scan/scan.odb $(TOP_ENV) CTS_ARGS="$(TOP_CTS_ARGS)" \
	  $(TOP_PIN) $(PNR) -exit flow/argus_sf/cts.tcl > $(@D)/cts.log 2>&1
	DESIGN_DB=$(@D)/cts_func.odb $(TOP_ENV) SDC=$(TOP_SHIFT_SDC) CLOCK_TREE_BUILT=1 \
	  $(TOP_PIN) $(PNR) -exit flow/argus_sf/shift_hold.tcl > $(@D)/shift_hold.log 2>&1

$(TOP)/route/route.odb: $(TOP)/route.stamp
	@mkdir -p $(@D)
	DESIGN_DB=$(TOP)/cts/cts.odb $(TOP_ENV) CLOCK_TREE_BUILT=1 \
	  $(TOP_PIN) $(PNR) -exit flow/argus_sf/route.tcl > $(@D)/route.log 2>&1

$(TOP)/eco/eco.odb: $(TOP)/eco.stamp
	@mkdir -p $(@D)
	DESIGN_DB=$(TOP)/route/route.odb $(TOP_ENV) CLOCK_TREE_BUILT=1 ECO_REPAIR='$(TOP_ECO_REPAIR)' \
	  $(TOP_PIN) $(PNR) -exit flow/argus_sf/eco.tcl > $(@D)/eco.log 2>&1
	DEF=$(@D)/repair.def SLICE_LEF=$(SLICE_LEF) SPEF=$(@D)/repair.spef \
	  $(TOP_PIN) $(VIEWER) -no_splash -threads 4 -exit flow/argus_sf/extract.tcl > $(@D)/extract.log 2>&1
	DESIGN_DB=$(@D)/repair.odb SPEF=$(@D)/repair.spef $(TOP_ENV) CLOCK_TREE_BUILT=1 \
	  $(TOP_PIN) $(PNR) -exit flow/argus_sf/eco_extracted.tcl > $(@D)/eco_extracted.log 2>&1

$(TOP)/final/final.odb: $(TOP)/finish.stamp
	@mkdir -p $(@D)
	DESIGN_DB=$(TOP)/eco/eco.odb $(TOP_ENV) CLOCK_TREE_BUILT=1 \
	  $(TOP_PIN) $(PNR) -exit flow/argus_sf/finish.tcl > $(@D)/finish.log 2>&1
	DEF=$(@D)/final.def SLICE_LEF=$(SLICE_LEF) SPEF=$(@D)/final.spef \
	  $(TOP_PIN) $(VIEWER) -no_splash -threads 4 -exit flow/argus_sf/extract.tcl > $(@D)/extract.log 2>&1
	DESIGN_DB=$(@D)/final.odb SPEF=$(@D)/final.spef $(TOP_ENV) CLOCK_TREE_BUILT=1 \
	  $(TOP_PIN) $(PNR) -exit flow/argus_sf/final_report.tcl > $(@D)/report.log 2>&1

$(TOP)/final/final.def $(TOP)/final/final.v $(TOP)/final/final.spef: $(TOP)/final/final.odb

$(TOP)/final/argus_sf.gds: $(TOP)/gds.stamp | $(TOP)/final/limits.rpt
	$(TOP_PIN) klayout -zz -rd def=$(TOP)/final/final.def -rd out=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd slice_lef=$(SLICE_LEF) \
	  -rd slice_gds=$(BUILD)/sf_slice/final/sf_slice.gds \
	  -r flow/argus_sf/gds_merge.py > $(TOP)/final/gds.log 2>&1

scan-argus_sf:   $(TOP)/scan/scan.odb
cts-argus_sf:    $(TOP)/cts/cts.odb
route-argus_sf:  $(TOP)/route/route.odb
eco-argus_sf:    $(TOP)/eco/eco.odb
finish-argus_sf: $(TOP)/final/final.odb $(TOP)/final/limits.rpt
gds-argus_sf:    $(TOP)/final/argus_sf.gds

.PHONY: scan-argus_sf cts-argus_sf route-argus_sf eco-argus_sf finish-argus_sf gds-argus_sf

# ----------------------------------------------------------------------------
# Electrical limits, one run a mode and corner
# ----------------------------------------------------------------------------
TOP_LIMITS_SDC ?= $(TOP_SDC) $(TOP_SHIFT_SDC)
TOP_LIMITS_IN  := $(SLICE_LEF) $(SLICE_VIEWS)sf_slice_slow.lib $(SLICE_VIEWS)sf_slice_typical.lib $(SLICE_VIEWS)sf_slice_fast.lib

$(eval $(call stamp,$(TOP)/limits.stamp,$(TOP)/final/final.odb $(TOP)/final/final.spef flow/slew_check.tcl flow/argus_sf/settings.tcl $(TOP_LIMITS_SDC) $(TOP_LIMITS_IN),$(LIMIT_CORNERS)))

$(TOP)/limits.stamp: $(TOP)/final/final.odb $(TOP_LIMITS_IN)

$(eval $(call limits,argus_sf,$(TOP),$(TOP_LIMITS_SDC),$(SLICE_LEF),$(SLICE_VIEWS)sf_slice_%.lib,$(TOP_PIN)))
