# ============================================================================
# patch.tcl
# ECO 1 netlist change, placement, clock, scan and reroute
# ============================================================================

source [file dirname [info script]]/../argus_sf/read_corners.tcl
source [file dirname [info script]]/common.tcl

set out_dir    [file normalize $::env(OUT_DIR)]
set db         [ord::get_db]
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set eco_prefix eco1_

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
set file [open $out_dir/start_cells.tsv w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $file [join [list [$inst getName] [master_of $inst] [$inst getPlacementStatus] $x $y [$inst getOrient]] \t]
}
close $file
set start_cells [read_start_cells $out_dir/start_cells.tsv]
puts "ECO: [dict size $start_cells] start cells"

# Slack at the start, on the release's final parasitics, for the choice of
# scan neighbours
read_spef $::env(START_SPEF)

set pins_before [net_pins]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
source [file dirname [info script]]/netlist.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# A probe gate or a tap buffer starts beside the cell that drives its input
# net, and a port buffer beside its pin. Every other new cell starts at the
# mean of the cells of its own clock that it connects to, found in rounds
# because new cells connect to each other: a flop counts only what it
# drives, a gate its drivers and loads. A flop that launches into the other
# clock counts those loads too, so that it stands between its two sides and
# neither the crossing nor its own side's wire spans the die.
proc anchor_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend nets [list $net [$iterm isOutputSignal]]
  }
  return $nets
}

set position [dict create]
dict for {name role} $new_cells {
  set inst [$block findInst $name]
  switch -- $role {
    probe - tap {
      set driver [output_iterm [[$inst findITerm A] getNet]]
      dict set position $name [inst_centre [$driver getInst]]
    }
    port_buffer {
      set port [[[$inst findITerm A] getNet] getBTerms]
      set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
      set core [$block getCoreArea]
      set x [microns [expr {max([$box xMin], [$core xMin]) + 2 * [[$inst getMaster] getWidth]}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      dict set position $name [list $x $y]
    }
  }
}

set movable {}
dict for {name role} $new_cells {
  if {![dict exists $position $name]} {
    lappend movable $name
  }
}

# A new cell belongs to the clock of the new registers that it feeds, so
# that the wires that cross between the clocks run between their logic
set domain [dict create]
dict for {name role} $new_cells {
  switch -- $role {
    flop    { dict set domain $name [dict get $flop_clocks $name] }
    probe   { dict set domain $name clk_core }
    read    { dict set domain $name clk_cfg }
  }
}
dict for {name role} $new_cells {
  if {$role ne "gate"} continue
  set clocks {}
  set level [list [$block findInst $name]]
  set seen [dict create]
  while {[llength $level]} {
    set next {}
    foreach inst $level {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [input_iterms [$iterm getNet]] {
          set other [[$load getInst] getName]
          if {[dict exists $seen $other] || ![dict exists $new_cells $other]} continue
          dict set seen $other 1
          if {[dict get $new_cells $other] eq "flop"} {
            lappend clocks [dict get $flop_clocks $other]
          } elseif {[dict exists $domain $other] && [dict get $new_cells $other] ne "gate"} {
            lappend clocks [dict get $domain $other]
          } else {
            lappend next [$load getInst]
          }
        }
      }
    }
    set level $next
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] == 1} {
    dict set domain $name $clocks
  }
}

# A gate that feeds both clocks stays with the new registers that drive it
dict for {name role} $new_cells {
  if {$role ne "gate" || [dict exists $domain $name]} continue
  set clocks {}
  set level [list [$block findInst $name]]
  set seen [dict create]
  while {[llength $level]} {
    set next {}
    foreach inst $level {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [output_iterm [$iterm getNet]]
        if {$driver eq "NULL"} continue
        set other [[$driver getInst] getName]
        if {[dict exists $seen $other] || ![dict exists $new_cells $other]} continue
        dict set seen $other 1
        if {[dict get $new_cells $other] eq "flop"} {
          lappend clocks [dict get $flop_clocks $other]
        } else {
          lappend next [$driver getInst]
        }
      }
    }
    set level $next
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] == 1} {
    dict set domain $name $clocks
  }
}

