# ============================================================================
# equivalence_top.mk
# Top equivalence, final netlist against the RTL
# ============================================================================

# eqcheck refuses inputs in its working folder and paths through a link, so
# it runs in the real folder with its inputs one level down. The slices are
# boxes compared at their pins on both sides, and their own proof stands
# apart. Scan is held off and scan_out, rewired in the layout, leaves both
# designs. The synthesis stages guide the search.
TOP_EQ     := $(TOP)/equivalence
TOP_EQ_LIB := $(foreach vt,$(SYNTH_VT) SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(firstword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))
TOP_EQ_RTL := rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(RTL))

# The RTL carries the links between the slices, so their scan_in pins are
# compared as they are. The chains themselves are checked by the shift
# simulation.
TOP_EQ_NETLIST := s/,\s*scan_out\);/);/; \
                  s/output \[7:0\] scan_out;/wire [7:0] scan_out;/

$(TOP_EQ)/report.json: $(TOP)/final/final.v $(TOP)/synth/argus_sf.v $(TOP_EQ_RTL) tools/eqcheck_top.yaml
	@mkdir -p $(TOP_EQ)/inputs
	@rm -rf $@ $(TOP_EQ)/report.failed.json $(TOP_EQ)/inputs/stages
	$(SYNTH) ref --top argus_sf --blackbox sf_slice $(addprefix --lib ,$(TOP_EQ_LIB)) --remove-port scan_out \
	  --threads 4 --findings $(TOP_EQ)/findings.txt -o $(TOP_EQ)/inputs/ref.v $(TOP_EQ_RTL) > $(TOP_EQ)/ref.log 2>&1
	perl -0pe '$(TOP_EQ_NETLIST)' $(TOP)/final/final.v > $(TOP_EQ)/inputs/final.v
	cp -r $(TOP)/synth/stages $(TOP_EQ)/inputs/stages
	sed "s|LIBRARIES|[$(foreach lib,$(TOP_EQ_LIB),'$(lib)',)]|; s|,]|]|" tools/eqcheck_top.yaml > $(TOP_EQ)/job.yaml
	cd $$(realpath $(TOP_EQ)) && \
	  if $(TOP_PIN) $(EQCHECK) --config job.yaml > run.log 2>&1 && python3 -c '$(EQ_VERDICT)' 2> /dev/null; then :; else \
	    tail -3 run.log; mv -f report.json report.failed.json 2> /dev/null; \
	    echo "equivalence of argus_sf: not proved"; exit 1; fi

eqcheck-argus_sf: $(TOP_EQ)/report.json

# The project's own name for the proof
equivalence-argus_sf: eqcheck-argus_sf

.PHONY: eqcheck-argus_sf equivalence-argus_sf
