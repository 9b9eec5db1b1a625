# ============================================================================
# check_netlist.tcl
# Both final netlists linked flat
# ============================================================================

source [file dirname [info script]]/../argus_sf/settings.tcl

set views $::env(VIEWS)

# ----------------------------------------------------------------------------
# Cells, SRAM and netlists
# ----------------------------------------------------------------------------
foreach vt $vt_list {
  set vt_name [dict get $vt_names $vt]
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib

read_verilog $views/sf_slice.v
read_verilog $views/argus_sf.v
with_output_to_variable messages { set ::linked [link_design argus_sf] }
puts -nonewline $messages

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
set failures {}
if {!$linked} {
  lappend failures "argus_sf did not link"
}
foreach line [split $messages "\n"] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
    lappend failures "link: [string trim $line]"
  }
}

if {$linked} {
  set slices [get_cells -quiet -filter "ref_name == sf_slice" *]
  set srams  [get_cells -quiet -hierarchical -filter "ref_name == fakeram7_64x256" *]
  set leaves 0
  set unmapped 0
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {[get_property $cell liberty_cell] eq "NULL"} { incr unmapped }
  }
  puts "FIGURE netlist_slices [llength $slices]"
  puts "FIGURE netlist_srams [llength $srams]"
  puts "FIGURE netlist_leaf_cells $leaves"
  if {[llength $slices] != 8} {
    lappend failures "[llength $slices] slices, not 8"
  }
  if {[llength $srams] != 32} {
    lappend failures "[llength $srams] SRAMs, not 32"
  }
  if {$unmapped} {
    lappend failures "$unmapped leaf cells have no library cell"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure [lrange $failures 0 19] {
  puts "check_netlist: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_netlist: pass"
