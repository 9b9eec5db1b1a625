# ============================================================================
# eco.tcl
# Slice port buffers on the routed database
# ============================================================================

source [file dirname [info script]]/read_corners.tcl

set out_dir [file normalize $::env(OUT_DIR)]
set block   [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Placement buffered every link input but these, which drive logic straight
# from the pin
global_route -start_incremental

set direct_ports {req_valid rsp_credit rst_n}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend direct_ports "scan_in\[$chain\]"
}

foreach port $direct_ports {
  set net [$block findNet $port]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set base [string map {\[ _ \] {}} $port]
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${base}_buffer -net_name ${base}_buffered
}

# The buffers cost the credit input its margin, so setup is repaired again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc           $out_dir/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -or_seed              $route_seed \
  -verbose              1

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db  $out_dir/eco.odb
write_def $out_dir/eco.def
