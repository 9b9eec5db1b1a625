# ============================================================================
# clock.tcl
# New registers on ungated leaves of their own clock
# ============================================================================

# Sourced by patch.tcl once the new cells are placed. A leaf is a net that a
# buffer of the clock's tree drives and that clocks registers; it is ungated
# when no clock gate lies between it and the port. Each new register takes
# the nearest ungated leaf of its clock whose fanout is still below the
# widest present fanout of those leaves.

proc clock_leaves {port} {
  global block
  set leaves {}
  set level [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $level]} {
    set next {}
    foreach item $level {
      lassign $item net gated
      set sinks 0
      set xs 0.0
      set ys 0.0
      foreach iterm [input_iterms $net] {
        set inst [$iterm getInst]
        set master [master_of $inst]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend next [list [[$inst findITerm Y] getNet] $gated]
        } elseif {[string match ICG* $master]} {
          lappend next [list [[$inst findITerm GCLK] getNet] 1]
        } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
          lassign [inst_centre $inst] x y
          set xs [expr {$xs + $x}]
          set ys [expr {$ys + $y}]
          incr sinks
        }
      }
      set driver [output_iterm $net]
      if {$sinks && !$gated && $driver ne "NULL" && [string match BUF* [master_of [$driver getInst]]]} {
        lappend leaves [list $net [llength [input_iterms $net]] [expr {$xs / $sinks}] [expr {$ys / $sinks}]]
      }
    }
    set level $next
  }
  return $leaves
}

# Port behind a clock pin; fails on a clock gate or any other cell
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set master [master_of [$driver getInst]]
    if {![regexp {^(BUF|INV)} $master]} {
      error "clock of [[$iterm getInst] getName] passes [[$driver getInst] getName] ($master)"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

# Leaves of the flops that launch into a synchroniser take no new load. The
# crossings' 714 ps bound ignores clock latency and counts the launching
# flop's clock-to-output time, which a slower leaf slew lengthens.
proc launch_leaves {} {
  global block
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match *stage_1* [$inst getName]] || ![regexp {^(SDF|DFF)} [master_of $inst]]} continue
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
      set driver [output_iterm $net]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      if {[regexp {^(SDF|DFF)} [master_of $source]]} {
        set leaf [[$source findITerm CLK] getNet]
        if {$leaf ne "NULL"} {
          dict set leaves [$leaf getName] 1
        }
        break
      }
      if {![regexp {^(BUF|INV|HB)} [master_of $source]]} break
      set net [[$source findITerm A] getNet]
    }
  }
  return $leaves
}
set crossing_leaves [launch_leaves]
puts "Clock: [dict size $crossing_leaves] leaves launch into synchronisers and take no new load"

