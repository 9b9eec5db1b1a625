# ============================================================================
# views.tcl
# Top abstract, parasitics and timing view for one corner
# ============================================================================

source [file dirname [info script]]/../argus_sf/settings.tcl

set_thread_count $::env(THREADS)

set out_dir  [file normalize $::env(OUT_DIR)]
set work_dir [file normalize $::env(WORK_DIR)]
set corner   $::env(CORNER)
set process  [dict get {slow SS fast FF typical TT} $corner]
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set library  [expr {$mode eq "func" ? "argus_sf_$corner" : "argus_sf_${mode}_$corner"}]

# ----------------------------------------------------------------------------
# Technology, cells and slices, one corner only
# ----------------------------------------------------------------------------
# With several corners loaded, every view takes the slow clock-to-output
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)

foreach vt $vt_list {
  set vt_name [dict get $vt_names $vt]
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${process}_nldm_*.lib*]] 0]
  }
}
read_liberty [file join $::env(SLICE_VIEWS) sf_slice_$corner.lib]

read_db $::env(DESIGN_DB)

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------
# The model would count the driving cell into every arc, so the mode's
# constraints are read without their set_driving_cell lines
set file [open $::env(SDC)]
set lines [split [read $file] "\n"]
close $file
set view_sdc $work_dir/argus_sf.view_${mode}_$corner.sdc
set file [open $view_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $file

set ::clock_tree_built 1
read_sdc $view_sdc
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The layout's final parasitics are OpenROAD's extraction, which equals
# sign-off's, where the router's own reads long wires faster. The kit has one
# set of extraction rules, so every corner's file holds the same values.
if {$mode eq "func"} {
  file copy -force $::env(TOP_SPEF) $out_dir/argus_sf_$corner.spef
}
read_spef $out_dir/argus_sf_$corner.spef

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
write_timing_model -library_name $library $out_dir/$library.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The die's own supply pins are only the M9 strap ends at its edges. The bumps
# land on the straps, so each M9 strap is moved into its net's pin before the
# abstract is written. The database is not saved.
if {$corner eq "typical" && $mode eq "func"} {
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set bpin [lindex [[$block findBTerm $net_name] getBPins] 0]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M9"} continue
        odb::dbBox_create $bpin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        odb::dbSBox_destroy $wire
      }
    }
  }

  # Obstructions follow the drawn shapes, as in the slice's abstract, so
  # that the edge pins stay reachable
  write_abstract_lef $out_dir/argus_sf.lef
}
