# ============================================================================
# check_floorplan_top.tcl
# Top strip floorplan and scan rules on a placed DEF
# ============================================================================

# DEF=FILE SLICE_LEF=FILE openroad -exit flow/check_floorplan_top.tcl
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set slice_master  sf_slice
set slices        8
set aspect_ratio  6.0
set channel_limit 12.0
set slice_gap     2.16
set signal_top    M7
set supply_top    M9

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set faults 0

proc fault {text} {
  global faults
  puts "FAIL $text"
  incr faults
}

# A miss listed in signoff/pending under its key is printed, not counted
set pending_keys {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s} $line -> key] && ![string match #* $key]} {
      lappend pending_keys $key
    }
  }
  close $channel
}

proc miss {key text} {
  global pending_keys
  if {$key in $pending_keys} {
    puts "PENDING $key: $text"
  } else {
    fault $text
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die_x1 [microns [$die xMin]]
set die_y1 [microns [$die yMin]]
set die_x2 [microns [$die xMax]]
set die_y2 [microns [$die yMax]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set ratio [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
puts [format "die             %.2f x %.2f um, %.2f:1" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $ratio]
if {abs($ratio - $aspect_ratio) > 0.02 * $aspect_ratio} {
  miss top_outline [format "aspect ratio %.2f is not within 2%% of %.1f" $ratio $aspect_ratio]
}

# ----------------------------------------------------------------------------
# Slices, one row west to east
# ----------------------------------------------------------------------------
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    lappend placed [list [microns [$box xMin]] [$inst getName] $inst]
  }
}
puts "slices          [llength $placed]"
if {[llength $placed] != $slices} {
  fault "[llength $placed] slices, expected $slices"
}

set previous_x2 ""
set index 0
foreach entry [lsort -real -index 0 $placed] {
  lassign $entry x1 name inst
  set box [$inst getBBox]
  set y1 [microns [$box yMin]]
  set y2 [microns [$box yMax]]
  set x2 [microns [$box xMax]]
  if {$name ne "u_slice_$index"} {
    fault "$name is in place $index from the west"
  }
  if {[$inst getOrient] ne "R0"} {
    fault "$name is [$inst getOrient], expected R0"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is not fixed"
  }
  if {$y2 - $y1 > 0 && ($die_y2 - $y2 > $channel_limit || $y1 - $die_y1 > $channel_limit)} {
    fault [format "%s leaves channels of %.2f um north and %.2f um south" $name [expr {$die_y2 - $y2}] [expr {$y1 - $die_y1}]]
  }
  if {$previous_x2 ne "" && $index != 4 && abs($x1 - $previous_x2 - $slice_gap) > 0.1} {
    fault [format "%s is %.2f um from its west neighbour, expected %.1f" $name [expr {$x1 - $previous_x2}] $slice_gap]
  }
  set previous_x2 $x2
  incr index
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
set north_patterns {clk_core rst_core_n req*}
set south_patterns {rsp*}
set west_patterns  {clk_cfg rst_cfg_n cfg_* test_mode scan_*}
set signal_level   [[[$block getTech] findLayer $signal_top] getRoutingLevel]

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fault "pin $name is not placed"
    continue
  }
  set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
  # A pin touches its own edge, which decides corner cases
  if {[$pin_box xMin] == [$die xMin]} {
    set side west
  } elseif {[$pin_box xMax] == [$die xMax]} {
    set side east
  } elseif {[$pin_box yMax] == [$die yMax]} {
    set side north
  } elseif {[$pin_box yMin] == [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  set wanted none
  foreach {sides patterns} [list north $north_patterns south $south_patterns west $west_patterns] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $sides }
    }
  }
  if {$side ne $wanted} {
    fault "pin $name is on the $side edge, expected $wanted"
  }
  if {[[$pin_box getTechLayer] getRoutingLevel] > $signal_level} {
    fault "pin $name is on [[$pin_box getTechLayer] getName], above $signal_top"
  }
}

# ----------------------------------------------------------------------------
# Supply layers
# ----------------------------------------------------------------------------
set supply_level [[[$block getTech] findLayer $supply_top] getRoutingLevel]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fault "no supply net $name"
    continue
  }
  set top_level 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
      }
    }
  }
  if {$top_level != $supply_level} {
    fault "supply $name reaches metal level $top_level, expected $supply_top"
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set scan_flops  0
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      fault "[$inst getName] has no scan enable"
    }
  } elseif {[string match DFFHQ* $master_name]} {
    incr plain_flops
  }
}
puts "scan flops      $scan_flops"
if {$scan_flops == 0 || $plain_flops > 0} {
  fault "$scan_flops scan flops and $plain_flops plain flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$faults} {
  puts "check_floorplan_top: $faults faults"
  exit 1
}
puts "check_floorplan_top: pass"
