# ============================================================================
# pdn.tcl
# Power grid from M1 rails to the M9 bump mesh
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump columns
# ----------------------------------------------------------------------------

# M9 and M8 are thin in this kit (0.4 ohm a square) and may be at most 2 um
# wide, so the mesh is made of many narrow straps: a VDD and VSS pair every
# 12.5 um on M9 and every 7.2 um on M8. Each 16 um bump then covers a strap of
# each net, with the pair starting 4 um west of the bump column. The columns
# are centred on the die, as bumps.tcl places them.
set bump_pitch   50.0
set bump_size    16.0
set die          [[ord::get_db_block] getDieArea]
set core         [[ord::get_db_block] getCoreArea]
set dbu          [[ord::get_db_block] getDbUnitsPerMicron]
set die_width    [expr {[$die dx] / double($dbu)}]
set core_west    [expr {[$core xMin] / double($dbu)}]
set columns      [expr {int(($die_width - $bump_size) / $bump_pitch) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]

set m9_width   1.800
set m9_spacing 1.200
set m9_pitch   [expr {$bump_pitch / 4}]
set m9_offset  [expr {fmod($first_column - 4.0 - $core_west, $m9_pitch)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The centre and channels hold the top's logic and clock tree at about three
# times the slices' power density, so M5 and M6 run at half the kit's pitch
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 2.00
add_pdn_stripe -grid core -layer M6 -width 0.160 -spacing 0.096 -pitch 5.40 -offset 1.20
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.80 -offset 5.00
add_pdn_stripe -grid core -layer M8 -width 1.800 -spacing 1.200 -pitch 7.20 -offset 1.00
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.080 0.080}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The slices bring their supply as M6 straps, so the M7 straps land on them.
define_pdn_grid -macro -cells sf_slice -name slices -voltage_domains CORE \
  -halo {0.540 0.270 0.540 0.270}

add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.080 0.080}

# ----------------------------------------------------------------------------
# Core straps clear of the slices
# ----------------------------------------------------------------------------
# The slice abstract leaves gaps in its M5 and M6 obstructions, and the core
# grid would run straps through them and end them under M7 straps in
# overlapping via arrays. Obstructions cover the slices, all but their own M6
# supply straps, while the grid is built, and go again afterwards so that
# signal routes may still use the gaps.
set block       [ord::get_db_block]
set tech        [[ord::get_db] getTech]
set strap_clear 0.200
set strap_rows  {}
foreach mterm [[[ord::get_db] findMaster sf_slice] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend strap_rows [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set strap_rows [lsort -integer -index 0 $strap_rows]
set clear      [expr {round($strap_clear * $dbu)}]

set strap_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sf_slice"} continue
  set box [$inst getBBox]
  lappend strap_blockages [odb::dbObstruction_create $block [$tech findLayer M5] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set low [$box yMin]
  foreach row $strap_rows {
    lassign $row bottom top
    set high [expr {[$box yMin] + $bottom - $clear}]
    if {$high > $low} {
      lappend strap_blockages [odb::dbObstruction_create $block [$tech findLayer M6] [$box xMin] $low [$box xMax] $high]
    }
    set low [expr {[$box yMin] + $top + $clear}]
  }
  if {[$box yMax] > $low} {
    lappend strap_blockages [odb::dbObstruction_create $block [$tech findLayer M6] [$box xMin] $low [$box xMax] [$box yMax]]
  }
}

pdngen

foreach obstruction $strap_blockages {
  odb::dbObstruction_destroy $obstruction
}
