# ============================================================================
# shift_hold.tcl
# Hold repair under the shift-mode constraints
# ============================================================================

source [file dirname [info script]]/read_corners.tcl

set out_dir [file normalize $::env(OUT_DIR)]

# The function passes time scan_en free, which repairs the shift paths of the
# registers behind clock gates. Held at 1 here, scan_en stops the clock at
# every gate in the timer, so this pass repairs only the chains and the
# crossings of ungated registers, which only shift mode times.
set_case_analysis 1 [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Crossings into clk_core
# ----------------------------------------------------------------------------
# The tester drives clk_cfg and clk_core in phase, and clk_cfg's short tree
# clocks the register side's toggles about 200 ps ahead of their clk_core
# synchronisers. Function mode times these crossings as asynchronous, with
# their wire bounded to one clk_core period, so only this pass sees the hold
# miss. Delay buffers go ahead of each failing endpoint alone, up to a margin
# that covers the trees' change to extracted wires; a general repair at that
# margin would buffer thousands of chain paths that pass.
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [get_property $path endpoint]
}

set index 0
foreach pin $endpoints {
  set count 0
  while {[get_property $pin slack_min] < $shift_hold_margin && $count < $shift_hold_buffers} {
    insert_buffer -buffer_cell $shift_delay_buffer -load_pins $pin \
      -buffer_name shift_hold_${index}_$count -net_name shift_hold_${index}_$count
    estimate_parasitics -placement
    incr count
  }
  puts [format "Shift hold: %s takes %d buffers, slack %.1f ps" [get_full_name $pin] $count [get_property $pin slack_min]]
  incr index
}

# Function-mode repairs see only a bounded wire here and removed these
# buffers to gain setup elsewhere, so the buffers are kept from them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match shift_hold_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold_shift_$corner.rpt
}
report_worst_slack -min -digits 1
report_tns -min -digits 1

write_db  $out_dir/cts.odb
write_def $out_dir/cts.def
