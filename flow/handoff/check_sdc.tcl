# ============================================================================
# check_sdc.tcl
# Written constraints of one mode on the routed top
# ============================================================================

source [file dirname [info script]]/../argus_sf/settings.tcl

set views    $::env(VIEWS)
set mode     $::env(MODE)
set sdc      $views/argus_sf.$mode.sdc
set failures {}

# ----------------------------------------------------------------------------
# File
# ----------------------------------------------------------------------------
set file [open $sdc]
set text [read $file]
close $file
set text [string map [list "\\\n" " "] $text]
set lines [split $text "\n"]

foreach pattern {{^\s*source\M} {/opt/} {at_mean_arrival} {mean_clock_arrival}} {
  foreach line [lsearch -all -inline -regexp $lines $pattern] {
    lappend failures "the file depends on the machine: [string trim $line]"
  }
}
puts "FIGURE sdc_${mode}_lines [llength $lines]"

# ----------------------------------------------------------------------------
# Routed top at the slow corner
# ----------------------------------------------------------------------------
foreach vt $vt_list {
  set vt_name [dict get $vt_names $vt]
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $views/sf_slice_slow.lib
read_verilog $views/argus_sf.v
link_design argus_sf
read_spef $views/argus_sf_slow.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
with_output_to_variable messages [list read_sdc $sdc]
puts -nonewline $messages
foreach line [split $messages "\n"] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
    lappend failures "read_sdc: [string trim $line]"
  }
}
puts "FIGURE sdc_${mode}_clocks [llength [all_clocks]]"

# ----------------------------------------------------------------------------
# Gaps
# ----------------------------------------------------------------------------
foreach check {-unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops -no_output_delay} {
  with_output_to_variable report [list check_setup -verbose $check]
  if {[string trim $report] ne ""} {
    lappend failures "check_setup $check: [lindex [split [string trim $report] "\n"] 0]"
  }
}

# An input without a delay is a gap unless a max delay bounds it
set bounded {}
foreach line [lsearch -all -inline -regexp $lines {^\s*set_max_delay\M}] {
  foreach {- port} [regexp -all -inline {\-from \[get_ports \{?([^\]\}]+)\}?\]} $line] {
    lappend bounded $port
  }
}
with_output_to_variable report {check_setup -verbose -no_input_delay}
foreach line [lrange [split [string trim $report] "\n"] 1 end] {
  set port [string trim $line]
  if {$port ni $bounded} {
    lappend failures "input $port has neither an input delay nor a max delay"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure [lrange $failures 0 19] {
  puts "check_sdc: $failure"
}
if {[llength $failures]} {
  puts "check_sdc: $mode, [llength $failures] faults"
  exit 1
}
puts "check_sdc: $mode, pass"
