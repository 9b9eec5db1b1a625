# ============================================================================
# cts.tcl
# Top clock trunk, register trees and repair at both corners
# ============================================================================

source [file dirname [info script]]/read_corners.tcl

set out_dir [file normalize $::env(OUT_DIR)]
set sdc     [file normalize $::env(SDC)]
set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc clock_buffer {master name x y input_net {net ""}} {
  global db block dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  if {$net eq ""} {
    set net [odb::dbNet_create $block ${name}_y]
    $net setSigType CLOCK
  }
  [$inst findITerm Y] connect $net
  return $net
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# The slices' clock pins come off clk_core while the tree builder balances
# the top's registers, gated branches included, and clk_cfg
set port_net [$block findNet clk_core]
set slice_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne $slice_master} continue
  set box [$iterm getBBox]
  lappend slice_pins [list $iterm [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
  $iterm disconnect
}
set slice_pins [lsort -real -index 1 $slice_pins]

set tree_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis \
  -buf_list  $clock_buffers \
  -root_buf  $clock_root_buffer \
  {*}$tree_args

# ----------------------------------------------------------------------------
# Trunk along the north channel
# ----------------------------------------------------------------------------
# The register tree moves under a tap beside a new root. A balanced binary
# trunk, mirrored about the root, carries the clock to the slices: a
# repeater halfway out, a branch over each half, one over each pair of
# slices and a leaf buffer over each slice clock pin, so that every slice
# pin sees the same cells and wire.
set registers [odb::dbNet_create $block clock_registers]
$registers setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $registers
}

set slice_box  [[$block findInst u_slice_0] getBBox]
set slice_top  [microns [$slice_box yMax]]
set die_top    [microns [[$block getDieArea] yMax]]
set trunk_y    [expr {($slice_top + $die_top) / 2}]
set leaf_y     [expr {$slice_top + 1.0}]
set pin_box    [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set clock_x    [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

set pin_x       [lmap pin $slice_pins {lindex $pin 1}]
set trunk       [clock_buffer $clock_root_buffer clock_root $clock_x $trunk_y $port_net]
set trunk_cells [list clock_root]

foreach side {west east} first {0 4} {
  lassign [lrange $pin_x $first [expr {$first + 3}]] x0 x1 x2 x3
  set pair_a   [expr {($x0 + $x1) / 2}]
  set pair_b   [expr {($x2 + $x3) / 2}]
  set branch_x [expr {($pair_a + $pair_b) / 2}]

  set repeater [clock_buffer $trunk_buffer clock_trunk_$side [expr {($clock_x + $branch_x) / 2}] $trunk_y $trunk]
  set branch   [clock_buffer $trunk_buffer clock_branch_$side $branch_x $trunk_y $repeater]
  lappend trunk_cells clock_trunk_$side clock_branch_$side

  foreach pair_x [list $pair_a $pair_b] pair [list [list $first [expr {$first + 1}]] [list [expr {$first + 2}] [expr {$first + 3}]]] {
    set pair_name clock_pair_[join $pair _]
    set pair_net  [clock_buffer $trunk_buffer $pair_name $pair_x $trunk_y $branch]
    lappend trunk_cells $pair_name
    foreach index $pair {
      lassign [lindex $slice_pins $index] iterm x
      set leaf [clock_buffer $tap_buffer clock_slice_$index $x $leaf_y $pair_net]
      $iterm connect $leaf
      lappend trunk_cells clock_slice_$index
    }
  }
}

# The register tap hangs on the port beside the trunk's root, so that the
# top's registers do not wait behind the root's long load
clock_buffer $tap_buffer clock_tap $clock_x [expr {$trunk_y - 2.0}] $port_net $registers
lappend trunk_cells clock_tap

source [file dirname [info script]]/scan_order.tcl

global_connect
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance against the slices
# ----------------------------------------------------------------------------
# A slice's own registers clock behind its pin by the median insertion that
# its slow view's run measured. No cell is added to balance the two sides:
# placement estimates here read both about 30 ps late and 20 ps apart from
# the routed layout, and the routed balance point is judged on sign-off's
# extraction at both corners. The figures below are for the log.
set slice_insertion [string trim [read [open [file join $::env(SLICE_VIEWS) sf_slice_slow.insertion]]]]

proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] eq $::slice_master} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

proc slice_target {} {
  set total 0.0
  foreach pin [get_pins u_slice_*/clk_core] {
    set total [expr {$total + [get_property $pin arrival_max_rise] + $::slice_insertion}]
  }
  expr {$total / [llength [get_pins u_slice_*/clk_core]]}
}

puts [format "Clock balance: slices at %.1f ps, top registers at %.1f ps" [slice_target] [mean_register_arrival]]

# Repairs keep the trunk as built
set_dont_touch [get_cells $trunk_cells]

report_clock_latency -include_internal_latency -clock clk_core -digits 1
foreach pin [get_pins u_slice_*/clk_core] {
  puts [format "Clock tree: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port delays now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin

# The kit's delay cells give two to three times a BUFx2's hold delay for its
# area. The platform bars them with every fractional-drive cell, so they are
# freed for hold repair alone.
unset_dont_use [get_lib_cells $hold_cells]
source [file dirname [info script]]/port_hold.tcl
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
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

write_db  $out_dir/cts_func.odb
write_def $out_dir/cts_func.def
