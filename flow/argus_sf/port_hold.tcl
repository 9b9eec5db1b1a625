# ============================================================================
# port_hold.tcl
# Hold delay behind each input port's buffer
# ============================================================================

# Sourced by cts.tcl ahead of the general hold repair. An input port's buffer
# fans out to the same bit of several queue entries, which all miss hold by
# about as much, so one delay cell behind the buffer serves them all where
# the general repair would often pad each entry. A cell goes in only where
# every load misses the margin and keeps setup slack for the cell's slow
# delay, and its size is the largest whose fast delay the worst load still
# needs.

# Fast and slow delays of each cell into a few loads, from the kit's tables
set port_hold_steps {
  HB4xp67_ASAP7_75t_R 40.0 95.0
  HB3xp67_ASAP7_75t_R 30.0 72.0
  HB2xp67_ASAP7_75t_R 21.0 50.0
  HB1xp67_ASAP7_75t_R 14.0 32.0
}
set port_hold_setup_floor 30.0

proc port_hold_pass {pass} {
  global hold_margin port_hold_steps port_hold_setup_floor
  set inserted 0
  foreach port [all_inputs -no_clocks] {
    set port_net [get_nets -quiet -of_objects $port]
    if {![llength $port_net]} continue
    set buffers [get_cells -quiet -of_objects [get_pins -quiet -of_objects $port_net -filter "direction == input"]]
    if {[llength $buffers] != 1 || ![string match input* [get_full_name $buffers]]} continue
    set output [get_pins -of_objects $buffers -filter "direction == output"]
    set loads  [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {![llength $loads]} continue

    # Each size takes the loads that miss the margin and keep setup slack
    # for its slow delay, if the worst of them needs all of its fast delay
    foreach {master fast slow} $port_hold_steps {
      set chosen {}
      set hold Inf
      foreach pin $loads {
        set pin_hold [get_property $pin slack_min]
        if {$pin_hold < $hold_margin && [get_property $pin slack_max] - $slow >= $port_hold_setup_floor} {
          lappend chosen $pin
          set hold [expr {min($hold, $pin_hold)}]
        }
      }
      if {[llength $chosen] && $fast <= $hold_margin - $hold} {
        insert_buffer -buffer_cell $master -load_pins $chosen \
          -buffer_name hold_port_${pass}_$inserted -net_name hold_port_${pass}_$inserted
        incr inserted
        break
      }
    }
  }
  return $inserted
}

set port_hold_total 0
for {set pass 0} {$pass < 4} {incr pass} {
  set count [port_hold_pass $pass]
  incr port_hold_total $count
  puts "Port hold: pass $pass inserted $count delay cells"
  if {!$count} break
  detailed_placement
  estimate_parasitics -placement
}
puts "Port hold: $port_hold_total delay cells behind input buffers"
