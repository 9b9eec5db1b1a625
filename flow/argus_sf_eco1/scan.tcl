# ============================================================================
# scan.tcl
# New registers stitched into the top's scan shares
# ============================================================================

# Sourced by patch.tcl. Chain k's top segment runs from scan_lockup_core_k
# through the clk_core share to scan_lockup_cfg_k, through the clk_cfg share
# to scan_lockup_tail_k and its tail flop. Each new register goes into a
# share of its own clock, beside the nearest flop of that share.

# The scan input behind a net: a flop's SI or a lockup latch's D, reached
# directly or through the hold cells, buffers and inverter pairs that repair
# put on a link
proc scan_successor {start} {
  set found {}
  set level [list $start]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      foreach iterm [input_iterms $net] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} [master_of $inst]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set level $next
  }
  if {[llength $found] != 1} {
    error "net [$start getName] leads to [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# First pin of the cells that serve a scan input alone: the input itself,
# or the first of the hold cells, buffers or inverters that drive nothing
# else
proc link_start {scan_input} {
  set pin $scan_input
  while {1} {
    set net [$pin getNet]
    set driver [output_iterm $net]
    if {[llength [input_iterms $net]] != 1 || $driver eq "NULL" ||
        ![regexp {^(BUF|HB|INV|CKINV)} [master_of [$driver getInst]]]} {
      return $pin
    }
    set pin [[$driver getInst] findITerm A]
  }
}

# Flops of one share in order, from the latch that starts it to the latch
# that ends it
proc share_flops {head_name stop_name} {
  global block
  set head [$block findInst $head_name]
  set stop [$block findInst $stop_name]
  if {$head eq "NULL" || $stop eq "NULL"} {
    error "no lockup latch $head_name or $stop_name"
  }
  set net [[$head findITerm Q] getNet]
  set flops {}
  while {1} {
    set inst [[scan_successor $net] getInst]
    if {$inst eq $stop} break
    if {[string match scan_lockup_* [$inst getName]] || [lsearch -exact $flops $inst] >= 0} {
      error "scan share from $head_name runs into [$inst getName]"
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

proc read_chains {} {
  global scan_chains block
  set chains {}
  for {set k 0} {$k < $scan_chains} {incr k} {
    set core [share_flops scan_lockup_core_$k scan_lockup_cfg_$k]
    set cfg  [share_flops scan_lockup_cfg_$k scan_lockup_tail_$k]
    set tail [$block findInst scan_tail_$k]
    set latch [$block findInst scan_lockup_tail_$k]
    if {$tail eq "NULL" || [[scan_successor [[$latch findITerm Q] getNet]] getInst] ne $tail} {
      error "chain $k has no tail flop behind its tail latch"
    }
    lappend chains [dict create clk_core $core clk_cfg $cfg]
  }
  return $chains
}

proc chain_length {chain} {
  expr {[llength [dict get $chain clk_core]] + [llength [dict get $chain clk_cfg]] + 1}
}

# A share must not end on a synchroniser's first stage
proc check_share_ends {chains} {
  set k 0
  foreach chain $chains {
    foreach clock {clk_core clk_cfg} {
      set last [lindex [dict get $chain $clock] end]
      if {[string match *stage_1* [$last getName]]} {
        error "chain $k ends its $clock share on [$last getName]"
      }
    }
    incr k
  }
}

# ----------------------------------------------------------------------------
# Present chains
# ----------------------------------------------------------------------------
set chains [read_chains]
set start_lengths [lmap chain $chains {chain_length $chain}]
puts "Scan: top segments of [join $start_lengths /] flops before the ECO"

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# Every chain ends within one flop of the others: with m the lower of the
# two final lengths, chain k takes between m and m + 1 less its present
# length. Flops go to chains in order of their distance to the nearest flop
# of the chain's share, as long as the chains not yet at their floor can
# still be filled.
# A link loads its flop's output with the wire to the new flop, so a start
# flop takes one only while its output keeps scan_link_slack in hand plus
# scan_link_cost for each micron of the link. A 53 um link cost one request
# queue entry 46 ps of clock-to-output time. New flops take links from each
# other, which are short.
set scan_link_slack 30.0
set scan_link_cost  2.5
set link_slack [dict create]

proc takes_link {inst distance} {
  global link_slack scan_link_slack scan_link_cost flop_clocks
  set name [$inst getName]
  if {[dict exists $flop_clocks $name]} {
    return 1
  }
  if {![dict exists $link_slack $name]} {
    dict set link_slack $name [get_property [get_pins $name/QN] slack_max]
  }
  expr {[dict get $link_slack $name] >= $scan_link_slack + $scan_link_cost * $distance}
}

proc nearest_in_share {share x y} {
  set best_distance Inf
  set best_index -1
  set index -1
  foreach other $share {
    incr index
    lassign [inst_centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {![takes_link $other $distance]} continue
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_index $index
    }
  }
  list $best_distance $best_index
}

# Only new scan flops join the chains. A new register without a scan input
# (the falling-edge stage of the register reset) stays off them, as the
# reset synchronisers do.
set scan_flops [dict create]
dict for {name clock} $flop_clocks {
  if {[[$block findInst $name] findITerm SI] ne "NULL"} {
    dict set scan_flops $name $clock
  } else {
    puts "Scan: $name has no scan input and stays off the chains"
  }
}

set total [expr {[tcl::mathop::+ {*}$start_lengths] + [dict size $scan_flops]}]
set floor_length [expr {$total / $scan_chains}]
set floors {}
set ceilings {}
foreach length $start_lengths {
  if {$length > $floor_length + 1} {
    error "a chain of $length flops is already longer than [expr {$floor_length + 1}]"
  }
  lappend floors   [expr {max(0, $floor_length - $length)}]
  lappend ceilings [expr {$floor_length + 1 - $length}]
}

set pairs {}
dict for {name clock} $scan_flops {
  lassign [inst_centre [$block findInst $name]] x y
  for {set k 0} {$k < $scan_chains} {incr k} {
    lappend pairs [list $name $k [lindex [nearest_in_share [dict get [lindex $chains $k] $clock] $x $y] 0]]
  }
}
set taken [lrepeat $scan_chains 0]
set chain_of [dict create]
foreach pair [lsort -real -index 2 $pairs] {
  lassign $pair name k distance
  if {[dict exists $chain_of $name] || [lindex $taken $k] >= [lindex $ceilings $k]} continue
  set short 0
  for {set j 0} {$j < $scan_chains} {incr j} {
    set count [expr {[lindex $taken $j] + ($j == $k)}]
    incr short [expr {max(0, [lindex $floors $j] - $count)}]
  }
  if {$short > [dict size $scan_flops] - [dict size $chain_of] - 1} continue
  dict set chain_of $name $k
  lset taken $k [expr {[lindex $taken $k] + 1}]
}
if {[dict size $chain_of] != [dict size $scan_flops]} {
  error "[dict size $chain_of] of [dict size $scan_flops] new registers found a chain"
}

# The greedy choice leaves the last flops far from their shares; moves and
# swaps between chains then lower the sum of squared distances within the
# same bounds
set distance [dict create]
foreach pair $pairs {
  lassign $pair name k value
  dict set distance $name,$k [expr {$value * $value}]
}
set names [dict keys $chain_of]
for {set round 0} {$round < 100} {incr round} {
  set improved 0
  foreach a $names {
    set ka [dict get $chain_of $a]
    for {set k 0} {$k < $scan_chains} {incr k} {
      if {$k == $ka || [lindex $taken $k] >= [lindex $ceilings $k] || [lindex $taken $ka] <= [lindex $floors $ka]} continue
      if {[dict get $distance $a,$k] < [dict get $distance $a,$ka]} {
        dict set chain_of $a $k
        lset taken $k  [expr {[lindex $taken $k] + 1}]
        lset taken $ka [expr {[lindex $taken $ka] - 1}]
        set ka $k
        set improved 1
      }
    }
    foreach b $names {
      set kb [dict get $chain_of $b]
      if {$ka == $kb} continue
      # No swap onto a chain whose share takes no link from the flop
      if {[dict get $distance $a,$kb] == Inf || [dict get $distance $b,$ka] == Inf} continue
      set gain [expr {[dict get $distance $a,$ka] + [dict get $distance $b,$kb] -
                      [dict get $distance $a,$kb] - [dict get $distance $b,$ka]}]
      if {$gain > 1e-6} {
        dict set chain_of $a $kb
        dict set chain_of $b $ka
        set ka $kb
        set improved 1
      }
    }
  }
  if {!$improved} break
}

set scan_report {}
dict for {name clock} $scan_flops {
  set flop [$block findInst $name]
  lassign [inst_centre $flop] x y
  set best_chain [dict get $chain_of $name]
  lassign [nearest_in_share [dict get [lindex $chains $best_chain] $clock] $x $y] best_distance best_index

  set chain [lindex $chains $best_chain]
  set share [dict get $chain $clock]
  set neighbour [lindex $share $best_index]
  set last [expr {$best_index == [llength $share] - 1}]

  # After the neighbour, unless a first stage would then end the share. The
  # cells that served the old link alone now serve the new flop's output.
  if {$last && [string match *stage_1* $name]} {
    set link [link_start [$neighbour findITerm SI]]
    set previous [$link getNet]
    $link disconnect
    [$flop findITerm SI] connect $previous
    $link connect [[$flop findITerm QN] getNet]
    set share [linsert $share $best_index $flop]
  } else {
    set output [[$neighbour findITerm QN] getNet]
    set link [link_start [scan_successor $output]]
    set previous [$link getNet]
    $link disconnect
    $link connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $previous
    set share [linsert $share [expr {$best_index + 1}] $flop]
  }
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]

  dict set chain $clock $share
  lset chains $best_chain $chain
  lappend scan_report [list $name $best_chain $clock [$neighbour getName] $best_distance]
  puts [format "Scan: %s on chain %d beside %s, %.1f um" $name $best_chain [$neighbour getName] $best_distance]
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
set chains [read_chains]
check_share_ends $chains
set lengths [lmap chain $chains {chain_length $chain}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
set added [expr {[tcl::mathop::+ {*}$lengths] - [tcl::mathop::+ {*}$start_lengths]}]
puts "Scan: top segments of [join $lengths /] flops after the ECO, $added added"
if {$added != [dict size $scan_flops]} {
  error "the chains took $added flops, not [dict size $scan_flops]"
}
if {$spread > 1} {
  error "the chains differ by $spread flops"
}
set distances [lmap item $scan_report {lindex $item 4}]
puts [format "Scan: each new register beside a share flop %.1f um away at most" [tcl::mathfunc::max {*}$distances]]
