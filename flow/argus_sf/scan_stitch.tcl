# ============================================================================
# scan_stitch.tcl
# Top scan chains through the slices, stitched by location
# ============================================================================

source [file dirname [info script]]/read_corners.tcl

set out_dir [file normalize $::env(OUT_DIR)]
set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

proc box_centre {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc pin_centre {bterm} {
  box_centre [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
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

proc output_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# New nets never take the name of a cell, which netlist readers reject
proc new_cell {master name x y} {
  global db block dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Clock port behind a flop, through clock gates and buffers
proc clock_source {net} {
  while {![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return $master
    }
  }
  [lindex [$net getBTerms] 0] getName
}

# Equal shares of {inst x y} items, cut along their longer extent
proc split_evenly {items parts} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -real -index $index $items]
  set count [llength $items]
  set shares {}
  set first 0
  for {set k 0} {$k < $parts} {incr k} {
    set size [expr {$count / $parts + ($k < $count % $parts ? 1 : 0)}]
    lappend shares [lrange $items $first [expr {$first + $size - 1}]]
    incr first $size
  }
  return $shares
}

# Nearest-neighbour order from a starting point
proc tour {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] inst x y
    lappend order $inst
    set items [lreplace $items $best $best]
  }
  return $order
}

# A segment's last flop drives a lockup latch or a port, which a
# synchroniser's first stage must not
proc end_clear_of_synchronisers {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *stage_1* [[lindex $order $index] getName]]} break
  }
  if {$index != $last} {
    set flop  [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
  }
  return $order
}

# ----------------------------------------------------------------------------
# Tied scan pins
# ----------------------------------------------------------------------------
# The RTL ties every slice scan_in low and drives each scan_out buffer from a
# tie. The slice ties go; the port buffers' tie later holds the head and tail
# flops' data inputs low.
set slices {}
for {set index 0} {$index < $slice_count} {incr index} {
  lappend slices [$block findInst u_slice_$index]
}

set port_buffers {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set buffer [[[port_net "scan_out\[$k\]"] getFirstOutput] getInst]
  set iterm  [$buffer findITerm A]
  set tie_net [$iterm getNet]
  $iterm disconnect
  lappend port_buffers $buffer
}

set slice_ties {}
foreach slice $slices {
  for {set k 0} {$k < $scan_chains} {incr k} {
    set iterm [$slice findITerm "scan_in\[$k\]"]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      if {$net ni $slice_ties && $net ne $tie_net} {
        lappend slice_ties $net
      }
    }
  }
}

