# ============================================================================
# extract.tcl
# Slice parasitics from the routed DEF, as sign-off extracts
# ============================================================================

# The router's own extraction cuts long wires into short resistors and
# spreads their coupling, where sign-off lumps each straight run between
# vias. The slice's views and parasitics for the top are written from this
# extraction, so that the top is judged on one extractor throughout.
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $::env(DEF)

# The kit's RC script gives kilohms, which the library's units set
read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_*.lib*]] 0]
source $platform_dir/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
