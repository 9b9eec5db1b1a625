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
# Slice scan, clock tree, routing and finishing
# ----------------------------------------------------------------------------
# Each layout run keeps to four threads on its own cores, taken from the
# CPUs that make may use (scripts/cpu_set.py)
PNR_CORES      ?= $(shell python3 scripts/cpu_set.py 12 4)
PIN            := taskset -c $(PNR_CORES)

# The tree builder trades skew for slack unless bounded
SLICE_CTS_ARGS ?= -max_skew 25

SLICE_CORNERS  := flow/sf_slice/settings.tcl flow/sf_slice/read_corners.tcl constraints/sf_slice.func.sdc

$(eval $(call stamp,$(SLICE)/scan.stamp,$(SLICE)/place/placed.odb flow/sf_slice/scan_stitch.tcl $(SLICE_COMMON),))
$(eval $(call stamp,$(SLICE)/cts.stamp,$(SLICE)/scan/scan.odb flow/sf_slice/cts.tcl $(SLICE_CORNERS),$(SLICE_CTS_ARGS)))
$(eval $(call stamp,$(SLICE)/route.stamp,$(SLICE)/cts/cts.odb flow/sf_slice/route.tcl $(SLICE_CORNERS),))
$(eval $(call stamp,$(SLICE)/eco.stamp,$(SLICE)/route/route.odb flow/sf_slice/eco.tcl $(SLICE_CORNERS),))
$(eval $(call stamp,$(SLICE)/finish.stamp,$(SLICE)/eco/eco.odb flow/sf_slice/finish.tcl $(SLICE_CORNERS),))
$(eval $(call stamp,$(SLICE)/gds.stamp,$(SLICE)/final/final.def flow/sf_slice/gds_merge.py,))

$(SLICE)/scan.stamp:   $(SLICE)/place/placed.odb
$(SLICE)/cts.stamp:    $(SLICE)/scan/scan.odb
$(SLICE)/route.stamp:  $(SLICE)/cts/cts.odb
$(SLICE)/eco.stamp:    $(SLICE)/route/route.odb
$(SLICE)/finish.stamp: $(SLICE)/eco/eco.odb
$(SLICE)/gds.stamp:    $(SLICE)/final/final.def

$(SLICE)/scan/scan.odb: $(SLICE)/scan.stamp
	@mkdir -p $(@D)
	DESIGN_DB=$(SLICE)/place/placed.odb SDC=$(SLICE_SDC) OUT_DIR=$(@D) \
	  $(PIN) $(PNR) -exit flow/sf_slice/scan_stitch.tcl > $(@D)/scan.log 2>&1

$(SLICE)/cts/cts.odb: $(SLICE)/cts.stamp
	@mkdir -p $(@D)
	DESIGN_DB=$(SLICE)/scan/scan.odb SDC=$(SLICE_SDC) OUT_DIR=$(@D) CTS_ARGS="$(SLICE_CTS_ARGS)" \
	  $(PIN) $(PNR) -exit flow/sf_slice/cts.tcl > $(@D)/cts.log 2>&1

$(SLICE)/route/route.odb: $(SLICE)/route.stamp
	@mkdir -p $(@D)
	DESIGN_DB=$(SLICE)/cts/cts.odb SDC=$(SLICE_SDC) OUT_DIR=$(@D) CLOCK_TREE_BUILT=1 \
	  $(PIN) $(PNR) -exit flow/sf_slice/route.tcl > $(@D)/route.log 2>&1

$(SLICE)/eco/eco.odb: $(SLICE)/eco.stamp
	@mkdir -p $(@D)
	DESIGN_DB=$(SLICE)/route/route.odb SDC=$(SLICE_SDC) OUT_DIR=$(@D) CLOCK_TREE_BUILT=1 \
	  $(PIN) $(PNR) -exit flow/sf_slice/eco.tcl > $(@D)/eco.log 2>&1

$(SLICE)/final/final.odb: $(SLICE)/finish.stamp
	@mkdir -p $(@D)
	DESIGN_DB=$(SLICE)/eco/eco.odb SDC=$(SLICE_SDC) OUT_DIR=$(@D) CLOCK_TREE_BUILT=1 \
	  $(PIN) $(PNR) -exit flow/sf_slice/finish.tcl > $(@D)/finish.log 2>&1

$(SLICE)/final/final.def $(SLICE)/final/final.v: $(SLICE)/final/final.odb

$(SLICE)/final/sf_slice.gds: $(SLICE)/gds.stamp | $(SLICE)/final/limits.rpt
	$(PIN) klayout -zz -rd def=$(SLICE)/final/final.def -rd out=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -r flow/sf_slice/gds_merge.py > $(SLICE)/final/gds.log 2>&1

