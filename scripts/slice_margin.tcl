# ============================================================================
# slice_margin.tcl
# Slice setup slack behind the scan lockup latches
# ============================================================================

# sta -exit scripts/slice_margin.tcl, with NETLIST, SPEF and optionally SDC
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sram_master  fakeram7_64x256
set sdc          [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/sf_slice.func.sdc"}]

# The scan lockup latches borrow time, so the slice's worst setup slack
# always reads 0. The margin is measured on three classes of path that no
# latch starts or ends.
proc measure {} {
  global platform_dir sram_master sdc

  # --------------------------------------------------------------------------
  # Slow libraries
  # --------------------------------------------------------------------------
  foreach vt_name {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_SS_nldm_*.lib*]] 0]
    }
  }
  read_liberty $platform_dir/lib/NLDM/$sram_master.lib

  # --------------------------------------------------------------------------
  # Routed slice
  # --------------------------------------------------------------------------
  read_verilog $::env(NETLIST)
  link_design sf_slice
  read_spef $::env(SPEF)

  set ::clock_tree_built 1
  read_sdc $sdc

  # --------------------------------------------------------------------------
  # Path classes
  # --------------------------------------------------------------------------
  set srams [get_cells -filter "ref_name == $sram_master"]
  set flops {}
  foreach cell [all_registers -edge_triggered] {
    if {[get_property $cell ref_name] ne $sram_master} {
      lappend flops $cell
    }
  }
  if {[llength $srams] != 4} {
    error "found [llength $srams] SRAMs, not 4"
  }
  if {![llength $flops]} {
    error "found no flops"
  }

  set failed 0
  foreach {figure from to} [list \
      flop_to_flop $flops $flops \
      to_sram      {}     $srams \
      from_sram    $srams {}] {
    set range {}
    if {[llength $from]} { lappend range -from $from }
    if {[llength $to]}   { lappend range -to $to }

    set ends [find_timing_paths {*}$range -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts "FAIL slice_margin: no constrained path for $figure"
      set failed 1
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    set slack [get_property $worst slack]
    puts [format "FIGURE slice_setup_%s_ps %.1f" $figure $slack]
    puts [format "  from %s to %s" \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    report_checks {*}$range -path_delay max -digits 1 -fields {slew cap fanout}
    if {$slack < 0} {
      puts [format "FAIL slice_margin: %s setup slack %.1f ps" $figure $slack]
      set failed 1
    }
  }
  return $failed
}

if {[catch {measure} failed]} {
  puts "FAIL slice_margin: $failed"
  exit 1
}
if {$failed} {
  exit 1
}
puts "slice_margin: pass"
