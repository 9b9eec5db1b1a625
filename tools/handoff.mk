# ============================================================================
# handoff.mk
# Hand-off views of the top for chip integration
# ============================================================================

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(BUILD)/handoff_work
STA             ?= sta
KLAYOUT         ?= klayout

# Two threads on cores of their own, taken from the CPUs that make may use
HANDOFF_CORES   ?= $(shell python3 scripts/cpu_set.py 12 2)
HANDOFF_THREADS ?= 2
HANDOFF_PIN      = taskset -c $(HANDOFF_CORES)

# Commit of the layout when it is taken as built, not rebuilt from this tree
LAYOUT_COMMIT   ?=

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

HANDOFF_LIBS     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/argus_sf_$(corner).lib)
HANDOFF_SHIFT    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/argus_sf_shift_$(corner).lib)
HANDOFF_SPEFS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/argus_sf_$(corner).spef)
HANDOFF_NETLISTS := $(HANDOFF)/argus_sf.v $(HANDOFF)/sf_slice.v
HANDOFF_SLICE    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sf_slice_$(corner).lib $(HANDOFF)/sf_slice_$(corner).spef)
HANDOFF_SDCS     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/argus_sf.$(mode).sdc)
HANDOFF_FILES    := $(HANDOFF)/argus_sf.gds $(HANDOFF)/argus_sf.lef $(HANDOFF_LIBS) $(HANDOFF_SHIFT) $(HANDOFF_SPEFS) \
                    $(HANDOFF_NETLISTS) $(HANDOFF_SLICE) $(HANDOFF_SDCS)

# The slice's views and parasitics on sign-off's extraction
SLICE_VIEW_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_SIGNOFF_VIEWS)sf_slice_$(corner).lib $(SLICE_SIGNOFF_VIEWS)sf_slice_$(corner).spef)

.PHONY: handoff handoff-check-gds handoff-check-abstract handoff-check-shift handoff-check-netlist \
        handoff-check-parasitics handoff-check-sdc

# ----------------------------------------------------------------------------
# Read-back checks
# ----------------------------------------------------------------------------
# Each reads the files of $(HANDOFF). $(call handoff_check,NAME,COMMAND,FILES)
# runs one into its log and on failure shows its findings and removes FILES,
# so that the next call builds them again.
define handoff_check
( $(2) ) > $(HANDOFF_WORK)/$(1).log 2>&1 || { \
  grep -h '^check_\|Error' $(HANDOFF_WORK)/$(1).log | head -20; \
  echo "handoff: $(1) failed, see $(HANDOFF_WORK)/$(1).log"; rm -f $(3); exit 1; }
endef

HANDOFF_CHECK_GDS = $(KLAYOUT) -zz -rd gds=$(HANDOFF)/argus_sf.gds -rd lef=$(HANDOFF)/argus_sf.lef \
  -rd platform=$(FLOW_HOME)/platforms/asap7 -r scripts/handoff_gds.py

# With several corners loaded, the timer takes every arc from the first
# view and only the delays from the others, so each view is also linked in a
# session of its own, where a missing arc shows
# $(call handoff_abstract,MODE)
handoff_abstract = python3 scripts/handoff_parent.py $(HANDOFF)/argus_sf.v $(HANDOFF_WORK)/argus_sf_parent.v && \
  for corners in "$(HANDOFF_CORNERS)" $(HANDOFF_CORNERS); do \
    VIEWS=$(HANDOFF) PARENT=$(HANDOFF_WORK)/argus_sf_parent.v THREADS=$(HANDOFF_THREADS) MODE=$(1) CORNERS="$$corners" \
    $(HANDOFF_PIN) $(PNR) -exit flow/handoff/check_abstract.tcl || exit 1; done

HANDOFF_CHECK_ABSTRACT = $(call handoff_abstract,func)
HANDOFF_CHECK_SHIFT    = $(call handoff_abstract,shift)

HANDOFF_CHECK_NETLIST = VIEWS=$(HANDOFF) $(HANDOFF_PIN) $(STA) -no_splash -exit flow/handoff/check_netlist.tcl

