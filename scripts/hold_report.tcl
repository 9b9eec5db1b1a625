# ============================================================================
# hold_report.tcl
# Worst path to each hold-cell endpoint, one mode and corner
# ============================================================================

foreach name {FLOW_HOME MODE CORNER NETLIST SPEF SLICE_VIEWS SRAM_LIB ENDPOINTS HOLD_CELLS OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL hold_report: $name is not set"
    exit 1
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set mode         $::env(MODE)
set corner       $::env(CORNER)
set sdc          constraints/argus_sf.$mode.sdc

proc measure {} {
  global platform_dir mode corner sdc

  set process [dict get {slow SS fast FF} $corner]
  set side    [dict get {slow max fast min} $corner]
  set slice_lib [file join $::env(SLICE_VIEWS) sf_slice_$corner.lib]
  foreach file [list $::env(NETLIST) $::env(SPEF) $slice_lib $::env(SRAM_LIB) $sdc $::env(ENDPOINTS) $::env(HOLD_CELLS)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # --------------------------------------------------------------------------
  # Libraries of one corner
  # --------------------------------------------------------------------------
  suppress_msg 1212
  foreach vt_name {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set path [lindex [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${process}_nldm_*.lib*]] 0]
      if {$path eq ""} {
        error "no $group $vt_name $process library in $platform_dir/lib/NLDM"
      }
      read_liberty $path
    }
  }
  read_liberty $slice_lib
  read_liberty $::env(SRAM_LIB)

  # --------------------------------------------------------------------------
  # Routed top
  # --------------------------------------------------------------------------
  read_verilog $::env(NETLIST)
  link_design argus_sf
  read_spef $::env(SPEF)

  # Drivers without loads (unused input ports, unloaded outputs) have no wire
  # in the SPEF and are let through
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $report -> bare partial]} {
    error "cannot read the parasitic annotation report"
  }
  if {$partial} {
    error "$partial drivers are partly annotated"
  }
  foreach line [lrange [split [string trim $report] "\n"] 1 $bare] {
    set name [string map {\\ {}} [string trim $line]]
    if {[string first / $name] < 0} {
      set net [get_nets -quiet $name]
      set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 0}]
    } else {
      set net [get_nets -of_objects [get_pins $name]]
      set loads [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$loads > 0} {
      error "driver $name has loads but no parasitics"
    }
  }

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # --------------------------------------------------------------------------
  # Hold cells and endpoints
  # --------------------------------------------------------------------------
  set hold_cells {}
  set file [open $::env(HOLD_CELLS)]
  foreach name [split [read $file] "\n"] {
    if {$name ne ""} {
      dict set hold_cells $name 1
    }
  }
  close $file
  if {![dict size $hold_cells]} {
    error "no hold cell listed in $::env(HOLD_CELLS)"
  }

  set endpoints {}
  set file [open $::env(ENDPOINTS)]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] group name
    dict lappend endpoints $group $name
  }
  close $file

  # --------------------------------------------------------------------------
  # Paths by group
  # --------------------------------------------------------------------------
  # A hold cell's delay runs from its input pin to its output pin, so the
  # wire that it drives stays in the bare path
  set out [open $::env(OUT).new w]
  puts $out [join {group endpoint startpoint slack cells delay} "\t"]
  set total 0
  dict for {group names} $endpoints {
    set pins {}
    foreach name $names {
      if {[string first / $name] < 0} {
        set object [get_ports -quiet $name]
      } else {
        set object [get_pins -quiet $name]
      }
      if {[llength $object] != 1} {
        error "endpoint $name of group '$group' not found"
      }
      lappend pins $object
    }
    set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    puts "hold_report: $group, [llength $pins] endpoints, [llength $paths] paths"
    if {[llength $paths] != [llength $pins]} {
      error "group '$group' has [llength $pins] endpoints but [llength $paths] timed paths"
    }
    foreach path $paths {
      set points [get_property $path points]
      set delay 0.0
      set cells 0
      set previous ""
      foreach point $points {
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
          set delay [expr {$delay + $arrival - $previous}]
          set previous ""
        }
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set instance [string range $name 0 [expr {[string last / $name] - 1}]]
        if {[dict exists $hold_cells $instance] && [get_property $pin direction] eq "input"} {
          set previous $arrival
          incr cells
        }
      }
      puts $out [join [list $group \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
        [format %.2f [get_property $path slack]] $cells [format %.2f $delay]] "\t"]
      incr total
    }
  }
  close $out
  if {!$total} {
    error "no path timed"
  }
  file rename -force $::env(OUT).new $::env(OUT)
  puts "hold_report: $mode $corner, $total paths"
}

if {[catch {measure} message]} {
  puts "FAIL hold_report: $message"
  exit 1
}
