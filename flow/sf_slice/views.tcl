# ============================================================================
# views.tcl
# Slice abstract and timing view for one corner
# ============================================================================

source [file dirname [info script]]/settings.tcl

set_thread_count $thread_count

set out_dir [file normalize $::env(OUT_DIR)]
set corner  $::env(CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]

# ----------------------------------------------------------------------------
# Technology and cells, one corner only
# ----------------------------------------------------------------------------
# With several corners loaded, every view takes the slow clock-to-output
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef

foreach vt $vt_list {
  set vt_name [dict get $vt_names $vt]
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${process}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/$sram_master.lib

read_db $::env(DESIGN_DB)

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------
# The model would count the driving cell into every arc, so the function
# constraints are read without their set_driving_cell lines
set file [open $::env(SDC)]
set lines [split [read $file] "\n"]
close $file
set view_sdc $out_dir/sf_slice.view_$corner.sdc
set file [open $view_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $file

set ::clock_tree_built 1
read_sdc $view_sdc
source $platform_dir/setRC.tcl

# Parasitics from SPEF_IN where given, else from the router's extraction.
# Timing sees extracted wires only once they are read back.
if {[info exists ::env(SPEF_IN)]} {
  file copy -force $::env(SPEF_IN) $out_dir/sf_slice_$corner.spef
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/sf_slice_$corner.spef
}
read_spef $out_dir/sf_slice_$corner.spef

# The arcs carry the slice's own tree
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Register insertion delay
# ----------------------------------------------------------------------------
# The top balances its registers against the median clock arrival of the
# slice's registers, written beside the view
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] eq $sram_master} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set file [open $out_dir/sf_slice_$corner.insertion w]
puts $file [format "%.1f" $median]
close $file
puts [format "Register insertion: %d registers, median %.1f ps" [llength $arrivals] $median]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name sf_slice_$corner $out_dir/sf_slice_$corner.lib

# Obstructions follow the drawn shapes, because a blanket obstruction over
# every layer buries the edge pins and the top's router finds no access. The
# make rule then cuts them back around the edge pins.
if {$corner eq "typical" && ![info exists ::env(SPEF_IN)]} {
  write_abstract_lef $out_dir/sf_slice_abstract.lef
}
