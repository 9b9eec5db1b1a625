# ============================================================================
# clocks.tcl
# Clock arrivals of the routed top, one corner
# ============================================================================

source [file dirname [info script]]/../argus_sf/settings.tcl

set views   $::env(VIEWS)
set corner  $::env(CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]

# ----------------------------------------------------------------------------
# Routed top in function mode
# ----------------------------------------------------------------------------
foreach vt $vt_list {
  set vt_name [dict get $vt_names $vt]
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${process}_nldm_*.lib*]] 0]
  }
}
read_liberty $views/sf_slice_$corner.lib
read_verilog $views/argus_sf.v
link_design argus_sf
read_spef $views/argus_sf_$corner.spef
read_sdc  $views/argus_sf.func.sdc

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Each pin counts midway between its early and late rising arrival, as the
# port budgets do
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc figures {name pins} {
  set times [lsort -real [lmap pin $pins {arrival $pin}]]
  if {![llength $times]} {
    puts "clocks: no pins for $name"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "FIGURE %s_%s_pins %d" $name $::corner [llength $times]]
  puts [format "FIGURE %s_%s_min_ps %.1f" $name $::corner [lindex $times 0]]
  puts [format "FIGURE %s_%s_mean_ps %.1f" $name $::corner $mean]
  puts [format "FIGURE %s_%s_max_ps %.1f" $name $::corner [lindex $times end]]
  return $mean
}

foreach clock {clk_core clk_cfg} {
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $slice_master} {
      lappend registers $pin
    }
  }
  figures ${clock}_registers $registers
}
figures clk_core_slice_pins [get_pins u_slice_*/clk_core]

# The slice's registers sit behind its clock pin by the median insertion
# written with its timing view
set file [open $::env(SLICE_INSERTION)]
set slice_insertion [string trim [read $file]]
close $file
puts [format "FIGURE clk_core_slice_insertion_%s_ps %.1f" $corner $slice_insertion]

# The budgets' reference registers, as the written constraints name them
set file [open $views/argus_sf.func.sdc]
set text [read $file]
close $file
foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{?(\w+)\}?\][^\n]*\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin
}
dict for {clock pin} $references {
  puts [format "FIGURE %s_balance_point_%s_ps %.1f %s" $clock $corner [arrival [get_pins $pin]] $pin]
}
