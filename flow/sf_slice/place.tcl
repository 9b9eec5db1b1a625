# ============================================================================
# place.tcl
# Slice global and detailed placement with repair
# ============================================================================

source [file dirname [info script]]/read_design.tcl

set out_dir $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven \
  -density     $place_density \
  -random_seed $place_seed \
  -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1

write_db  $out_dir/placed.odb
write_def $out_dir/placed.def
