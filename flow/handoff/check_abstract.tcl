# ============================================================================
# check_abstract.tcl
# Abstract and timing views linked under a parent
# ============================================================================

set_thread_count $::env(THREADS)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views        $::env(VIEWS)
set corners      [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow typical fast}}]
set failures     {}

# Function views are argus_sf_CORNER, shift views argus_sf_shift_CORNER
set mode    [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set prefix  [expr {$mode eq "func" ? "argus_sf" : "argus_sf_$mode"}]

# ----------------------------------------------------------------------------
# Views and parent netlist
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views/argus_sf.lef

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/${prefix}_$corner.lib
}

read_verilog $::env(PARENT)
link_design argus_sf_parent

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
set master [[ord::get_db] findMaster argus_sf]
if {$master eq "NULL"} {
  puts "check_abstract: the abstract defines no argus_sf"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "FIGURE abstract_size_um %.3f %.3f" \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
if {[$master getType] ne "BLOCK"} {
  lappend failures "argus_sf is of class [$master getType], not BLOCK"
}

set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]]
set signal_pins {}
foreach mterm [$master getMTerms] {
  set shapes 0
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {$shapes == 0} {
    lappend failures "pin [$mterm getName] has no shape"
  }
  switch [$mterm getSigType] {
    POWER - GROUND {
      dict set supply [$mterm getName] [list [$mterm getSigType] [llength [lsearch -all $layers M9]]]
    }
    default {
      lappend signal_pins [$mterm getName]
    }
  }
}

# Supply pins
foreach {net use} {VDD POWER VSS GROUND} {
  if {![info exists supply] || ![dict exists $supply $net]} {
    lappend failures "no $net pin"
    continue
  }
  lassign [dict get $supply $net] kind m9_shapes
  puts "FIGURE abstract_${net}_m9_shapes $m9_shapes"
  if {$kind ne $use} {
    lappend failures "$net pin is $kind, not $use"
  }
  if {$m9_shapes == 0} {
    lappend failures "$net pin has no M9 shape"
  }
}

# Signal pins against the netlist
set signal_pins [lsort $signal_pins]
foreach name $ports {
  if {$name ni $signal_pins} { lappend failures "port $name has no pin in the abstract" }
}
foreach name $signal_pins {
  if {$name ni $ports} { lappend failures "abstract pin $name is no port of the netlist" }
}
puts "FIGURE abstract_signal_pins [llength $signal_pins]"

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
foreach corner $corners {
  set pins [lsort [lmap pin [get_lib_pins -quiet ${prefix}_$corner/argus_sf/*] {get_name $pin}]]
  puts "FIGURE liberty_${mode}_${corner}_pins [llength $pins]"
  if {![llength $pins]} {
    lappend failures "no cell argus_sf in library ${prefix}_$corner"
    continue
  }
  foreach name $ports {
    if {$name ni $pins} { lappend failures "port $name has no pin in ${prefix}_$corner" }
  }
  foreach name $pins {
    if {$name ni $ports} { lappend failures "${prefix}_$corner pin $name is no port of the netlist" }
  }
}

# Clock to output through each view's own arcs and clock tree. A fast view
# that carries the slow corner's delays shows here.
create_clock -name clk_core -period 714   [get_ports clk_core]
create_clock -name clk_cfg  -period 10000 [get_ports clk_cfg]
set_propagated_clock [all_clocks]
if {$mode eq "func"} {
  set outputs {rsp0_valid clk_core req0_ready clk_core cfg_pready clk_cfg}
} else {
  set outputs {scan_out[0] clk_core scan_out[7] clk_core}
}
foreach {port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
}

foreach {port clock} $outputs {
  set times {}
  foreach corner $corners {
    set path [find_timing_paths -to [get_ports $port] -corner $corner -path_delay max]
    if {![llength $path]} {
      lappend failures "no path to $port at $corner"
      continue
    }
    set time [get_property [lindex [get_property $path points] end] arrival]
    puts [format "FIGURE clock_to_output_%s_%s_ps %.1f" $port $corner $time]
    dict set times $corner $time
  }
  if {[dict size $times] == 3 && !([dict get $times fast] < [dict get $times typical] &&
                                   [dict get $times typical] < [dict get $times slow])} {
    lappend failures "clock to $port is not fast < typical < slow: $times"
  }
}

# Scan ports: a shift view must time every chain end, as setup and hold at
# scan_in and clock to output at scan_out
if {$mode eq "shift"} {
  set_input_delay 0 -clock clk_core [get_ports {scan_in[*]}]
  set_output_delay 0 -clock clk_core [get_ports {scan_out[*]}]
  foreach corner $corners {
    set timed 0
    foreach port [get_ports {scan_in[*] scan_out[*]}] {
      set name [get_name $port]
      foreach delay {max min} {
        if {[string match scan_in* $name]} {
          set path [find_timing_paths -from $port -corner $corner -path_delay $delay]
        } else {
          set path [find_timing_paths -to $port -corner $corner -path_delay $delay]
        }
        if {![llength $path]} {
          lappend failures "no $delay path at $name at $corner"
          continue
        }
        incr timed
      }
    }
    puts "FIGURE shift_${corner}_scan_paths $timed"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure [lrange $failures 0 19] {
  puts "check_abstract: $failure"
}
if {[llength $failures]} {
  puts "check_abstract: [llength $failures] faults"
  exit 1
}
puts "check_abstract: pass"