foreach net $slice_ties {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Top flops by clock
# ----------------------------------------------------------------------------
set domain_flops {clk_core {} clk_cfg {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  dict lappend domain_flops $source [list $inst {*}[box_centre [$inst getBBox]]]
}
dict for {source items} $domain_flops {
  puts "Scan: [llength $items] flops on $source"
}

# Configuration shares go to the scan inputs from north to south, so each
# chain starts next to its pin
set inputs {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend inputs [list $k {*}[pin_centre [$block findBTerm "scan_in\[$k\]"]]]
}
set inputs [lsort -real -decreasing -index 2 $inputs]

set cfg_shares  [lsort -command {apply {{a b} {
  expr {[lindex $b 0 2] < [lindex $a 0 2] ? -1 : 1}
}}} [split_evenly [dict get $domain_flops clk_cfg] $scan_chains]]
set core_shares [split_evenly [dict get $domain_flops clk_core] $scan_chains]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Chain k: scan_in[k], a head flop, its clk_cfg share, its clk_core share,
# chain k of each slice west to east, and a tail flop beside scan_out[k]. A
# lockup latch on the launching clock, open while that clock is low, starts
# every segment behind a change of clock or level, so that a later clock on
# the far side cannot take the new bit a cycle early.
set core_clock [$block findNet clk_core]
set scan_en    [$block findNet scan_en]

proc lockup {name clock_net data_net x y} {
  global lockup_master block
  set latch [new_cell $lockup_master $name $x $y]
  [$latch findITerm D]   connect $data_net
  [$latch findITerm CLK] connect $clock_net
  set net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $net
  return $net
}

proc stitch {order first_net} {
  set previous $first_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  return $previous
}

foreach input $inputs cfg_share $cfg_shares core_share $core_shares {
  lassign $input k x y

  set buffer [new_cell BUFx2_ASAP7_75t_R scan_in_buffer_$k [expr {$x + 1.0}] $y]
  [$buffer findITerm A] connect [port_net "scan_in\[$k\]"]
  set previous [odb::dbNet_create $block scan_in_buffered_$k]
  [$buffer findITerm Y] connect $previous

  # A head flop on clk_core takes the port first: the port's budget counts
  # from clk_core, and into a clk_cfg flop it would meet the crossing bound,
  # which ignores the clock tree's latency
  set head [new_cell $scan_end_master scan_head_$k [expr {$x + 2.0}] $y]
  [$head findITerm CLK] connect $core_clock
  [$head findITerm D]   connect $tie_net
  [$head findITerm SE]  connect $scan_en
  [$head findITerm SI]  connect $previous
  set previous [odb::dbNet_create $block scan_head_${k}_q]
  [$head findITerm QN] connect $previous
  set previous [lockup scan_lockup_head_$k $core_clock $previous [expr {$x + 3.0}] $y]

  set cfg_order [end_clear_of_synchronisers [tour $cfg_share $x $y]]
  set previous  [stitch $cfg_order $previous]
  set last      [lindex $cfg_order end]
  lassign [box_centre [$last getBBox]] x y
  set previous  [lockup scan_lockup_cfg_$k [[$last findITerm CLK] getNet] $previous $x $y]

  # The clk_core share is ordered back from the first slice, so that its
  # last flop lies nearest to that slice
  lassign [box_centre [[[lindex $slices 0] findITerm "scan_in\[$k\]"] getBBox]] x y
  set core_order [end_clear_of_synchronisers [lreverse [tour $core_share $x $y]]]
  set previous   [stitch $core_order $previous]

  # A latch launches on the falling edge, so in function mode its output has
  # half a period to the next slice: it sits at that slice's scan input and
  # the long wire lies ahead of it
  set index 0
  foreach slice $slices {
    set scan_in [$slice findITerm "scan_in\[$k\]"]
    lassign [box_centre [$scan_in getBBox]] x y
    set previous [lockup scan_lockup_slice_${index}_$k $core_clock $previous $x [expr {$y + 1.0}]]
    $scan_in connect $previous
    set previous [output_net [$slice findITerm "scan_out\[$k\]"] slice_scan_out_${index}_$k]
    incr index
  }

  # The tail's own latch sits beside the tail flop, as the slices' latches
  # do at their inputs, so that the wire from the last slice lies ahead of
  # it. Both stand 40% of the way from the port to the last slice: in
  # function mode the last slice's output has a whole period to the tail
  # flop, and the tail flop 357 ps to the port.
  set port_buffer [lindex $port_buffers $k]
  lassign [box_centre [$port_buffer getBBox]] port_x port_y
  lassign [box_centre [[[lindex $slices end] findITerm "scan_out\[$k\]"] getBBox]] last_x last_y
  set x [expr {$port_x + $tail_share * ($last_x - $port_x)}]
  set y [expr {$port_y + $tail_share * ($last_y - $port_y)}]
  set previous [lockup scan_lockup_tail_$k $core_clock $previous [expr {$x + 2.0}] $y]

  set tail [new_cell $scan_end_master scan_tail_$k [expr {$x + 1.0}] $y]
  [$tail findITerm CLK] connect $core_clock
  [$tail findITerm D]   connect $tie_net
  [$tail findITerm SE]  connect $scan_en
  [$tail findITerm SI]  connect $previous
  set net [odb::dbNet_create $block scan_tail_${k}_q]
  [$tail findITerm QN] connect $net
  [$port_buffer findITerm A] connect $net

  puts [format "Scan: chain %d, %d clk_cfg and %d clk_core flops, %d slices, %d lockup latches" \
    $k [llength $cfg_order] [llength $core_order] [llength $slices] [expr {3 + [llength $slices]}]]
}

global_connect

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Placement repair has buffered scan_en; report its depth and widest fanout
set level_nets [list $scan_en]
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
