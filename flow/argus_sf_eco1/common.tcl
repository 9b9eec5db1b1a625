# ============================================================================
# common.tcl
# Procedures shared by the ECO layout scripts
# ============================================================================

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc master_of {inst} {
  [$inst getMaster] getName
}

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------
# Each start cell's name, master, status, origin and orientation
proc read_start_cells {file_name} {
  set cells [dict create]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name master status x y orient
    dict set cells $name [list $master $status $x $y $orient]
  }
  close $file
  if {![dict size $cells]} {
    error "$file_name lists no start cells"
  }
  return $cells
}

# detailed_placement moves no LOCKED cell
proc lock_start_cells {cells} {
  global block
  dict for {name record} $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc restore_start_cells {cells} {
  global block
  dict for {name record} $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $record 1]
    }
  }
}

# Fails on a start cell that moved, turned or went; returns those resized
proc check_start_cells {cells} {
  global block
  set resized {}
  dict for {name record} $cells {
    lassign $record master status x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "start cell $name was removed"
    }
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
      error "start cell $name moved from ($x $y $orient) to ($new_x $new_y [$inst getOrient])"
    }
    if {[master_of $inst] ne $master} {
      lappend resized [list $name $master [master_of $inst]]
    }
  }
  return $resized
}

# ----------------------------------------------------------------------------
# Routing of changed nets
# ----------------------------------------------------------------------------
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[master_of [$iterm getInst]]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Nets whose pins changed, or whose cells changed size, lose their wires,
# and the incremental session that the caller opened routes them again
proc reroute_changed {pins_before out_dir stage} {
  global block min_routing_layer max_routing_layer route_seed
  set changed {}
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
  puts "ECO: [llength $changed] nets changed in $stage"
  global_route -end_incremental -congestion_report_file $out_dir/congestion_$stage.rpt

  # A net whose old wire the router can't take up again stops the route
  # (DRT-1231); that net loses its wire too and the route is run again
  set redone {}
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set failed [catch {
      detailed_route \
        -output_drc           $out_dir/${stage}_drc.rpt \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer    $max_routing_layer \
        -or_seed              $route_seed \
        -verbose              1
    } message]
    if {!$failed} break
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set nets {}
    foreach word [regexp -all -inline {\S+} $message] {
      set net [$block findNet [string trim $word {'".,:;()}]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend nets $net
      }
    }
    if {![llength $nets]} {
      error "DRT-1231 names no net with a wire: $message"
    }
    global_route -start_incremental
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
      lappend redone [$net getName]
    }
    global_route -end_incremental -congestion_report_file $out_dir/congestion_$stage.rpt
  }
  if {$failed} {
    error "detailed route still stops after [llength $redone] nets were cleared"
  }
  puts "ECO: [llength $redone] untouched nets cleared after DRT-1231"
  expr {[llength $changed] + [llength $redone]}
}

proc drc_count {file_name} {
  if {![file readable $file_name]} {
    error "no DRC report $file_name"
  }
  set file [open $file_name]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type:} $text]
  if {!$count && [string trim $text] ne ""} {
    error "$file_name lists no violation in a form that is read here"
  }
  return $count
}

# A register goes by its RTL name; synthesis appends the kind of flop
proc register_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  set base [string map {\\ {}} [lindex [split $name {$}] 0]]
  foreach inst [$block getInsts] {
    set full [string map {\\ {}} [$inst getName]]
    if {[string first "$base\$_" $full] == 0} {
      return $inst
    }
  }
  return "NULL"
}
