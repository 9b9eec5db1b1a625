# ============================================================================
# extract.tcl
# Top parasitics from a routed DEF, as sign-off extracts
# ============================================================================

# The router's own extraction cuts each wire into short resistors and
# spreads its capacitance along them, while sign-off lumps each straight
# run between vias. On the clock trunk that moved the slice pins up to 17 ps
# early at FF, so the layout's reports and last hold repair read this
# extraction instead.
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)

# The kit's RC script gives kilohms, which the library's units set
read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_*.lib*]] 0]
source $platform_dir/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
