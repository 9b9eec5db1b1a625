# ============================================================================
# check_parasitics.tcl
# One level's parasitics over its netlist, one corner
# ============================================================================

source [file dirname [info script]]/../argus_sf/settings.tcl

set views   $::env(VIEWS)
set level   $::env(LEVEL)
set corner  $::env(CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]

# ----------------------------------------------------------------------------
# Cells and netlist
# ----------------------------------------------------------------------------
foreach vt $vt_list {
  set vt_name [dict get $vt_names $vt]
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${process}_nldm_*.lib*]] 0]
  }
}

# The top sees each slice through the slice's own view of the corner
if {$level eq "argus_sf"} {
  read_liberty $views/sf_slice_$corner.lib
} else {
  read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
}
read_verilog $views/$level.v
link_design $level

with_output_to_variable messages [list read_spef $views/${level}_$corner.spef]
puts -nonewline $messages

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
set failures {}
foreach line [split $messages "\n"] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
    lappend failures "read_spef: [string trim $line]"
  }
}

with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  puts $report
  puts "check_parasitics: the annotation report could not be read"
  exit 1
}

# A driver whose net reaches no other pin or port has no wire to annotate
set open_outputs 0
set after [string range $report [string first "unannotated drivers." $report] end]
foreach line [split $after "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || [string match "*unannotated drivers*" $name]} continue
  set pin [get_pins -quiet $name]
  set net ""
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    # An input port names its own net, and one that drives nothing has none
    set pin [get_ports $name]
    set net [get_nets -quiet $name]
  } else {
    lappend failures "unannotated driver $name is neither a pin nor a port"
    continue
  }
  set others 0
  if {$net ne "" && $net ne "NULL"} {
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$others > 0} {
    lappend failures "net of $name has no parasitics"
  } else {
    incr open_outputs
  }
}

puts "FIGURE parasitics_${level}_${corner}_nets [llength [get_nets -hierarchical *]]"
puts "FIGURE parasitics_${level}_${corner}_unannotated_loaded [expr {$unannotated - $open_outputs}]"
puts "FIGURE parasitics_${level}_${corner}_open_outputs $open_outputs"
puts "FIGURE parasitics_${level}_${corner}_partial $partial"
if {$partial > 0} {
  lappend failures "$partial drivers are only partly annotated"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure [lrange $failures 0 19] {
  puts "check_parasitics: $failure"
}
if {[llength $failures]} {
  puts "check_parasitics: $level at $corner, [llength $failures] faults"
  exit 1
}
puts "check_parasitics: $level at $corner, pass"
