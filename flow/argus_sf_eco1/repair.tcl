# ============================================================================
# repair.tcl
# Last ECO repair on sign-off's extraction
# ============================================================================

# Run twice: on the extraction of the patched layout, then on that of the
# first pass, whose new nets the first pass could only estimate. The second
# pass only sizes: given buffers, it put 357 on start nets for a few
# picoseconds.

source [file dirname [info script]]/../argus_sf/read_corners.tcl
source [file dirname [info script]]/common.tcl

set out_dir     [file normalize $::env(OUT_DIR)]
set result      $::env(RESULT)
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set start_cells [read_start_cells $::env(START_CELLS)]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# As in the release's last repair, hold from the clk_core data inputs is
# held to the port allowance more, for the reference register that each
# tool picks at each corner
set budget_inputs [get_ports {req*_valid req*_data[*] rsp*_ready scan_in[*]}]
set reference [at_mean_arrival clk_core]
set_input_delay {*}$reference -min [expr {-$eco_port_hold_allowance}] $budget_inputs

# ----------------------------------------------------------------------------
# Timing before repair
# ----------------------------------------------------------------------------
proc probe_paths {label} {
  global out_dir result
  set probes [get_pins -quiet eco1_probe_*/Y]
  if {![llength $probes]} {
    error "no probe gates"
  }
  report_checks -corner slow -path_delay max -through $probes -group_path_count 5 \
    -digits 1 -fields {slew cap fanout} > $out_dir/${result}_probe_paths_$label.rpt
  set path [find_timing_paths -corner slow -path_delay max -through $probes]
  puts [format "Probe paths %s: worst setup slack at SS %.1f ps, from %s to %s" $label \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

probe_paths before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $out_dir/${result}_setup_${corner}_before.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $out_dir/${result}_hold_${corner}_before.rpt
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Limits first, for the long crossings of the new logic; then setup and
# hold with the release's margins. The start cells are LOCKED from here to
# the end of legalisation, because a sizing step that found no room moved
# an upsized start cell by two rows.
set pins_before [net_pins]
global_route -start_incremental
lock_start_cells $start_cells

# The copied cones drive the 16 mask loads from small gates, 400 um from
# the reset state that they read, and the routed repair only sized them and
# stayed 160 ps short. Each net of a new cell with more loads than a leaf
# buffer's share gets a buffer behind its driver first.
repair_design

set fanout_limit 8
set fanout_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  if {[string match BUF* [master_of $inst]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [input_iterms $net]] <= $fanout_limit} continue
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name eco1_fanout_$fanout_buffers -net_name eco1_fanout_net_$fanout_buffers
    incr fanout_buffers
  }
}
puts "ECO: $fanout_buffers fanout buffers"

# The lockup latches borrow time, so their D pins read 0 slack, and the
# repair stopped there with the new paths unrepaired. They are left out of
# this session only.
if {[info exists ::env(REPAIR_SETTINGS)]} {
  eval $::env(REPAIR_SETTINGS)
}
set_false_path -to [get_pins scan_lockup_*/D]
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap {*}$::env(SETUP_ARGS)
unset_dont_use [get_lib_cells $hold_cells]

