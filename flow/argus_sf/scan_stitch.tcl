# ============================================================================
# scan_stitch.tcl
# The top's own scan segment, stitched by location between the last slice
# and each scan_out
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
# Slice links and port buffers
# ----------------------------------------------------------------------------
# The RTL carries chain k from scan_in[k] through chain k of S0 to S7 and
# from S7 to scan_out[k]. The links between slices stay as they are; the
# top's own segment goes in between S7 and the port buffer of scan_out[k].
set slices {}
for {set index 0} {$index < $slice_count} {incr index} {
  lappend slices [$block findInst u_slice_$index]
}

# Placement buffered the long link from S7 to the west port; those buffers
# and inverters go, and each slice output starts a net of its own
set port_buffers {}
set last_outputs {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set slice_pin   [[lindex $slices end] findITerm "scan_out\[$k\]"]
  set port_buffer [[[port_net "scan_out\[$k\]"] getFirstOutput] getInst]
  set iterm       [$port_buffer findITerm A]
  set net         [$iterm getNet]
  $iterm disconnect
  while {$net ne "NULL"} {
    if {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]]} {
      error "the link to scan_out\[$k\] branches at net [$net getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "the link to scan_out\[$k\] has no driver at net [$net getName]"
    }
    if {$driver eq $slice_pin} {
      $slice_pin disconnect
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]} {
      error "the link to scan_out\[$k\] passes [$inst getName]"
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
  lappend port_buffers $port_buffer
  lappend last_outputs [output_net $slice_pin slice_scan_out_$k]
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

# Each chain's shares are cut along the die: the clk_core share by x, the
# clk_cfg share (the register port's flops, near the west pins) likewise
set cfg_shares  [split_evenly [dict get $domain_flops clk_cfg] $scan_chains]
set core_shares [split_evenly [dict get $domain_flops clk_core] $scan_chains]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Chain k: scan_in[k], chain k of each slice west to east (in the RTL), then
# the top's clk_core share, its clk_cfg share and a tail flop beside
# scan_out[k]. A lockup latch on the launching clock, open while that clock
# is low, starts every segment behind a change of clock or level, so that a
# later clock on the far side cannot take the new bit a cycle early.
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

# The tail flops' data inputs are held low by a tie of their own
proc tie_low {name x y} {
  global block
  set tie [new_cell TIELOx1_ASAP7_75t_R $name $x $y]
  set net [odb::dbNet_create $block ${name}_lo]
  [$tie findITerm L] connect $net
  return $net
}

for {set k 0} {$k < $scan_chains} {incr k} {
  set cfg_share   [lindex $cfg_shares $k]
  set core_share  [lindex $core_shares $k]
  set port_buffer [lindex $port_buffers $k]
  set previous    [lindex $last_outputs $k]
  lassign [box_centre [$port_buffer getBBox]] port_x port_y
  lassign [box_centre [[[lindex $slices end] findITerm "scan_out\[$k\]"] getBBox]] x y

  # clk_core share, from the flop nearest the last slice onward. Its lockup
  # latch sits at the share's first flop, so that the wire from the slice
  # lies ahead of the latch and has the whole period in function mode.
  set core_order [end_clear_of_synchronisers [tour $core_share $x $y]]
  lassign [box_centre [[lindex $core_order 0] getBBox]] x y
  set previous   [lockup scan_lockup_core_$k $core_clock $previous $x [expr {$y + 1.0}]]
  set previous   [stitch $core_order $previous]

  # clk_cfg share, ordered back from the port so that its last flop lies
  # nearest to it; its latch, on the launching clk_core, sits at its first flop
  set cfg_order [end_clear_of_synchronisers [lreverse [tour $cfg_share $port_x $port_y]]]
  lassign [box_centre [[lindex $cfg_order 0] getBBox]] x y
  set previous  [lockup scan_lockup_cfg_$k $core_clock $previous $x [expr {$y + 1.0}]]
  set previous  [stitch $cfg_order $previous]
  set cfg_clock [[[lindex $cfg_order end] findITerm CLK] getNet]

  # The chain ends in a clk_core flop beside its port, behind a latch on
  # the launching clk_cfg, so that scan_out is launched from clk_core with
  # the port's whole budget for a few microns of wire
  set x [expr {$port_x + $tail_offset}]
  set y $port_y
  set previous [lockup scan_lockup_tail_$k $cfg_clock $previous [expr {$x + 1.0}] $y]
  set tail [new_cell $scan_end_master scan_tail_$k $x $y]
  [$tail findITerm CLK] connect $core_clock
  [$tail findITerm D]   connect [tie_low scan_tail_tie_$k [expr {$x + 2.0}] $y]
  [$tail findITerm SE]  connect $scan_en
  [$tail findITerm SI]  connect $previous
  set net [odb::dbNet_create $block scan_tail_${k}_q]
  [$tail findITerm QN] connect $net
  [$port_buffer findITerm A] connect $net

  puts [format "Scan: chain %d, %d slices, %d clk_core and %d clk_cfg flops, a tail flop, 3 lockup latches" \
    $k [llength $slices] [llength $core_order] [llength $cfg_order]]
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
