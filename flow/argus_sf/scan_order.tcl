# ============================================================================
# scan_order.tcl
# Top scan segments restitched along the clock tree
# ============================================================================

# Sourced by cts.tcl once the register tree stands. The scan stage stitched
# the top's clk_core flops by location, so that about 4,000 scan links ran
# between flops on different clock branches and needed hold cells against
# the variation of the branches' unshared paths. Here the same flops are
# taken in the order of a walk through the tree, cut into the chains' shares
# of the same sizes, and stitched again, so that neighbours on a chain share
# a leaf wherever a leaf holds enough flops.

set scan_db    [ord::get_db_block]
set scan_dbu   [$scan_db getDbUnitsPerMicron]

# A share's last flop drives a lockup latch, which a synchroniser's first
# stage must not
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

proc scan_location {inst} {
  global scan_dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scan_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scan_dbu}]
}

# ----------------------------------------------------------------------------
# Present chains
# ----------------------------------------------------------------------------
# Each chain's clk_core share runs from its core lockup latch to its cfg
# lockup latch
set share_sizes {}
set core_flops  [dict create]
for {set k 0} {$k < $scan_chains} {incr k} {
  set head [$scan_db findInst scan_lockup_core_$k]
  set stop [$scan_db findInst scan_lockup_cfg_$k]
  if {$head eq "NULL" || $stop eq "NULL"} {
    error "scan chain $k has no lockup latches"
  }
  set net   [[$head findITerm Q] getNet]
  set count 0
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] eq "NULL" || ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" || $inst eq $stop} {
        lappend next $inst
      }
    }
    if {[llength $next] != 1} {
      error "scan chain $k forks or ends at net [$net getName]"
    }
    set inst [lindex $next 0]
    if {$inst eq $stop} break
    dict set core_flops [$inst getName] $inst
    incr count
    set net [[$inst findITerm QN] getNet]
  }
  lappend share_sizes $count
}

# ----------------------------------------------------------------------------
# Walk through the register tree
# ----------------------------------------------------------------------------
# Branches are taken west to east, and the flops of one leaf net in a
# nearest-neighbour tour from where the walk stands
proc scan_walk {net} {
  global core_flops scan_x scan_y scan_order
  set flops    {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $core_flops [$inst getName]]} {
      lappend flops [list $inst {*}[scan_location $inst]]
    } elseif {[regexp {^(BUF|ICG|INV)} $master]} {
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend branches [list $next {*}[scan_location $inst]]
      }
    }
  }
  while {[llength $flops]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $flops {
      set distance [expr {abs([lindex $item 1] - $scan_x) + abs([lindex $item 2] - $scan_y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $flops $best] inst scan_x scan_y
    lappend scan_order $inst
    set flops [lreplace $flops $best $best]
  }
  foreach branch [lsort -real -index 1 $branches] {
    scan_walk [lindex $branch 0]
  }
}

set scan_order {}
set scan_x 0.0
set scan_y 0.0
scan_walk [$scan_db findNet clock_registers]
if {[llength $scan_order] != [dict size $core_flops]} {
  error "the tree walk reached [llength $scan_order] of [dict size $core_flops] scan flops"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Old links go first, and any buffer that drove only scan inputs with them
set first 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set size  [lindex $share_sizes $k]
  set order [end_clear_of_synchronisers [lrange $scan_order $first [expr {$first + $size - 1}]]]
  incr first $size

  set head [$scan_db findInst scan_lockup_core_$k]
  set stop [$scan_db findInst scan_lockup_cfg_$k]
  set previous [[$head findITerm Q] getNet]
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set d [$stop findITerm D]
  $d disconnect
  $d connect $previous

  # The latch moves beside its share's new first flop and takes that flop's
  # leaf clock, so that the wire from the slice stays ahead of it and its
  # own clock wire stays short
  set first_flop [lindex $order 0]
  lassign [scan_location $first_flop] x y
  $head setLocation [expr {round($x * $scan_dbu)}] [expr {round(($y + 1.0) * $scan_dbu)}]
  $head setPlacementStatus PLACED
  set latch_clock [$head findITerm CLK]
  $latch_clock disconnect
  $latch_clock connect [[$first_flop findITerm CLK] getNet]
}

set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$scan_db getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      incr dropped
    }
  }
}

# ----------------------------------------------------------------------------
# Links by clock relation
# ----------------------------------------------------------------------------
set same_leaf 0
set links 0
set previous_leaf ""
foreach flop $scan_order {
  set leaf [[$flop findITerm CLK] getNet]
  if {$leaf eq $previous_leaf} {
    incr same_leaf
  }
  set previous_leaf $leaf
  incr links
}
puts [format "Scan order: %d flops in shares of %s, %d links within a leaf, %d across, %d buffers dropped" \
  [llength $scan_order] [join $share_sizes /] $same_leaf [expr {$links - $same_leaf - 1}] $dropped]
