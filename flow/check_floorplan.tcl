# ============================================================================
# check_floorplan.tcl
# Slice floorplan and scan rules on a placed DEF
# ============================================================================

# DEF=FILE openroad -exit flow/check_floorplan.tcl
source [file dirname [info script]]/sf_slice/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_def $::env(DEF)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set faults 0

proc fault {text} {
  global faults
  puts "FAIL $text"
  incr faults
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------
# Cells, taps and SRAMs over the core; fill and decap are not counted
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilisation [expr {100.0 * $used_area / $core_area}]
puts [format "utilisation     %.1f %%" $utilisation]
if {abs($utilisation - 100.0 * $core_utilisation) > 2.0} {
  fault [format "utilisation %.1f %% is not within 2 points of %.0f %%" $utilisation [expr {100.0 * $core_utilisation}]]
}

# ----------------------------------------------------------------------------
# SRAM places and orientation
# ----------------------------------------------------------------------------
# Each SRAM touches the west or east core edge with its pins facing inwards:
# mirrored in the west column, upright in the east one
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
puts "srams           [llength $srams]"
if {[llength $srams] != 4} {
  fault "[llength $srams] SRAMs, expected 4"
}

foreach sram $srams {
  set name [$sram getName]
  set box  [$sram getBBox]
  set x1 [microns [$box xMin]]
  set x2 [microns [$box xMax]]
  set orientation [$sram getOrient]
  if {abs($x1 - $core_x1) < 0.01} {
    set expected MY
  } elseif {abs($x2 - $core_x2) < 0.01} {
    set expected R0
  } else {
    fault "$name is on neither the west nor the east core edge"
    continue
  }
  if {$orientation ne $expected} {
    fault "$name is $orientation, its pins must face inwards ($expected)"
  }
  if {[$sram getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is not fixed"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A placement blockage must cover each SRAM with its ring, widest on the pin
# side, except where the SRAM meets the core edge
foreach sram $srams {
  set box  [$sram getBBox]
  set pin_side_west [expr {[$sram getOrient] eq "R0"}]
  set need_x1 [expr {[microns [$box xMin]] - ($pin_side_west ? $sram_pin_halo : $sram_halo)}]
  set need_x2 [expr {[microns [$box xMax]] + ($pin_side_west ? $sram_halo : $sram_pin_halo)}]
  set need_y1 [expr {[microns [$box yMin]] - $sram_halo}]
  set need_y2 [expr {[microns [$box yMax]] + $sram_halo}]
  set need_x1 [expr {max($need_x1, $core_x1)}]
  set need_x2 [expr {min($need_x2, $core_x2)}]
  set need_y1 [expr {max($need_y1, $core_y1)}]
  set need_y2 [expr {min($need_y2, $core_y2)}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keep_out [$blockage getBBox]
    if {[microns [$keep_out xMin]] <= $need_x1 + 0.001 && [microns [$keep_out xMax]] >= $need_x2 - 0.001 &&
        [microns [$keep_out yMin]] <= $need_y1 + 0.001 && [microns [$keep_out yMax]] >= $need_y2 - 0.001} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "[$sram getName] has no keep-out ring"
  }
}

foreach blockage [$block getBlockages] {
  set keep_out [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$keep_out xMax] && [$box xMax] > [$keep_out xMin] &&
        [$box yMin] < [$keep_out yMax] && [$box yMax] > [$keep_out yMin]} {
      fault "[$inst getName] lies in a keep-out"
    }
  }
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
set north_patterns {clk_core rst_n req_valid req_data* req_credit test_mode scan_en scan_in*}
set south_patterns {rsp_valid rsp_data* rsp_credit init_done scan_out*}
set top_layer_number [[[$block getTech] findLayer $max_routing_layer] getRoutingLevel]

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fault "pin $name is not placed"
    continue
  }
  set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
  set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set side [expr {abs($y - $core_y2) < 1.0 ? "north" : (abs($y - $core_y1) < 1.0 ? "south" : "other")}]
  set wanted other
  foreach pattern $north_patterns {
    if {[string match $pattern $name]} { set wanted north }
  }
  foreach pattern $south_patterns {
    if {[string match $pattern $name]} { set wanted south }
  }
  if {$side ne $wanted} {
    fault "pin $name is on the $side edge, expected $wanted"
  }
  if {[[$pin_box getTechLayer] getRoutingLevel] > $top_layer_number} {
    fault "pin $name is on [[$pin_box getTechLayer] getName], above $max_routing_layer"
  }
}

set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
if {$clock_pin ne ""} {
  set clock_box [lindex [$clock_pin getBoxes] 0]
  set clock_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
  if {abs($clock_x - ($core_x1 + $core_x2) / 2) > 5.0} {
    fault [format "clk_core pin at x = %.1f um is not at the north centre" $clock_x]
  }
}

# ----------------------------------------------------------------------------
# Supply layers
# ----------------------------------------------------------------------------
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_layer_number} {
        fault "supply [$net getName] has wires on [$layer getName]"
        break
      }
    }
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
  puts "check_floorplan: $faults faults"
  exit 1
}
puts "check_floorplan: pass"
