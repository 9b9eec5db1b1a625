# ============================================================================
# power.mk
# Workload power ratios of the routed slice and block
# ============================================================================

POWER_DIR      ?= $(BUILD)/power
POWER_TOP      := power_top
POWER_WRAPPER  := $(POWER_DIR)/$(POWER_TOP).sv
POWER_BENCH    := $(POWER_DIR)/verilator/$(POWER_TOP)

.PHONY: power-ratios power-ratios-block activity

# ----------------------------------------------------------------------------
# Dumping top
# ----------------------------------------------------------------------------
# The bench writes no file, so a top made here holds it and dumps the first
# slice, or the whole block with +dump_block, over the window named at run
# time. The file is replaced only on a change of text, so that an edit
# elsewhere in this file rebuilds no bench.
define POWER_WRAPPER_TEXT
module $(POWER_TOP);
  argus_sf_tb argus_sf_tb ();

  string  dump_file;
  longint from_ns;
  longint to_ns;

  initial begin
    if ($$value$$plusargs("dump_file=%s", dump_file)) begin
      void'($$value$$plusargs("dump_from_ns=%d", from_ns));
      void'($$value$$plusargs("dump_to_ns=%d", to_ns));
      $$dumpfile(dump_file);
      #(from_ns * 1ns);
      if ($$test$$plusargs("dump_block"))
        $$dumpvars(0, argus_sf_tb.dut);
      else
        $$dumpvars(0, argus_sf_tb.dut.u_slice_0);
      #((to_ns - from_ns) * 1ns);
      $$dumpoff;
    end
  end
endmodule
endef
export POWER_WRAPPER_TEXT

$(POWER_WRAPPER): tools/power.mk
	mkdir -p $(@D)
	printf '%s\n' "$$POWER_WRAPPER_TEXT" > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Bench with dumping
# ----------------------------------------------------------------------------
$(POWER_BENCH): $(SIM_SOURCES) tb/files.f $(POWER_WRAPPER)
	mkdir -p $(@D)
	verilator --binary --timing --trace-vcd -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(POWER_TOP) -j $(SIM_THREADS) -Mdir $(@D) \
	  -o $(POWER_TOP) $(SIM_SOURCES) $(POWER_WRAPPER) > $(@D)/build.log 2>&1 \
	  || (tail -40 $(@D)/build.log; exit 1)

# ----------------------------------------------------------------------------
# Ratios
# ----------------------------------------------------------------------------
POWER_ANALYZER     ?= sta -no_init -no_splash -exit
POWER_SCOPE        ?= argus_sf_tb/dut/u_slice_0
POWER_SEED         ?= 1
POWER_VT           ?= RVT LVT SLVT
POWER_KIT_LIB      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_CELL_LIBERTY := $(foreach vt,$(POWER_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE,$(firstword $(sort $(wildcard $(POWER_KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))))
POWER_LIBERTY      := $(POWER_CELL_LIBERTY) $(SRAM_LIB_POWER)

power-ratios: $(POWER_BENCH) $(SLICE)/final/final.odb $(SLICE_SIGNOFF_SPEF) $(SRAM_LIB_POWER)
	python3 scripts/power_ratios.py --bench $(POWER_BENCH) --analyzer "$(POWER_ANALYZER)" \
	  --netlist $(SLICE)/final/final.v --spef $(SLICE_SIGNOFF_SPEF) --sdc $(SLICE_SDC) \
	  --liberty $(POWER_LIBERTY) --scope $(POWER_SCOPE) --seed $(POWER_SEED) \
	  --period-ns $(SIM_PERIOD) --out $(POWER_DIR)

# ----------------------------------------------------------------------------
# Gate-level activity of the workloads
# ----------------------------------------------------------------------------
# Poppy runs the testbench on the routed top with the routed slice in all
# eight places, cell models made from the kit's TT Liberty. The testbench is
# that of the measured top's own sources. Each workload
# runs once for its steady window and once dumping the block over it.
ACTIVITY_DIR     ?= $(BUILD)/activity
ACTIVITY_CORES   ?= $(shell python3 scripts/cpu_set.py 0 4)
ACTIVITY_THREADS ?= 4
ACTIVITY_FILES   := $(addprefix $(ACTIVITY_DIR)/,full_load.vcd idle.vcd quarter.vcd activity.json)
ACTIVITY_MODELS  := tb/models/icg_cell_model.sv tb/models/ao21_cell_model.sv
ACTIVITY_SRAM    := tb/models/fakeram7_64x256.sv
ACTIVITY_SIM      = poppy sim -f {sources} --top $(POWER_TOP) --seed $(POWER_SEED) --threads $(ACTIVITY_THREADS) \
                    --timescale 1ns/1ps

ACTIVITY_BENCH   := $(CHECK_SRC)/rtl/sf_pkg.sv $(addprefix $(CHECK_SRC)/,$(SIM_BENCH))

$(ACTIVITY_FILES) &: $(CHECK_TOP)/final/final.v $(SLICE)/final/final.v $(ACTIVITY_MODELS) $(ACTIVITY_SRAM) \
                     $(ACTIVITY_BENCH) $(POWER_WRAPPER) scripts/gate_activity.py scripts/liberty_models.py
	taskset -c $(ACTIVITY_CORES) python3 scripts/gate_activity.py --out $(ACTIVITY_DIR) \
	  --top-netlist $(CHECK_TOP)/final/final.v --slice-netlist $(SLICE)/final/final.v \
	  --liberty $(POWER_CELL_LIBERTY) $(addprefix --model ,$(ACTIVITY_MODELS)) --sram-model $(ACTIVITY_SRAM) \
	  --sources $(ACTIVITY_BENCH) $(POWER_WRAPPER) --simulator "$(ACTIVITY_SIM)" \
	  --seed $(POWER_SEED) --period-ns $(SIM_PERIOD) --scope $(POWER_TOP)/argus_sf_tb/dut --target "make activity"

activity: $(ACTIVITY_FILES)

# ----------------------------------------------------------------------------
# Ratios of the whole block
# ----------------------------------------------------------------------------
# The top links the slice by its typical view; each slice instance is then
# run on its own routed netlist with its own activity.
POWER_JOBS          ?= 4
POWER_MIN_ANNOTATED ?= 95
POWER_SLICE_VIEW    := $(SLICE_SIGNOFF_VIEWS)sf_slice_typical.lib

power-ratios-block: $(ACTIVITY_FILES) $(CHECK_TOP)/final/final.v $(SLICE)/final/final.v $(SLICE_SIGNOFF_SPEF) $(POWER_SLICE_VIEW) $(SRAM_LIB_POWER)
	taskset -c $(ACTIVITY_CORES) python3 scripts/power_ratios_block.py --activity $(ACTIVITY_DIR) \
	  --analyzer "$(POWER_ANALYZER)" \
	  --top-netlist $(CHECK_TOP)/final/final.v --top-spef $(CHECK_TOP)/final/final.spef --top-sdc $(TOP_SDC) \
	  --slice-netlist $(SLICE)/final/final.v --slice-spef $(SLICE_SIGNOFF_SPEF) --slice-sdc $(SLICE_SDC) \
	  --slice-liberty $(POWER_SLICE_VIEW) --liberty $(POWER_LIBERTY) --jobs $(POWER_JOBS) \
	  --min-annotated $(POWER_MIN_ANNOTATED) --out $(POWER_DIR)/block
