# ============================================================================
# finish.tcl
# Top fill, checks, final database and netlist
# ============================================================================

source [file dirname [info script]]/read_corners.tcl

set out_dir [file normalize $::env(OUT_DIR)]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $filler_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_antennas -report_file $out_dir/antenna.rpt
drt::check_drc -output_file $out_dir/drc.rpt

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches
write_db  $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [list {*}$filler_masters $tap_master] $out_dir/final.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef  $out_dir/final.spef

report_design_area
report_clock_skew -digits 1
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $out_dir/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold_$corner.rpt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
