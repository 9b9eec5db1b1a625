# ============================================================================
# slew_check.tcl
# Slew, load and fanout limits of a finished layout
# ============================================================================

# LEVEL CORNER DESIGN_DB SPEF SDC MACRO_LEF MACRO_LIB REPORT
source [file dirname [info script]]/$::env(LEVEL)/settings.tcl

set_thread_count $thread_count

set corner  $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set report  $::env(REPORT)
file delete $report

# ----------------------------------------------------------------------------
# Technology and cells, one corner
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(MACRO_LEF)

foreach vt $vt_list {
  set vt_name [dict get $vt_names $vt]
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${process}_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(MACRO_LIB)

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------
read_db $::env(DESIGN_DB)

set ::clock_tree_built 1
read_sdc $::env(SDC)

# The router's timer gives no slew to a net whose driver has every input held
# by case analysis, so such a net always meets its limit, where sign-off's
# timer checks it as any other. The held ports are freed to time every net.
unset_case_analysis [all_inputs]

read_spef $::env(SPEF)

# A loaded net without parasitics would be timed as a bare pin
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -of_objects $net]]} {
    error "slew_check: $name drives a loaded net that $::env(SPEF) does not hold"
  }
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -max_fanout -no_line_splits -digits 1 > $report.new
report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -digits 1 >> $report.new

set file [open $report.new]
set over {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)$} $line -> pin limit value]} {
    dict set over "$pin $value over $limit" {}
  } elseif {[regexp {^\S+\s+\S+\s+\S+\s+\S+\s+\(MET\)$} $line]} {
    continue
  } elseif {![regexp {^(|max (slew|capacitance|fanout)|Pin\s+Limit\s.*|-+|\[(INFO|WARNING) .*)$} $line]} {
    close $file
    error "slew_check: unreadable line in $report.new: $line"
  }
}
close $file
file rename -force $report.new $report

set over [dict keys $over]
if {[llength $over]} {
  set shown [join [lrange $over 0 9] ", "]
  if {[llength $over] > 10} {
    append shown " and [expr {[llength $over] - 10}] more"
  }
  error "slew_check: [llength $over] pins over their limits at $corner, [file tail $::env(SDC)]: $shown; see $report"
}
puts "slew_check: no pin over its limits at $corner, [file tail $::env(SDC)]"
