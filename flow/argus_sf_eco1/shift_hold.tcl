# ============================================================================
# shift_hold.tcl
# ECO hold repair of the crossings under shift constraints
# ============================================================================

# The new toggles and their synchronisers cross between clk_cfg and clk_core,
# which the tester drives in phase, so only shift mode times their hold.
# As in the release's shift pass, delay cells go ahead of each failing end
# alone, up to the shift hold margin, here on sign-off's extraction.

source [file dirname [info script]]/../argus_sf/read_corners.tcl
source [file dirname [info script]]/common.tcl

set out_dir     [file normalize $::env(OUT_DIR)]
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set start_cells [read_start_cells $::env(START_CELLS)]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# scan_en held at 1 stops the clock at every gate in the timer, which leaves
# the ungated new registers and their crossings to this pass
set_case_analysis 1 [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
set pins_before [net_pins]
global_route -start_incremental
lock_start_cells $start_cells

set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [get_property $path endpoint]
}
set index 0
foreach pin $endpoints {
  set count 0
  while {[get_property $pin slack_min] < $shift_hold_margin && $count < $shift_hold_buffers} {
    insert_buffer -buffer_cell $shift_delay_buffer -load_pins $pin \
      -buffer_name eco1_shift_hold_${index}_$count -net_name eco1_shift_hold_net_${index}_$count
    incr count
  }
  puts [format "Shift hold: %s takes %d delay cells, slack %.1f ps" [get_full_name $pin] $count [get_property $pin slack_min]]
  incr index
}

detailed_placement
restore_start_cells $start_cells
check_placement -verbose
check_start_cells $start_cells

set rerouted [reroute_changed $pins_before $out_dir shift_hold]
puts "ECO: $rerouted nets rerouted"
puts "ECO: [drc_count $out_dir/shift_hold_drc.rpt] DRC violations after detailed route"
check_start_cells $start_cells

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $out_dir/repair.odb
write_def $out_dir/repair.def
