# ============================================================================
# eco1.mk
# ECO 1 on the release 1.1 top: patched sources, synthesis and layout
# ============================================================================

ECO1         := $(BUILD)/argus_sf_eco1
ECO1_SRC     := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
$(eval $(call stamp,$(ECO1)/src.stamp,$(RTL) $(wildcard tb/*.sv tb/models/*.sv) tb/files.f design.json constraints/argus_sf.func.sdc $(ECO1_PATCHES),))

$(ECO1_SRC)/design.json: $(ECO1)/src.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb constraints design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done

$(addprefix $(ECO1_SRC)/,rtl/sf_pkg.sv $(SIM_BENCH)): $(ECO1_SRC)/design.json

eco1-src: $(ECO1_SRC)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL with the release's script
# ----------------------------------------------------------------------------
$(eval $(call stamp,$(ECO1)/synth.stamp,$(RTL) constraints/argus_sf.func.sdc eco/rtl.patch tools/synth.tcl,$(SYNTH_VT)))

$(ECO1)/synth/argus_sf.v: $(ECO1)/synth.stamp $(ECO1_SRC)/design.json
	@mkdir -p $(@D)
	cd $(ECO1_SRC) && $(SYNTH) $(CURDIR)/tools/synth.tcl argus_sf $(CURDIR)/$(@D) $(SYNTH_VT) > $(CURDIR)/$(@D)/synth.log 2>&1

eco1-synth: $(ECO1)/synth/argus_sf.v

.PHONY: eco1-src eco1-synth

# ----------------------------------------------------------------------------
# The patched testbench on the patched RTL, in both simulators
# ----------------------------------------------------------------------------
# The bench's rules run inside the patched copy, on its own build folder
ECO1_SIM_ARGS = -C $(ECO1_SRC) -f $(CURDIR)/tools/sim.mk SIM_DIR=$(abspath $(ECO1))/sim

eco1-sim: $(ECO1_SRC)/design.json
	$(MAKE) -s $(ECO1_SIM_ARGS) sim-all

eco1-sim-run: $(ECO1_SRC)/design.json
	$(MAKE) -s $(ECO1_SIM_ARGS) sim-run TEST=$(TEST) SEED=$(SEED)

eco1-sim-four-state: $(ECO1_SRC)/design.json
	$(MAKE) -s $(ECO1_SIM_ARGS) sim-poppy-all SIM_DIR=$(abspath $(ECO1))/sim_poppy

.PHONY: eco1-sim eco1-sim-run eco1-sim-four-state

# ----------------------------------------------------------------------------
# Layout ECO on the routed release 1.1 top
# ----------------------------------------------------------------------------
# The routed 1.1 database before fill and its final parasitics are read,
# and are built first by the 1.1 rules where they are missing. Start cells
# stay LOCKED around every legalisation.
ECO1_START      ?= $(TOP)/eco/eco.odb
ECO1_START_DEF  ?= $(TOP)/eco/eco.def
ECO1_START_SPEF ?= $(TOP)/final/final.spef
ECO1_CELL_LEF   := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO1_PATCH_FLOW := $(addprefix flow/argus_sf_eco1/,common.tcl patch.tcl netlist.tcl clock.tcl scan.tcl)
ECO1_ENV         = $(TOP_ENV) CLOCK_TREE_BUILT=1

# The second repair pass only sizes
ECO1_SETUP_1 ?=
ECO1_SETUP_2 ?= -skip_buffering -skip_gate_cloning
# The router's own repair setting: how much area a period's gain may cost
ECO1_REPAIR_SETTINGS ?= set_opt_config -area_per_period 30

$(eval $(call stamp,$(ECO1)/cone.stamp,$(ECO1)/synth/argus_sf.v $(ECO1)/synth/argus_sf.registers.tsv $(ECO1_START_DEF) scripts/eco_cone.py,))
$(eval $(call stamp,$(ECO1)/patch.stamp,$(ECO1)/cone/cone.tsv $(ECO1_START) $(ECO1_START_SPEF) $(ECO1_PATCH_FLOW) $(TOP_CORNERS),$(TOP_PNR_SETTINGS)))
$(eval $(call stamp,$(ECO1)/repair.stamp,$(ECO1)/patch/patch.odb flow/argus_sf_eco1/common.tcl flow/argus_sf_eco1/repair.tcl flow/argus_sf_eco1/shift_hold.tcl flow/argus_sf/extract.tcl $(TOP_SHIFT_SDC) $(TOP_CORNERS),$(TOP_PNR_SETTINGS) $(ECO1_SETUP_1) / $(ECO1_SETUP_2) / $(ECO1_REPAIR_SETTINGS)))
$(eval $(call stamp,$(ECO1)/final.stamp,$(ECO1)/repair/repair.odb flow/argus_sf/finish.tcl flow/argus_sf/extract.tcl flow/argus_sf/final_report.tcl $(TOP_CORNERS),$(TOP_PNR_SETTINGS)))
$(eval $(call stamp,$(ECO1)/gds.stamp,$(ECO1)/final/final.def $(BUILD)/sf_slice/final/sf_slice.gds flow/argus_sf/gds_merge.py,))

$(ECO1)/cone.stamp:   $(ECO1)/synth/argus_sf.v $(ECO1_START)
$(ECO1)/patch.stamp:  $(ECO1)/cone/cone.tsv $(ECO1_START) $(ECO1_START_SPEF)
$(ECO1)/repair.stamp: $(ECO1)/patch/patch.odb
$(ECO1)/final.stamp:  $(ECO1)/repair/repair.odb
$(ECO1)/gds.stamp:    $(ECO1)/final/final.def

# New registers and their input cones, from the patch netlist
$(ECO1)/cone/cone.tsv: $(ECO1)/cone.stamp
	@mkdir -p $(@D)
	@test -f $(ECO1_START_DEF) || { echo "no start layout $(ECO1_START_DEF)"; exit 1; }
	python3 scripts/eco_cone.py --netlist $(ECO1)/synth/argus_sf.v --registers $(ECO1)/synth/argus_sf.registers.tsv \
	  --start-def $(ECO1_START_DEF) $(addprefix --lef ,$(ECO1_CELL_LEF) $(SLICE_LEF)) --out $@ > $(@D)/cone.log 2>&1 \
	  || { cat $(@D)/cone.log; exit 1; }

# Netlist change, placement, clock, scan and reroute of the touched nets
$(ECO1)/patch/patch.odb: $(ECO1)/patch.stamp
	@mkdir -p $(@D)
	@test -f $(ECO1_START) || { echo "no start layout $(ECO1_START)"; exit 1; }
	DESIGN_DB=$(ECO1_START) START_SPEF=$(ECO1_START_SPEF) CONE=$(ECO1)/cone/cone.tsv $(ECO1_ENV) \
	  $(TOP_PIN) $(PNR) -exit flow/argus_sf_eco1/patch.tcl > $(@D)/patch.log 2>&1 || { tail -30 $(@D)/patch.log; exit 1; }

$(ECO1)/patch/patch.def $(ECO1)/patch/start_cells.tsv: $(ECO1)/patch/patch.odb

# Sign-off's extraction and the last repair at both corners, twice: the
# second pass times the first one's new nets on their extraction. Then the
# new crossings' hold in shift mode.
$(ECO1)/repair/repair.odb: $(ECO1)/repair.stamp
	@mkdir -p $(@D)
	DEF=$(ECO1)/patch/patch.def SLICE_LEF=$(SLICE_LEF) SPEF=$(@D)/patch.spef \
	  $(TOP_PIN) $(VIEWER) -no_splash -threads 4 -exit flow/argus_sf/extract.tcl > $(@D)/extract_patch.log 2>&1
	DESIGN_DB=$(ECO1)/patch/patch.odb SPEF=$(@D)/patch.spef START_CELLS=$(ECO1)/patch/start_cells.tsv RESULT=repair_1 SETUP_ARGS="$(ECO1_SETUP_1)" REPAIR_SETTINGS="$(ECO1_REPAIR_SETTINGS)" $(ECO1_ENV) \
	  $(TOP_PIN) $(PNR) -exit flow/argus_sf_eco1/repair.tcl > $(@D)/repair_1.log 2>&1 || { tail -30 $(@D)/repair_1.log; exit 1; }
	DEF=$(@D)/repair_1.def SLICE_LEF=$(SLICE_LEF) SPEF=$(@D)/repair_1.spef \
	  $(TOP_PIN) $(VIEWER) -no_splash -threads 4 -exit flow/argus_sf/extract.tcl > $(@D)/extract_repair_1.log 2>&1
	DESIGN_DB=$(@D)/repair_1.odb SPEF=$(@D)/repair_1.spef START_CELLS=$(ECO1)/patch/start_cells.tsv RESULT=repair_2 SETUP_ARGS="$(ECO1_SETUP_2)" REPAIR_SETTINGS="$(ECO1_REPAIR_SETTINGS)" $(ECO1_ENV) \
	  $(TOP_PIN) $(PNR) -exit flow/argus_sf_eco1/repair.tcl > $(@D)/repair_2.log 2>&1 || { tail -30 $(@D)/repair_2.log; exit 1; }
	DEF=$(@D)/repair_2.def SLICE_LEF=$(SLICE_LEF) SPEF=$(@D)/repair_2.spef \
	  $(TOP_PIN) $(VIEWER) -no_splash -threads 4 -exit flow/argus_sf/extract.tcl > $(@D)/extract_repair_2.log 2>&1
	DESIGN_DB=$(@D)/repair_2.odb SPEF=$(@D)/repair_2.spef START_CELLS=$(ECO1)/patch/start_cells.tsv $(ECO1_ENV) SDC=$(TOP_SHIFT_SDC) \
	  $(TOP_PIN) $(PNR) -exit flow/argus_sf_eco1/shift_hold.tcl > $(@D)/shift_hold.log 2>&1 || { tail -30 $(@D)/shift_hold.log; exit 1; }

# Fill, final database, netlist, parasitics and timing report
$(ECO1)/final/final.odb: $(ECO1)/final.stamp
	@mkdir -p $(@D)
	DESIGN_DB=$(ECO1)/repair/repair.odb $(ECO1_ENV) \
	  $(TOP_PIN) $(PNR) -exit flow/argus_sf/finish.tcl > $(@D)/finish.log 2>&1 || { tail -30 $(@D)/finish.log; exit 1; }
	DEF=$(@D)/final.def SLICE_LEF=$(SLICE_LEF) SPEF=$(@D)/final.spef \
	  $(TOP_PIN) $(VIEWER) -no_splash -threads 4 -exit flow/argus_sf/extract.tcl > $(@D)/extract.log 2>&1
	DESIGN_DB=$(@D)/final.odb SPEF=$(@D)/final.spef $(ECO1_ENV) \
	  $(TOP_PIN) $(PNR) -exit flow/argus_sf/final_report.tcl > $(@D)/report.log 2>&1

$(ECO1)/final/final.def $(ECO1)/final/final.v $(ECO1)/final/final.spef: $(ECO1)/final/final.odb

$(ECO1)/final/argus_sf.gds: $(ECO1)/gds.stamp
	$(TOP_PIN) klayout -zz -rd def=$(ECO1)/final/final.def -rd out=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd slice_lef=$(SLICE_LEF) \
	  -rd slice_gds=$(BUILD)/sf_slice/final/sf_slice.gds \
	  -r flow/argus_sf/gds_merge.py > $(ECO1)/final/gds.log 2>&1

eco1-cone:   $(ECO1)/cone/cone.tsv
eco1-patch:  $(ECO1)/patch/patch.odb
eco1-repair: $(ECO1)/repair/repair.odb
eco1-finish: $(ECO1)/final/final.odb
eco1-gds:    $(ECO1)/final/argus_sf.gds

.PHONY: eco1-cone eco1-patch eco1-repair eco1-finish eco1-gds