# $(call handoff_parasitics,LEVEL)
handoff_parasitics = for corner in $(HANDOFF_CORNERS); do \
  VIEWS=$(HANDOFF) LEVEL=$(1) CORNER=$$corner $(HANDOFF_PIN) $(STA) -no_splash -exit flow/handoff/check_parasitics.tcl || exit 1; done

# $(call handoff_sdc,MODES)
handoff_sdc = for mode in $(1); do \
  VIEWS=$(HANDOFF) MODE=$$mode $(HANDOFF_PIN) $(STA) -no_splash -exit flow/handoff/check_sdc.tcl || exit 1; done

handoff-check-gds:
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_check,check_gds,$(HANDOFF_CHECK_GDS))

handoff-check-abstract:
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_check,check_abstract,$(HANDOFF_CHECK_ABSTRACT))

handoff-check-shift:
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_check,check_shift,$(HANDOFF_CHECK_SHIFT))

handoff-check-netlist:
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_check,check_netlist,$(HANDOFF_CHECK_NETLIST))

handoff-check-parasitics:
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_check,check_parasitics_argus_sf,$(call handoff_parasitics,argus_sf))
	@$(call handoff_check,check_parasitics_sf_slice,$(call handoff_parasitics,sf_slice))

handoff-check-sdc:
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff_check,check_sdc,$(call handoff_sdc,$(HANDOFF_MODES)))

# ----------------------------------------------------------------------------
# Netlists and the slice's own views
# ----------------------------------------------------------------------------
$(HANDOFF_NETLISTS) &: $(CHECK_TOP)/final/final.v $(SLICE)/final/final.v flow/handoff/check_netlist.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(CHECK_TOP)/final/final.v $(HANDOFF)/argus_sf.v
	cp $(SLICE)/final/final.v $(HANDOFF)/sf_slice.v
	@$(call handoff_check,check_netlist,$(HANDOFF_CHECK_NETLIST),$(HANDOFF_NETLISTS))

$(HANDOFF_SLICE) &: $(SLICE_VIEW_FILES) $(HANDOFF_NETLISTS) flow/handoff/check_parasitics.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(SLICE_VIEW_FILES) $(HANDOFF)/
	@$(call handoff_check,check_parasitics_sf_slice,$(call handoff_parasitics,sf_slice),$(HANDOFF_SLICE))

# ----------------------------------------------------------------------------
# Abstract, timing views and parasitics of the top, one session a corner
# ----------------------------------------------------------------------------
HANDOFF_VIEW_INPUTS := $(CHECK_TOP)/final/final.odb $(CHECK_TOP)/final/final.spef $(TOP_SDC) $(SLICE_LEF) \
                       $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_SIGNOFF_VIEWS)sf_slice_$(corner).lib) \
                       flow/argus_sf/settings.tcl flow/handoff/views.tcl flow/handoff/check_abstract.tcl \
                       flow/handoff/check_parasitics.tcl scripts/handoff_parent.py

$(HANDOFF)/argus_sf.lef $(HANDOFF_LIBS) $(HANDOFF_SPEFS) &: $(HANDOFF_VIEW_INPUTS) $(HANDOFF_NETLISTS) $(HANDOFF_SLICE)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "views of argus_sf, $$corner"; \
	  DESIGN_DB=$(CHECK_TOP)/final/final.odb TOP_SPEF=$(CHECK_TOP)/final/final.spef SDC=$(TOP_SDC) SLICE_LEF=$(SLICE_LEF) \
	  SLICE_VIEWS=$(SLICE_SIGNOFF_VIEWS) CORNER=$$corner OUT_DIR=$(HANDOFF) WORK_DIR=$(HANDOFF_WORK) THREADS=$(HANDOFF_THREADS) \
	    $(HANDOFF_PIN) $(PNR) -exit flow/handoff/views.tcl > $(HANDOFF_WORK)/views_$$corner.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views_$$corner.log; exit 1; }; \
	done
	@$(call handoff_check,check_abstract,$(HANDOFF_CHECK_ABSTRACT),$(HANDOFF)/argus_sf.lef $(HANDOFF_LIBS) $(HANDOFF_SPEFS))
	@$(call handoff_check,check_parasitics_argus_sf,$(call handoff_parasitics,argus_sf),$(HANDOFF)/argus_sf.lef $(HANDOFF_LIBS) $(HANDOFF_SPEFS))

