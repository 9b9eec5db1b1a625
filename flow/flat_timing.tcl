# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its eight slices
# ============================================================================

# CORNER=slow|fast MODE=func|shift TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF OUT_DIR
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner       $::env(CORNER)
set mode         $::env(MODE)
set out_dir      $::env(OUT_DIR)
set process      [dict get {slow SS fast FF} $corner]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
foreach vt_name {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${process}_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(SRAM_LIB)

# ----------------------------------------------------------------------------
# Both levels, linked flat
# ----------------------------------------------------------------------------
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design argus_sf

read_spef $::env(TOP_SPEF)
for {set index 0} {$index < 8} {incr index} {
  read_spef -path u_slice_$index $::env(SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/argus_sf.$mode.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/hold.rpt

# The timer returns seconds
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
set failed 0
puts [format "FIGURE flat_setup_slack_%s_%s_ps %.1f" $mode $corner $setup]
puts [format "FIGURE flat_hold_slack_%s_%s_ps %.1f" $mode $corner $hold]
if {$corner eq "slow" && $setup < 0} {
  puts "FAIL flat setup slack $setup ps at $corner in $mode"
  set failed 1
}
if {$hold < 0} {
  puts "FAIL flat hold slack $hold ps at $corner in $mode"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "flat_timing: pass"