# Hold behind the port buffers
# The copied drain cones read rsp*_ready both three and six gates ahead of
# their flops. After setup repair, a delay cell goes on each new input that
# misses hold behind a port buffer and keeps setup slack for its slow
# delay, as the release pads its port loads, so that no D pin that the late
# path shares is padded.
set port_delay_cells {
  HB1xp67_ASAP7_75t_R 14.0 32.0
  HB2xp67_ASAP7_75t_R 21.0 50.0
  HB3xp67_ASAP7_75t_R 30.0 72.0
  HB4xp67_ASAP7_75t_R 40.0 95.0
}
set port_delays 0
foreach port [all_inputs -no_clocks] {
  set port_net [get_nets -quiet -of_objects $port]
  if {![llength $port_net]} continue
  set buffers [get_cells -quiet -of_objects [get_pins -quiet -of_objects $port_net -filter "direction == input"]]
  if {[llength $buffers] != 1} continue
  set output [get_pins -of_objects $buffers -filter "direction == output"]
  set chosen {}
  set hold Inf
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[dict exists $start_cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} continue
    set pin_hold [get_property $pin slack_min]
    if {$pin_hold < $hold_margin} {
      lappend chosen $pin
      set hold [expr {min($hold, $pin_hold)}]
    }
  }
  if {![llength $chosen]} continue
  foreach {master fast slow} $port_delay_cells {
    if {$fast < $hold_margin - $hold} continue
    set room [tcl::mathfunc::min {*}[lmap pin $chosen {get_property $pin slack_max}]]
    if {$room - $slow >= $eco_setup_margin} {
      insert_buffer -buffer_cell $master -load_pins $chosen \
        -buffer_name eco1_port_hold_$port_delays -net_name eco1_port_hold_net_$port_delays
      incr port_delays
    }
    break
  }
}
puts "ECO: $port_delays delay cells behind port buffers"

# Hold repair keeps setup at the top's floor of 30 ps. Without that bound a
# hold buffer went on a 1.1 net that rsp2_ready shares with its response
# queue's write pointer and head gate, and left both at about 26 ps at SS.
set hold_setup_floor 30
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_floor -hold_missed_only
set_dont_use [get_lib_cells $hold_cells]

# Request crossings of the snapshot and the clear
# The new wires beside them cost these 1.1 paths up to 0.5 ps of coupling,
# below their 1.1 margin of 26.3 ps. Each runs through five HB4 delay cells
# that shift-mode hold needed, with 58 ps of shift hold left at FF, so the
# last of them is swapped in place for the narrower HB3, with its
# dont-touch mark lifted for the swap alone. Its two nets are routed again.
set crossing_floor 26.3
foreach source {u_regs.snap_req u_regs.clr_req} {
  set flop [register_inst $source]
  if {$flop eq "NULL"} {
    error "no register $source"
  }
  set net [[$flop findITerm QN] getNet]
  set last ""
  while {[llength [input_iterms $net]] >= 1} {
    set next ""
    foreach iterm [input_iterms $net] {
      set master [master_of [$iterm getInst]]
      if {[regexp {^(INV|HB)} $master]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    if {[string match HB4xp67* [master_of $next]]} {
      set last $next
    }
    set net [[$next findITerm Y] getNet]
  }
  set endpoint [lindex [input_iterms $net] 0]
  if {$last eq "" || $endpoint eq ""} {
    error "no delay cell on the crossing of $source"
  }
  set slack [get_property [get_pins "[[$endpoint getInst] getName]/[[$endpoint getMTerm] getName]"] slack_max]
  if {$slack >= $crossing_floor} continue
  set smaller [string map {HB4xp67 HB3xp67} [master_of $last]]
  set kept [$last isDoNotTouch]
  $last setDoNotTouch 0
  $last swapMaster [[ord::get_db] findMaster $smaller]
  $last setDoNotTouch $kept
  foreach pin {A Y} {
    set wire [[[$last findITerm $pin] getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts [format "ECO: %s to %s at %.1f ps, %s now %s" $source [[$endpoint getInst] getName] $slack [$last getName] $smaller]
}

detailed_placement
restore_start_cells $start_cells
check_placement -verbose

set resized [check_start_cells $start_cells]
set file [open $out_dir/${result}_resized.tsv w]
foreach item $resized {
  puts $file [join $item \t]
}
close $file
puts "ECO: [llength $resized] start cells resized"

set rerouted [reroute_changed $pins_before $out_dir $result]
puts "ECO: $rerouted nets rerouted"
puts "ECO: [drc_count $out_dir/${result}_drc.rpt] DRC violations after detailed route"
check_start_cells $start_cells

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $out_dir/$result.odb
write_def $out_dir/$result.def
