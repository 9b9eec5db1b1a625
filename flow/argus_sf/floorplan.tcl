# ============================================================================
# floorplan.tcl
# Die, slices, pins and placement regions
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

set site_width  0.054
set row_height  0.270
set core_inset  1.080

set slice_master [[ord::get_db] findMaster sf_slice]
set slice_width  [expr {[$slice_master getWidth]  / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Channels round down to the row and site grid, so that none exceeds 12 um.
# The slices stand one site column inside the core at each end, and the
# centre takes the width that the 6:1 strip leaves.
set aspect_ratio  6.0
set channel       [snap_down 12.0 $row_height]
set end_column    [expr {$core_inset + 20 * $site_width}]
set slice_gap     [expr {40 * $site_width}]

set die_height    [expr {2 * $channel + $slice_height}]
set centre_width  [snap_down [expr {$aspect_ratio * $die_height - 2 * $end_column - 8 * $slice_width - 6 * $slice_gap}] $site_width]
set die_width     [expr {2 * $end_column + 8 * $slice_width + 6 * $slice_gap + $centre_width}]
puts [format "Die %.3f x %.3f um, centre %.3f um, ratio %.3f" $die_width $die_height $centre_width [expr {$die_width / $die_height}]]

# ----------------------------------------------------------------------------
# Die, rows and tracks
# ----------------------------------------------------------------------------

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]] \
  -site      asap7sc7p5t

source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

set slice_y      $channel
set centre_west  [expr {$end_column + 4 * $slice_width + 3 * $slice_gap}]
set centre_east  [expr {$centre_west + $centre_width}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sf_slice"} {
    continue
  }
  regexp {u_slice_(\d+)$} [$inst getName] -> index
  if {$index < 4} {
    set x [expr {$end_column + $index * ($slice_width + $slice_gap)}]
  } else {
    set x [expr {$centre_east + ($index - 4) * ($slice_width + $slice_gap)}]
  }
  set slice_x($index) $x
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0
}

# A row halo of over half the slice gap leaves no rows between neighbouring
# slices: cells there would sit between two slice edges, far from the
# channels that carry their wires.
set row_halo_x [expr {$slice_gap / 2 + $site_width}]
set row_halo_y $row_height

cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y

tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $row_halo_x \
  -halo_width_y   $row_halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set centre_x [expr {$die_width / 2}]

# The pin is placed by its centre, so it sits half its length inside the
# edge, and on an M5 track to keep the router on its grid
set m5_offset  0.012
set m5_pitch   0.048
set clock_x    [expr {$m5_offset + round(($centre_x - $m5_offset) / $m5_pitch) * $m5_pitch}]

place_pin -pin_name clk_core -layer M5 -location [list $clock_x [expr {$die_height - 0.2}]] -pin_size {0.024 0.400}

set_io_pin_constraint -region top:[expr {$centre_x - 1.0}]-[expr {$centre_x + 1.0}] \
  -pin_names {rst_core_n}
# Each request port takes a quarter of the centre's north edge, port 0 to the
# west, so that its input queue gathers under its own pins
set port_width [expr {($centre_east - $centre_west) / 4}]
for {set port 0} {$port < 4} {incr port} {
  set port_west [expr {$centre_west + $port * $port_width}]
  set_io_pin_constraint -region top:$port_west-[expr {$port_west + $port_width}] \
    -pin_names [get_ports "req${port}_*"]
}
set_io_pin_constraint -region bottom:$centre_west-$centre_east \
  -pin_names [get_ports {rsp*}]
# West pins face the channels, since the slices reach to the core's edge
set_io_pin_constraint -region left:$core_inset-[expr {$slice_y - $core_inset}] \
  -pin_names [get_ports {cfg_* clk_cfg rst_cfg_n}]
set_io_pin_constraint -region left:[expr {$slice_y + $slice_height + $core_inset}]-[expr {$die_height - $core_inset}] \
  -pin_names [get_ports {test_mode scan_*}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------

proc guide_region {block name box patterns} {
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap v $box {expr {round($v * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "region $name: $count cells"
}

# Core reset synchroniser
# It sits under the reset pin at the north centre, so that the synchronised
# reset spreads from the middle of the die to both ends. The placer keeps all
# other cells out of a region, so the box holds the two flops and no more.
set reset_box_width  4.0
set reset_box_height [expr {4 * $row_height}]
guide_region $block core_reset \
  [list [expr {$centre_x - $reset_box_width / 2}] [expr {$die_height - $core_inset - $reset_box_height}] \
        [expr {$centre_x + $reset_box_width / 2}] [expr {$die_height - $core_inset}]] \
  {u_core_reset.*}

# Far link stages
# Request stages of S0, S1, S6 and S7 go to the north channel, response stages
# to the south channel, each near the S1-S2 or S5-S6 gap, so that a far link
# is split near its midpoint. The response stages lie on the centre's side of
# the gap, because their second half ends in the buffer's count and clock
# gate logic rather than at a register.
set stage_reach 30.0
set west_gap    [expr {$slice_x(2) - $slice_gap / 2}]
set east_gap    [expr {$slice_x(6) - $slice_gap / 2}]
set north_low   [expr {$slice_y + $slice_height}]
set north_high  [expr {$die_height - $core_inset}]
set south_low   $core_inset
set south_high  $slice_y

guide_region $block north_west_stages \
  [list [expr {$west_gap - $stage_reach}] $north_low [expr {$west_gap + $stage_reach}] $north_high] \
  {g_link?0?.g_far.u_req_link.* g_link?1?.g_far.u_req_link.*}
guide_region $block north_east_stages \
  [list [expr {$east_gap - $stage_reach}] $north_low [expr {$east_gap + $stage_reach}] $north_high] \
  {g_link?6?.g_far.u_req_link.* g_link?7?.g_far.u_req_link.*}
guide_region $block south_west_stages \
  [list $west_gap $south_low [expr {$west_gap + 2 * $stage_reach}] $south_high] \
  {g_link?0?.g_far.u_rsp_link.* g_link?1?.g_far.u_rsp_link.*}
guide_region $block south_east_stages \
  [list [expr {$east_gap - 2 * $stage_reach}] $south_low $east_gap $south_high] \
  {g_link?6?.g_far.u_rsp_link.* g_link?7?.g_far.u_rsp_link.*}

# Channel blockages
# The north channel between the far request stages and the centre carries
# the links of all four western or eastern slices. Cells that the placer pulls
# out of the centre towards the pins crowd its horizontal tracks, so global
# placement keeps out of it; buffers and legalisation may still use it.
foreach {west east} [list [expr {$west_gap + $stage_reach}] $centre_west $centre_east [expr {$east_gap - $stage_reach}]] {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($west * $dbu)}] [expr {round($north_low * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round($north_high * $dbu)}]]
  $blockage setSoft
}
