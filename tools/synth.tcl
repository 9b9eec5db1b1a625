# ============================================================================
# synth.tcl
# Synthesis of one level at the slow corner
# ============================================================================

# gatesyn tools/synth.tcl LEVEL OUT_DIR VT...
set level   [lindex $argv 0]
set out_dir [lindex $argv 1]
set vt_list [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $vt_list {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}

# The SRAM comes last because the first library sets the time unit
read_liberty $lib_dir/fakeram7_64x256.lib

# DFFHQx4 has no scan twin, scan flops are swapped in after the floorplan,
# and the xp cells are barred as in the kit's own flow
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Tie cells come from the first Vt named
set primary_vt [string range [lindex $vt_list 0] 0 end-2]
set_tie_cells -low [list TIELOx1_ASAP7_75t_$primary_vt L] -high [list TIEHIx1_ASAP7_75t_$primary_vt H]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The package goes first
set rtl_files [list rtl/sf_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ne "rtl/sf_pkg.sv"} {
    lappend rtl_files $file
  }
}

if {$level eq "argus_sf"} {
  read_rtl -top argus_sf -blackbox sf_slice $rtl_files
} else {
  read_rtl -top $level $rtl_files
}

# ----------------------------------------------------------------------------
# Registers and hierarchy
# ----------------------------------------------------------------------------
# Registers keep their names and polarity so that the RTL check and the scan
# swap find every flop of the source, constant ones included
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [expr {$level eq "argus_sf" ? {rst_core_n rst_cfg_n} : {rst_n}}]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Every clock gate stays as instantiated, also one whose enable folds to 1
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist $out_dir/$level.v
write_register_record $out_dir/$level.registers.tsv

report_cell_usage                    > $out_dir/cells.rpt
report_design_area                   > $out_dir/area.rpt
report_checks -path_count 20 -digits 1 > $out_dir/paths.rpt
report_wns -digits 1                 > $out_dir/wns.rpt
report_tns -digits 1                 > $out_dir/tns.rpt