scan-sf_slice:   $(SLICE)/scan/scan.odb
cts-sf_slice:    $(SLICE)/cts/cts.odb
route-sf_slice:  $(SLICE)/route/route.odb
eco-sf_slice:    $(SLICE)/eco/eco.odb
finish-sf_slice: $(SLICE)/final/final.odb $(SLICE)/final/limits.rpt
gds-sf_slice:    $(SLICE)/final/sf_slice.gds

.PHONY: scan-sf_slice cts-sf_slice route-sf_slice eco-sf_slice finish-sf_slice gds-sf_slice

# ----------------------------------------------------------------------------
# Electrical limits of a finished layout, one run a mode and corner
# ----------------------------------------------------------------------------
# Sign-off times each mode and corner in a session of its own, and the
# router adds no corner to a session once its libraries are read. The report
# is written only when every run passes, so a failed check runs again.
# $(call limits,LEVEL,FOLDER,SDC FILES,MACRO LEF,MACRO LIB WITH % FOR THE CORNER,PIN)
LIMIT_CORNERS ?= slow typical fast

define limits
$(2)/final/limits.rpt: $(2)/limits.stamp
	@rm -f $$@ $$@.new
	for sdc in $(3); do for corner in $(LIMIT_CORNERS); do \
	  mode=$$$$(basename $$$$sdc .sdc); mode=$$$${mode#*.}; name=limits_$$$${mode}_$$$$corner; \
	  echo "== $$$$mode $$$$corner" >> $$@.new; \
	  LEVEL=$(1) CORNER=$$$$corner DESIGN_DB=$(2)/final/final.odb SPEF=$(2)/final/final.spef \
	    SDC=$$$$sdc MACRO_LEF=$(4) MACRO_LIB=$(subst %,$$$$corner,$(5)) REPORT=$$(@D)/$$$$name.rpt \
	    $(6) $(PNR) -exit flow/slew_check.tcl > $$(@D)/$$$$name.log 2>&1 || { tail -1 $$(@D)/$$$$name.log; exit 1; }; \
	  cat $$(@D)/$$$$name.rpt >> $$@.new; \
	done; done
	mv $$@.new $$@

limits-$(1): $(2)/final/limits.rpt
.PHONY: limits-$(1)
endef

SLICE_LIMITS_SDC ?= constraints/sf_slice.func.sdc constraints/sf_slice.shift.sdc
SRAM_LEF_KIT     := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

$(eval $(call stamp,$(SLICE)/limits.stamp,$(SLICE)/final/final.odb $(SLICE)/final/final.spef flow/slew_check.tcl flow/sf_slice/settings.tcl $(SLICE_LIMITS_SDC),$(LIMIT_CORNERS)))

$(SLICE)/limits.stamp: $(SLICE)/final/final.odb

$(eval $(call limits,sf_slice,$(SLICE),$(SLICE_LIMITS_SDC),$(SRAM_LEF_KIT),$(SRAM_LIB_KIT),$(PIN)))

# ----------------------------------------------------------------------------
# Slice views, one run a corner
# ----------------------------------------------------------------------------
SLICE_VIEWS := $(SLICE)/views

$(SLICE_VIEWS)/sf_slice_%.lib: $(SLICE)/final/final.odb flow/sf_slice/views.tcl | $(SLICE)/final/limits.rpt
	@mkdir -p $(@D)
	DESIGN_DB=$(SLICE)/final/final.odb SDC=$(SLICE_SDC) OUT_DIR=$(@D) CORNER=$* \
	  $(PIN) $(PNR) -exit flow/sf_slice/views.tcl > $(@D)/views_$*.log 2>&1

# The abstract's obstructions cover the edge pins, which the top's router
# reads as spacing faults on its own wires; they are cut back by one M3 space
$(SLICE_VIEWS)/sf_slice_abstract.lef: $(SLICE_VIEWS)/sf_slice_typical.lib

$(SLICE_VIEWS)/sf_slice_slow.insertion: $(SLICE_VIEWS)/sf_slice_slow.lib

$(SLICE_VIEWS)/sf_slice.lef: $(SLICE_VIEWS)/sf_slice_abstract.lef scripts/lef_pin_clearance.py
	python3 scripts/lef_pin_clearance.py $< $@ 0.018

# The views above are written on the router's extraction and stay the input
# of the top's layout stages, which built the released layouts on them. The
# top's sign-off, its own checks and the hand-off read the views below,
# written on OpenROAD's extraction, which equals sign-off's.
SLICE_SIGNOFF_VIEWS := $(SLICE)/views_signoff/
SLICE_SIGNOFF_SPEF  := $(SLICE_SIGNOFF_VIEWS)sf_slice.spef

$(SLICE_SIGNOFF_SPEF): $(SLICE)/final/final.def flow/sf_slice/extract.tcl
	@mkdir -p $(@D)
	DEF=$(SLICE)/final/final.def SPEF=$@ \
	  $(PIN) $(VIEWER) -no_splash -threads 4 -exit flow/sf_slice/extract.tcl > $(@D)/extract.log 2>&1

$(SLICE_SIGNOFF_VIEWS)sf_slice_%.lib: $(SLICE)/final/final.odb $(SLICE_SIGNOFF_SPEF) flow/sf_slice/views.tcl | $(SLICE)/final/limits.rpt
	DESIGN_DB=$(SLICE)/final/final.odb SDC=$(SLICE_SDC) OUT_DIR=$(@D) CORNER=$* SPEF_IN=$(SLICE_SIGNOFF_SPEF) \
	  $(PIN) $(PNR) -exit flow/sf_slice/views.tcl > $(@D)/views_$*.log 2>&1

$(SLICE_SIGNOFF_VIEWS)sf_slice_%.spef: $(SLICE_SIGNOFF_VIEWS)sf_slice_%.lib ;
$(SLICE_SIGNOFF_VIEWS)sf_slice_%.insertion: $(SLICE_SIGNOFF_VIEWS)sf_slice_%.lib ;

views-sf_slice: $(SLICE_VIEWS)/sf_slice_slow.lib $(SLICE_VIEWS)/sf_slice_fast.lib \
                $(SLICE_VIEWS)/sf_slice_typical.lib $(SLICE_VIEWS)/sf_slice.lef \
                $(foreach corner,slow typical fast,$(SLICE_SIGNOFF_VIEWS)sf_slice_$(corner).lib)

.PHONY: views-sf_slice

# ----------------------------------------------------------------------------
# Slice equivalence, final netlist against the RTL
# ----------------------------------------------------------------------------
# eqcheck refuses inputs in its working folder and paths through a link, so
# it runs in the real folder with its inputs one level down. Scan is held
# off and scan_out, rewired in the layout, leaves both designs.
EQCHECK      ?= eqcheck
SLICE_EQ     := $(SLICE)/equivalence
SLICE_EQ_LIB := $(foreach vt,$(SYNTH_VT),$(foreach group,SEQ INVBUF SIMPLE AO OA,$(firstword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
SLICE_EQ_RTL := rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(RTL))

# Only a report that reads EQUIVALENT passes. A failed or undecided run keeps
# its report as report.failed.json, so the next call runs again.
EQ_VERDICT := import json, sys; sys.exit(json.load(open("report.json"))["verdict"] != "EQUIVALENT")

$(SLICE_EQ)/report.json: $(SLICE)/final/final.v tools/eqcheck_slice.yaml
	@mkdir -p $(SLICE_EQ)/inputs
	$(SYNTH) ref --top sf_slice $(addprefix --lib ,$(SLICE_EQ_LIB)) --remove-port scan_out \
	  -o $(SLICE_EQ)/inputs/ref.v $(SLICE_EQ_RTL) > $(SLICE_EQ)/ref.log 2>&1
	perl -0pe 's/,\s*scan_out\);/);/; s/output \[7:0\] scan_out;/wire [7:0] scan_out;/' \
	  $(SLICE)/final/final.v > $(SLICE_EQ)/inputs/final.v
	sed "s|LIBRARIES|[$(foreach lib,$(SLICE_EQ_LIB),'$(lib)',)]|; s|,]|]|" tools/eqcheck_slice.yaml > $(SLICE_EQ)/job.yaml
	@rm -f $(SLICE_EQ)/report.failed.json
	cd $$(realpath $(SLICE_EQ)) && \
	  if $(PIN) $(EQCHECK) --config job.yaml > run.log 2>&1 && python3 -c '$(EQ_VERDICT)' 2> /dev/null; then :; else \
	    tail -3 run.log; mv -f report.json report.failed.json 2> /dev/null; \
	    echo "equivalence of sf_slice: not proved"; exit 1; fi

eqcheck-sf_slice: $(SLICE_EQ)/report.json

# The project's own name for the proof
equivalence-sf_slice: eqcheck-sf_slice

.PHONY: eqcheck-sf_slice equivalence-sf_slice

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
signoff-design-sf_slice:
	$(SIGNOFF) run signoff/sf_slice.toml --only lock,design --out $(BUILD)/signoff/sf_slice.design

signoff-early-sf_slice: $(SLICE)/place/placed.odb $(SRAM_LIB_POWER)
	$(SIGNOFF) run signoff/sf_slice.toml --early $(SLICE)/place/placed.def --out $(BUILD)/signoff/sf_slice.early

.PHONY: signoff-design-sf_slice signoff-early-sf_slice
