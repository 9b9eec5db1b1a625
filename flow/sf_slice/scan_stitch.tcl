# ============================================================================
# scan_stitch.tcl
# Slice scan chains stitched by placed location
# ============================================================================

source [file dirname [info script]]/read_design.tcl

set_thread_count $thread_count

set out_dir $::env(OUT_DIR)
set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc pin_centre {bterm} {
  global dbu
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------
# The RTL ties every scan_out low; the tie cells go and each port gets a net
# of its own
set tied_nets {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set bterm [$block findBTerm "scan_out\[$k\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    if {$net ni $tied_nets} {
      lappend tied_nets $net
    }
  }
}
foreach net $tied_nets {
  if {[llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
for {set k 0} {$k < $scan_chains} {incr k} {
  port_net "scan_out\[$k\]"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Flops are split into equal columns by x; each chain runs down its column
# from the north edge in bands, alternating direction band by band
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -real -index 1 $flops]
set flop_count [llength $flops]

set columns {}
set first 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set size [expr {$flop_count / $scan_chains + ($k < $flop_count % $scan_chains ? 1 : 0)}]
  set column [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size

  set bands {}
  foreach flop $column {
    dict lappend bands [expr {int(floor([lindex $flop 2] / $scan_band_height))}] $flop
  }
  set ordered {}
  set westward 0
  foreach band [lsort -integer -decreasing [dict keys $bands]] {
    set direction [expr {$westward ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lmap flop [lsort -real $direction -index 1 [dict get $bands $band]] {lindex $flop 0}]
    set westward [expr {!$westward}]
  }
  lappend columns $ordered
}

# Columns are handed to the scan inputs in their order along the north edge
set inputs {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend inputs [list $k [lindex [pin_centre [$block findBTerm "scan_in\[$k\]"]] 0]]
}
set inputs [lsort -real -index 1 $inputs]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Each chain opens with a lockup latch on the ungated clock, transparent
# while the clock is low, so that a segment in front clocked earlier cannot
# race into the first flop
set clock_net [$block findNet clk_core]

foreach input $inputs column $columns {
  set k [lindex $input 0]

  set head_flop [lindex $column 0]
  lassign [centre $head_flop] x y
  set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$k"]
  $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $latch setPlacementStatus PLACED
  [$latch findITerm D]   connect [port_net "scan_in\[$k\]"]
  [$latch findITerm CLK] connect $clock_net
  set head_net [odb::dbNet_create $block "scan_head_$k"]
  [$latch findITerm Q] connect $head_net

  set previous $head_net
  foreach flop $column {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  lassign [pin_centre [$block findBTerm "scan_out\[$k\]"]] x y
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_master] "scan_out_buffer_$k"]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round(($y + 1.0) * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [port_net "scan_out\[$k\]"]

  puts [format "Scan: chain %d from scan_in\[%d\] to scan_out\[%d\], %d flops" $k $k $k [llength $column]]
}

global_connect

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Placement repair has buffered scan_en; report its depth and widest fanout
set level_nets [list [$block findNet scan_en]]
set depth 0
set widest 0
while {[llength $level_nets]} {
  set next {}
  foreach net $level_nets {
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
  }
  if {[llength $next]} {
    incr depth
  }
  set level_nets $next
}
puts "Scan: scan_en tree of $depth levels, widest fanout $widest"

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_design_area
write_db  $out_dir/scan.odb
write_def $out_dir/scan.def
