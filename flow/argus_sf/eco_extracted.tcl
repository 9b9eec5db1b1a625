# ============================================================================
# eco_extracted.tcl
# Last top repair on sign-off's extraction of the routed layout
# ============================================================================

# The routed repair before this times on the router's own extraction, which
# reads long wires faster than sign-off does (up to 17 ps at the slice clock
# pins, about 4 ps at the top's registers). Here the layout is timed on an
# extraction made as sign-off makes it, and the last misses of the setup and
# hold margins are repaired and routed again.

source [file dirname [info script]]/read_corners.tcl

set out_dir [file normalize $::env(OUT_DIR)]
set block   [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Sign-off picks the port budgets' reference register at each corner alone,
# the router from both corners together, and the hand-off constraints name
# one register for every corner, which flat timing uses. The three differ by
# up to 3 ps at FF, so hold from the clk_core data inputs is held to that
# much more.
set port_allowance $eco_port_hold_allowance
set budget_inputs [get_ports {req*_valid req*_data[*] rsp*_ready scan_in[*]}]
set reference [at_mean_arrival clk_core]
set_input_delay {*}$reference -min [expr {-$port_allowance}] $budget_inputs

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each net's pins are noted, so that a net that an edit changed loses its
# wires and is routed again whole
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins]

global_route -start_incremental

# scan_en switches between shift and capture, so each of its loads reads it
# behind a buffer. The scan stage joins the chains' tail flops to the port's
# net, and a buffer beside them takes them off it.
set scan_enable_buffer BUFx2_ASAP7_75t_R
set scan_enable_loads {}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    lappend scan_enable_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $scan_enable_loads]} {
  insert_buffer -buffer_cell $scan_enable_buffer -load_pins [get_pins $scan_enable_loads] \
    -buffer_name scan_enable_tail -net_name scan_enable_tail
  puts "ECO: [llength $scan_enable_loads] scan_en loads moved behind scan_enable_tail"
}

repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use [get_lib_cells $hold_cells]
detailed_placement

set changed 0
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "ECO: $changed nets changed"
global_route -end_incremental -congestion_report_file $out_dir/congestion_eco.rpt

detailed_route \
  -output_drc           $out_dir/eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -or_seed              $route_seed \
  -verbose              1

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $out_dir/eco.odb
write_def $out_dir/eco.def
