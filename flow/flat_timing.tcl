# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its eight slices
# ============================================================================

# CORNER=slow|fast MODE=func|shift TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF HANDOFF_SDC OUT_DIR
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner       $::env(CORNER)
set mode         $::env(MODE)
set out_dir      $::env(OUT_DIR)
set process      [dict get {slow SS fast FF} $corner]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
foreach vt_name {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${process}_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(SRAM_LIB)

# ----------------------------------------------------------------------------
# Both levels, linked flat
# ----------------------------------------------------------------------------
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design argus_sf

read_spef $::env(TOP_SPEF)
for {set index 0} {$index < 8} {incr index} {
  read_spef -path u_slice_$index $::env(SLICE_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints, with the port budgets at the block's balance point
# ----------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival of
# the top's own registers, with the slices as hardened blocks; the hand-off
# constraints name that register for each clock, and the datasheet gives it
# to chip integration as the balance point. Timed flat, the same helper would
# average over the slices' registers as well and move the reference 17.8 ps
# earlier for clk_core at FF (runs flat_7 and flat_8). The function constraints
# are read as written, each helper call replaced by the named register.
set references {}
set file [open $::env(HANDOFF_SDC)]
foreach line [split [read $file] "\n"] {
  if {![regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} continue
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    puts "FAIL the hand-off constraints give $clock two reference registers"
    exit 1
  }
  dict set references $clock $pin
}
close $file

set file [open constraints/argus_sf.$mode.sdc]
set text [read $file]
close $file
foreach clock {clk_core clk_cfg} {
  if {![dict exists $references $clock]} {
    puts "FAIL the hand-off constraints name no reference register for $clock"
    exit 1
  }
  set words "\[list -clock $clock -reference_pin \[get_pins \{[dict get $references $clock]\}\]\]"
  if {[regsub -all "\\\[at_mean_arrival $clock\\\]" $text $words text] == 0} {
    puts "FAIL constraints/argus_sf.$mode.sdc sets no budget of $clock at the mean arrival"
    exit 1
  }
}
if {[string match {*at_mean_arrival*} $text]} {
  puts "FAIL constraints/argus_sf.$mode.sdc calls the helper in a form that this script does not replace"
  exit 1
}
set flat_sdc $out_dir/argus_sf.$mode.flat.sdc
set file [open $flat_sdc w]
puts $file $text
close $file

set ::clock_tree_built 1
read_sdc $flat_sdc
# The helper propagated the clocks; without it they are propagated here, as
# sign-off times them
set_propagated_clock [all_clocks]
foreach clock {clk_core clk_cfg} {
  set pin [get_pins [dict get $references $clock]]
  puts [format "FIGURE flat_reference_%s_%s_%s_ps %.1f" $clock $mode $corner \
    [get_property $pin arrival_max_rise]]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/hold.rpt

# The timer returns seconds
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
set failed 0
puts [format "FIGURE flat_setup_slack_%s_%s_ps %.1f" $mode $corner $setup]
puts [format "FIGURE flat_hold_slack_%s_%s_ps %.1f" $mode $corner $hold]
if {$corner eq "slow" && $setup < 0} {
  puts "FAIL flat setup slack $setup ps at $corner in $mode"
  set failed 1
}
if {$hold < 0} {
  puts "FAIL flat hold slack $hold ps at $corner in $mode"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "flat_timing: pass"