# clk_cfg has few small leaves, and most of them launch into synchronisers.
# Its new registers get a leaf buffer of their own, of the same cell as the
# nearest ungated leaf buffer and driven from the same net, placed at their
# centre. That net must not also drive a leaf that launches a crossing,
# whose clock-to-output time the added load would lengthen. Registers more
# than 40 um apart along the die take separate buffers, because one buffer
# over a longer span broke the clock slew limit at its farthest register.
proc own_leaf {clock flops index} {
  global block flop_clocks start_cells dbu crossing_leaves
  set crossing_parents [dict create]
  dict for {name flag} $crossing_leaves {
    set driver [output_iterm [$block findNet $name]]
    if {$driver ne "NULL"} {
      set input [[$driver getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        dict set crossing_parents [[$input getNet] getName] 1
      }
    }
  }
  set xs 0.0
  set ys 0.0
  set count 0
  foreach name $flops {
    lassign [inst_centre [$block findInst $name]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr count
  }
  if {!$count} {
    return {}
  }
  set x [expr {$xs / $count}]
  set y [expr {$ys / $count}]
  set best ""
  set best_distance Inf
  foreach leaf [clock_leaves $clock] {
    lassign $leaf net fanout leaf_x leaf_y
    set parent [[[[output_iterm $net] getInst] findITerm A] getNet]
    if {[dict exists $crossing_parents [$parent getName]]} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "every ungated leaf of $clock shares its driving net with a crossing's launch"
  }
  set sibling [[output_iterm $best] getInst]
  set buffer [new_inst [master_of $sibling] eco1_${clock}_leaf_$index tap]
  set net [new_net eco1_${clock}_leaf_net_$index]
  $net setSigType CLOCK
  connect $buffer A [[$sibling findITerm A] getNet]
  connect $buffer Y $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED

  # A leaf 314 um of wire from its net's driver read 326 ps of input slew at
  # SS, over the 320 ps limit, so a leaf farther than 200 um takes a repeater
  # of the same cell halfway
  set feed [[$sibling findITerm A] getNet]
  lassign [inst_centre [[output_iterm $feed] getInst]] feed_x feed_y
  if {abs($feed_x - $x) + abs($feed_y - $y) > 200.0} {
    set repeater [new_inst [master_of $sibling] eco1_${clock}_feed_$index tap]
    set repeated [new_net eco1_${clock}_feed_net_$index]
    $repeated setSigType CLOCK
    connect $repeater A $feed
    connect $repeater Y $repeated
    [$buffer findITerm A] disconnect
    connect $buffer A $repeated
    $repeater setLocation [expr {round(($feed_x + $x) / 2.0 * $dbu)}] [expr {round(($feed_y + $y) / 2.0 * $dbu)}]
    $repeater setPlacementStatus PLACED
    puts [format "Clock: %s takes a repeater, %.1f um from its feed's driver" [$buffer getName] \
      [expr {abs($feed_x - $x) + abs($feed_y - $y)}]]
  }
  lock_start_cells $start_cells
  detailed_placement
  restore_start_cells $start_cells
  puts [format "Clock: %s takes its new registers on %s beside %s, %.1f um from its leaf" \
    $clock [$buffer getName] [$sibling getName] $best_distance]
  return [list $net 0 $x $y]
}

set clock_report {}
foreach clock {clk_core clk_cfg} {
  set leaves {}
  if {$clock eq "clk_cfg"} {
    set located {}
    dict for {name leaf_clock} $flop_clocks {
      if {$leaf_clock eq $clock} {
        lappend located [list $name [lindex [inst_centre [$block findInst $name]] 0]]
      }
    }
    set groups {}
    set group {}
    set start {}
    foreach item [lsort -real -index 1 $located] {
      lassign $item name x
      if {[llength $group] && $x - $start > 40.0} {
        lappend groups $group
        set group {}
      }
      if {![llength $group]} {
        set start $x
      }
      lappend group $name
    }
    if {[llength $group]} {
      lappend groups $group
    }
    set index 0
    foreach group $groups {
      lappend leaves [own_leaf $clock $group $index]
      incr index
    }
  } else {
    foreach leaf [clock_leaves $clock] {
      if {![dict exists $crossing_leaves [[lindex $leaf 0] getName]]} {
        lappend leaves $leaf
      }
    }
  }
  if {![llength $leaves]} {
    error "no ungated leaf on $clock"
  }
  set widest [expr {$clock eq "clk_cfg" ? Inf : [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]}]
  set fanout [dict create]
  foreach leaf $leaves {
    dict set fanout [[lindex $leaf 0] getName] [lindex $leaf 1]
  }
  puts "Clock: $clock has [llength $leaves] ungated leaves, widest fanout $widest"

  dict for {name leaf_clock} $flop_clocks {
    if {$leaf_clock ne $clock} continue
    set flop [$block findInst $name]
    lassign [inst_centre $flop] x y
    set best ""
    set best_distance Inf
    foreach leaf $leaves {
      lassign $leaf net count leaf_x leaf_y
      if {[dict get $fanout [$net getName]] >= $widest} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of $clock has spare fanout for $name"
    }
    connect $flop CLK $best
    dict incr fanout [$best getName]
    lappend clock_report [list $name $clock [$best getName] [dict get $fanout [$best getName]] $best_distance]
    puts [format "Clock: %s on %s, fanout %d, %.1f um" $name [$best getName] [dict get $fanout [$best getName]] $best_distance]
  }
}

# Every new register traced back to its port
foreach item $clock_report {
  lassign $item name clock leaf count distance
  set port [clock_port [[$block findInst $name] findITerm CLK]]
  if {$port ne $clock} {
    error "$name is clocked from $port, not $clock"
  }
}
set distances [lmap item $clock_report {lindex $item 4}]
puts [format "Clock: %d new registers on ungated leaves, %.1f um from the leaf's registers at most" \
  [llength $clock_report] [tcl::mathfunc::max {*}$distances]]
