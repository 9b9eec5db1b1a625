# ============================================================================
# floorplan.tcl
# Slice outline, SRAMs, scan flops, taps, grid and pins
# ============================================================================

source [file dirname [info script]]/read_design.tcl

set out_dir $::env(OUT_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Flops are counted at their scan size, and each row at two end caps and a
# tap every tap distance, so that the floorplan lands on the target
set core_width [expr {floor($core_width / $site_width + 0.5) * $site_width}]
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [$master getWidth]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set width [[[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] getWidth]
  }
  set cell_area [expr {$cell_area + double($width) * [$master getHeight] / $dbu / $dbu}]
}

set tap_width [expr {double([[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]) / $dbu}]
set tap_area_per_row [expr {(2 + floor($core_width / $tap_distance)) * $tap_width * $row_height}]
set rows [expr {int(ceil($cell_area / ($core_width * $row_height * $core_utilisation - $tap_area_per_row)))}]
set core_height [expr {$rows * $row_height}]
puts [format "Floorplan: cell area %.1f um2, core %.3f x %.3f um, %d rows" $cell_area $core_width $core_height $rows]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Every plain flop becomes the scan flop of the same size and Vt, with its
# enable on scan_en; chains are stitched after global placement
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Floorplan: $swapped flops swapped to scan flops"

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Banks 0 and 1 stand in the west column, mirrored so their pins face east;
# banks 2 and 3 stand in the east column unmirrored, pins facing west
set srams [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $sram_master"] {get_full_name $cell}]]
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set upper_y     [expr {ceil($sram_height / $row_height) * $row_height}]
set east_x      [expr {$core_width - $sram_width}]

set sram_places [list \
  [list 0.0     0.0      MY] \
  [list 0.0     $upper_y MY] \
  [list $east_x 0.0      R0] \
  [list $east_x $upper_y R0]]

foreach sram $srams place $sram_places {
  lassign $place x y orientation
  place_macro -macro_name $sram -location [list $x $y] -orientation $orientation
  [$block findInst $sram] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# One placement blockage per SRAM column, with the wider ring on the pin side
set column_top 0.0
foreach sram $srams {
  set column_top [expr {max($column_top, double([[[$block findInst $sram] getBBox] yMax]) / $dbu + $sram_halo)}]
}
set west_edge  [expr {$sram_width + $sram_pin_halo}]
set east_edge  [expr {$east_x - $sram_pin_halo}]
foreach box [list \
    [list 0.0        0.0 $west_edge   $column_top] \
    [list $east_edge 0.0 $core_width  $column_top]] {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell \
  -distance       $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $sram_pin_halo \
  -halo_width_y   $sram_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core_grid -pins M6
# M2 doubles the rails, so that no via stack runs from M1 straight to M5
add_pdn_stripe  -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe  -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe  -grid core_grid -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe  -grid core_grid -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset 0.5
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# The SRAM supply pins run east-west on M4, so M5 straps cross them
define_pdn_grid -name sram_grid -macro -cells $sram_master -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe  -grid sram_grid -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset 1.0
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Requests and test inputs enter from the north, responses leave south
set north_pins [get_ports {rst_n req_valid req_data[*] req_credit test_mode scan_en scan_in[*]}]
set south_pins [get_ports {rsp_valid rsp_data[*] rsp_credit init_done scan_out[*]}]

# The pin is placed by its centre, so it sits half its length inside the
# edge, and on the middle M3 track to keep the router on its grid
set m3_offset  0.009
set m3_pitch   0.036
set clock_x    [expr {$m3_offset + round(($core_width / 2 - $m3_offset) / $m3_pitch) * $m3_pitch}]

place_pin -pin_name clk_core -layer $pin_layer_vertical \
  -location [list $clock_x [expr {$core_height - 0.15}]] -pin_size {0.018 0.3}

set_io_pin_constraint -pin_names $north_pins -region top:*
# South pins stay between the SRAM columns, which reach the south edge
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$west_edge + 1}]-[expr {$east_edge - 1}]
place_pins -hor_layers M4 -ver_layers $pin_layer_vertical -min_distance 0.144

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_design_area
write_db  $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
