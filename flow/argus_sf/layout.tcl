# ============================================================================
# layout.tcl
# Top level layout from netlist to placement
# ============================================================================

set flow_dir    [file dirname [file normalize [info script]]]
set results_dir $::env(OUT_DIR)
file mkdir $results_dir

source $flow_dir/setup.tcl

# Router settings from the make rules
if {[info exists ::env(PNR_SETTINGS)]} {
  eval $::env(PNR_SETTINGS)
}

# ----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------------

source $flow_dir/floorplan.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/pdn.tcl
write_def $results_dir/floorplan.def

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

source $flow_dir/place.tcl
write_db  $results_dir/placed.odb
write_def $results_dir/placed.def

report_design_area                                                            > $results_dir/placed_area.rpt
report_tns -digits 1                                                          > $results_dir/placed_tns.rpt
report_wns -digits 1                                                          > $results_dir/placed_wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $results_dir/placed_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $results_dir/placed_paths.rpt
