# ============================================================================
# top_margin.tcl
# Top slack by path group behind the scan lockup latches
# ============================================================================

# MODE=func|shift CORNER=slow|fast NETLIST SPEF SLICE_VIEWS SRAM_LIB, SDC optional
foreach name {FLOW_HOME MODE CORNER NETLIST SPEF SLICE_VIEWS SRAM_LIB} {
  if {![info exists ::env($name)]} {
    puts "FAIL top_margin: $name is not set"
    exit 1
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set mode         $::env(MODE)
set corner       $::env(CORNER)
set sdc          [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/argus_sf.$mode.sdc"}]
set slice_master sf_slice
set sram_master  fakeram7_64x256

# The lockup latches borrow time, so the top's worst setup slack reads 0.
# Setup is measured on the paths that no latch starts or ends. Their hold
# checks are real and stay in.
proc measure {} {
  global platform_dir mode corner sdc slice_master sram_master

  set process [dict get {slow SS fast FF} $corner]
  set check   [dict get {slow setup fast hold} $corner]
  set side    [dict get {slow max fast min} $corner]
  set slice_lib [file join $::env(SLICE_VIEWS) ${slice_master}_$corner.lib]
  foreach file [list $::env(NETLIST) $::env(SPEF) $slice_lib $::env(SRAM_LIB) $sdc] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # --------------------------------------------------------------------------
  # Libraries of one corner
  # --------------------------------------------------------------------------
  # The kit's SIMPLE libraries hold timing groups on output pins
  suppress_msg 1212
  foreach vt_name {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${process}_nldm_*.lib*]] 0]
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

  # Every loaded net must carry parasitics. Outputs that drive nothing have
  # no wire in the SPEF and are let through.
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $report -> bare partial]} {
    error "cannot read the parasitic annotation report"
  }
  if {$partial} {
    error "$partial drivers are partly annotated"
  }
  foreach line [lrange [split [string trim $report] "\n"] 1 $bare] {
    set name [string map {\\ {}} [string trim $line]]
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      # An input port names its own net
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name is neither a pin nor a port"
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      error "driver $name has loads but no parasitics"
    }
  }

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # The port budgets count from the register nearest the mean clock arrival.
  # Here the slices' clock pins join that mean, which sign-off leaves out, so
  # the reference register can differ slightly from sign-off's.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*"]

  # --------------------------------------------------------------------------
  # End points
  # --------------------------------------------------------------------------
  set slices [get_cells -filter "ref_name == $slice_master"]
  if {[llength $slices] != 8} {
    error "found [llength $slices] slices, not 8"
  }
  set flops {}
  foreach cell [all_registers -edge_triggered] {
    if {[get_property $cell ref_name] ni [list $slice_master $sram_master]} {
      lappend flops $cell
    }
  }
  set latches [all_registers -level_sensitive]
  foreach cell $latches {
    if {![string match scan_lockup_* [get_full_name $cell]]} {
      error "latch [get_full_name $cell] is not a scan lockup latch"
    }
  }
  if {![llength $flops]} {
    error "found no flops"
  }
  if {![llength $clock_gates]} {
    error "found no clock gates"
  }
  set registers [expr {$check eq "setup" ? $flops : [concat $flops $latches]}]

  set slice_inputs {}
  foreach pin [get_pins -of_objects $slices -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      lappend slice_inputs $pin
    }
  }
  set gate_enables [get_pins -of_objects $clock_gates -filter "lib_pin_name == ENA || lib_pin_name == SE"]
  set inputs  [all_inputs -no_clocks]
  set outputs [all_outputs]

  # --------------------------------------------------------------------------
  # Path groups
  # --------------------------------------------------------------------------
  # The last group holds what the others leave: port to slice, slice to
  # slice, slice to port and port to port
  set failed 0
  foreach {group from to} [list \
      input_to_register    $inputs                                 $registers \
      register_to_output   $registers                              $outputs \
      register_to_register $registers                              $registers \
      into_slices          $registers                              $slice_inputs \
      out_of_slices        $slices                                 $registers \
      gate_enables         [concat $inputs $registers $slices]     $gate_enables \
      other                [concat $inputs $slices]                [concat $slice_inputs $outputs]] {
    set figure top_${mode}_${check}_${group}_ps
    set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1]

    # A group without paths passes only when the mode holds every one of its
    # end pins at a constant
    if {![llength $ends]} {
      set held [expr {$group ne "other"}]
      foreach object $to {
        if {[sta::object_type $object] ne "Pin" || [sta::pin_sim_logic_value $object] ni {0 1}} {
          set held 0
          break
        }
      }
      if {$held} {
        puts "FIGURE $figure none"
        puts "  none: every end of the group is held constant in $mode mode"
      } elseif {$group eq "other"} {
        puts "FIGURE $figure none"
        puts "  none: every path is in one of the groups above"
      } else {
        puts "FAIL top_margin: no constrained path for $figure"
        set failed 1
      }
      continue
    }

    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    set slack [get_property $worst slack]
    puts [format "FIGURE %s %.1f" $figure $slack]
    puts [format "  from %s to %s" \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    report_checks -from $from -to $to -path_delay $side -digits 1 -fields {slew cap fanout}
    if {$slack < 0} {
      puts [format "FAIL top_margin: %s %s slack %.1f ps in %s mode" $group $check $slack $mode]
      set failed 1
    }
  }
  return $failed
}

if {[catch {measure} failed]} {
  puts "FAIL top_margin: $failed"
  exit 1
}
if {$failed} {
  exit 1
}
puts "top_margin: $mode $corner, pass"