set anchors [dict create]
foreach name $movable {
  set inst [$block findInst $name]
  set own [expr {[dict exists $domain $name] ? [dict get $domain $name] : ""}]
  set points {}
  foreach item [anchor_nets $inst] {
    lassign $item net drives
    if {[dict get $new_cells $name] eq "flop" && !$drives} continue
    set others [expr {$drives ? [input_iterms $net] : [list [output_iterm $net]]}]
    foreach iterm $others {
      if {$iterm eq "NULL"} continue
      set other [$iterm getInst]
      if {$other eq $inst} continue
      set other_name [$other getName]
      if {$own ne "" && [dict exists $domain $other_name] && [dict get $domain $other_name] ne $own &&
          [dict get $new_cells $name] ne "flop"} continue
      lappend points $other_name
    }
    if {!$drives && [output_iterm $net] eq "NULL"} {
      foreach bterm [$net getBTerms] {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend points [list [microns [$box xMin]] [microns [$box yMin]]]
      }
    }
  }
  dict set anchors $name $points
}

proc anchor_point {item} {
  global block position
  if {[llength $item] == 2 && [string is double [lindex $item 0]]} {
    return $item
  }
  if {[dict exists $position $item]} {
    return [dict get $position $item]
  }
  if {[dict exists $::new_cells $item]} {
    return {}
  }
  inst_centre [$block findInst $item]
}

for {set round 0} {$round < 60} {incr round} {
  set next [dict create]
  foreach name $movable {
    set xs {}
    set ys {}
    foreach item [dict get $anchors $name] {
      set point [anchor_point $item]
      if {![llength $point]} continue
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    if {[llength $xs]} {
      dict set next $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  dict for {name point} $next {
    dict set position $name $point
  }
}
foreach name $movable {
  if {![dict exists $position $name]} {
    error "new cell $name connects to no placed cell"
  }
}

dict for {name point} $position {
  set inst [$block findInst $name]
  lassign $point x y
  $inst setLocation [expr {round($x * $dbu - [[$inst getMaster] getWidth] / 2.0)}] \
                    [expr {round($y * $dbu - [[$inst getMaster] getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Start cells stay where they are while the new ones are legalised
lock_start_cells $start_cells
detailed_placement
restore_start_cells $start_cells
check_placement -verbose
check_start_cells $start_cells

set moved {}
dict for {name point} $position {
  lassign [inst_centre [$block findInst $name]] x y
  lappend moved [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}
puts [format "ECO: %d new cells placed, %.1f um from their targets at most" \
  [dict size $position] [tcl::mathfunc::max {*}$moved]]

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/scan.tcl
global_connect

# ----------------------------------------------------------------------------
# New cells and their loads
# ----------------------------------------------------------------------------
set file [open $out_dir/new_cells.tsv w]
puts $file [join {cell master role x_um y_um loads farthest_load_um mean_load_um} \t]
set farthest {}
dict for {name role} $new_cells {
  set inst [$block findInst $name]
  lassign [inst_centre $inst] x y
  set distances {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [input_iterms [$iterm getNet]] {
      lassign [inst_centre [$load getInst]] load_x load_y
      lappend distances [expr {abs($load_x - $x) + abs($load_y - $y)}]
    }
  }
  if {![llength $distances]} {
    error "new cell $name drives nothing"
  }
  set worst [tcl::mathfunc::max {*}$distances]
  set mean  [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
  lappend farthest $worst
  puts $file [join [list $name [master_of $inst] $role [format %.2f $x] [format %.2f $y] \
    [llength $distances] [format %.1f $worst] [format %.1f $mean]] \t]
}
close $file
set farthest [lsort -real $farthest]
puts [format "ECO: distance to the farthest load, median %.1f um, worst %.1f um" \
  [lindex $farthest [expr {[llength $farthest] / 2}]] [lindex $farthest end]]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set rerouted [reroute_changed $pins_before $out_dir patch]
puts "ECO: $rerouted nets rerouted"
puts "ECO: [drc_count $out_dir/patch_drc.rpt] DRC violations after detailed route"
check_start_cells $start_cells

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $out_dir/patch.odb
write_def $out_dir/patch.def
