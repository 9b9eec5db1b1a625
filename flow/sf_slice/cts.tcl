# ============================================================================
# cts.tcl
# Slice clock tree and repair at both corners
# ============================================================================

source [file dirname [info script]]/read_corners.tcl

set out_dir [file normalize $::env(OUT_DIR)]
set block   [ord::get_db_block]
set sdc     [file normalize $::env(SDC)]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. Their pins come off the gated nets while the
# tree is built and go back onto the same nets after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set tree_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis \
  -buf_list  $clock_buffers \
  -root_buf  $clock_root_buffer \
  -sink_clustering_enable \
  -balance_levels \
  {*}$tree_args

foreach {iterm net} $sram_clocks {
  $iterm connect $net
}

# Each SRAM's own gate is moved up the register tree and beside the SRAM
# clock pin. The SRAM needs 50 ps of hold on its 1,056 inputs, more than a
# register's clock-to-output at FF, so it is clocked ahead of the registers
# that drive it. Two levels up it clocked 20 ps behind them at FF, and its
# inputs took 3,900 hold buffers.
set dbu [$block getDbUnitsPerMicron]
foreach {iterm net} $sram_clocks {
  set gate [[$net getFirstOutput] getInst]
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]

  set clock_pin [$gate findITerm CLK]
  set tap [$clock_pin getNet]
  for {set level 0} {$level < $sram_gate_levels_up} {incr level} {
    set driver [[$tap getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set tap [[$driver findITerm A] getNet]
  }
  $clock_pin disconnect
  $clock_pin connect $tap

  set pin_box [$iterm getBBox]
  $gate setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  puts "Clock tree: [[$iterm getInst] getName] gated by [$gate getName] from [$tap getName]"
}

set_propagated_clock [all_clocks]
detailed_placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port delays now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
report_clock_skew -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin

# The SRAMs need 50 ps of hold on every input at both corners
repair_timing -hold -hold_margin $hold_margin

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

write_db  $out_dir/cts.odb
write_def $out_dir/cts.def
