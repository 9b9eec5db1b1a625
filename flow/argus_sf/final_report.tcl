# ============================================================================
# final_report.tcl
# Top timing on the final extraction
# ============================================================================

source [file dirname [info script]]/read_corners.tcl

set out_dir [file normalize $::env(OUT_DIR)]

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
read_spef $::env(SPEF)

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