# Shift-mode views on the same parasitics, from the shift constraints
$(HANDOFF_SHIFT) &: $(HANDOFF)/argus_sf.lef $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(TOP_SHIFT_SDC)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "shift views of argus_sf, $$corner"; \
	  DESIGN_DB=$(CHECK_TOP)/final/final.odb SDC=$(TOP_SHIFT_SDC) SLICE_LEF=$(SLICE_LEF) MODE=shift \
	  SLICE_VIEWS=$(SLICE_SIGNOFF_VIEWS) CORNER=$$corner OUT_DIR=$(HANDOFF) WORK_DIR=$(HANDOFF_WORK) THREADS=$(HANDOFF_THREADS) \
	    $(HANDOFF_PIN) $(PNR) -exit flow/handoff/views.tcl > $(HANDOFF_WORK)/views_shift_$$corner.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views_shift_$$corner.log; exit 1; }; \
	done
	@$(call handoff_check,check_shift,$(HANDOFF_CHECK_SHIFT),$(HANDOFF_SHIFT))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
$(HANDOFF)/argus_sf.gds: $(CHECK_TOP)/final/argus_sf.gds $(HANDOFF)/argus_sf.lef scripts/handoff_gds.py
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $< $@
	@$(call handoff_check,check_gds,$(HANDOFF_CHECK_GDS),$@)

# ----------------------------------------------------------------------------
# Constraints, one file a mode
# ----------------------------------------------------------------------------
# Written from the routed top with its parasitics, so that the helper that
# places the port budgets finds this layout's clock tree
$(HANDOFF)/argus_sf.%.sdc: constraints/argus_sf.%.sdc $(CHECK_TOP)/final/final.odb $(HANDOFF)/argus_sf_slow.spef \
                           $(HANDOFF_NETLISTS) $(HANDOFF_SLICE) flow/handoff/sdc.tcl flow/handoff/check_sdc.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	DESIGN_DB=$(CHECK_TOP)/final/final.odb SDC=$< SPEF=$(HANDOFF)/argus_sf_slow.spef OUT_SDC=$@ \
	SLICE_LEF=$(SLICE_LEF) SLICE_VIEWS=$(SLICE_SIGNOFF_VIEWS) THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_PIN) $(PNR) -exit flow/handoff/sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; rm -f $@; exit 1; }
	@$(call handoff_check,check_sdc_$*,$(call handoff_sdc,$*),$@)

# ----------------------------------------------------------------------------
# Clock arrivals for the integration notes
# ----------------------------------------------------------------------------
$(HANDOFF_WORK)/clocks_%.rpt: $(HANDOFF)/argus_sf.func.sdc $(HANDOFF)/argus_sf_%.spef $(HANDOFF)/sf_slice_%.lib \
                              $(SLICE_SIGNOFF_VIEWS)sf_slice_%.insertion flow/handoff/clocks.tcl
	VIEWS=$(HANDOFF) CORNER=$* SLICE_INSERTION=$(SLICE_SIGNOFF_VIEWS)sf_slice_$*.insertion \
	  $(HANDOFF_PIN) $(STA) -no_splash -exit flow/handoff/clocks.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	grep '^FIGURE' $@.log > $@

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --layout-commit '$(LAYOUT_COMMIT)' $(HANDOFF) $(notdir $(HANDOFF_FILES))

handoff: $(HANDOFF)/manifest.txt $(HANDOFF_WORK)/clocks_slow.rpt $(HANDOFF_WORK)/clocks_fast.rpt
	@cat $(HANDOFF)/manifest.txt
	@cat $(HANDOFF_WORK)/clocks_slow.rpt $(HANDOFF_WORK)/clocks_fast.rpt
